Neiva-WSE integration
=====================

``neiva_wse`` is placed in the SoC as one hard block of 6,426.72 x
1,874.88 um. It contains the top level's spine along the south edge, the four
``wse_stripe`` partitions in a row along the north edge, and the two marker
banks. It has one supply pair (VDD, VSS), two clocks (``clk`` at 115 MHz and
``reg_clk`` at 25 MHz), and every signal pin is on the west edge.

Release 1.8 keeps the floorplan, the pins and the supply grid of release 1.1
and the partition of release 1.2, and lays the top out anew from its RTL
(section "ECO and spare cells"). The figures come from the 1.8 release build
(run 32) unless they name another run. The few that run 32 does not give were
measured on the old top layout (that of releases 1.1 to 1.4), and their
sections say so. Such a figure does not describe the release 1.8 top.

Port behaviour and the registers are in the interface description
(Neiva-WSE interface), and the floorplan's reasoning is in the specification
(Neiva-WSE specification, Floorplan). Run numbers are those of the table of
runs in ``runs/``, as the README names them. The corners are slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

Outline and pins
----------------

The partitions stand at the north edge with 39.84 um channels between them.
The top's logic sits in a spine of 67 rows (253.26 um) along the south edge,
with a gap of 11 rows (41.58 um) below the partitions for the port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Value
     - Source
   * - Die
     - 6,426.72 x 1,874.88 um (12.05 mm2)
     - run 32
   * - Aspect
     - 3.43 : 1
     - run 32
   * - Core
     - 6,417.12 x 1,867.32 um
     - run 32
   * - Margins, die to core
     - 4.80 um east and west, 3.78 um north and south
     - top floorplan script
   * - Partition (four placed, all R0)
     - 1,574.40 x 1,572.48 um
     - run 32
   * - Channels between partitions
     - 39.84 um
     - run 32
   * - Top's standard cells, placed
     - 21,965 (21,818 in 1.2)
     - run 32

All 298 signal pins are on the west edge, inside the spine's height, in the
order of the table below. Pin shapes are 0.72 x 0.20 um, centred 0.36 um in
from the edge. Neighbouring pins alternate between Metal3 and Metal5 at a
0.42 um pitch, so each layer has a pin every 0.84 um. ``clk`` is the lowest
pin, at the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 18 18

   * - Ports
     - Pins
     - First pin, y um
     - Last pin, y um
     - First layer
   * - ``clk``, ``rst_n``
     - 2
     - 8.40
     - 8.82
     - Metal3
   * - ``pix_*``
     - 67
     - 9.24
     - 36.96
     - Metal3
   * - ``lab_*``
     - 131
     - 37.38
     - 91.98
     - Metal5
   * - ``reg_clk``, ``reg_rst_n``
     - 2
     - 92.40
     - 92.82
     - Metal3
   * - ``csr_*``
     - 75
     - 93.24
     - 124.32
     - Metal3
   * - ``mbist_*``
     - 3
     - 124.74
     - 125.58
     - Metal5
   * - ``test_mode``
     - 1
     - 126.00
     - 126.00
     - Metal3
   * - ``scan_*``
     - 17
     - 126.42
     - 133.14
     - Metal5

Pin positions were read from the top's DEF of run 32 (``make
report-layout-figures``), and they are the same as in 1.0. Within a group the
bits follow the floorplan's port order.

Layers
~~~~~~

Both levels route signals on Metal2 to TopMetal1. TopMetal2 carries power
only, and no signal wire of either level uses it. The top's grid has Metal1
rails in the spine, pairs of 5 um TopMetal1 stripes in the spine and the
channels, and 17 pairs of horizontal TopMetal2 straps (20 um wide, 10 um apart,
at a 112.95 um pitch in the layout of run 32) across the whole die.
The clock trunk runs on Metal5 and TopMetal1 at double width and spacing.
The wire lengths below are the routed centre lines of the signal nets in each
level's final DEF, and the straps' pitch comes from the same report (``make
report-layout-figures``). Sign-off's routing check gives the same lengths.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Layer
     - Top's signal wire, um (run 32)
     - Partition's signal wire, um (run 32)
   * - Metal2
     - 334,978
     - 578,832
   * - Metal3
     - 1,618,233
     - 927,150
   * - Metal4
     - 686,201
     - 788,770
   * - Metal5
     - 2,127,949
     - 664,783
   * - TopMetal1
     - 12,236
     - 83,152
   * - TopMetal2
     - 0
     - 0

The top's abstract closes every layer that the top uses over the whole die
(see Top-level views), so the chip routes nothing over the block.

Clock
-----

``clk`` enters at the southwest corner. A placed trunk of ``sg13g2_buf_16``
buffers every 600 um runs east along the spine to its middle, then an H-tree
feeds the four partition clock gates, so all four partitions see the same wire
length. The top's registers hang on a tap buffer beside each gate, most of
them behind a register-group clock gate, and each branch is delayed to the
middle of the partitions' register latency. ``reg_clk`` reaches 126 register
clock pins of the register port through the test clock multiplexer (flat
timing, run 32).

Each port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. The chip's registers that talk to the
block must therefore be clocked at the same latency as the block's port
registers, measured from the point where the chip's tree drives ``clk``. That
arrival is the window the camera front end and the fabric balance to.

All rows below are from run 32, on the release 1.8 top. The flat rows come
from the flat timing check, and the rows at the port registers from the top's
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arrival after the pin, ns
     - Slow
     - Typical
     - Fast
   * - ``clk``, mean at the top's port registers (sign-off, run 32)
     - 3.730
     - 2.409
     - 1.671
   * - ``clk``, spread of port registers about that mean (sign-off, run 32)
     - 0.086
     - 0.067
     - 0.064
   * - ``clk``, all registers of both levels, flat (flat timing, run 32)
     - 3.894 to 4.268, mean 4.053
     - 2.469 to 2.679, mean 2.561
     - 1.656 to 1.849, mean 1.717
   * - ``clk``, skew over all registers, flat (flat timing, run 32)
     - 0.374
     - 0.210
     - 0.194
   * - ``reg_clk``, mean at the port registers (sign-off, run 32)
     - 1.966
     - 1.223
     - 0.803
   * - ``reg_clk``, all registers, flat (flat timing, run 32)
     - 1.962 to 2.158, mean 2.088
     - 1.215 to 1.341, mean 1.298
     - 0.801 to 0.884, mean 0.855

The requirement bounds insertion at 5.1 ns and skew at 0.7 ns at the slow
corner. The flat check measures both at every corner over the 29,962 ``clk``
pins of the functional mode in run 32 and holds each corner to the same
bounds. The per-level figures are the sign-off command's readings of the top
with the partition's timing views, which leave out the registers inside the
partitions. In the functional mode of run 32 they covered 163 ``clk`` and 76
``reg_clk`` port registers.

On the old top layout, sign-off's earliest port register
(``u_loader.data_in[26]`` at 3.616 ns, slow, run 24) lay 0.25 ns below the
flat minimum of that run (3.870 ns), where 1.0's two figures were about
0.02 ns apart. Flat timing takes each register's late arrival with the 5%
late derate, which accounted for about 0.21 ns of it. The rest is
extraction: sign-off extracts the layout again, while flat timing, the
partition's views and the delivered parasitics use the layout tool's
extraction. At that register the two gave 3.615 and 3.697 ns, and over all
top registers 3.699 and 3.825 ns on average (design review R32). The
delivered parasitics are therefore not the ones that sign-off times. Run 32's
sign-off names only the port register farthest from the mean, here the earliest
(``u_labeler.reserved[1]`` at 3.644 ns, slow). It still lies below the flat
minimum of that run (3.894 ns), and the gap was not split into derate and
extraction again.

The flat skew is lower than in 1.0 (0.573 ns at the slow corner) because each
SRAM's clock buffer now hangs among the partition's flops, where in 1.0 the
SRAMs were the latest sinks (record "Power and area recovery for release 1.1",
Partition layout). ``reg_clk`` arrives later than in 1.0, because the
register port's groups sit behind clock gates and delay cells bring its
ungated flops up to them (same record, Register-group gates in the top and
All together). In run 32 its flat arrival at the slow corner is about
0.75 ns later than in run 24 (1.962 to 2.158 ns against 1.191 to 1.436 ns).

Inside the block the clocks carry 0.26 ns of setup and 0.05 ns of hold
uncertainty and 5% early and late derates on cells and wires. The chip adds
the uncertainty of its tree up to the pin.

Flat slack
~~~~~~~~~~

The flat timing check times both final netlists together, with the SPEF of
each level, in every mode and at every corner. The table gives the worst
slack of each, in ns, from the flat timing check of run 32, on the release
1.8 top. No path fails. Against run 25, on the old top layout, the least
setup slack is unchanged, the least hold slack rose by 0.001 ns, and
``scan_capture`` setup at the slow corner fell from 5.437 to 4.397 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - ``func``, ``mbist``
     - 0.075
     - 0.134
     - 1.678
     - 0.075
     - 2.491
     - 0.031
   * - ``scan_shift``
     - 15.865
     - 0.134
     - 17.349
     - 0.075
     - 18.159
     - 0.031
   * - ``scan_capture``
     - 4.397
     - 0.134
     - 14.593
     - 0.075
     - 18.159
     - 0.031

The least setup slack of both levels together is therefore 0.075 ns at the
slow corner in ``func`` and ``mbist``, and the least hold slack is 0.031 ns at
the fast corner in every mode. Both are lower than in 1.0 (0.192 and
0.091 ns). The partition no longer repairs setup at global route, only after
placement, after the tree and in the ECO on extracted wires, whose own timing
also ends at 0.075 ns, and the repairs of both levels keep 0.02 to 0.03 ns of
hold in hand instead of 0.1 ns, which only the SRAM inputs keep (record
"Power and area recovery for release 1.1").

Port budgets
------------

The budgets below are the specification's locked limits for the top, and the
constraints of each mode set these values. Input budgets are the time
the chip may take from its clock edge to the block's pin (the maximum) and
the least time before the pin may change (the minimum). Output budgets are the
time the chip needs from the block's pin to its capture register, and the
least hold it can ask for. All times count from the mean arrival given under
Clock.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 14 14

   * - Ports
     - Signals
     - Clock
     - Input, max / min ns
     - Output, max / min ns
     - Assumed neighbour
   * - ``pix_*``
     - ``pix_tvalid``, ``pix_tlast``, ``pix_tdata`` in, ``pix_tready`` out
     - ``clk``
     - 3.5 / 0.0
     - 3.5 / 0.0
     - camera front end next to the west edge
   * - ``lab_*``
     - ``lab_tready`` in, ``lab_tvalid``, ``lab_tlast``, ``lab_tdata`` out
     - ``clk``
     - 4.4 / 0.0
     - 4.4 / 0.0
     - fabric across the die
   * - ``csr_*``
     - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata`` in,
       ``csr_ack``, ``csr_rdata`` out
     - ``reg_clk`` (``clk`` in test mode)
     - 18.0 / 0.0
     - 18.0 / 0.0
     - register host
   * - ``mbist_*``
     - ``mbist_en`` in, ``mbist_done``, ``mbist_fail`` out
     - ``clk``
     - 4.4 / 0.0
     - 4.4 / 0.0
     - test controller
   * - ``scan_*``
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 25% of the period / 0.0
     - 25% of the period / 0.0
     - tester

Each budget holds in all modes of the table below, against that mode's clock
period. The ``scan_*`` budget is 2.174 ns at 8.695 ns and 10.0 ns at 40 ns.
In the shift mode the register port runs on ``clk``, so the tester times
``csr_*`` against ``clk`` with the same 18 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 8.695 ns, ``reg_clk`` 40 ns, asynchronous
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``mbist``
     - ``clk`` 8.695 ns, ``reg_clk`` 40 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1
   * - ``scan_shift``
     - ``clk`` 40 ns, ``reg_clk`` unused
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` and ``reg_rst_n`` 1
   * - ``scan_capture``
     - ``clk`` 40 ns, reaching both domains through the register clock mux
     - ``test_mode`` 1, ``rst_n`` and ``reg_rst_n`` 1; ``scan_en`` is timed
       as an input with the scan budget

Every input is assumed to be driven by an ``sg13g2_buf_4``, clocks included,
and each output to carry 10 fF. The chip must drive each input at least that
strongly and keep each output's load, wire and gate together, within 10 fF. A
``lab_*`` output that crosses the die therefore needs a buffer or register
close to the pin.

The other inputs have no clocked budget:

* ``rst_n`` and ``reg_rst_n`` are asynchronous. Inside the block their wires
  are bounded to 8 ns from the pin, and each release passes a two-flop
  synchronizer in each domain that it clears.
* ``test_mode`` is static. It must change only while ``clk`` and ``reg_clk``
  are stopped, because it switches the register port's clock through a plain
  multiplexer.
* ``scan_en`` must change within the first 10 ns after a ``clk`` edge at the
  40 ns test period. The ``scan_capture`` mode times it as a switching input
  with that budget, from the last shift edge to the capture edge and back.

Supply and IR drop
------------------

The supply enters only at ten TopMetal2 taps, five a rail. Each tap is a
20 x 20 um pin square on one of the two outermost strap pairs. The die width
is cut into ten equal slots, and each tap is centred in its slot and snapped
to 10 nm, VDD in the even slots and VSS in the odd ones. VDD taps alternate
north, south, north, south, north, and VSS taps the other way round. The
sign-off configuration's sources are written from the layout's DEF by the tap
script, and the table shows the positions of run 32.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - x um
     - y um
     - Edge
     - Strap pair
   * - VDD
     - 321.34
     - 1,855.98
     - north
     - outermost
   * - VDD
     - 1,606.68
     - 48.78
     - south
     - outermost
   * - VDD
     - 2,892.02
     - 1,855.98
     - north
     - outermost
   * - VDD
     - 4,177.37
     - 48.78
     - south
     - outermost
   * - VDD
     - 5,462.71
     - 1,855.98
     - north
     - outermost
   * - VSS
     - 964.01
     - 18.78
     - south
     - outermost
   * - VSS
     - 2,249.35
     - 1,825.98
     - north
     - outermost
   * - VSS
     - 3,534.70
     - 18.78
     - south
     - outermost
   * - VSS
     - 4,820.04
     - 1,825.98
     - north
     - outermost
   * - VSS
     - 6,105.38
     - 18.78
     - south
     - outermost

The requirement allows 2% of static drop at 1.25 times the jump-phase power.
We split 1.6% of it between the levels, 0.9% for the top (taps to partition
pins) and 0.7% for the partition (pins to cells). Both levels are judged at
the heaviest full-load window of the workload (the IR window, 202.3 mW in the
power check of run 32), which is 2.18 times 1.25 x jump, so the drop at
1.25 x jump is lower than the figures below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 24

   * - Level
     - Limit
     - Worst static drop
     - Run
   * - Top
     - 0.9%
     - VSS 0.860% (10.3 mV, at ``u_stripe0``), VDD 0.727% (8.73 mV, at
       ``u_stripe2``)
     - run 32
   * - Partition
     - 0.7%
     - VDD 0.028% (0.339 mV), VSS 0.041% (0.495 mV)
     - run 29
   * - Both
     - 1.6%
     - 0.90% (VSS)
     - run 32

The drops assume ideal supplies at the ten taps. The chip's drop up to the
taps is not in these figures, and no record assigns it a share of the 2%. The
top has 0.04 points left under its share, at the partition centres farthest
from the taps, so the chip should feed all ten taps with low resistance
rather than a subset.

Power by phase
--------------

The power check simulates the final netlists of both levels through the
workload, line-scan and idle runs of the bench, and reads each window at the
typical corner with the final layouts' typical parasitics. The figures are
from the power check of run 32, in mW. The clock column holds the clock
tree's cells and nets with the clock gates, the flops and logic columns the
internal and switching power of the flops and of the other cells, and the
leakage column that of every cell and memory.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Phase
     - Cells
     - SRAMs
     - Total
     - Clock
     - Flops
     - Logic
     - Leakage
   * - Full load, one whole 128-row tile interval
     - 81.323
     - 18.782
     - 100.105
     - 23.371
     - 49.301
     - 8.623
     - 0.048
   * - IR window (plateau passes of a 128-row tile)
     - 141.821
     - 60.522
     - 202.343
     - 35.675
     - 88.066
     - 18.056
     - 0.048
   * - Jump phase
     - 60.330
     - 13.957
     - 74.287
     - 19.969
     - 34.806
     - 5.515
     - 0.048
   * - Load and output
     - 42.369
     - 8.351
     - 50.720
     - 13.162
     - 23.472
     - 5.691
     - 0.048
   * - One partition busy (32-row tiles)
     - 23.658
     - 6.901
     - 30.559
     - 7.538
     - 13.335
     - 2.745
     - 0.047
   * - Idle, clocks running, no tile
     - 2.331
     - 0.007
     - 2.338
     - 1.955
     - 0.328
     - 0.008
     - 0.046
   * - Memory BIST
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - Scan shift
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded

For the SoC budget we suggest 100.11 mW as the average at full load and
202.34 mW, about 169 mA at 1.20 V (our estimate from that figure), as the
peak window. Idle cell power is 2.9% of full load (limit 15%), and one
partition is 30.5% (limit 40%).

Against release 1.0 (run 18, record "Power and added cells", Power by
component), idle power fell from 9.58 mW because the top's register groups
now sit behind clock gates that stay closed while idle. The flops also
account for 4.70 of the 4.83 mW saved at full load.

The top's sign-off in run 32 reads 198.76 mW over the same IR window (run 17,
release 1.0: 201.85 mW). It counts each partition at the 48.91 mW of the
partition's sign-off in the same run (48.13 mW in run 17), which is the power
of stripe 1, the copy under test, while the power check annotates all four
copies, so the two figures differ slightly.

Note the limits of these figures:

* They are at the typical corner only. Leakage at the slow, hot corner is
  not in any record.
* Activity comes from simulation without cell delays, so glitch power is
  left out.
* BIST was planned to draw no more in a partition than the plateau passes,
  by testing one memory of each stripe at a time (Neiva-WSE specification,
  Test). That is not measured. Scan shift, with all clock gates forced on, is
  not measured either.

Resets
------

The block has two asynchronous active-low resets. Each asserts at once and is
released through two-flop synchronizers. What each reset clears is in the
interface description (Neiva-WSE interface, Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Reset
     - Domain
     - Release
   * - ``rst_n``
     - ``clk`` domain, the four partitions, the ``clk`` side of the register
       port
     - two ``clk`` edges, then the partitions are held 6 more cycles and pass
       the partition's synchronizer, all within 16 cycles of the rise of
       ``rst_n`` (Neiva-WSE interface, Resets)
   * - ``reg_rst_n``
     - ``reg_clk`` side of the register port
     - two ``reg_clk`` edges
   * - ``test_mode`` high
     - all of the above
     - the synchronizers are bypassed, and the pins reach the flops directly

At power-on the SoC should take these steps:

#. Hold ``rst_n`` and ``reg_rst_n`` low, and ``test_mode``, ``scan_en`` and
   ``mbist_en`` low, until the supply and both clocks are stable.
#. Release the two resets in either order with the clocks running, because
   the partitions leave reset only on ``clk`` edges.
#. Wait for ``pix_tready``, then write and commit a seed list before sending
   the first tile.

Memory contents are undefined at power-on and are not used before a tile has
been loaded. Memory BIST may be run first (see Memory BIST).

A core-only reset is ``rst_n`` low with ``reg_rst_n`` high. ``clk`` may be
stopped during it. The SoC must then expect a label stream in progress to end
without ``lab_tlast``, write and commit the seed lists again, and read
``ERROR`` bit 2, which is set if the reset cut a register transfer or dropped
a seed list write raised in it. A core reset also clears ``BIST_RESULT``, so
the result must be read before it.

In a gate-level chip simulation that starts from random or unknown states,
the resets need a falling edge. Our bench drops both resets 1 ns into the run
with ``test_mode`` high, so the edge passes the synchronizers' bypass, and
then lowers ``test_mode``. With both resets low from time zero, the
partitions' synchronizers ran from their random state (Full sign-off of
both levels, Before them).

Scan
----

The block has full scan with 8 chains from ``scan_in[n]`` to
``scan_out[n]``. Each chain enters ``u_stripe0``, runs through the same chain
of each partition in turn, and ends in a segment of the top's flops whose
last flop drives ``scan_out[n]`` near the west pins. Each partition chain
ends in a lockup latch (``sg13g2_dllrq_1``, open while the clock is low), so
the next segment takes the last bit half a cycle later.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - Flops in each partition
     - Flops in the top's segment
     - Flops in all
   * - 0, 1
     - 822
     - 475
     - 3,763
   * - 2 to 7
     - 823
     - 476
     - 3,768

The lengths are from the stitching reports of run 32: the partition's is
release 1.1's, which 1.2 kept, and the top's is that of its own placement.
The scan shift check of run 32 shifted a code through each chain at these
lengths, at each level. The 8 chains hold 30,134 flops and differ by 0.13%.
No chain ends in the register port or its reset synchronizers, whose
``reg_clk`` flops would make ``scan_out`` a crossing in the functional modes.
One load at the 40 ns shift period takes 3,768 cycles, or 150.72 us.

The tester must keep to these settings:

* ``test_mode`` is high for the whole test, and the clocks are stopped while
  it changes. It bypasses the reset synchronizers, feeds the partitions'
  reset from ``rst_n`` and runs the register port on ``clk``, so ``reg_clk``
  is unused.
* ``rst_n`` and ``reg_rst_n`` are held high, and ``mbist_en`` and ``reg_clk``
  low.
* ``scan_en`` is high to shift and low to capture, and changes within the
  first 10 ns after a ``clk`` edge (see Port budgets). In shift it forces all
  clock gates on, and in capture the gates follow their functional enables.
* Shift and capture both run at 40 ns.
* Both resets are asserted after the test, before functional use.

The shift and capture periods are both 40 ns in the locked limits. Both
levels passed sign-off's slack check in every mode, capture included, in
run 32, and the capture mode's flat slack is given under Flat slack.

Production test
~~~~~~~~~~~~~~~

The stuck-at patterns of release 1.8 are in the hand-off as
``test/neiva_wse.stil.gz`` (STIL, IEEE 1450). The test generator of run 32
wrote them from the final netlists and DEFs, on the same 8 chains as the
stitching reports (30,134 flops, the longest 3,768). They hold 2 chain
patterns and 1,492 capture patterns, for a test coverage of 91.99% and a
fault coverage of 90.17% on collapsed faults, or 95.72% test coverage
without the faults that only the held inputs hide (the specification,
Manufacturing test, gives the classes). ``test/fault_summary.txt`` gives the
counts by class and unit, ``test/scan_chains.txt`` each chain's ports,
length and flops in order from ``scan_in`` with their placement and
inversions (there are none), and ``test/test_time.txt`` the test time. For
run 32's patterns it is 5,634,653 cycles of 40 ns, or 225.4 ms at 25 MHz,
counted as the hand-off counts it (one setup cycle, 3,768 shifts a load, one
capture cycle a capture pattern and a last unload). The file is too large to
keep in the repository, so ``make handoff`` writes it from the pattern set
of ``make signoff``, and the release record gives its SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Class (run 32)
     - Collapsed
     - Uncollapsed
   * - All faults
     - 940,794
     - 1,363,258
   * - Detected
     - 848,304
     - 1,225,240
   * - Detected by the chain test
     - 195,934
     - not given
   * - Redundant
     - 514
     - 978
   * - Redundant under the setup
     - 35,924
     - 41,926
   * - Tied
     - 1,409
     - 3,081
   * - Unused
     - 16,730
     - 22,012
   * - Blocked by a memory
     - 28,756
     - 58,896
   * - Undetected
     - 9,098
     - 11,049
   * - Undecided
     - 59
     - 76
   * - Test coverage
     - 91.99%
     - 91.63%
   * - Test coverage without the faults redundant under the setup
     - 95.72%
     - 94.59%
   * - Fault coverage
     - 90.17%
     - 89.88%

The 486,950 fill and antenna diode cells have no logic pins and are left out
of the fault list.

The tester applies the patterns as follows:

#. Stop the clocks, hold ``rst_n`` and ``reg_rst_n`` high, ``mbist_en`` and
   ``reg_clk`` low, raise ``test_mode`` and then run ``clk`` (the STIL's
   ``test_setup``).
#. Load all 8 chains at once with ``scan_en`` high, one bit a ``clk``
   period of 40 ns. Chains shorter than 3,768 flops take leading fill bits,
   which in the flush patterns continue its 0011.
#. For a capture pattern, lower ``scan_en``, apply the other inputs, measure
   the outputs, and give one ``clk`` pulse. Raise ``scan_en`` again.
#. Unload while the next pattern loads, and compare ``scan_out`` where the
   pattern expects a value.

In each 40 ns cycle ``clk`` rises at 0 ns and falls at 20 ns, inputs change
at 4.5 ns and outputs are strobed at 37 ns. The port budgets count from the
mean clock arrival at the port registers (see Port budgets), which in the
scan modes of run 32 is 3.731 ns after the pin edge at the slow corner and
1.669 ns at the fast one (sign-off), and the pixel stream's inputs have
3.5 ns after it. On the old top layout of release 1.4, inputs at 4.5 ns
kept +1.435 ns of hold at the slow corner, where 3 ns would miss by 0.065 ns
on ``scan_in[3]``, and the outputs settled within 7.04 ns of the pin edge at
the slow corner (``pix_tready``). These margins come from the timing
runs of design review R87 on release 1.4's layout and were not measured
again on release 1.8's.

Because an edge acts on the inputs of the cycle before it, the capture edge
is the first pulse of the next load.

In capture the clock gates follow their functional enables, so flops behind
a closed gate keep their loaded value, as the patterns expect. The SRAMs'
read data and the spare flops are unknown in capture, and the patterns
expect X wherever they reach a measured bit. No output is masked otherwise.
The first two patterns shift 0011 through every chain without a capture
cycle and must stay first and in a row, because the chain faults that they
are counted to detect rely on the flush running across both loads.

The patterns test stuck-at faults only. The capture edge is timed at 40 ns,
so they say nothing about delays, and the SRAMs are tested by memory BIST.

Memory BIST
-----------

BIST runs March C- on all 18 SRAMs, in four groups of one memory from each
stripe and then the two marker banks together. The sequence and the register
fields are in the interface description (Neiva-WSE interface, Memory BIST,
and Registers).

The SoC runs it as follows:

#. With ``clk`` running at 8.695 ns, ``rst_n`` high and ``test_mode`` low,
   raise ``mbist_en`` and hold it static. A tile in flight is dropped.
#. Wait for ``mbist_done``. ``mbist_fail`` is valid with it, and both stay
   until ``mbist_en`` falls. ``STATUS`` bits 1 and 2 copy them.
#. Read ``BIST_RESULT`` if ``mbist_fail`` is high. It has one fail bit per
   memory.
#. Lower ``mbist_en``.
#. Read ``ERROR``. Bit 3 set means that a seed list write of software's own
   was dropped during BIST. Clear the bit.
#. Write and commit the seed lists again, because BIST clears them and
   overwrites all memories.

A full run takes 23,082 ``clk`` cycles from the rise of ``mbist_en`` to
``mbist_done``, or 200.7 us at 8.695 ns. The figure is the first BIST of the
bench's ``mbist`` run in run 32, with ``test_mode`` low, on the RTL of both
levels' sign-off, the synthesized netlists of both levels and the top's final
netlist; the partition's final-netlist runs kept no log of it. The three BISTs of that
run with a stuck bit take the same count, and its second fault-free BIST, in
test mode, does not log its length. March C- has 10 operations an
address, so the element count alone gives 10 x (4 x 512 + 256) = 23,040
cycles. By the controller's RTL, the
other 42 go to the partition reset at the start, the collars' mode switch
and the drain of the last fail bits.

A failure is reported only as a fail bit per memory. BIST gives no failing
address or bit, and the memories have no repair. ``BIST_RESULT`` keeps its
value until the next BIST starts or a core reset.

The bench's ``mbist`` run makes one bit stuck in three memories in turn: a
marker bank and a pointer memory in functional mode, and a height memory in
test mode. Each of those BISTs must end with ``mbist_fail`` high and
``BIST_RESULT`` holding that memory's bit alone (record "Failing memories at
the top"), and in run 32 all three did so at both levels, on the RTL and on
both netlists. The other 15 memories were not made to fail at the top. The
partition's collar fail bits are also checked by the partition-level bench
of the collar.

ECO and spare cells
-------------------

The top is synthesized from the release 1.8 RTL and laid out by the whole
flow, on release 1.1's floorplan, pins and supply grid and against the
partition's release 1.2 views. The partition is release 1.2's layout, which
``make base`` builds again from release 1.2's commit (fab8082) and holds to
its hashes. Release 1.2 was release 1.1's routed layout with one scripted ECO
stage (``patch``), which at the partition only added the spare clusters below:
every 1.1 cell kept its place, master and orientation, and the new cells went
into free sites.

Each level carries clusters of spare cells for later metal-only changes.
A cluster holds 13 cells: inverters of three sizes, two- and three-input
NAND and NOR, AOI and OAI gates, multiplexers, a 4x or 8x buffer and one
flop (``sg13g2_dfrbpq_1``). Every input, the flop's clock included, is tied
low through tie cells of their own (``spare_N_tie_K``), at most 8 pins a tie
cell, and outputs are open.

================ ======== ===== ============================== ==========================
Level            Clusters Cells Placed near                    Added
================ ======== ===== ============================== ==========================
``neiva_wse``    24       312   loader (6), register port (5), after global placement,
                                sequencer (4), crossbar ports  legalized with the logic
                                (9)
``wse_stripe``   48       624   spread over the datapath by    by release 1.2's ECO
                                cell count
================ ======== ===== ============================== ==========================

The top has the same mix and count as in release 1.2, and each cluster sits at
the centre of a group of its unit's cells (``flow/spares.tcl``). The spares
are named ``spare_N_K`` (cluster N, cell K). Every spare and tie cell carries
``dont_touch`` in the database except the top's spare flops, because the tree
builder stops on a register that must not be touched. The DEF and the netlists
carry no ``dont_touch``, so a chip flow must keep every ``spare_*`` cell and
net itself. The hand-off's ``spare_cells.txt`` lists each spare by name, cell
and place, and ``runs/spare_cells.txt`` sums them by type and cluster. A
metal-only change reconnects a spare's inputs from its tie net and its output
to the logic, with the level's abstract unchanged as long as its pins are.

Release 1.3's change (count framing and the ID's minor revision) was made
by connections alone on the top's spares. It is now part of the RTL from
which the top is laid out, and the build no longer uses its metal change.

Hand-off
--------

``make handoff`` builds both levels and copies their views into
``build/handoff``, one folder a level, with a SHA-256 list of every file in
``contents.sha256``. It names each missing item and delivers nothing if one
is missing, so the power check, the flat timing check and both sign-off runs
must have been made first (``make signoff`` makes them all).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``neiva_wse/``
     - ``wse_stripe/``
   * - GDS
     - ``neiva_wse.gds``, merged with the partitions and SRAMs
     - ``wse_stripe.gds``
   * - LEF
     - ``neiva_wse.lef``
     - ``wse_stripe.lef``
   * - Liberty, per corner
     - ``neiva_wse_slow_1p08V_125C.lib``,
       ``neiva_wse_typ_1p20V_25C.lib``,
       ``neiva_wse_fast_1p32V_m40C.lib``
     - ``wse_stripe_slow_1p08V_125C.lib``,
       ``wse_stripe_typ_1p20V_25C.lib``,
       ``wse_stripe_fast_1p32V_m40C.lib``
   * - Final netlist
     - ``neiva_wse.v``
     - ``wse_stripe.v``
   * - SPEF, per corner
     - ``neiva_wse_{slow,typ,fast}.spef``
     - ``wse_stripe_{slow,typ,fast}.spef``
   * - SDC, per mode
     - ``func.sdc``, ``scan_shift.sdc``, ``scan_capture.sdc``, ``mbist.sdc``
       and the files they read, and each mode resolved as
       ``neiva_wse_MODE.resolved.sdc``
     - the same, ``wse_stripe_MODE.resolved.sdc``, and ``views.sdc``
   * - Static IR drop
     - ``ir_drop.txt``, from the top's sign-off run
     - ``ir_drop.txt``, from the partition's sign-off run
   * - ECO report and spare cells
     - ``spare_cells.txt``
     - ``eco_changes.txt`` (no change against release 1.2),
       ``spare_cells.txt``

Beside the folders are ``power_report.txt``, the power check's report on the
final netlists, ``flat_timing.txt``, the flat timing check's summary of
every mode and corner, ``mask_list.txt``, and ``test/``, the production test
patterns with their chain report, fault summary and test time (see
Production test). ``mask_list.txt`` states that the top needs every mask,
since it is laid out anew, and compares the partition's GDS with release
1.2's layer by layer. No partition layer differs, because the partition's
GDS equals release 1.2's (partition-unchanged check of run 32), so the
partition needs no new mask.

The mode SDCs source a Tcl file of the sign-off command, whose
``at_mean_arrival`` procedure sets the port delays against the mean clock
arrival of the level's registers. The resolved copies were written from the
final netlist at the slow corner with that procedure already applied, so a
chip flow can read them without it. Their port delays name the register
clock pin whose arrival is nearest the mean (``-reference_pin``).

Top-level views
~~~~~~~~~~~~~~~

``make neiva_wse`` writes the top's abstract and its timing views at the
three corners (``flow/top_views.tcl``, one run a corner, from
``constraints/neiva_wse/views.sdc``). ``views/1.8/`` keeps this release's,
which sign-off's ``rebuilt`` check holds equal to the build's, and
``views/1.2/`` keeps release 1.2's, which ``make top-views-1-2`` writes. The
abstract is one macro of class BLOCK with every layer that the top uses
closed over the die. Each pin is cut out of its layer's obstruction with
that layer's spacing around it, and VDD and VSS are the ten TopMetal2 taps.
The timing views time the functional mode only: ``test_mode`` and
``scan_en`` are held at 0, so the scan modes have no view, and the bound on
the reset wires has no Liberty form. The chip keeps that bound itself, or
times the block flat from both netlists and the SPEF of each level, as our
flat timing check does.

The abstract equals release 1.2's in every line but the antenna figures of its
pins, which follow the new wiring (``make check-top-abstract``, part of
sign-off, passed in run 32). The chip keeps its floorplan and routing, but its
antenna check of the nets into the west pins must read the new figures.

The timing views are those of a new layout, so almost every arc differs
from release 1.2's, and the chip must time the block again at every corner.
Run 32's views equal those in ``views/1.8/`` byte for byte.
``flow/liberty_diff.py`` on ``views/1.8/`` against ``views/1.2/`` finds
2,913, 2,906 and 2,902 figures that moved by more than 0.5 ps or 1% at the
slow, typical and fast corners, over 483 arcs and 305 pins and buses. No arc
or pin is new or gone. The largest changes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arcs (pins)
     - Slow
     - Typical
     - Fast
   * - ``clk`` minimum period
     - 7.923 to 8.007 ns
     - 4.818 to 4.792 ns
     - 3.101 to 3.166 ns
   * - ``reg_clk`` minimum period
     - 4.153 to 4.055 ns
     - 2.547 to 2.473 ns
     - 1.642 to 1.597 ns
   * - Clock tree path, latest (``clk``, ``reg_clk``)
     - +35 ps, +373 ps
     - +28 ps, +262 ps
     - +21 ps, +190 ps
   * - Clock to output, later (most outputs)
     - up to +3,288 ps (``csr_rdata[19]``, 2.768 to 6.056 ns)
     - up to +1,939 ps
     - up to +1,152 ps
   * - Clock to output, earlier (``lab_tlast``, some bits of ``lab_tdata``
       and ``scan_out``)
     - up to -1,288 ps (``scan_out[4]``, 5.932 to 4.644 ns)
     - up to -717 ps
     - up to -392 ps
   * - Setup and hold of the inputs
     - up to 2,636 ps (``csr_req`` setup, 0.595 to 3.231 ns)
     - up to 1,485 ps
     - up to 843 ps
   * - Pin capacitance
     - -5.3 to +7.9 fF (``rst_n``, ``lab_tdata[111]``), ``scan_en`` 86.1 to
       179.5 fF, ``reg_clk`` 42.8 to 312.1 fF
     - -5.8 to +7.0 fF, ``scan_en`` 77.3 to 160.6 fF, ``reg_clk`` 38.8 to
       279.2 fF
     - -6.5 to +6.1 fF, ``scan_en`` 68.5 to 141.9 fF, ``reg_clk`` 34.7 to
       246.3 fF


Checks on the chip side
-----------------------

The chip team must check these points, which our runs do not cover:

* The chip's registers on ``pix_*``, ``lab_*``, ``csr_*``, ``mbist_*`` and
  ``scan_*`` are clocked at the block's port-register arrival at each corner
  and meet the budgets under Port budgets, timed flat with the hand-off
  netlists and SPEF.
* Each input is driven at least like an ``sg13g2_buf_4``, and each output
  sees at most 10 fF.
* ``clk`` runs no faster than 115 MHz and ``reg_clk`` no faster than 25 MHz,
  asynchronous to each other. The bench ran only these two frequencies. A
  ``reg_rst_n`` that can fall during a transfer needs ``clk`` at least twice
  as fast as ``reg_clk``.
* All ten taps are fed, and the chip's drop up to them fits its budget.
* ``test_mode`` is low in functional use and changes only with the clocks
  stopped.
* The merged layout passes DRC with the SRAMs drawn, and density and fill
  are met. Our DRC and LVS treat the SRAMs as the kit's black boxes, and
  density was not checked.
* The chip's nets into the west pins meet the antenna rule, which our checks
  do not see.
