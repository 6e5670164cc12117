Release 1.6 run
===============

Run 30 is the release run of 1.6: ``make signoff`` and then ``make
release`` at commit c1e105f, in a fresh clone with an empty build folder,
placed beside the locked limits so that sign-off compared them. It ran on
the 15 cores of the build machine with 4 layout threads, 8 routing threads,
8 sign-off cores and 8 test generator threads.

Release 1.6 mends one defect of the top's register port (design review
R118) and lays the top out anew from that RTL. The partition is release
1.2's.

The defect
----------

Release 1.5 dropped a seed list write only if the ``clk`` side executed it
during the seed list hold, which ends at the fourth ``clk`` edge after
``mbist_en`` falls. A request needs about one ``reg_clk`` cycle to be
sampled and then about seven ``clk`` cycles (the port's request flop, the
two-flop synchronizer, the capture and three confirmations) to reach
execution. A write raised in the last two or so ``reg_clk`` cycles before
the fall therefore executed after the hold, on the lists that BIST had
cleared, with ``ERROR`` bit 3 clear. A ``MARKER_COMMIT`` committed bank 0 as
BIST left it, with count 0, so the list that software wrote afterwards went
to bank 1 and the next tile took the empty list.

The register port now synchronizes the hold's own register
(``u_sequencer.abort_hold``) into ``reg_clk`` and marks a request that it
sees while that copy is high (``request_in_hold``). The mark goes to the
``clk`` side with the transfer (``hold_in``, captured as
``transfer_in_hold``), and a marked seed list write is dropped there with
``ERROR`` bit 3, as one executed in the hold is. Crossings list the new
synchronizer and the new transfer field.

The test and the window
-----------------------

The bench's new test ``bist_late_write`` runs four BISTs, each after an
uncommitted list in bank 0 and to ``mbist_done``. Its ``csr_req`` rises 1 to
3 ns after a rising ``reg_clk`` edge, the phase at which a request waits
longest before it is sampled.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Release 1.5's RTL, run alone
     - Mended RTL
   * - ``MARKER_COMMIT``, ``mbist_en`` falls 2.15 ``reg_clk`` cycles after
       ``csr_req`` rose
     - acknowledged 6.8 cycles after the fall, ``ERROR`` 0, ``STATUS``
       0x18, ``MARKER_ADDR`` 0x100; the tile's first beat all label 0
     - dropped, ``ERROR`` 0x8; the tile has the labels of the list written
       after BIST
   * - ``MARKER_COMMIT``, fall after 1.6 cycles
     - as above
     - as above
   * - ``MARKER_DATA``, fall after 2.3 cycles
     - ``ERROR`` 0, ``MARKER_ADDR`` 1
     - dropped, ``ERROR`` 0x8, ``MARKER_ADDR`` 0, tile correct
   * - ``SEED_COUNT`` first high at the third ``reg_clk`` edge after the
       fall
     - served
     - served

A first version of the test raised ``csr_req`` at a falling ``reg_clk``
edge and swept five offsets from 1.5 to 2.5 cycles; on release 1.5's RTL
only the offsets below about 2.0 cycles failed, and the ten BISTs took
12.5 s. The committed version takes about 5 s and each of its drop cases
fails alone on release 1.5's RTL. In sign-off's bench the 12 runs took
22.9 s together with the test and 25.7 s without it on the same machine
the same morning, and 25.5 s in run 30.

A sweep in a scratch copy of the bench (not committed), one BIST a point,
moved a ``SEED_COUNT`` write across both ends of BIST on the mended RTL.
After the fall, over 142 points, every write first high at the first
``reg_clk`` edge after the fall or earlier was dropped, those first high
at the second edge went either way by phase, and those from the third edge
on were served. At the start, over 131 points from 8 cycles before the rise
of ``mbist_en`` to 5 after it, every write first high at the last
``reg_clk`` edge before the rise or later was dropped, while some raised
earlier and still waiting took effect before the clear with ``csr_req``
still high at the third edge after the rise. The interface's first wording
counted every edge at which ``csr_req`` was high and so did not hold at the
start; it now counts the edge at which ``csr_req`` is first high. With
``clk`` at 20 and 20.3 ns the split after the fall came one edge later and
matched the count from the end of the hold, as the interface says.

Sign-off's new fault ``rtl_1_5`` (release 1.5's register port and
sequencer) fails bench run 6 in ``bist_late_write``. The ``rtl_1_3`` patch
was written again against the mended RTL, since six of its hunks no longer
applied. The group gate comparison gives release 1.0's register file the
mend as a second patch (``csr_1_6.patch``); without it the lockstep run saw
590,628 core-side mismatches.

A new layout of the top
-----------------------

The mend adds five flops and their terms, so the top runs the whole flow
again against the partition's release 1.2 views, as for 1.5. The layout has
22,044 cells (21,558 in 1.5), of which 3,807 are clocked, and repair buffers
account for most of the difference. The abstract still equals 1.2's in every
line but the pins' antenna figures (``make check-top-abstract``), and the
views are committed as ``views/1.6``. The mean clock arrival at the ports'
registers is 3.751 ns at the slow corner and 1.683 ns at the fast one
(3.744 and 1.677 ns in 1.5), and the STIL writer's comment quotes 3.75 and
1.68 ns. The ``reg_clk`` tree's arrival rose from 1.525 to 1.837 ns at the
slow corner, with skew at the port registers 0.118 ns against a limit of
1.2. The top needs every mask.

Run 30, ``make signoff`` and ``make release``
---------------------------------------------

``make signoff`` ran at c1e105f.

::

  make signoff at commit c1e105f, THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
  FLOW layouts PASS (289 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (1756 s): SIGNOFF PASS wse_stripe: 31 passed; not applicable: levels, faults, record
  SIGNOFF neiva_wse PASS (3262 s): SIGNOFF PASS neiva_wse: 32 passed; not applicable: frozen, record
  CHECK capture_skew PASS (1 s): CAPTURE SKEW PASS
  CHECK scan_shift PASS (6 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (2 s): RESET SIM PASS
  CHECK flat_timing PASS (94 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (41 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (7 s): CLOCK GATING PASS 99.07% of 30349 flops behind clock gates, target 92%
  CHECK partition_unchanged PASS (2 s): PARTITION UNCHANGED PASS 8 files equal to release 1.2
  CHECK top_abstract PASS (2 s): TOP ABSTRACT PASS 2791 lines equal to release 1.2's, antenna figures aside
  CHECK power PASS (768 s): power check: 0 failed, in 768 s
  CHECK antenna PASS (1405 s): ANTENNA STRICT PASS 0 violations over 31 rules
  CHECK patterns PASS (1190 s): CHECK PATTERNS PASS
  CHECK patterns_timed PASS (709 s): CHECK PATTERNS TIMED PASS
  WALL TIME 5450 s
  MAKE SIGNOFF PASS, 15 of 15 steps passed, summary in build/signoff_run/summary.txt

::

  RELEASE wse_stripe PASS (1668 s): SIGNOFF PASS wse_stripe: 32 passed; not applicable: levels, faults
  RELEASE neiva_wse PASS (1439 s): SIGNOFF PASS neiva_wse: 33 passed; not applicable: frozen
  FAULTS check-patterns-faults FAIL (21 s), log in /work/rel16/build/own_checks/fault_targets/check-patterns-faults.log
  FAULTS FAIL, 12 of 13 fault targets saw their checks fail
  MAKE RELEASE FAIL

The first ``make release``, at c1e105f, took 3,108 s. Both levels passed
their release bars, and one own fault case failed::

  bad patterns: pattern 2 chain 0 position 1881 unload bit 0 -> 1; chain 0 positions 0 and 3724 exchanged
  (u_stripe0/u_halo.up_in_data[13]$_DFFE_PP0P_, u_labeler.g_buffer_entry[5].entry[14]$_DFFE_PP0P_)
  flipped unload bit (pattern 2, cell 1881, 0 to 1): caught, exactly that mismatch
  exchanged cells u_stripe0/u_halo.up_in_data[13]$_DFFE_PP0P_ and u_labeler.g_buffer_entry[5].entry[14]$_DFFE_PP0P_: MISSED, 0 mismatches

The case exchanges two cells of chain 0 in the pattern set's cell list and
expects the pattern check to fail. It took the first cell of the chain and
one near its end whose load bits differ. On the new netlist both are enable
registers that hold their loads through the first capture patterns, so the
simulation loads each bit into the other cell and reads it back from there,
and the exchange cannot show. The pattern check was right and the case was
not. Commit ce5bbd2 makes the case take two cells that a first capture
pattern shows unloading the opposite of their load bits, with different
unload bits: an exchange must then swap two different captured bits. On run
30's build it took ``u_stripe0/u_jump.scan_entries[166]`` and
``u_xbar.g_arbiter[2].last[1]`` and saw 3 mismatches.

``make release`` then ran again at 82f8a06 (the fault case, run 30's
recorded figures and documents; no input of the build changed, and no stage
ran again) on the same build::

  RELEASE wse_stripe PASS (1719 s): SIGNOFF PASS wse_stripe: 32 passed; not applicable: levels, faults
  RELEASE neiva_wse PASS (1422 s): SIGNOFF PASS neiva_wse: 33 passed; not applicable: frozen
  FAULTS PASS, 13 of 13 fault targets saw their checks fail
  MAKE RELEASE PASS

It took 3,141 s. ``make report-masks`` (146 s) wrote the partition's table,
with no mask or base layer changed, and the line that the top, laid out
anew, needs every mask. ``make handoff`` (161 s) wrote 64 files; the STIL is
15,723,076 bytes, sha256 4a383a72…6563, for 5,559,273 cycles (222.371 ms at
25 MHz), and quotes the port-register arrivals of this layout (3.75 and
1.68 ns). Commit 82f8a06 carries the tag ``v1.6``.

Figures
-------

================================= ======================== ========================
Figure                            Run 29 (1.5)             Run 30 (1.6)
================================= ======================== ========================
Top setup and hold, sign-off      +0.325, +0.053 ns        +0.185, +0.047 ns
Flat setup and hold               +0.075, +0.031 ns        +0.075, +0.032 ns
Clock insertion, slow, flat       3.894 to 4.271 ns        3.889 to 4.251 ns
Top standard cells placed         21,558                   22,044
Top power, sign-off               198.66 mW                198.71 mW
Top IR drop, VSS and VDD          0.859%, 0.727%           0.860%, 0.727%
Top mutants, all and control      28 of 30, 17 of 20       28 of 30, 17 of 20
Capture patterns                  1,449                    1,472
Test and fault coverage           92.00%, 90.17%           92.01%, 90.18%
Test time at 25 MHz               218.85 ms                222.37 ms
Scan chains                       3,763 to 3,767           3,763 to 3,768
================================= ======================== ========================

The partition's figures equal run 29's: setup +0.105 ns, hold +0.105 ns,
power 48.91 mW. ``runs/signoff.csv`` holds run 30's figures.

CI
--

CI in a fresh clone with an empty environment passed all 22 steps at
82f8a06 in 1,333 s, the group gate comparison with the 1.6 patch of release
1.0's register file among them. The later commits change documents and run
records only.

Not run or not checked
----------------------

* The served case of ``bist_late_write`` covers one phase, and the second
  edge after the fall, where either outcome is allowed, is not in the test
  (the scratch sweep saw both). Clocks other than the nominal ones were
  swept only in the scratch bench, on the RTL.
* A ``MARKER_DATA`` write dropped late leaves no trace in the next tile's
  labels, since the procedure writes the list from entry 0 again; only the
  register reads catch it.
* The bench's combined run stops at its first failure, so on release 1.5's
  RTL the later cases were judged by running each alone.
* The sweep is zero-delay RTL: the synchronizer's metastability, which can
  move the edge that counts by one, was not simulated. The interface allows
  for it with the second edge's either outcome.
* ``capture_skew`` stays outside sign-off's bench, the bound of R116 was not
  measured again, and the STIL's 4.5 ns input margin and 7.04 ns output
  settling were analysed on release 1.4's layout only, as in run 29.
* The partition's ``frozen`` with 1.2's DEF as the start was tried again
  and stopped as before ("frozen.start is the final layout itself").
