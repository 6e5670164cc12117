Neiva-WSE specification
=======================

Neiva-WSE is the watershed segmentation engine of an inspection vision SoC.
It takes a tile of 128 x 128 8-bit heights and a list of up to 256 marker
seeds, and labels every pixel with the marker at the end of its
steepest-descent path. Plateau pixels follow the distance to their plateau's
lower edges.

The engine runs at 115 MHz (8.695 ns) in IHP SG13G2. It is a two-level
hierarchy: the top level ``neiva_wse`` holds the streams, the register port,
the marker table, the crossbar, memory BIST and the sequencer, and one
hardened partition ``wse_stripe`` is placed four times (``u_stripe0`` to
``u_stripe3``), one for each 32-row stripe of the tile.

Ports and registers are in the interface description (Neiva-WSE interface).
This document gives the algorithm, the memory map, the phases of a tile and
the physical plan.

Algorithm
---------

Neighbours
~~~~~~~~~~

We use the 8-connected neighbourhood. Neighbours that lie outside the tile do
not exist. Where a rule takes the first neighbour, it takes the first in this
order, given as (row offset, column offset):

====== ======== ======
Order  Offset   Name
====== ======== ======
0      (-1, -1) NW
1      (-1, 0)  N
2      (-1, +1) NE
3      (0, -1)  W
4      (0, +1)  E
5      (+1, -1) SW
6      (+1, 0)  S
7      (+1, +1) SE
====== ======== ======

Pixel classes
~~~~~~~~~~~~~

Each pixel has a distance byte ``d`` next to its height ``h``. Bits [7:6]
hold its class and bits [1:0] its plateau distance modulo 3. Bits [5:2] are
always 0.

===== ========= ===================================================
Class Name      Meaning
===== ========= ===================================================
0     unreached not yet reached by the plateau distance
1     source    has a strictly lower neighbour, distance 0
2     seed      named by a marker seed, distance 0
3     plateau   reached through equal-height neighbours, distance D
===== ========= ===================================================

A pixel is *reached* when its class is not 0. A loaded pixel starts with
``d = 0``.

Seeds
~~~~~

Seed ``i`` (0-based, in list order) gives its pixel class 2 and the terminal
entry with label ``i + 1``. When two seeds name one pixel, the later one
wins. A seed is a root whatever its neighbours: no later pass changes its
class or its pointer entry.

Plateau passes
~~~~~~~~~~~~~~

Passes are numbered from 1. Every pass visits every pixel that is not a seed,
in raster order within each stripe, and decides from the values that its
neighbours hold when it is visited:

* Pass 1: a pixel with a strictly lower neighbour becomes class 1 with
  residue 0. Every other pixel keeps its class.
* Pass k > 1: an unreached pixel with an equal-height neighbour that is
  reached and holds residue (k - 2) mod 3 becomes class 3 with residue
  (k - 1) mod 3. Reached pixels keep their byte.

Within one plateau, reached equal-height neighbours differ in distance by at
most 1, and an unreached pixel has no reached neighbour nearer than k - 2.
So a neighbour with residue (k - 2) mod 3 is exactly at distance k - 2, and a
neighbour that was reached earlier in the same pass (residue (k - 1) mod 3)
never matches. The result therefore does not depend on the order in which
pixels or stripes are visited, and plateaus of any length work.

A pass *reaches* a pixel when it changes its class. Pass 2 always runs,
since seeds are distance 0 before pass 1 reaches anything, and the phase
ends after the first pass from pass 2 on that reaches no pixel. A plateau
whose far edge is at distance 5 from its lower edge takes 7 passes, and a
flat tile takes 2.

Arrows
~~~~~~

Every pass also writes the pointer entry of every pixel that is not a seed,
from the pixel's class after the pass:

* class 1: a pointer to the lowest neighbour; among equal lowest heights, the
  first in neighbour order, whatever their plateau distances;
* class 3 with residue r: a pointer to the first equal-height neighbour that
  is reached and holds residue (r + 2) mod 3, which is the one at distance
  D - 1;
* class 0: the terminal entry with label 0 (a root without a marker).

The arrow of a pixel is final in the pass that reaches it, and rewriting it
in a later pass gives the same entry. The pointer memories are complete when
the phase ends.

Pointer jumping
~~~~~~~~~~~~~~~

Each jump pass visits every pixel in raster order within each stripe. A
pixel that holds a pointer to pixel q takes the entry that q holds when it
is read, whether that is a pointer or a terminal entry. Terminal entries are
not changed. Reading an old or a new entry of q gives a point on the same
path, so the result does not depend on the order of reads. An entry may also
be taken from a word read earlier in the same pass. Every entry read in a
pass is at least as far along its path as at the start of the pass, so a
tile never needs more jump passes than synchronous jumping, in which every
pass reads the entries of the pass before. Jumping ends after
the first pass in which every entry written is terminal. A tile that needs
more than 16 jump passes is stopped, sets the jump error bit, and its
remaining pointers are sent as label 0.

Labels
~~~~~~

The label of a pixel is the label of its terminal entry: ``i + 1`` for seed
``i``, or 0 for a path that ends at a root without a marker (an unreached
pixel, such as a local minimum without a seed).

Pointer entries
~~~~~~~~~~~~~~~

An entry is 16 bits.

============ ========== =========================================
Bits [15:14] Name       Bits [13:0]
============ ========== =========================================
00           pointer    target pixel index ``row * 128 + column``
10           terminal   label in [8:0], bits [13:9] are 0
============ ========== =========================================

Codes 01 and 11 are never written. Bits [13:12] of a pointer name the
target's stripe.

Memory map
----------

Each stripe holds 32 rows of 128 pixels as 32 rows of 32 words. A word holds
four adjacent pixels of one row, pixel ``j`` of the word in bits
[16j+15:16j]. Word ``w`` (0 to 31) of local row ``r`` lives in memory
``w mod 2`` of its pair, at address ``r * 16 + w / 2``.

=================================== ================================ ===============================
Instance                            Macro                            Word
=================================== ================================ ===============================
``u_mem_height0``                   RM_IHPSG13_1P_512x64_c2_bm_bist  4 x {h[7:0], d[7:0]}
``u_mem_height1``                   RM_IHPSG13_1P_512x64_c2_bm_bist  4 x {h[7:0], d[7:0]}
``u_mem_pointer0``                  RM_IHPSG13_1P_512x64_c2_bm_bist  4 pointer entries
``u_mem_pointer1``                  RM_IHPSG13_1P_512x64_c2_bm_bist  4 pointer entries
``u_marker_table/u_marker_bank0``   RM_IHPSG13_1P_256x32_c2_bm_bist  seed {row[13:7], column[6:0]}
``u_marker_table/u_marker_bank1``   RM_IHPSG13_1P_256x32_c2_bm_bist  seed {row[13:7], column[6:0]}
=================================== ================================ ===============================

The first four stand in every stripe, the marker banks at the top. In a
height word, pixel ``j`` has ``h`` in bits [16j+15:16j+8] and ``d`` in bits
[16j+7:16j].

A pixel beat carries columns 8k to 8k+7 of one row, that is words 2k and
2k+1, which share address ``r * 16 + k`` in the two memories of a pair. A
label beat is read the same way from the pointer pair.

Every memory sits behind a wrapper (``wse_sram_512x64``,
``wse_sram_256x32``), is enabled only on a cycle that accesses it, writes
single pixels through its bit mask, has A_DLY tied high and A_BIST_CLK on the
same gated clock as A_CLK. Read data is registered beside the macro and is
valid two cycles after the read.

Phases of a tile
----------------

A tile passes through these phases. Load of tile N+1 overlaps output of tile
N, since load writes only the height memories and output reads only the
pointer memories. A tile's seed phase starts once every label beat of the
tile before it has been read from the pointer memories, up to 10 beats before
that tile's last beat leaves. Every other phase runs in all active stripes at
once, started by the sequencer and closed by a barrier that waits for every
active stripe.

============= ============================================== ==================
Phase         Work                                           Cycles, 4 lanes
============= ============================================== ==================
Load, output  2,048 beats in and 2,048 beats out in parallel 2,070
Seed          up to 256 seeds, one a cycle                   266
Plateau       raster passes until one reaches no pixel       7 x 1,080
Jump          raster passes until every entry is terminal    at most 8 x 4,130
Total                                                        about 43,000
============= ============================================== ==================

The requirement is 46,000 cycles for a benchmark tile, so the margin is 6%.
The jump unit must sustain one pixel a cycle. A word whose four entries are
already terminal is passed in one cycle.

A jump pass in a stripe lasts as long as the busiest of three resources:

* the jump unit, which sends one pointer lane a cycle and takes one cycle
  for a word without pointers, so 4,096 cycles and about 34 to fill and
  drain the pipeline;
* each pointer memory, which serves one access a cycle: the scan read of
  its 512 words, at most 512 write-backs, the stripe's own target reads and
  the remote reads of the other stripes;
* the target port, which serves one remote read a cycle.

Reads return whole words, and a lane whose target lies in the word of the
jump unit's last read takes its entry from that word (see Remote reads).
Neighbouring pixels on converging paths therefore share one read. The
benchmark tile that loads one stripe most has every path run down its
column pair and then east along the last row, so in the last three passes
the upper stripes read mostly from stripe 3. Its busiest pass gives these
figures in the workload run:

=================================== ============ ==============
Resource                            Capacity     Busiest pass
=================================== ============ ==============
Jump unit, one stripe               4,130 cycles 4,112 cycles
Target port of stripe 3             4,130 reads  2,171 reads
One pointer memory of stripe 3      4,130        2,258 accesses
=================================== ============ ==============

The jump unit therefore sets the pass length, and 8 x 4,130 holds for the
benchmark. Reading single entries, the same tile would need 9,139 reads at
stripe 3's port in one pass, more than twice the pass length.

A 32-row tile (line-scan mode) uses stripe 0 alone. The other stripes and
the crossbar are clock gated, and stripe 0 has no neighbour rows.

Units
-----

============================ ==========================================================
Unit                         Job
============================ ==========================================================
``stripe_window``            two row buffers (rows r-1 and r), halo insertion, the
                             3 x 6 pixel window around each word
``stripe_arrow``             arrow lanes (``LANES``, 4)
``stripe_plateau``           plateau lanes and the pass's change flag
``stripe_halo``              sends row 31 down and row 0 up in every plateau pass
``stripe_jump``              pointer jumping with a 16-entry reorder buffer and
                             reuse of the last word read
``stripe_xbar_port``         initiator and target crossbar ports, registered at the pins
``stripe_io``                load, output and seed ports
``stripe_control``           pass sequencing, status and unit clock enables
``stripe_bist``              BIST collar of the four memories
``wse_loader``               pixel stream, tile length check and realignment on
                             ``pix_tlast``, load bus, halo exchange
``wse_xbar``                 4 x 4 crossbar for remote pointer word reads
``wse_marker_table``         the two marker banks and the seed broadcast
``wse_labeler``              output reads, terminal entry to label, label stream
``wse_mbist``                March C- controller for all 18 memories
``wse_csr``                  register port and registers
``wse_sequencer``            phases, passes, barriers and partition clock enables
============================ ==========================================================

``LANES`` is 4. The row buffers bound it: four lanes use the height pair at
one read and one write a cycle, eight would need two of each, which two
single-port memories cannot give, and two lanes miss the cycle budget.
The window's read schedule takes one 64-bit word of four pixels a step, so
any other value stops elaboration with a message that says so.

Planned size
------------

We plan cells as synthesis counts them at ``LANES`` = 4, without buffers and tie
cells, as the sign-off size check does. Placement removes and rebuilds most
buffers, so they are not planned. The partition is planned at 30,400 cells
and the top's own logic at 14,200. The first estimates of 16,000 and 12,000
were 53% and 84% of what the frozen RTL needs. No function is cut to approach
them, so the requirement of about 16,000 partition cells is not met.

The figures below come from the planned-size run. Synthesis of each level is
flat, so the cells by unit come from a second synthesis with the module
borders kept but optimized across. Its cells other than buffers equal those
of the level's own synthesis, and the level's buffers are added from that
synthesis.

================================= ========= ====== ===== ========
Partition unit                    Instances Cells  Flops Area um2
================================= ========= ====== ===== ========
``stripe_window``                 1         14,295 3,645  270,192
``stripe_jump``                   1          9,091 1,476  143,026
``stripe_arrow``                  4          1,668   328   28,496
``stripe_plateau``                4          1,135   140   17,557
``wse_sram_512x64`` (wrappers)    4          1,481   260   23,374
``stripe_halo``                   1            570   234   14,757
``stripe_io``                     1            513   237   14,298
``stripe_xbar_port``              1            448   192   12,019
``stripe_bist``                   1            424    46    5,797
``stripe_control``                1             33    16      947
``wse_clock_gate``                8             19     0      368
``wse_reset_sync``                1              2     2       98
Own logic of ``wse_stripe``                    733     6    5,788
Planned cells                               30,412 6,582  536,718
Tie cells                                        2            15
Buffers                                      3,350         30,248
Synthesized                                 33,764        566,980
================================= ========= ====== ===== ========

================================= ========= ====== ===== ========
Top unit                          Instances Cells  Flops Area um2
================================= ========= ====== ===== ========
``wse_labeler``                   1          4,382 1,114   82,217
``wse_xbar``                      1          4,274 1,060   80,274
``wse_loader``                    1          2,402   775   51,164
``wse_csr``                       1          1,146   321   22,814
``wse_marker_table``              1            830   245   16,969
``wse_mbist``                     1            615   154   11,539
``wse_sequencer``                 1            481   121    9,076
``wse_clock_gate``                8             16     0      288
``wse_reset_sync``                3              6     6      294
``wse_clock_mux``                 1              1     0       20
Own logic of ``neiva_wse``                      51     0      372
Planned cells                               14,204 3,796  275,030
Tie cells                                        2            15
Buffers                                      1,178         10,367
Synthesized                                 15,384        285,412
================================= ========= ====== ===== ========

The wrappers' rows hold the logic beside each memory (its read register
and selects), and the area of the memories themselves is left out of both
tables.

Lane count
~~~~~~~~~~

``LANES`` = 4 is the only value that is built and tested. The RTL elaborates
at 2, but it then drops half of every memory word and does not work, as shown
below. The parameter is kept for the study that follows.

The window steps through a row one memory word of four pixels at a time, so a
lane count must divide the word (2 or 4) or be a whole number of words (8).
Settings 3, 5, 6 and 7 leave no whole step and are not candidates.

Eight lanes would need two reads and two writes a cycle on the height pair,
which two single-port memories cannot give. Of the candidates, that leaves 2
and 4.

============================= =============== ===========================
Figure                        ``LANES`` = 4   ``LANES`` = 2
============================= =============== ===========================
Synthesized cells             33,764          24,330
Planned cells                 30,412          21,846, with half of each
                                              word dropped
Area um2, with buffers        566,980         402,554
Flops                         6,582           4,568
Worst benchmark tile, cycles  40,184          47,352, estimated
============================= =============== ===========================

The cycles at 2 lanes are estimated, because the RTL does not run at that
setting. The window's read schedule, write-back addresses and column numbers
stay at four pixels a word, while the row buffers, the write data and the
masks shrink to ``16 * LANES`` bits. Pixels 2 and 3 of every word are
therefore never examined nor written, their pointer entries stay unwritten,
and the first tile never finishes. For the same reason the 2-lane cell count
is not that of a working partition.

A plateau pass takes 1,084 cycles from start to start at 4 lanes, of which
1,024 are window steps, one word of 32 in each of 32 rows. At 2 lanes each
word takes two steps, so a pass grows by 1,024 cycles and every other phase
stays as it is. The worst tile, ``bench6``, has 7 plateau passes:

   40,184 + 7 x 1,024 = 47,352 cycles, above the 46,000 allowed.

A working 2-lane partition would keep the two full row buffers and drop two
lanes, which the two builds put at 1,391 cells (2,803 against 1,412), for
about 29,000 cells. No lane count comes near 16,000 cells, since everything
but the lanes takes 27,609 of the 30,412. We therefore keep
``LANES`` at 4, the only candidate that meets the cycle budget.

Remote reads
------------

A pointer read to another stripe passes nine registers: the initiator's port
register, the crossbar's input and output registers, the target's port
register, the memory, the register beside the memory, the target's response
register (after the memory select), the crossbar's response input and output
registers, and the initiator's response register. Without contention that is
9 cycles from the first to the last. Each wire hop between a partition pin
and the crossbar at the middle of the spine is at most about 2.9 mm, about
1 ns at the slow corner.

Every read, local or remote, returns a whole 64-bit word of four entries.
The reorder buffer keeps one entry for each pointer lane in flight, and each
entry waits for the tag of the read that fills it. The jump unit remembers
the word of its last read. A lane whose target lies in that word sends no
read and waits for the same tag, or takes its entry from a copy of the word
once the word has returned. The copy is dropped when a pass starts. Local
target reads go one a cycle, the banks taking turns, so the buffer is
filled from two return paths: the local memories and the crossbar.

Clocks, resets and modes
------------------------

================ ============================= ================================
Mode             Clocks                        Settings
================ ============================= ================================
``func``         ``clk`` 8.695 ns, ``reg_clk`` ``test_mode`` and ``scan_en`` low
                 40 ns, asynchronous
``scan_shift``   every clock 40 ns             ``test_mode`` and ``scan_en``
                                               high, ``reg_clk``'s domain on
                                               ``clk``
``scan_capture`` ``clk`` 40 ns                 ``test_mode`` high, ``scan_en``
                                               switching, ``reg_clk``'s domain
                                               on ``clk``
``mbist``        ``clk`` 8.695 ns, ``reg_clk`` ``mbist_en`` high and static
                 40 ns
================ ============================= ================================

The register port crosses between the domains by a four-phase handshake with
two-flop synchronizers, and each side confirms what it takes from the other.
The ``clk`` side captures a transfer's fields when it first sees the request,
and executes the transfer only if the request is still seen three ``clk``
cycles later, which is a sample of the request taken one cycle after the
capture. The ``reg_clk`` side captures the read data when it first sees the
acknowledge, and uses it only if the core is still seen out of reset three
``reg_clk`` cycles later, in the same way. A register port reset that reaches
the port registers and the request less than one ``clk`` cycle apart
therefore cannot execute a half-cleared transfer, and a core reset that
clears the read data before the port sees it cuts the transfer instead. The
behaviour of each reset alone is in the interface description. Line-scan
mode is a register setting within ``func``.

Floorplan
---------

The partition is 1,574.4 x 1,572.5 um, a core of 1,565 um square. Its four
memories take 0.60 mm2 and its cells about 0.72 mm2 after scan, clock tree and
repair (567,000 um2 from synthesis, with the row buffers at 0.26 mm2), so
utilization, counted with the macros, is (0.60 + 0.72) / 2.45 = 54%. The
first outline of 1,415 um was set for 16,000 cells. Synthesis gave about
twice that count at 444,000 um2, and the whole-word pointer reads added
another 123,000 um2, so the outline follows the synthesized area.

* The memories stand in one column at the east side, all R0, the pointer
  pair nearest the south edge. Each has at least 170 um of logic below its pin
  edge for its output register and the BIST collar. The lowest band is 170 um,
  and the other three share the rest of the height at a pitch of 401 um, so the
  column takes 170 + 3 x 401 + 191 = 1,564 um and the top memory meets the
  north edge. A band of 140 um crowded the pointer pair's pins to 133% of their
  routing once reads returned whole words.
* The datapath fills the west part, about 775 um wide.
* Every signal pin is on the south edge under the datapath, so no memory
  blocks Metal1 to Metal4 beside a port.

The die is 6,427 x 1,875 um, a ratio of 3.4. The four partitions stand in
one row along the north, stripe 0 at the west, with 40 um channels and 5 um
margins: 4 x 1,574 + 3 x 40 + 2 x 5 = 6,427 um. The top's logic is a spine of
67 rows (253 um) along the south edge, with 42 um between it and the
partitions: 253 + 42 + 1,572 + 2 x 4 = 1,875 um. The floorplan script takes
the partition's size from its abstract.

* West to east, the spine holds the stream and register port logic (pins on
  the west edge within the spine's height, the clock pin at the southwest
  corner), the load and return buses, the halo exchange under each channel,
  the crossbar at the middle, BIST and the sequencer. The two marker banks
  stand side by side at the east end, at the top of the spine under stripe
  3's memory column, east of its last pin.
* Partitions route on Metal1 to TopMetal1. Top-level signals use up to
  TopMetal1, and TopMetal2 carries power only.

Clock tree
----------

A placed trunk runs from the southwest corner along the spine to its middle
and splits as an H-tree to the four partition clock pins, so all four see
the same length, about 5.5 mm. Trunk wires use Metal5 and TopMetal1 at
double width and spacing. Each partition has its partition-level clock gate
at its trunk tap, enabled by the sequencer.

========================== ========= =============
Budget at the slow corner  Plan      Requirement
========================== ========= =============
Top trunk and gate         2.0 ns
Partition tree             2.0 ns
Insertion delay            4.0 ns    at most 5.1 ns
Skew, partition pins to
top registers              0.25 ns
Skew inside a partition    0.3 ns
Skew                       0.55 ns   at most 0.7 ns
========================== ========= =============

Power grid and IR drop
----------------------

TopMetal2 carries power only. The supply enters at five TopMetal2 taps a
rail in all, alternating between the north and south edges, and these taps
are the top's VDD and VSS pins. The top has TopMetal2 straps across the die
and TopMetal1 stripes in the spine and channels. The partition's grid is
Metal5 and TopMetal1, with Metal5 straps across its memories' Metal4 supply
pins, and its supply pins are its TopMetal1 stripes.

Static drop is linear in current, so 2% at 1.25 times the jump-phase power
is 1.6% at that power. We split it as 0.9% for the top (taps to partition
pins) and 0.7% for the partition (pins to cells). The plateau passes are
estimated to draw about twice the power of the jump phase, so each level is
judged at the heaviest full-load window of the workload run
(``ir_window_start_ns`` to ``ir_window_end_ns``), which meets the
requirement with room.

Power
-----

Clock gating has three levels: the partition gate at the top, a gate per
unit, and register-group gates. Full load is sustained 128-row tiles,
one-partition load is sustained 32-row tiles, and idle is clocks running with
no tile. Idle standard-cell power must stay at most 15% of full load, and
one-partition total power, memories included, at most 40%.

In the partition, synthesis infers the register-group gates from register
enables. In the top it infers none, because it takes no register enable in a
design with two clocks. The top's loader, register port and sequencer
therefore place their register-group gates through ``wse_clock_gate``, with
``scan_en`` as the test enable. A register behind such a gate loads on every
edge of its gated clock, or keeps its own load condition where the gate
serves several conditions.

============================================ ====== =========================================
Top register-group gate                      Flops  Clock runs
============================================ ====== =========================================
``u_loader.u_input_gate``                    65     on a beat offered while ``pix_tready``
                                                    is high
``u_loader.u_tile_gate``                     26     on a taken beat, until the tile flags
                                                    are back at rest, and to clear the count
``u_loader.g_load_stage[s].u_stage_gate``    4 x 73 when stripe s takes a beat
``u_loader.g_halo[s].u_down_gate`` and
``u_up_gate``                                6 x 64 when the halo row is valid
``u_csr.u_port_input_gate``                  41     while ``csr_req`` is high
``u_csr.u_port_gate``                        71     with a request or an open transfer
``u_csr.u_transfer_gate``                    79     with a request seen on ``clk`` or an
                                                    open transfer
``u_csr.u_control_gate``                     46     on a register or marker write, a seed
                                                    phase, BIST or an error event
``u_csr.u_scratch_gate``                     32     on a write of ``SCRATCH``
``u_csr.u_tile_count_gate``                  32     when a tile is sent
``u_csr.u_pass_count_gate``                  16     when the pass counts are updated
``u_sequencer.u_flow_gate``                  68     unless the flow waits in its idle state
                                                    with loads enabled
``u_sequencer.u_reset_gate``                 12     until the BIST hold and the partition
                                                    reset have settled
============================================ ====== =========================================

The port registers of the register port load only while ``csr_req`` is high,
which the interface allows because the host holds the transfer stable then
and keeps ``csr_req`` high until ``csr_ack`` ("Neiva-WSE interface", section
"Register port"). The loader's input registers (``data_in``, ``last_in``) load
only on a beat offered, where 1.0 loaded on every cycle with ``pix_tready``
high. They are read only after a taken beat, so no output changes. Every other
gate opens in each cycle in which one of its registers can change, so those
registers hold the same values as in 1.0 (``make group-gates``).

On the synthesized netlists the own clock gating check (``make
check-clock-gating``) counts 99.77% of 30,134 flops behind a gate. The 68
flops without a gate are all in the top.

=============================================== ===== ===========================================
Flops without a gate                            Count Reason
=============================================== ===== ===========================================
Reset synchronizers (three)                     6     synchronizer stages
Register port synchronizers (four)              8     synchronizer stages
``u_csr`` ``request_in``,                       4     sample ``csr_req`` on every ``reg_clk``
``request_sampled``, ``request_in_core_reset``,       edge and mark a request raised in a core
``request_in_hold``                                   reset or in the seed list hold
``u_loader`` ``valid_in``, ``ready_in``,        3     stream handshake, sampled or decided in
``pix_tready``                                        every cycle
``u_loader`` halo valid flags                   6     follow the partitions' halo valids in
                                                      every cycle
``u_sequencer`` ``mbist_in``,                   2     sample ``mbist_en`` in every cycle for
``mbist_previous``                                    its rising edge
``u_sequencer`` ``done_in``, ``more_in``        8     sample the partitions' pass ends in every
                                                      cycle
``u_sequencer`` linger counters and the         28    launch the enables of the partition-level
partition-level clock enables                         gates, and stay on the free clock so that
                                                      these paths keep their full length
``u_sequencer`` ``proc_line_scan``,             3     loaded on tile starts and ends, a gate
``tiles_in_flight``                                   would cost about what it saves
=============================================== ===== ===========================================

With the block idle (the testbench's idle run), reset holds every partition-
and unit-level enable on, and each gate closes once the partitions are out of
reset and have nothing to do. ``rst_n`` rises at cycle 35 of that run and
the partitions are ready at cycle 47. After that no partition- or unit-level
gate opens again, and of the register-group gates only the register port's
three transfer gates open, for the register reads of that run.

=================================================== ==========================
Gate                                                Last cycle open, idle run
=================================================== ==========================
``u_gate_plateau``, ``u_gate_jump``, ``u_gate_io``,
``u_gate_bist`` and the memory gates, every stripe  46
``u_labeler_gate``, ``u_marker_gate``,
``u_mbist_gate``                                    47
``u_stripe_gate0`` to ``u_stripe_gate3``,
``u_xbar_gate``                                     62, after the 15-cycle
                                                    linger
=================================================== ==========================

Test
----

Full scan with 8 chains at the top. Each chain runs through the top's own
segment and one chain of each partition in turn, so the chains balance by
construction, within 10%. A lockup latch ends each partition chain. No chain
ends in the register port or its reset synchronizers, because a ``reg_clk``
flop there would make ``scan_out`` a crossing in the functional modes. Memory
BIST runs March C- on all 18 memories in five groups: one memory from each
stripe at a time, so no partition draws more than in the plateau passes,
then the two marker banks. A memory whose march read differs from the word
written sets its own bit of ``BIST_RESULT`` and ``mbist_fail``, and the next
BIST start or ``rst_n`` clears them ("Neiva-WSE interface", section "Memory BIST").

Manufacturing test
------------------

Production test of the block is stuck-at test through the 8 scan chains. The
patterns come from the project's own test generator, which reads the flat
final netlist (``neiva_wse`` with its four ``wse_stripe`` instances, as
routed) and the final DEFs, and traces the chains from the netlist's
connections alone. The memories are tested by memory BIST and are on no
chain.

Test setup
~~~~~~~~~~

================ ======= =====================================================
Input            Value   Reason
================ ======= =====================================================
``test_mode``    1       bypasses the reset synchronizers and runs
                         ``reg_clk``'s domain on ``clk``
``rst_n``        1       the scan modes are timed with both resets released
``reg_rst_n``    1       as ``rst_n``
``mbist_en``     0       BIST would take the memories and its own flops
``reg_clk``      0       unused in ``test_mode``, behind the register clock mux
``scan_en``      1 or 0  1 to shift, 0 for the capture cycle
``clk``          pulses  40 ns period in shift and capture
================ ======= =====================================================

A pattern loads all chains at the 25 MHz shift clock with ``scan_en`` high,
then lowers ``scan_en`` within 10 ns after a ``clk`` edge, applies the other
inputs, measures the outputs, and gives one ``clk`` pulse at the 40 ns period
that the ``scan_capture`` mode times. ``scan_en`` rises again within 10 ns
after the capture edge and the unload of one pattern overlaps the load of
the next. In capture the clock gates follow their functional enables, so a
flop behind a closed gate keeps its loaded value, and the generator models
that. The lockup latches are open while ``clk`` is low and pass their flop's
value before the capture edge.

No output is masked. The X sources are the memories' read data, which hold
whatever the last read gave, and the spare flops, which are on no chain and
whose value is unknown unless their tied inputs hold them constant. An
expected bit that depends on an X source is left unmeasured (X in the
pattern file), and no detection is claimed through one.

Faults and classes
~~~~~~~~~~~~~~~~~~

The fault list holds stuck-at-0 and stuck-at-1 on every pin of every logic
cell and memory and on every port bit. Fill, decoupling and antenna diode
cells have no logic pins and are left out. Faults are collapsed by
equivalence (the input and output of a buffer or inverter, a gate's inputs
at their controlling value with its output, and a net's stem with its only
branch), and the counts are given before and after collapsing.

========================= ======================== ===========================================
Class                     In the fault list        Meaning
========================= ======================== ===========================================
detected                  ``detected``             a capture pattern, or the chain test, shows
                                                   the fault at a measured bit
redundant                 ``redundant``            a SAT proof on the fault's cone shows that
                                                   no single capture can show it, even with
                                                   the memories' pins free
redundant under the setup ``redundant_constraint`` the same proof fails once the held inputs
                                                   are set free, so only the test setup hides
                                                   the fault
tied                      ``tied``                 the net is held by a tie cell or a tied
                                                   spare input at the stuck value
unused                    ``unused``               the net reaches no output, scan flop or
                                                   memory, such as a spare cell's output or a
                                                   dead repeater
blocked by a memory       ``memory_blocked``       observable only through a memory's inputs,
                                                   or controllable only from its read data
undecided                 ``undecided``            the search or the proof reached its limit
undetected                ``undetected``           none of the above
========================= ======================== ===========================================

Test coverage is detected / (all - redundant - tied - unused), and fault
coverage is detected / all, both on collapsed faults, for the whole block
and for each unit. A unit holds the cells named after it. Synthesized and
layout cells without a unit in their names count under each level's
``other``, which together hold two thirds of the faults. A fault redundant under the setup changes the block's
function (most are reset pins stuck at 1 while the resets are held), so it
counts as undetected, as do the faults blocked by a memory, undecided and
undetected. The test coverage that leaves the faults redundant under the
setup out is given beside it. The target is a test coverage of at least
95%.

Chain test
~~~~~~~~~~

The first two patterns shift 0011 through every chain without a capture
cycle, so the scan inputs carry the flush over two whole loads and both
unloads compare it. Faults on the shift path (a scan input, the wires and
buffers from a flop to the next one's scan input, the lockup latches, a scan
enable stuck at 0, the clock tree, a reset pin stuck at 0) are counted as
detected by them only where the wrong bit is certain. The generator takes
the flops that the fault can reach as unknown, simulates them in three values
over 128 shift cycles, with up to six flops at the ends of the reached
windows started in every combination and the others unknown, and claims the
fault only if each start gives a known wrong bit at a flop that every later
flop of its chain shifts on unchanged. A flop that the
fault stops from shifting for two cycles in a row also shows, because the
flush gives every flop both values in any three cycles.

At-speed test
~~~~~~~~~~~~~

The capture cycle is timed at 40 ns, so the patterns test stuck-at faults
only. Transition faults would need a launch-on-capture mode with two
``clk`` pulses at 8.695 ns after the load, timed with ``scan_en`` held low
and the two pulses as the only fast edges.

Budgets
-------

=========================== ====================== ==================
Item                        Plan                   Requirement
=========================== ====================== ==================
Partition cells             30,400 at 4 lanes      about 16,000
Top's own cells             14,200                 about 12,000
Tile cycles                 about 43,000           at most 46,000
Remote read                 9 cycles               within 9
Clock insertion             4.0 ns                 at most 5.1 ns
Skew                        0.55 ns                at most 0.7 ns
IR, heaviest window         0.9% top, 0.7% stripe  2% at 1.25 x jump
Partition utilization       54%                    54%
Channels                    40 um                  at most 40 um
Flops behind clock gates    99.79%, synthesized    at least 92%
=========================== ====================== ==================
