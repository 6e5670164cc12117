Release 1.5 run
===============

Run 29 is the release run of 1.5: ``make signoff`` and then ``make
release`` at commit 8405c75, in a fresh clone with an empty build folder,
placed beside the locked limits so that sign-off compared them. It ran on
the 15 cores of the build machine with 4 layout threads, 8 routing threads,
8 sign-off cores and 8 test generator threads.

Release 1.5 mends three defects of the top's register port and labeler
(design review R112 to R114), and lays the top out anew from that RTL. The
partition is release 1.2's.

The defects and their tests
---------------------------

Each test was run on release 1.3's RTL and on the mended RTL in the
simulator, and all but ``capture_skew`` in Verilator too. On 1.3's RTL the
bench stops soon after a test's first failure, so the later cases of a test
were run alone.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Test
     - Release 1.3's RTL
     - Mended RTL
   * - ``bist_list_write``
     - a commit raised during BIST is served after it, ``ERROR`` 0, every
       label 0; a ``MARKER_DATA`` write lands at entry 0 after BIST, labels
       shifted
     - both writes end during BIST with ``ERROR`` bit 3, labels of the list
       written after BIST
   * - ``reset_list_write``
     - a commit raised with ``rst_n`` low is served after it, ``ERROR`` 0,
       every label 0
     - ``ERROR`` bit 2, labels of the list written after the reset; a write
       in the first ``reg_clk`` cycle after the reset is served (on both RTLs)
   * - ``bist_last_beat``
     - the last beat taken at the edge after BIST is seen is not counted
     - counted
   * - ``capture_skew``
     - a cut ``SCRATCH`` write writes ``CONFIG`` = 1 (skew at ``clk`` edge
       3); a read returns the half-cleared 0x00005a3c with ``ERROR`` 0
     - ``CONFIG`` stays 0 at every edge swept; reads give the true value or
       a cut transfer

The cause of the first was a seed list write that waited in the ``clk``
side's execute state while BIST's hold cleared the lists each cycle, and the
port side holding a request raised in a core reset until the reset had
ended. Such a write is now dropped, with an error bit that the integration
notes' procedures read. The second was the ``abort`` term in the tile count,
while ``lab_tvalid`` is cleared only at the edge that takes the beat. The
third was a last confirmation that read the request as it was sampled at
the capture edge itself; a third confirmation now reads a sample taken one
cycle later, and the port side checks ``core_ready`` one ``reg_clk`` cycle
after it captures the read data.

``capture_skew`` forces signals inside the design, which sign-off's bench
does not allow, so it runs as ``make capture-skew`` in CI and ``make
signoff``, with a fault case on release 1.3's RTL. Sign-off's fault patch
is now release 1.3's register port and labeler, which the bench's list and
tile count tests catch.

A new layout of the top
-----------------------

The mend adds a state on each side of the register port and new drop and
error terms, which a metal-only change on the spares could carry only by
mapping state logic by hand. The top therefore runs the whole flow again, in
about 90 s, against the partition's release 1.2 views. The first layout
passed sign-off's slack, electrical and clocks (setup +0.204 ns, hold
+0.051 ns), but ``crossings`` failed: chain 3 ended on
``u_csr.address_in[5]``, a ``reg_clk`` flop, so ``scan_out[3]``, timed on
``clk``, took ``reg_clk`` data. No chain now ends in the register port or
its reset synchronizers, and the second layout passed ``crossings``,
``slack``, ``electrical`` and ``clocks`` (setup +0.325 ns, hold +0.053 ns).

The flow's own timer read hold -0.005 ns at the ECO stage on extracted
wires scaled by 12%, where sign-off reads +0.053 ns; the flow's margin was
not changed for it.

The 312 spare gates of the top are placed after global placement, in the
clusters and mix of release 1.2, with their flops' clock pins tied low. The
top's abstract equals 1.2's in every line but the pins' antenna figures
(``make check-top-abstract``), and its views are committed as ``views/1.5``,
which sign-off's ``rebuilt`` holds. The top needs every mask.

Run 29, ``make signoff`` and ``make release``
---------------------------------------------

::

  make signoff at commit 8405c75, THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
  FLOW layouts PASS (318 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (1998 s): SIGNOFF PASS wse_stripe: 31 passed; not applicable: levels, faults, record
  SIGNOFF neiva_wse PASS (3359 s): SIGNOFF PASS neiva_wse: 32 passed; not applicable: frozen, record
  CHECK capture_skew PASS (1 s): CAPTURE SKEW PASS
  CHECK scan_shift PASS (11 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (2 s): RESET SIM PASS
  CHECK flat_timing PASS (112 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (44 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (8 s): CLOCK GATING PASS 99.08% of 30344 flops behind clock gates, target 92%
  CHECK partition_unchanged PASS (3 s): PARTITION UNCHANGED PASS 8 files equal to release 1.2
  CHECK top_abstract PASS (3 s): TOP ABSTRACT PASS 2791 lines equal to release 1.2's, antenna figures aside
  CHECK power PASS (903 s): power check: 0 failed, in 902 s
  CHECK antenna PASS (1527 s): ANTENNA STRICT PASS 0 violations over 31 rules
  CHECK patterns PASS (1393 s): CHECK PATTERNS PASS
  CHECK patterns_timed PASS (774 s): CHECK PATTERNS TIMED PASS
  WALL TIME 5844 s
  MAKE SIGNOFF PASS, 15 of 15 steps passed, summary in build/signoff_run/summary.txt

::

  RELEASE wse_stripe PASS (1471 s): SIGNOFF PASS wse_stripe: 32 passed; not applicable: levels, faults
  RELEASE neiva_wse PASS (1194 s): SIGNOFF PASS neiva_wse: 33 passed; not applicable: frozen
  FAULTS PASS, 13 of 13 fault targets saw their checks fail
  MAKE RELEASE PASS

``make release`` took 2,665 s, with the 13 fault targets beside the
partition's release run; the new ones are the capture skew test's (release
1.3's RTL writes ``CONFIG`` = 1) and the top abstract check's (a moved pin).
The release 1.3 layout check and the floorplan check's final-DEF case left
the targets, since the layout they held is gone. ``make report-masks``
(116 s) wrote the partition's table, with no mask or base layer changed, and
the line that the top, laid out anew, needs every mask. ``make handoff``
(129 s) wrote 64 files; the STIL is 15,476,106 bytes, sha256
17de32ee…ed48, for 5,471,134 cycles (218.845 ms at 25 MHz).
Commit 8405c75 carries the tag ``v1.5``.

Figures
-------

================================= ======================== ========================
Figure                            Run 28 (1.4)             Run 29 (1.5)
================================= ======================== ========================
Top setup and hold, sign-off      +0.165, +0.055 ns        +0.325, +0.053 ns
Flat setup and hold               +0.075, +0.028 ns        +0.075, +0.031 ns
Clock insertion, slow, flat       3.870 to 4.252 ns        3.894 to 4.271 ns
Top standard cells placed         21,818                   21,558
Top power, sign-off               198.76 mW                198.66 mW
Top IR drop, VSS and VDD          0.859%, 0.727%           0.859%, 0.727%
Top mutants, all and control      28 of 30, 16 of 20       28 of 30, 17 of 20
Capture patterns                  1,483                    1,449
Test and fault coverage           92.00%, 90.19%           92.00%, 90.17%
Test time at 25 MHz               224.03 ms                218.85 ms
Scan chains                       3,762 to 3,768           3,763 to 3,767
================================= ======================== ========================

The partition's figures equal run 28's: setup +0.105 ns, hold +0.105 ns,
power 48.91 mW. The bench's IR window moved by 2,757 ns with the extra
confirmation cycles, and ``runs/signoff.csv`` holds run 29's figures.

CI
--

CI in a fresh clone with an empty environment failed one of 22 steps at
aaed7e4 (1,001 s): the group gate comparison's release 1.0 copy of the
register port lacked 1.5's mends, so the lockstep run saw the extra
confirmation cycles as 43,974 core-side mismatches. Commit ee3f818 applies
the same mends to that copy as a patch that must apply with no fuzz, and CI
passed all 22 steps there in 1,020 s. The comparison is in CI only, so run
29's verdicts are unchanged.

Not run or not checked
----------------------

* ``capture_skew`` is in no sign-off bench run, so sign-off's mutants and
  netlist simulations do not see it.
* The bound of R116 (``clk`` at least twice ``reg_clk`` where ``reg_rst_n``
  can fall in a transfer) was not measured on the mended RTL.
* The STIL's input time of 4.5 ns was checked against the old top layout
  for release 1.4 and not against this one; sign-off's ``scan_shift`` slack
  covers inputs anywhere in the port budget.
* The partition's ``frozen`` with a layout start stopped as in earlier
  releases ("frozen.start is the final layout itself").
