Whole-word pointer reads and the larger partition
=================================================

Run 6 is the first layout of the RTL at commit 1a37b92, with whole-word
pointer reads, the seed-list commit register and the register port's reset
fix (design review R13 to R15).

Cycles
------

The benchmark tile ``bench6`` sends all paths to stripe 3. On the earlier RTL
one jump pass sent 9,139 reads to stripe 3's target port and 6,765 accesses
to one of its pointer memories, which stretched the pass to 9,199 cycles.
With every read returning its whole word and the jump unit reusing the word
of its last read, the busiest pass has 2,171 reads at the port and 2,258
accesses at one memory, and the jump unit's own rate sets every pass.

========= ========= =========
Tile      Before    After
========= ========= =========
bench1    36,407    30,317
bench3    33,326    30,737
bench6    52,476    40,184
========= ========= =========

``tile_cycles`` of the ``workload`` run is 40,184 against 46,000.

Layout
------

The partition grew from 30,245 to 33,764 cells (525,000 to 567,000 um2) at
synthesis. In the 1,521.6 um outline it routed with 103 violations, shorts
and spacing on TopMetal1 and Metal5 below the pointer pair, where global
routing had reported 133% of capacity. The outline grew to 1,582 x 1,580 um
and the band of logic under each memory from 140 to 170 um (commit 7cd5cdf).

=========================== =============== ===============
Partition                   1,521.6 um      1,582.1 um
=========================== =============== ===============
Utilization, routed         57.9%           53.8%
Router violations           103             0
Antenna violations          198             0
Setup, hold slack, ns       0.038, 0.048    0.340, 0.128
=========================== =============== ===============

The top follows by query: die 6,457.44 x 1,882.44 um, 25,648 cells, setup
1.068 ns and hold 0.102 ns by the flow's own timing, with no router or
antenna violation. Its supply taps moved with the die and were written into
the sign-off configuration by ``flow/neiva_wse/supply_taps.py``.

Flat timing and scan
--------------------

``make check-flat-timing`` on these layouts passed every mode and corner.
Over all registers of both levels at the slow corner, ``clk`` arrives from
3.951 to 4.472 ns (limit 5.1) with a skew of 0.521 ns (limit 0.7). The
worst hold is 0.079 ns at the fast corner. Every one of the 8 chains shifted
through in ``make check-scan-shift`` (3,767 flops each).
