Release 1.7 run
===============

Run 31 is the release run of 1.7: ``make signoff`` and then ``make
release`` at commit 9e8462d, in a fresh clone with an empty build folder,
placed beside the locked limits so that sign-off compared them. It ran on
the 15 cores of the build machine with 4 layout threads, 8 routing threads,
8 sign-off cores and 8 test generator threads.

Release 1.7 mends one defect of the top's register port (design review
R119) and lays the top out anew from that RTL. The partition is release
1.2's.

The defect
----------

Release 1.6 marks a seed list write raised in BIST's seed list hold on the
``reg_clk`` side, by a two-flop copy of the hold's register
(``u_sequencer.abort_hold``), and drops a marked write with ``ERROR`` bit
3. That copy was cleared by the register port's own reset. After
``reg_rst_n`` it read 0 until it had sampled the hold at two edges with the
port out of reset, whatever the hold was. A seed list write raised as the
first request after the port left reset, in the ``reg_clk`` cycle in which
``mbist_en`` fell, was marked only if the hold was still high at the third
edge after the rise of ``reg_rst_n``. With the fall early in the cycle the
hold, which ends at the fourth ``clk`` edge after the fall, had ended by
then, so the write went unmarked, reached the ``clk`` side after the hold
and acted on the lists that BIST had cleared, with ``ERROR`` bit 3 clear.

The synchronizer (``u_csr.u_hold_sync``) now takes the core reset on the
register port's clock (``core_reset_register_n``, ``rst_n`` through its own
reset synchronizer), as the hold itself is cleared by ``rst_n``. It runs
through ``reg_rst_n``, so when the port leaves reset its copy already shows
the hold, and every request raised after the release meets the window of
the interface as one raised without a port reset does. No cell is added;
two flops change their reset net. Sign-off's reset crossing already lists
``rst_n`` on the register port's clock.

The test and the window
-----------------------

The bench's new test ``bist_reset_write`` runs two BISTs, each after an
uncommitted list in bank 0 and to ``mbist_done``. In each, ``reg_rst_n`` is
pulsed during BIST and rises 3 ns after a rising ``reg_clk`` edge. 1 ns
after the second edge after the rise, the write is raised as the first
request after the reset, and ``mbist_en`` falls on a falling ``clk`` edge
1.5 to 4 ns after that edge, so ``csr_req`` is first high at the first
``reg_clk`` edge after the fall. The procedure of the integration notes and
a tile whose labels are checked follow.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Release 1.6's RTL, run alone
     - Mended RTL
   * - ``MARKER_COMMIT``
     - served: ``ERROR`` 0, ``STATUS`` 0x18, ``MARKER_ADDR`` 0x100; the
       tile's first beat all label 0
     - dropped, read data 0, ``ERROR`` 0x8; the tile has the labels of the
       list written after BIST
   * - ``MARKER_DATA``
     - ``ERROR`` 0, ``MARKER_ADDR`` 1
     - dropped, ``ERROR`` 0x8, ``MARKER_ADDR`` 0, tile correct

Both cases pass at bench seeds 1 to 5 on the mended RTL and fail at each on
release 1.6's. The test runs in bench run 6, which now takes 10.7 s alone
(8.7 s before). Sign-off's new fault ``rtl_1_6`` (release 1.6's register
port) is to fail bench run 6 in this test. The ``rtl_1_3`` and ``rtl_1_5``
patches were written again against the mended RTL, since their hunks at the
synchronizer no longer applied. The group gate comparison gives release
1.0's register file the mend as a third patch (``csr_1_7.patch``).

A sweep in a scratch copy of the test (not committed) moved the rise of
``reg_rst_n`` from 0 to 4 ``reg_clk`` cycles before the edge after which
``csr_req`` rose, with the fall of ``mbist_en`` early, in the middle or late
in the cycle after that edge, on the mended RTL:

=============================================== ======== ========= =========
``csr_req`` first high, edge after the rise     Early    Middle    Late
=============================================== ======== ========= =========
1 (raised while ``reg_rst_n`` was low)          served   served    served
2 (a release edge)                              served   dropped   dropped
3 (the test's case)                             dropped  dropped   dropped
4                                               dropped  dropped   dropped
5                                               dropped  dropped   dropped
=============================================== ======== ========= =========

Every row has ``csr_req`` first high at the first edge after the fall. From
the third edge after the rise every write was dropped, as the window says.
A request already high at the first two edges was taken by the port at the
third edge after the rise, the second or third after the fall, and went as
one first high there does: either way at the second, served at the third.
The interface now says that such a request counts as first high at the
third edge after the rise. On release 1.6's RTL the same sweep served the
early fall of row 3 and both later falls of row 2 as well.

A new layout of the top
-----------------------

The mend changes the reset net of two flops and adds no cell. It could
have been made on release 1.6's routed top with metal alone, but the top
has been laid out from its RTL by one flow since 1.5, and a metal change
would have needed 1.6's layout built again as a base with a patch stage on
it, as for 1.3. The top therefore runs the whole flow again against the
partition's release 1.2 views, as for 1.5 and 1.6, and needs every mask.
Synthesis gives 13,591 cells (13,610 in 1.6), and the layout has 21,890
(22,044 in 1.6), of which 3,807 are clocked. The abstract still equals
1.2's in every line but the pins' antenna figures (``make
check-top-abstract``), and the views are committed as ``views/1.7``. The
mean ``clk`` arrival at the ports' registers in the scan modes is 3.744 ns
at the slow corner and 1.664 ns at the fast one (3.754 and 1.683 ns in
1.6), and the STIL writer's comment quotes 3.74 and 1.66 ns. ``reg_clk``'s
mean arrival at its port registers is 1.439 ns at the slow corner (1.837 ns
in 1.6, 1.525 ns in 1.5), and the slow views give the ``reg_clk`` and
``scan_en`` pins 50.6 and 37.1 fF (133.0 and 139.4 fF in 1.6). No
placement rule was added for the register clock multiplexer or the first
``scan_en`` buffer; the loads fell with this layout's placement alone.

Run 31, ``make signoff`` and ``make release``
---------------------------------------------

::

  make signoff at commit 9e8462d, THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
  FLOW layouts PASS (341 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (1931 s): SIGNOFF PASS wse_stripe: 31 passed; not applicable: levels, faults, record
  SIGNOFF neiva_wse PASS (2981 s): SIGNOFF PASS neiva_wse: 32 passed; not applicable: frozen, record
  CHECK capture_skew PASS (1 s): CAPTURE SKEW PASS
  CHECK scan_shift PASS (12 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (2 s): RESET SIM PASS
  CHECK flat_timing PASS (117 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (48 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (10 s): CLOCK GATING PASS 99.07% of 30349 flops behind clock gates, target 92%
  CHECK partition_unchanged PASS (2 s): PARTITION UNCHANGED PASS 8 files equal to release 1.2
  CHECK top_abstract PASS (4 s): TOP ABSTRACT PASS 2791 lines equal to release 1.2's, antenna figures aside
  CHECK power PASS (877 s): power check: 0 failed, in 877 s
  CHECK antenna PASS (1498 s): ANTENNA STRICT PASS 0 violations over 31 rules
  CHECK patterns PASS (1473 s): CHECK PATTERNS PASS
  CHECK patterns_timed PASS (723 s): CHECK PATTERNS TIMED PASS
  WALL TIME 5518 s
  MAKE SIGNOFF PASS, 15 of 15 steps passed, summary in build/signoff_run/summary.txt

``make release`` then ran at the same commit on the build that ``make
signoff`` left::

  RELEASE wse_stripe PASS (1417 s): SIGNOFF PASS wse_stripe: 32 passed; not applicable: levels, faults
  RELEASE neiva_wse PASS (1359 s): SIGNOFF PASS neiva_wse: 33 passed; not applicable: frozen
  FAULTS PASS, 13 of 13 fault targets saw their checks fail
  MAKE RELEASE PASS

It took 2,776 s. The top's ``faults`` check passed 3 of 3 items, the new
``rtl_1_6`` fault among them. ``make report-masks`` (116 s) wrote the
partition's table, with no mask or base layer changed, and the line that the
top, laid out anew, needs every mask. ``make handoff`` (135 s) wrote 64
files; the STIL is 15,519,521 bytes, sha256 f8a015c7…8d60, for 5,487,662
cycles (219.506 ms at 25 MHz), and quotes the port-register arrivals of this
layout (3.74 and 1.66 ns). Commit 9e8462d carries the tag ``v1.7``.

Figures
-------

================================= ======================== ========================
Figure                            Run 30 (1.6)             Run 31 (1.7)
================================= ======================== ========================
Top setup and hold, sign-off      +0.185, +0.047 ns        +0.216, +0.046 ns
Flat setup and hold               +0.075, +0.032 ns        +0.075, +0.030 ns
Clock insertion, slow, flat       3.889 to 4.251 ns        3.893 to 4.356 ns
Clock skew, slow, flat            0.352 ns                 0.464 ns
Top standard cells placed         22,044                   21,890
Cells that layout adds, top       8,773                    8,928
Top power, sign-off               198.71 mW                198.71 mW
Top IR drop, VSS and VDD          0.860%, 0.727%           0.860%, 0.727%
Top mutants, all and control      28 of 30, 17 of 20       28 of 30, 17 of 20
Capture patterns                  1,472                    1,453
Test and fault coverage           92.01%, 90.18%           91.99%, 90.17%
Test time at 25 MHz               222.37 ms                219.51 ms
Scan chains                       3,763 to 3,768           3,763 to 3,768
================================= ======================== ========================

The partition's figures equal run 30's: setup +0.105 ns, hold +0.105 ns,
power 48.91 mW. ``runs/signoff.csv`` holds run 31's figures.

CI
--

CI in a fresh clone with an empty environment passed all 22 steps at
9e8462d in 1,038 s, the bench's function runs with ``bist_reset_write`` and
the group gate comparison with the 1.7 patch of release 1.0's register file
among them. The later commits change documents and run records only.

Not run or not checked
----------------------

* ``bist_reset_write`` covers one phase of ``reg_rst_n``, ``csr_req`` and
  the fall of ``mbist_en``. Other rises of ``reg_rst_n``, later falls and
  requests raised in the port reset were swept only in the scratch copy,
  on the RTL.
* The bench's combined run stops at its first failure, so on release 1.6's
  RTL the ``MARKER_DATA`` case was judged by running it alone.
* The sweep and the test are zero-delay RTL: the metastability of the reset
  and hold synchronizers, which can move the edge that counts by one, was
  not simulated. The interface allows for it with the second edge's either
  outcome and the flop setup time at the rise of ``reg_rst_n``.
* No metal-only change of 1.6's top was tried, so its cost in masks and
  timing against the new layout was not measured.
* ``capture_skew`` stays outside sign-off's bench, the bound of R116 was not
  measured again, and the STIL's 4.5 ns input margin and 7.04 ns output
  settling were analysed on release 1.4's layout only, as in run 30.
* The partition's ``frozen`` with 1.2's DEF as the start was tried again
  and stopped as before ("frozen.start is the final layout itself").
