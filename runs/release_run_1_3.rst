Release 1.3 run
===============

Run 27 is the release run of 1.3: ``make signoff`` and then ``make
release`` at commit fbaae96, in a fresh clone with an empty build folder,
placed beside the locked limits so that sign-off compared them. Both passed,
and the tag ``v1.3`` marks that commit. Run 26, the first release run at
88be86b, failed on the top's ``faults`` check alone, and is kept below. Both
ran on the 15 cores of the build machine with 4 layout threads, 8 routing
threads and 8 sign-off cores.

Run 27, ``make signoff`` and ``make release``
---------------------------------------------

::

  make signoff at commit fbaae96, THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
  FLOW layouts PASS (249 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (1794 s): SIGNOFF PASS wse_stripe: 31 passed; not applicable: levels, faults, record
  SIGNOFF neiva_wse PASS (3174 s): SIGNOFF PASS neiva_wse: 33 passed; not applicable: record
  CHECK scan_shift PASS (6 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (1 s): RESET SIM PASS
  CHECK flat_timing PASS (92 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (40 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (8 s): CLOCK GATING PASS 99.09% of 30341 flops behind clock gates, target 92%
  CHECK partition_unchanged PASS (2 s): PARTITION UNCHANGED PASS 8 files equal to release 1.2
  CHECK power PASS (848 s): power check: 0 failed, in 848 s
  CHECK antenna PASS (1388 s): ANTENNA STRICT PASS 0 violations over 31 rules
  WALL TIME 5218 s
  MAKE SIGNOFF PASS, 11 of 11 steps passed, summary in build/signoff_run/summary.txt

  RELEASE wse_stripe PASS (1522 s): SIGNOFF PASS wse_stripe: 32 passed; not applicable: levels, faults
  RELEASE neiva_wse PASS (1176 s): SIGNOFF PASS neiva_wse: 34 passed
  FAULTS PASS, 9 of 9 fault targets saw their checks fail
  MAKE RELEASE PASS

``make release`` took 2,698 s, the partition's and the top's release runs
one after the other (1,522 and 1,176 s), with the own checks' fault targets
beside the partition's (the power check's took 1,193 s). Between the two, ``make report-masks`` wrote the mask list in 588 s
(``runs/mask_list.txt``: the same GDS hashes and table as run 26's, with
Via1 to Metal5 changed at the top, no base layer and nothing in the
partition), and ``make handoff`` then wrote 60 files in 114 s, the top's
abstract and three timing views, each level's ECO report, spare list and
IR report and the mask list among them, after checking that the list names
the SHA-256 of each GDS it delivers.

The commit differs from run 26's by the remade fault patch (60ccb0c), the
summary's count of the partition check, and the partition's ``frozen``
check, which now starts from 1.2's netlist and judges its ports, netlist,
clock tree and logic (4 of 4 with 0 changes). Sign-off refuses a layout
start equal to the final layout, so the partition's placement, base layers,
pins and outline stay with ``make check-partition-unchanged`` (8 of 8 files
equal to 1.2's). The top's ``frozen`` passed on base layers, placement,
pins, pin order, outline, ports and the TopVia1 to TopMetal2 layers (0
changes each; ``nets_rerouted`` 51), and its ``faults`` caught
``rtl_1_2`` in 74 s. ``rebuilt`` found the partition's abstract and three
timing views equal to 1.2's and the top's abstract equal to ``views/1.2``.
The top's ``drc`` took 3,095 s and the partition's 1,696 s.

Every figure equals run 26's. The top's GDS has the hash that run 26's mask
list names, and the DEF, netlist, GDS and views of both levels equal those
of the working build at the same sources:

=========================================== ============== ===========================
Figure, run 27                              ``wse_stripe`` ``neiva_wse``
=========================================== ============== ===========================
Setup, worst mode and corner                +0.105 ns      +0.165 ns
Hold, worst mode and corner                 +0.105 ns      +0.055 ns
Setup and hold, both levels flat            --             +0.075 ns (slow),
                                                           +0.028 ns (fast)
Clock insertion and skew, slow, flat        --             3.870 to 4.252 ns,
                                                           skew 0.381 ns (0.512 ns in
                                                           ``scan_shift``)
Worst clock edge (sign-off ``clocks``)      88.0 ps        82.6 ps
IR drop                                     0.041%         0.859%
Power at the heaviest window                48.90 mW       198.76 mW
Coverage, lines and branches                99.4%, 99.3%   99.1%, 98.6%
Mutants, all and control                    26 of 30,      28 of 30, 16 of 20
                                            18 of 20
Cells added, removed, resized, moved        0, 0, 0, --    0, 0, 0, 0
=========================================== ============== ===========================

What the run did not judge is as for run 26 below: DRC density, the inside
of the SRAMs, a gate-level simulation with cell delays and automatic test
pattern generation were not run, and the partition's layout kinds of
``frozen`` rest on the own check. The own checks' changes after fbaae96 (the
floorplan check's mux rule and its fault case, the mask list's failed
tables) were run on the working build at the same sources, not in this run.

Run 26 is the first release run of 1.3: ``make signoff`` at commit 88be86b,
in a fresh clone with an empty build folder, placed beside the locked limits
so that sign-off compared them. It failed on one step, the top's sign-off
``faults`` check, and ``make release`` was not run, so 1.3 is not released. One start before it was
stopped: at e390895, after 24 minutes, when the floorplan check's chain
trace stopped at the metal change's first flop (``chain 3 reaches 0 scan
inputs after 3662 flops``). Its spare flops have no scan pins and join their
chains through spare muxes, which the trace did not follow; commit 88be86b
lets it pass such a mux.

Run 26, ``make signoff``
------------------------

::

  make signoff at commit 88be86b, THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
  FLOW layouts PASS (310 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (1965 s): SIGNOFF PASS wse_stripe: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF neiva_wse FAIL (3352 s): exit 1, SIGNOFF FAIL neiva_wse (not signed off): 32 passed; failed: faults; not applicable: record, log in build/signoff_run/signoff_neiva_wse.log
  CHECK scan_shift PASS (8 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (2 s): RESET SIM PASS
  CHECK flat_timing PASS (107 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (44 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (11 s): CLOCK GATING PASS 99.09% of 30341 flops behind clock gates, target 92%
  CHECK power PASS (806 s): power check: 0 failed, in 806 s
  CHECK antenna PASS (1423 s): ANTENNA STRICT PASS 0 violations over 31 rules
  WALL TIME 5628 s
  MAKE SIGNOFF FAIL, 1 of 10 steps failed, summary in build/signoff_run/summary.txt

The partition passed with the lock check, ``rebuilt`` (its abstract and its
three timing views equal to 1.2's, 0 entries differing) and every other
check; its ``frozen`` check is not applicable, since the partition has no
``[frozen]`` (sign-off refuses a start equal to the final layout), and the
own check ``partition_unchanged`` held its 8 files to 1.2's hashes. It was
counted in the run but missing from the summary's list, which 60ccb0c
corrects. The top passed 32 checks, the lock, ``frozen`` (base layers,
placement, pins, pin order, outline, ports and the TopMetal layers: 0
changes; ``nets_rerouted`` 51), ``rebuilt`` (its abstract equal to 1.2's),
``equiv`` and ``rtl`` (the spare-mapped netlist against the new synthesis
and the new RTL), ``mutants`` (28 of 30 and 16 of 20) and ``drc`` (3,346 s)
among them, and failed ``faults``::

  ERROR faults  0 of 1 items passed
    error rtl_1_2: patch exited with 1: 1 out of 5 hunks FAILED -- saving rejects to file rtl/wse_loader.v.rej

The fault patch restores release 1.2's RTL, and was made before cfb8242
changed the loader's ``count_framing`` block, so its fourth hunk no longer
applied. Commit 60ccb0c makes it again with ``git diff`` against fab8082
(the three files then equal 1.2's byte for byte), and ``signoff run --only
faults`` of the top on run 26's build at 60ccb0c passed::

  PASS  faults       1 of 1 items passed, 78 s

The layouts are byte for byte those of the working build at the same
sources (same DEF, GDS and views hashes at both levels). Recorded figures
(``runs/signoff.csv``): partition setup +0.105 ns and hold +0.105 ns, top
+0.165 and +0.055 ns, power 48.90 and 198.76 mW, drop 0.041% and 0.859%.

Not run
~~~~~~~

``make release`` (the ``--release`` bars at both levels and the fault targets
of the own checks) was not run on 1.3: a second whole run would have ended
after the session's time. The own checks' fault targets that changed were run
on the working build: ``check-floorplan-faults``, ``check-scan-shift-faults``
(chains 3, 1 and 6 fail as planted), ``check-reset-sim-faults``,
``check-clock-gating-faults`` (91.25% with four gates bypassed),
``check-partition-unchanged-faults`` (the changed DEF caught),
``stream-pause-faults`` (5 of 5) and ``group-gates-faults`` (6 of 6).
``make report-masks`` and ``make handoff`` were run on run 26's build after
it, as a hand-off of the candidate: 60 files, among them the top's abstract
and its three timing views, each level's ECO report and spare list (290 of
312 top spares left) and ``mask_list.txt``, whose GDS hashes the hand-off
checked against the GDS it delivers. With one digit of the top list's hash
changed, ``make handoff`` stopped with "the mask list of neiva_wse is not of
the GDS delivered" and delivered nothing. Its sign-off reports are run 26's whole
runs, the top's with ``faults`` failed.

The base
~~~~~~~~

``make base`` took release 1.2's sources from commit fab8082 with ``git
archive`` and built both levels with that commit's own Makefile in
``build/base``; that Makefile in turn built release 1.1 from 6046164 and
held it to 1.2's committed hashes of 1.1. The base's 14 files (the
synthesized and final netlists, the final DEF and database and the GDS of
both levels, and the partition's abstract and three timing views) matched
``flow/base_1_2.sha256``, and the patch stage checked them again before it
read them. The hashes were written by ``make base-hashes`` from such a
rebuild, and the rebuilt files are byte for byte those of run 25's release
build of 1.2 (its top and partition DEF, the top's netlist and GDS compared).

The metal change
~~~~~~~~~~~~~~~~

The ``patch`` stage of the top read 1.2's DEF and, as
``flow/neiva_wse/metal_change.tcl`` lists them, joined the inputs of 22 free
spare cells to nets of 1.2's netlist, moved 8 inputs of 1.2's cells to the
spares' outputs, and moved two scan inputs to the new flops. Every net it names was found by the cones of the registers
that the comments name, and each spare's function was checked against the
new RTL; sign-off's ``equiv`` and ``rtl`` prove the result.

=============================== ============================================
Spare cells                     Role
=============================== ============================================
``spare_10_142`` (flop)         ``u_csr.config_count_framing``
``spare_2_29, _30, _31``        its next state, as three NANDs
``spare_2_36`` (mux)            its scan mux, on chain 3 before
                                ``config_line_scan``
``spare_2_37`` (buf_8)          its copy to the loader's framing register
``spare_10_137``, ``_132``      read data bit 0 gains ID's 1
``spare_10_141`` (buf_8),       read data bit 1 gains CONFIG's bit 1 and ID's 1
``spare_2_34, _26, _35``
``spare_1_25`` (flop)           ``u_loader.count_framing``
``spare_1_23``, ``_22`` (muxes) its next state and scan mux, on chain 5 before
                                ``count_line_scan``
``spare_10_140``, ``_131``      ``framing_now`` and its complement
``spare_10_133, _134, _139``    ``last_mark``, read in place of ``last_in``
``spare_10_130``, ``_136``      the discard's next state, held low by
                                ``framing_now``
=============================== ============================================

The new flops take their clock from the nearest leaf with room of their
register group's gated tree (``clknet_leaf_2__01560_``, 158 um from its
driver, and ``clknet_leaf_0__01553_``, 233 um), their reset from the reset
tree, and the scan muxes' select from the scan enable tree. The scratch
session read the edited DEF, turned the 21,566 untouched nets into special
nets with their 528,351 shapes as special wires, and routed the 51 touched
nets on Metal2 and Metal3 in 15 s with no violation and no antenna; the
splice put their wires into the edited DEF. Its reports and sign-off's
frozen check:

================================= =============
Figure                            ``neiva_wse``
================================= =============
cells_added (sign-off)            0
cells_removed (sign-off)          0
cells_resized (sign-off)          0
cells_moved (sign-off)            0
nets_rerouted (sign-off)          51
  new nets                        22
  pins changed                    29
  of these, routed from no wire   16
  rerouted by the router alone    0
fill cells changed                0
spare cells used, left            22, 290
================================= =============

Four touched nets had wires on Metal4 (``clknet_leaf_2__01560_``,
``net29000``, ``eco_repeater_27_net``, ``u_loader.tile_start``), three of them
also on Metal5; they are routed again on Metal2 and Metal3, so their old
wires there are gone and those masks change by removal. Routing on Metal2 to
Metal5 instead left 1,155 router violations on the same edit (design review
R63). The partition's patch stage wrote 1.2's DEF again through the same edit
session with nothing to edit (byte for byte 1.2's) and took 1.2's database,
netlist and parasitics.

The mapping went through three versions before this one, each built and
timed (design review R51, R67, R71): the loader's select 250 um from the tile
count missed setup by 3.796 ns; the read data's gates 800 um from the read
mux left a 2.34 ns edge on it; the ``CONFIG`` bit's flop 570 um from its clock
leaf had a 212 ps clock edge where sign-off allows 150. A measure of branches
from the nearest pin, and spare_9 for the register file, gave routes that the
router could not place among the held wires.

Worst paths through the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make report-eco-paths`` on the release build, with the layout tool's timer
and the extracted parasitics:

======= ====== ============ ================================================
Mode    Corner Worst        Path
======= ====== ============ ================================================
func    slow   setup +0.211 ``u_loader.beat_count[7]`` to ``u_loader.discard``
func    fast   hold +0.345  ``spare_1_25`` (``count_framing``) to
                            ``count_line_scan``'s scan input
mbist   slow   setup +0.211 the same path
mbist   fast   hold +0.345  the same path
======= ====== ============ ================================================

In 1.2 the path from ``beat_count[7]`` to ``beat_count[7]`` kept 2.385 ns and
to ``discard`` 3.222 ns; they now pass the framing select.

Mask list
~~~~~~~~~

``make report-masks`` compared 1.3's GDS with 1.2's, both flat, layer by
layer, on run 26's build after ``make signoff``, in 403 s for the top and
117 s for the partition (``runs/mask_list.txt``). Metal1 gains 20 shapes whose XOR is
empty, so its mask is unchanged:

::

  GDS      Name                 Class             Old shapes  New shapes  XOR polygons    XOR area um2  XOR labels
  1/0      Activ.drawing        base                10955689    10955689             0        0.000000           -
  5/0      GatPoly.drawing      base                 8226182     8226182             0        0.000000           -
  6/0      Cont.drawing         base                27054461    27054461             0        0.000000           -
  14/0     pSD.drawing          base                 2720840     2720840             0        0.000000           -
  31/0     NWell.drawing        base                 1896925     1896925             0        0.000000           -
  8/0      Metal1.drawing       metal/via           17373375    17373395             0        0.000000           -
  10/0     Metal2.drawing       metal/via            8664918     8668557           391     2746.188150           -
  19/0     Via1.drawing         metal/via            6695660     6695680           146        3.416750           -
  29/0     Via2.drawing         metal/via            3643018     3643335           593       21.223000           -
  30/0     Metal3.drawing       metal/via            3908314     3908749           286      512.202150           -
  49/0     Via3.drawing         metal/via            1944789     1944768            21        0.758100           -
  50/0     Metal4.drawing       metal/via             786478      786418            15       84.143000           -
  66/0     Via4.drawing         metal/via            1606308     1606298            10        0.361000           -
  67/0     Metal5.drawing       metal/via             402140      402125             5       97.730000           -
  125/0    TopVia1.drawing      metal/via             246215      246215             0        0.000000           -
  126/0    TopMetal1.drawing    metal/via              67880       67880             0        0.000000           -
  133/0    TopVia2.drawing      metal/via              71320       71320             0        0.000000           -
  134/0    TopMetal2.drawing    metal/via               3610        3610             0        0.000000           -
  Masks changed: Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5. Base layers changed: none.

  wse_stripe: Masks changed: none. Base layers changed: none.

The bench on release 1.2's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off fault ``tests/faults/rtl_1_2.patch`` restores release 1.2's
loader, register file and top. On it five of the twelve bench runs fail, with
these first lines (run with the sign-off's Verilator flags)::

  idle,framing            CHECK FAILED 894 ns cycle 103: idle: register 00 reads 57530100, expected 57530103
  reset_core              CHECK FAILED 67814 ns cycle 7783: read with rst_n after ack returned 57530100
  reset_reg,framing_stray CHECK FAILED 4214 ns cycle 485: CONFIG after reg_rst_n: register 04 reads 00000001, expected 00000003
  registers,framing_switch CHECK FAILED 894 ns cycle 103: ID (0x5753, revision 1, minor revision 3): register 00 reads 57530100, expected 57530103
  realign,framing_discard CHECK FAILED 2359994 ns cycle 271388: tile 24 (line3): pix_tready 1 in the cycle after the last beat of a 32-row tile framed by its count

Run alone on 1.2's RTL, each new test fails on its own line, for example
``framing_stray``: ``tile 0 (bench3): pix_tready 1 in the cycle after the
last beat of a 128-row tile framed by its count``. The ready watch, now in
every run, failed all twelve runs on a loader whose ready falls for one
cycle in a 128-row tile, where the old bench caught that in two.

Top-level views
~~~~~~~~~~~~~~~

``make top-views-1-2`` wrote 1.2's abstract and timing views from the base,
and ``views/1.2`` keeps them; ``make neiva_wse`` wrote 1.3's. The abstracts
are equal byte for byte (sign-off ``rebuilt`` at the top). The timing views
differ in 191, 165 and 146 figures at the slow, typical and fast corners
(``flow/liberty_diff.py``), listed with their causes in the integration notes,
Top-level views: the ``clk`` minimum period at the slow corner went from
7.923 to 8.224 ns, and ``lab_tdata``'s output arcs are up to 34 ps faster,
since their nets lost coupling to the removed Metal4 and Metal5 wires.
