Release 1.2 run
===============

Run 25 is the release run of 1.2: ``make signoff`` and then ``make release``
at commit fab8082, in a fresh clone with an empty build folder, placed beside
the locked limits so that sign-off compared them. The bench is no longer
locked. It ran on the 15 cores of the build machine with 4 layout threads, 8
routing threads and 8 sign-off cores. Two starts before it were stopped:

* at 7072840, after 22 minutes in the partition's sign-off, when the spare
  flops and the fixes of design review R42 to R45 and R49 went in;
* at aea6b0a, after 17 minutes, when the scan shift check failed with
  ``SCAN SHIFT FAIL partition, no chain lengths``. A fresh build makes no
  global placement stage of its own, and the check read its chain reports
  there. Commit fab8082 points the check, and the floorplan check's fault
  cases, at the base's reports and placed DEFs, which the ECO keeps.

Run 25, ``make signoff``
------------------------

::

  make signoff at commit fab8082, THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
  FLOW layouts PASS (201 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (1464 s): SIGNOFF PASS wse_stripe: 31 passed; not applicable: levels, faults, record
  SIGNOFF neiva_wse PASS (3012 s): SIGNOFF PASS neiva_wse: 31 passed; not applicable: rebuilt, faults, record
  CHECK scan_shift PASS (8 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (2 s): RESET SIM PASS
  CHECK flat_timing PASS (83 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (38 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (7 s): CLOCK GATING PASS 99.08% of 30341 flops behind clock gates, target 92%
  CHECK power PASS (612 s): power check: 0 failed, in 611 s
  CHECK antenna PASS (1197 s): ANTENNA STRICT PASS 0 violations over 31 rules
  WALL TIME 4677 s
  MAKE SIGNOFF PASS, 10 of 10 steps passed, summary in build/signoff_run/summary.txt

Both levels passed with the lock check among their checks. The partition's
run also passed ``frozen`` (placement, pins, pin order, outline, ports and
the netlist held against 1.1's, the 816 spare and tie cells listed) and
``rebuilt`` (its abstract equal to 1.1's). The top's passed ``frozen``
(placement, pins, pin order, outline and ports, the 11 swept gates listed),
and its ``equiv`` and ``rtl`` checks proved the ECO's netlist against the new
synthesis and the new RTL. Every own check passed on the final layouts, the
strict antenna check among them, which ``make signoff`` runs from 1.2 on.
The layouts are byte for byte those of the working build at the same
sources (same DEF and GDS hashes at both levels). The top's ``drc`` took
3,008 s, against 6,734 s in run 24.

Run 25, ``make release`` and ``make handoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  RELEASE wse_stripe PASS (1153 s): SIGNOFF PASS wse_stripe: 32 passed; not applicable: levels, faults
  RELEASE neiva_wse PASS (912 s): SIGNOFF PASS neiva_wse: 32 passed; not applicable: rebuilt, faults
  FAULTS PASS, 8 of 8 fault targets saw their checks fail
  MAKE RELEASE PASS

It took 2,069 s, on the build that ``make signoff`` left. The fault targets
were the eight of the own checks (floorplan, scan shift, reset simulation,
clock gating, flat timing, power, the memory model and the stream pause
test), each of which saw its check fail on its planted faults. Both levels
thus pass under ``--release`` with the lock compared and every own check
passed, so fab8082 is release 1.2 and carries the tag ``v1.2``. ``make
handoff`` then wrote its 54 files from the same build in 93 s, each level's
ECO report (``eco_changes.txt``) and spare list (``spare_cells.txt``) among
them. Its sign-off reports are those of the ``--release`` runs, which write
to the same folders as the whole runs.

The base
~~~~~~~~

``make base`` took release 1.1's sources from commit 6046164 with ``git
archive``, built both levels with that commit's own Makefile in
``build/base``, and compared 14 files with ``flow/base_1_1.sha256``: the
synthesized and final netlists, the final DEF and database and the GDS of
both levels, and the partition's abstract and three timing views. Every hash
matched, and each level's patch stage checked them again before it read the
base::

  base: building release 1.1 at 604616452205094633661adf4b4cca185261d120, log in build/base
  base: done in 146 s, equal to release 1.1
  build/wse_stripe/synth/wse_stripe.v: OK
  build/wse_stripe/eco/wse_stripe.v: OK
  build/wse_stripe/eco/wse_stripe.def: OK
  (and 11 more lines ending in OK)

The hashes were written by ``make base-hashes`` from such a rebuild
on the build machine. Run 24's own files were not kept, so their equality
with run 24 rests on the same build being repeatable (three rebuilds gave the
same hashes, and the layouts of runs 23 and 24 were equal) and on equal
recorded figures: 40,486 and 21,327 placed cells and 720,217 and 406,300 um2
of cell area, as in run 24.

The ECO
~~~~~~~

The ``patch`` stage of each level read the base's routed database, locked
every cell, and then:

* at the top, copied the cone of ``u_loader.pix_tready`` from the synthesis
  of the new RTL (64 gates over 23 inputs). Each input is driven through new
  repeaters (30 in all), the first beside its register or port, one every
  600 um. The 11 gates that fed only the old data pin were swept;
* at both levels, added clusters of 13 spare cells with their tie cells;
* legalized the new cells alone into free sites, laid the fill again around
  them with its old names, and routed the nets without wires;
* repaired antennas (none were needed), and wrote the database, the DEF, the
  netlist and the parasitics of each corner.

Its report (``patch/changes.txt``) and sign-off's frozen check:

================================= ============= ==============
Figure                            ``neiva_wse`` ``wse_stripe``
================================= ============= ==============
cells_added (sign-off)            502           816
  copied cone                     64            --
  repeaters                       30            --
  spare cells                     312           624
  spare tie cells                 96            192
cells_removed (sign-off)          11            0
cells_resized (sign-off)          0             0
cells_moved (sign-off)            0             0
nets_rerouted (sign-off)          414           527
  new nets                        190           192
  removed nets                    11            0
  pins changed                    37            0
  rerouted by the router alone    179           335
    of them clock nets            15            20
fill cells taken out, laid anew   682, 547      1,205, 870
================================= ============= ==============

The nets that the router rerouted alone are the ECO's one departure from its
rule of routing only the nets whose pins changed. The stage destroys the
wires of those nets alone, but the detailed router starts from about 340
violations between the new wires and the old ones and clears them by moving
neighbouring wires, all within 8 um of a new cell at the top and 57 um in the
partition (design review R41). ``flow/rerouted_nets.py`` lists them in each
level's ``patch/rerouted.txt``. The top's clock latency in the ECO's own
timing moved by 0.001 ns at most (maximum 4.158 against 4.157 ns), and the
least slacks by 0.001 ns. Holding those wires is open.

The frozen check held placement, pins, pin order, outline and ports at both
levels, and the netlist too in the partition, from the base's DEF. Its
``except`` lists name the 11 swept gates at the top and the spare cells in
the partition, and nothing else.

The change and the bench
~~~~~~~~~~~~~~~~~~~~~~~~

The top-level bench's second run now holds the ``last_pause`` test, in which
the sender pauses before and at the last beats of 32- and 128-row tiles and
around bad lengths while ``pix_tready`` is judged in every cycle. Run once
with the sign-off's Verilator flags on three loaders:

::

  working loader   SUMMARY ... cycles=287168 errors=0 label_hash=cd8e70c6   BENCH PASS
  1.1's loader     CHECK FAILED 1600912 ns cycle 184097: pix_tready 0 where the engine can take
                   a beat, with 511 beats of tile 9 (line0) taken                BENCH FAIL
  mutant 13        CHECK FAILED 1600921 ns cycle 184098: tile 9 (line0): pix_tready still high
                   in the cycle after the last beat                              BENCH FAIL

Tile cycles on the benchmark set stayed 40,184. The stream pause test now
allows no low cycle that the interface does not list, and its fault target
caught five planted bugs, 1.1's ready rule among them::

  ready_rule_1_1: cycle 1092, case pause_last_1: pix_tready low where the tile can take a beat, 511 of 512 beats taken
  STREAM PAUSE FAULTS PASS 5 planted bugs caught

Synthesis of the partition at ``LANES`` = 2 stops with::

  ERROR: [SV-001] rtl/stripe_window.v:75: stripe_window: LANES is 2, but the read schedule
  takes one 64-bit word of four pixels a step, so LANES must be 4

and the partition's synthesized netlist at 4 has release 1.1's hash.

Spare flops
~~~~~~~~~~~

Before they went in, a trial build of the partition with one flop in each of
its 48 clusters (clock, data and reset tied low) passed sign-off's
``structure``, ``equiv``, ``frozen``, ``clocks``, ``constrained``,
``electrical``, ``slack`` and ``gatesim`` with ``--only``, with no entry for
the flops. They count among the flops without a clock gate, which took the
gated share from 99.79% to 99.08%.

Figures, 1.1 to 1.2
~~~~~~~~~~~~~~~~~~~

===================================== ================== ==================
Figure                                1.1 (run 24)       1.2 (run 25)
===================================== ================== ==================
Partition setup, hold (sign-off)      +0.105, +0.104 ns  +0.105, +0.105 ns
Top setup, hold (sign-off)            +0.166, +0.055 ns  +0.165, +0.055 ns
Flat setup (slow), hold (fast)        +0.075, +0.031 ns  +0.075, +0.030 ns
Flat clk insertion, skew (slow)       3.870-4.252, 0.381 3.870-4.252, 0.381
Partition drop, VDD and VSS           0.028%, 0.041%     0.028%, 0.041%
Top drop, VSS and VDD                 0.859%, 0.727%     0.859%, 0.727%
Partition power (sign-off)            48.90 mW           48.90 mW
Top power at the IR window (sign-off) 198.74 mW          198.76 mW
Full load, power check                100.07 mW          100.09 mW
Idle over full load, cells            3.0%               3.0%
One partition over full load          30.6%              30.6%
Flops behind gates                    99.79% of 30,125   99.08% of 30,341
Partition placed cells                40,486             41,302
Top placed cells                      21,327             21,818
Partition mutants, all and control    26/30, 18/20       26/30, 18/20
Top mutants, all and control          27/30, 16/20       28/30, 16/20
Coverage at the top, lines, branches  99.1%, 98.6%       99.1%, 98.6%
Tile cycles                           40,184             40,184
Die                                   6,427 x 1,875 um   6,427 x 1,875 um
===================================== ================== ==================

The least setup and hold slacks of both levels and flat moved by 0.001 ns at
most. Mode by mode, flat ``scan_capture`` setup at the slow corner fell from
5.505 to 5.437 ns and the scan modes' hold at the slow corner from 0.182 to
0.177 ns.
The top's worst setup path is still the scan chain between partitions
(``u_stripe1/scan_out[4]`` to ``u_stripe2/scan_in[4]``). The top's mutants
check caught survivor 13 with the ``last_pause`` run, and its survivors are
now 15 and 19 of the draw (a seed lane bit of one partition's write mask and
a height memory's write enable) and four control mutants of the sequencer,
the BIST collar and an arrow lane. The 216 spare flops have no clock gate,
which lowers the gated share.

The worst paths through the change (``make report-eco-paths``, the layout
tool's timer on its own extraction) end at ``u_loader.pix_tready``: setup
+0.674 ns from ``u_sequencer.mbist_in`` at the slow corner and hold +0.273 ns
from ``u_loader.beat_count[11]`` at the fast corner, in ``func`` and
``mbist`` alike. The path from ``pix_tvalid`` keeps 3.627 ns of setup at the
fast corner.

Not run
~~~~~~~

* A gate-level simulation with cell delays, DRC density, any check inside
  the SRAMs, and automatic test pattern generation, as in every release.
* The spare cells were not used in a trial metal-only change, so their reach
  and the routing room around them are untested.
* Holding the wires of nets whose pins did not change during the ECO's route
  (design review R41).
* The timing views of the partition were not compared with 1.1's at
  sign-off (design review R50).
* The outside reading of the ECO (design review R41 to R50) was of the build
  at 7072840, before the spare flops and the fixes went in. The fixes were
  read and run here, not by that reader.
