Power and area recovery for release 1.1
=======================================

Runs 19 to 22 lowered the power and the cells that layout adds, against the
baseline of release 1.0 in record "Power and added cells" (run 18). Run 19
is the partition's layout, run 20 the top's layout, run 21 the register-group
clock gates in the top's RTL, and run 22 the build of all three together.
The figures of the release itself are in record "Release 1.1 run".

Register-group gates in the top (run 21)
----------------------------------------

Release 1.0 had 95.94% of its 30,125 flops behind a clock gate. The loader
had 775 flops without one, the register port 321 and the sequencer 121.
Synthesis infers a gate for every register group with a load enable, but not
in the top, whose log reads ``no clock gates: no enable can be taken``. Four
trial syntheses showed that the top's second clock causes it: with
``reg_clk`` left undefined, 166 gates were inferred for 964 bits. Even the
loader's registers that had load enables in the RTL stayed ungated.

The top's groups now have ``wse_clock_gate`` instances in the RTL, with
``scan_en`` as test enable (21 new gates):

* loader: the beat registers (taken beat), each stripe's load stage (its
  select), each halo register (its valid), and the tile count and flags;
* register port: the port transfer registers (``csr_req``), the handshake on
  each side, the configuration and seed list group, SCRATCH, TILE_COUNT and
  PASS_COUNT;
* sequencer: the tile flow group and the BIST hold and partition reset group.

A gated register loads on every edge of its gated clock, so its enable
multiplexer goes. The specification lists the 63 flops that stay ungated and
why (synchronizer stages, the stream handshake, samplers of ``mbist_en`` and
of the partitions' pass ends, and the flops that launch the partition gates'
enables).

============================================ =========== ==========
Synthesized netlists, clock-gating count     1.0         1.1
============================================ =========== ==========
Flops behind gates, all levels               95.94%      99.79%
Top's own flops behind gates                 67.76%      98.34%
Ungated flops, loader / port / sequencer     776/321/121 9/7/41
Top's synthesized cells (with buffers)       15,386      13,581
============================================ =========== ==========

Every partition- and unit-level gate was already closed in the idle run
from cycle 62 on (the stripe and crossbar gates after their 15-cycle
linger), so no gate needed a change for idle. The idle clock network of 1.0
was the trunk and the four tap buffers' trees, which clock the top's
ungated registers (record "Power and added cells").

The locked bench passed unchanged at both levels, with the tile cycles at
40,184 and the label hashes of 1.0. Coverage stayed at 99.1% of lines and
98.6% of branches (top). Mutants with the top-level bench alone: top 27 of
30 and 16 of 20, partition 26 of 30 and 18 of 20. The top's survivor 13
(``take`` stuck at 1 in ``missing_last``) also survives on 1.0's RTL, since no
bench run pauses a sender just before a tile's last beat. Survivor 90 (a
settle counter bit inverted) gives the same count down to zero. The
partition still proves equal to its RTL, and the crossbar latency test
passes. The register port's transfer registers now load only while
``csr_req`` is high, which the interface allows. A host that changes the
request's fields while ``csr_req`` is high would see other values than in
1.0.

Partition layout (run 19)
-------------------------

* **Hold margin.** 1.0 kept 0.1 ns of hold in hand at every end, while only
  the SRAM inputs need it. The ECO added 743 hold buffers for 35 ends that
  met hold but not the margin. The flow constraints now give the SRAM clock
  pins 0.08 ns more hold uncertainty and the repairs keep 0.02 ns elsewhere.
  Scan-shift hold sinks fell from 337 to 27, and hold cells from 1,384 to 825.
* **Setup repair at global route.** It sized 659 cells and added 753 buffers
  for 3 ends. The partition now leaves setup to the ECO on extracted wires,
  which added 138 cells.
* **SRAM clocks.** Each SRAM's clock buffer hangs on the highest net of its
  nearest flop's branch that arrives no earlier than the earliest flop. The
  SRAMs arrive at 2.01 to 2.14 ns inside the flops' 1.98 to 2.21 ns, where in
  1.0 they were the latest sinks at 2.33 to 2.42 ns. The spread fell from
  0.459 to 0.231 ns.
* **Outline.** The core is 414 rows of 3,260 sites, and the die 1,574.40 x
  1,572.48 um (1.0: 1,582.08 x 1,580.04 um), at 53.9% in the floorplan
  check. The SRAM column now spreads over the core's height, so the top SRAM
  meets the north edge.

Tried and dropped: keeping none of global placement's buffering (416 more
cells at the placement and tree stages), merging the SRAMs' tie cells (the
next repair split them again), no crosstalk buffering (the ECO then failed
on one TopMetal1 spacing), and 0.3 ns of setup in hand in the ECO (157
TopMetal1 and TopVia1 violations over a height SRAM).

The empty band above the top SRAM is filled. Over the datapath, the top
125 um west of the SRAM column is still empty. Cells fill about 41% of the
core west of the column, while the placement density is 0.62, so the placer
packs them toward the south pins and the SRAM bands. A lower density was not
tried, since longer wires would cost setup, which fell to 0.105 ns at
sign-off.

Top layout (run 20)
-------------------

* **Hold.** The hold repair now pads only ends under their margin. On the
  routed 1.0 top the padding was 1,342 of the ECO's 1,367 hold buffers, for
  the same worst slack. The margin is 0.03 ns, and the marker banks' SRAM
  clock pins keep 0.1 ns through their own uncertainty.
* **Global placement** keeps none of its own buffering. It had kept 3,823
  cells, mostly on the reset and scan-enable nets, which the buffer trees
  now carry.
* **No setup repair on global routes.** There it took 112 buffers and 254
  resizes, and the ECO closed the same ends with 4 resizes.
* **Load margin.** Slew repair keeps 10% of capacitance in hand, after a
  repeater read 306.9 fF against 300 fF at sign-off.
* **Antenna diodes** only beside the partitions' inputs (1,517 against
  2,778), since the router's check already counts a net driven from a
  partition output as unprotected.
* **Port budgets in flat timing.** The flow keeps 0.5 ns more on the clk
  outputs and 0.25 ns more hold on the clk inputs, since flat timing counts
  the partitions' earlier registers as well: without the input margin,
  ``lab_tready`` to ``u_labeler.lab_tvalid`` missed hold by 0.032 ns at the
  fast corner.

======= ============================================== ======= ========================
Step    Change                                         Added   Result
======= ============================================== ======= ========================
20.1    hold margins, placement buffering              8,621   load 306.9 fF over 300
20.2    with antennas, no setup repair on global route 7,270   flat setup -0.171 ns
20.3    with the output margin                         7,340   flat hold -0.032 ns
======= ============================================== ======= ========================

The reset and scan-enable trees (1,091 cells) and the tree builder's 761
buffers stand at the kit's fanout limit of 8 over 7,604 and 3,799 pins.
The spine's long nets were not moved to the upper layers.

All together (run 22)
---------------------

The first build with the new gates failed flat timing. The clk insertion
reached 5.721 ns and the skew 1.785 ns, and sign-off could not read its own
parasitics:

::

  FAIL flat_timing.insertion.func.clk min 3.936 mean 4.336 max 5.721 ns over 29959 pins, limit 5.1
  FAIL flat_timing.skew.func.clk 1.785 ns, limit 0.7
  [ERROR STA-1670] .../parasitics/slow_1p08V_125C.spef line 11917, syntax error

The top's gates hang on the trunk's tap nets. With 21 more of them, one tap
net fed about 20 gates, and slew repair buffered it with ``buf_1`` and
``buf_2`` cells at 0.88 ns of slew, which put 1.4 ns into the crossbar's
branch. The delay cells ahead of the new gates were named after pins with
brackets, which broke the extracted file. The gates and the clock mux now
reach each tap net through a buffer for every six of them, and the names
drop the brackets. Flat timing then failed one item, the scan-shift skew of
0.931 ns, because the register port's ungated flops on the clock mux's own
tree came 0.6 ns ahead of its gated groups. Delay cells ahead of those 14
flops (27 cells) bring them up to the gated groups, and every flat item then
passed (clk skew 0.381 ns in ``func`` and 0.512 ns in ``scan_shift`` at the
slow corner). Sign-off's slack, electrical and clocks passed at both levels
(partition setup +0.105 ns and hold +0.104 ns, top +0.310 and +0.049 ns
before the last step).

Cells that layout adds, by ``make report-added-cells``:

==================== ================ ================ ================ ================
Class, cells / um2   Partition, 1.0   Partition, 1.1   Top, 1.0         Top, 1.1
==================== ================ ================ ================ ================
Clock tree           1,165 / 14,394   1,201 / 15,613   771 / 14,394     941 / 17,932
Placement repeaters  8,773 / 66,879   8,001 / 60,338   6,017 / 47,345   4,161 / 42,432
Setup repair         642 / 4,774      753 / 5,519      400 / 3,264      979 / 9,029
Hold repair          641 / 9,346      696 / 9,244      1,239 / 14,239   263 / 3,631
ECO                  749 / 5,607      138 / 1,045      1,386 / 12,545   55 / 470
Ties                 268 / 1,945      268 / 1,945      406 / 2,947      414 / 3,005
Antenna diodes       2 / 11           8 / 44           2,778 / 15,121   1,543 / 8,399
Rest                 8 / 232          8 / 232          0 / 0            0 / 0
Added, in all        12,248 / 103,187 11,073 / 93,981  12,997 / 109,855 8,356 / 84,896
Placed               41,770           40,486           26,896           21,327
==================== ================ ================ ================ ================

The top adds 36% fewer cells than in 1.0, which meets the aim of a third.
The partition adds 10% fewer (16% fewer placed against synthesized, 6,722
against 8,006), which misses it. Its largest class, global placement's
repair (6,686 buffers), stands at the fanout limit: scan_en reaches 6,641
pins and two nets of the window more than 4,000 each, which need about
2,800 buffers among them. The 685 port buffers are what sign-off asks at
every switching port, and about 550 SRAM input pins need delay cells for the
SRAMs' 0.39 ns of hold at the fast corner. Keeping none of global
placement's buffering, which cut the top's repeaters, added cells here.

Not checked here
----------------

* Sign-off's drc, lvs and ir ran only in the release run.
* The stricter antenna deck was not run here. It ran later on the release
  layout with no violation (record "Release 1.1 run").
* The gate enables were shown exact in simulation of all bench runs on
  1.0's RTL, not proved.
