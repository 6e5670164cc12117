Release 1.8 run
===============

Run 32 is the release run of 1.8: ``make signoff`` and then ``make
release`` at commit 26340aa, in a fresh clone with an empty build folder,
placed beside the locked limits so that sign-off compared them. It ran on
the 15 cores of the build machine with 4 layout threads, 8 routing threads,
8 sign-off cores and 8 test generator threads.

Release 1.8 mends one defect of the top's register port and lays the top out
anew from that RTL. The partition is release 1.2's.

The defect
----------

The interface (Resets) cuts a seed list write whose ``csr_req`` is high at
the first ``reg_clk`` edge after ``rst_n`` rises, or earlier, with
``ERROR`` bit 2, whichever side of the register port leaves reset first.
Release 1.7 marked such a request in ``u_csr.request_in_core_reset``, at a
``reg_clk`` edge where ``request_in`` was already 1 and
``core_reset_register_n`` (``rst_n`` through the register port clock's
reset synchronizer) was still low. Both ``request_in`` and the mark were
cleared by ``reg_rst_n``, so a request raised while the port was in its own
reset could be marked only from the port's second edge out of reset. With
both resets low and ``rst_n`` released two or more ``reg_clk`` periods
before ``reg_rst_n``, the core reset had ended by then: the mark stayed 0
and the write went to the ``clk`` side as an ordinary one. It took effect on
the lists that the reset had cleared and left ``ERROR`` bit 2 clear.

The mark now takes its own sample of ``csr_req`` (``request_sampled``) and
neither flop has a reset, so both run while ``reg_rst_n`` is low. A write
high at the first edge after the rise of ``rst_n`` is marked whichever reset
ends first, and the port cuts it once both sides are ready, as it did when
``reg_rst_n`` was released first. With the port out of reset the sample
equals ``request_in``, so nothing else changes. The design gains one flop,
and a transfer takes no more cycles. Both flops are known two ``reg_clk``
edges after ``csr_req`` is, which the power-on steps of the integration
notes give with both resets low and the clocks running.

The test
--------

The bench's new test ``reset_both_write`` (bench run 8) writes 12 seeds
into bank 0 without a commit, drops both resets together, raises one seed
list write 4 to 8 ``reg_clk`` cycles later and holds it. ``rst_n`` rises
1.07 to 3.90 cycles after the request and ``reg_rst_n`` 2.30 to 7.97
cycles after ``rst_n``, at eight phases of ``reg_clk`` drawn from the seed
(figures over seeds 1 to 40). After the acknowledge it follows the
procedure of the integration notes and sends a 32-row tile whose labels are
checked. It runs a ``MARKER_COMMIT``, a ``MARKER_DATA``, a ``MARKER_ADDR``
and a ``SEED_COUNT`` write, each of which must end as a cut transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Write
     - Release 1.7's RTL
     - Mended RTL
   * - ``MARKER_COMMIT``
     - served: ``ERROR`` 0, ``STATUS`` 0x18, ``MARKER_ADDR`` 0x100; the
       tile takes the committed empty list, every label 0
     - cut: read data 0, ``ERROR`` 0x4, ``MARKER_ADDR`` 0, ``SEED_COUNT``
       0, ``STATUS`` 0x8; the tile carries the list written after the reset
   * - ``MARKER_DATA``
     - served: ``ERROR`` 0, ``MARKER_ADDR`` 1, labels shifted by one entry
     - cut, as above
   * - ``MARKER_ADDR``
     - served: ``ERROR`` 0, ``MARKER_ADDR`` 0x0c, labels wrong
     - cut, as above
   * - ``SEED_COUNT``
     - served: ``ERROR`` 0, ``SEED_COUNT`` 13 (the labels are right, since
       the procedure writes the count again)
     - cut, as above

On the mended RTL the test passes at seeds 1 to 40, and on release 1.7's it
fails at all 40, each with ``ERROR`` 0 where 4 is expected; there the
acknowledge came 11.0 to 12.0 ``reg_clk`` cycles after ``reg_rst_n``,
against 4.0 to 5.0 on the mended port. The bench stops soon after its first
failure, so on 1.7 the cases after the commit were judged by the single-case
plusargs (``reset_both_commit``, ``_data``, ``_addr``, ``_count``).

The first version of the test dropped the resets on a falling ``reg_clk``
edge. In the 40-seed sweep it failed at seed 34 on the mended RTL with
"pix_tready 1 and lab_tvalid 0 in reset, not 0" at cycle 21887: that edge
fell in the same time step as a rising ``clk`` edge (190,333.7 ns), and the
bench's reset check at that edge read ``rst_n`` low before the design's
asynchronous clear had reached ``pix_tready``. A scratch copy with the drop
0.1 ns later passed. The committed test (26340aa) drops the resets, raises
the request and pulses the core reset before each case 0.25 ns after their
``reg_clk`` edges, and releases ``reg_rst_n`` 0.25 + 5.6 m ns after one; at
the default ``clk`` period every clock edge lies on a 4 ps grid that these
times miss by 2 ps.

A scratch copy of the test (not committed) released ``reg_rst_n`` first,
1.5 to 4.6 cycles after the request, and ``rst_n`` 2.7 to 7.7 cycles after
it. Over seeds 1 to 10 (40 writes) every write was cut with ``ERROR`` bit
2 and every tile was right, on the mended RTL and on release 1.7's alike,
since with the port out of reset first the old mark already saw the core
reset.

Sign-off's new fault ``rtl_1_7`` (release 1.7's register port) is to fail
the bench, and bench run 8 fails on it in this test. The ``rtl_1_3``,
``rtl_1_5`` and ``rtl_1_6`` patches were written again against the mended
RTL. The group gate comparison gives release 1.0's register file the mend
as a fourth patch (``csr_1_8.patch``); its four runs passed with 0
mismatches.

A new layout of the top
-----------------------

The mend adds a flop and changes the reset of another, so the top runs the
whole flow again against the partition's release 1.2 views, as for 1.5 to
1.7, and needs every mask.

The first layout on the mended RTL (at 6bce2ba) passed sign-off's timing
checks, but with hold +0.012 ns at the fast corner, from ``u_mbist.bank_data``
to ``A_BIST_DIN[1]`` of ``u_marker_bank0``, and the flat timing check failed
there::

  FAIL flat_timing.hold.func.fast wns -0.036 ns tns -0.071 ns

The flow's constraints repair hold into the marker banks' SRAMs with 0.1 ns
in hand, but gave that pin uncertainty to ``A_CLK`` alone, while the kit
times the BIST inputs against ``A_BIST_CLK`` (design review R27, open since
1.1). The ECO's hold repair ended with +0.031 ns as its worst hold slack,
with the nets that it changed still unrouted, and this path fell to
-0.036 ns once they were routed. With the
uncertainty on ``A_BIST_CLK`` too (121f9bf), the layout was made again:

=============================== ================== ==================
Figure                          First layout       Layout of 1.8
=============================== ================== ==================
ECO's own hold, fast            -0.036 ns          +0.030 ns
Sign-off setup and hold         +0.175, +0.012 ns  +0.262, +0.048 ns
Flat hold, fast                 -0.036 ns          +0.031 ns
Flat ``clk`` skew, slow         --                 0.374 ns
=============================== ================== ==================

The 1.8 layout has 21,965 standard cells (21,890 in 1.7), of which 3,808
are clocked, and 312 spares. Its abstract still equals 1.2's in every line
but the pins' antenna figures (``make check-top-abstract``), and its views
are committed as ``views/1.8``. The mean ``clk`` arrival at the ports'
registers in the scan modes is 3.731 ns at the slow corner and 1.669 ns at
the fast one (3.744 and 1.664 ns in 1.7), and the STIL writer's comment
quotes 3.73 and 1.67 ns. ``reg_clk``'s mean arrival at its port registers
is 1.966 ns at the slow corner (1.439 ns in 1.7). The slow views give the
``reg_clk`` and ``scan_en`` pins 312.1 and 179.5 fF (50.6 and 37.1 fF in
1.7, 133.0 and 139.4 fF in 1.6): no floorplan rule places the register
clock multiplexer or the first ``scan_en`` buffer near its pin, and this
layout put them farther away than any before. Sign-off's electrical and
timing checks pass with the inputs driven by an ``sg13g2_buf_4``, as the
integration notes assume.

Run 32, ``make signoff`` and ``make release``
---------------------------------------------

::

  make signoff at commit 26340aa, THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
  FLOW layouts PASS (433 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (2571 s): SIGNOFF PASS wse_stripe: 31 passed; not applicable: levels, faults, record
  SIGNOFF neiva_wse PASS (4069 s): SIGNOFF PASS neiva_wse: 32 passed; not applicable: frozen, record
  CHECK capture_skew PASS (1 s): CAPTURE SKEW PASS
  CHECK scan_shift PASS (23 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (3 s): RESET SIM PASS
  CHECK flat_timing PASS (184 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (80 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (13 s): CLOCK GATING PASS 99.06% of 30350 flops behind clock gates, target 92%
  CHECK partition_unchanged PASS (2 s): PARTITION UNCHANGED PASS 8 files equal to release 1.2
  CHECK top_abstract PASS (5 s): TOP ABSTRACT PASS 2791 lines equal to release 1.2's, antenna figures aside
  CHECK power PASS (1128 s): power check: 0 failed, in 1128 s
  CHECK antenna PASS (2037 s): ANTENNA STRICT PASS 0 violations over 31 rules
  CHECK patterns PASS (1788 s): CHECK PATTERNS PASS
  CHECK patterns_timed PASS (854 s): CHECK PATTERNS TIMED PASS
  WALL TIME 7144 s
  MAKE SIGNOFF PASS, 15 of 15 steps passed, summary in build/signoff_run/summary.txt

The run took 7,144 s, against 5,518 s for run 31, since a partial sign-off
run of the top (coverage, mutants and faults, 4 cores) and CI shared the
machine with it for about an hour. ``make release`` then ran at the same
commit on the build that ``make signoff`` left::

  RELEASE wse_stripe PASS (1884 s): SIGNOFF PASS wse_stripe: 32 passed; not applicable: levels, faults
  RELEASE neiva_wse PASS (1975 s): SIGNOFF PASS neiva_wse: 33 passed; not applicable: frozen
  FAULTS PASS, 13 of 13 fault targets saw their checks fail
  MAKE RELEASE PASS

It took 3,859 s. The top's ``faults`` check passed 4 of 4 items, the new
``rtl_1_7`` fault among them, caught by bench run 8
(``reset_reg,framing_stray,reset_both_write``). ``make report-masks``
(148 s) wrote the partition's table, with no mask or base layer changed,
and the line that the top, laid out anew, needs every mask. ``make
handoff`` (161 s) wrote 64 files (63 listed in ``contents.sha256``); the
STIL is 15,938,041 bytes, sha256 b66d4690…a492, for 5,634,653 cycles
(225.386 ms at 25 MHz), and quotes the port-register arrivals of this
layout (3.73 and 1.67 ns). Commit 26340aa carries the tag ``v1.8``.

Figures
-------

================================= ======================== ========================
Figure                            Run 31 (1.7)             Run 32 (1.8)
================================= ======================== ========================
Top setup and hold, sign-off      +0.216, +0.046 ns        +0.262, +0.048 ns
Flat setup and hold               +0.075, +0.030 ns        +0.075, +0.031 ns
Clock insertion, slow, flat       3.893 to 4.356 ns        3.894 to 4.268 ns
Clock skew, slow, flat            0.464 ns                 0.374 ns
Top standard cells placed         21,890                   21,965
Cells that layout adds, top       8,928                    8,897
Top power, sign-off               198.71 mW                198.76 mW
Top IR drop, VSS and VDD          0.860%, 0.727%           0.860%, 0.727%
Top mutants, all and control      28 of 30, 17 of 20       28 of 30, 17 of 20
Flops behind clock gates          99.07% of 30,349         99.06% of 30,350
Capture patterns                  1,453                    1,492
Test and fault coverage           91.99%, 90.17%           91.99%, 90.17%
Test time at 25 MHz               219.51 ms                225.39 ms
Scan chains                       3,763 to 3,768           3,763 to 3,768
================================= ======================== ========================

The partition's figures equal run 31's: setup +0.105 ns, hold +0.105 ns,
power 48.91 mW. ``runs/signoff.csv`` holds run 32's figures. The cells that
layout adds come from ``flow/added_cells.py`` on run 32's top
(13,588 synthesized cells, 13,591 in 1.7); 31.5% fewer than 1.0's 12,997,
and 33.9% fewer without the 312 spares.

CI
--

CI in a fresh clone with an empty environment passed all 22 steps at
26340aa in 1,437 s, while run 32's top sign-off shared the machine, the
bench's function runs with ``reset_both_write`` and the group gate
comparison with the 1.8 patch of release 1.0's register file among them.
The later commits change documents and run records only.

Not run or not checked
----------------------

* ``reset_both_write`` releases ``rst_n`` first in every case. The order
  with ``reg_rst_n`` first was run only in the scratch copy above, which is
  not committed; releases closer than 2.3 ``reg_clk`` periods apart,
  simultaneous releases and a stopped ``clk`` were not run at all.
* Its request always rises 0.25 ns after a falling ``reg_clk`` edge, 4 to 8
  cycles after the resets fall, so it never lies in the cycles after the rise of
  ``rst_n`` where either outcome is allowed.
* A served ``SEED_COUNT`` write shows only in the register reads, since the
  procedure writes the count again.
* The test and sweep are zero-delay RTL: the reset synchronizer's
  metastability, which can move the edge that counts by one, was not
  simulated.
* The mark and its sample have no reset. After scan, or any start without
  ``rst_n`` and with ``csr_req`` high, a stale mark survives until
  ``csr_req`` has been low at two ``reg_clk`` edges, and a seed list write
  raised before then would be cut. Nothing simulates that start.
* Other tests of the bench drop ``rst_n`` on clock edges as the first
  version of ``reset_both_write`` did: ``core_reset_idle`` after
  ``wait_idle``, and the core reset cuts of ``csr_transfer`` 5 ns after a
  falling ``reg_clk`` edge, which meet a rising ``clk`` edge once every
  43.48 us. They pass at the seeds and periods of sign-off's bench runs;
  other seeds were not swept.
* ``reg_clk`` and ``scan_en`` pin loads rose to 312.1 and 179.5 fF with no
  rule to hold them, and the flat ``clk`` skew fell to 0.374 ns; neither
  change was traced to a cause.
* Sign-off's timing figures count 644 excepted endpoints under the same 16
  exceptions, against 484 in run 31 (already so on the first layout); the
  cause of the rise was not traced. The exceptions check passes, with a
  reason for each exception and none matching no path.
* ``capture_skew`` stays outside sign-off's bench, the bound of R116 was not
  measured again, and the STIL's 4.5 ns input margin and 7.04 ns output
  settling were analysed on release 1.4's layout only, as in run 31.
* The partition's ``frozen`` with 1.2's DEF as the start was tried again
  and stopped as before ("frozen.start is the final layout itself").
