Neiva-WSE specification
=======================

Neiva-WSE is the watershed segmentation engine of an inspection vision SoC.
It takes a tile of 128 x 128 8-bit heights and a list of up to 256 marker
seeds, and labels every pixel with the marker at the end of its
steepest-descent path. Plateaus are split by distance from their lower edges,
so the result is the watershed of the lower-complete image.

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

A pass *reaches* a pixel when it changes its class. The phase ends after the
first pass that reaches no pixel. A plateau whose far edge is at distance 5
from its lower edge takes 7 passes.

Arrows
~~~~~~

Every pass also writes the pointer entry of every pixel that is not a seed,
from the pixel's class after the pass:

* class 1: a pointer to the lowest neighbour; among equal lowest heights, the
  first in neighbour order;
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
path, so the result does not depend on the order of reads. Jumping ends after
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

================= ================================ ==========================
Instance          Macro                            Word
================= ================================ ==========================
``u_mem_height0``  RM_IHPSG13_1P_512x64_c2_bm_bist 4 x {h[7:0], d[7:0]}
``u_mem_height1``  RM_IHPSG13_1P_512x64_c2_bm_bist 4 x {h[7:0], d[7:0]}
``u_mem_pointer0`` RM_IHPSG13_1P_512x64_c2_bm_bist 4 pointer entries
``u_mem_pointer1`` RM_IHPSG13_1P_512x64_c2_bm_bist 4 pointer entries
``u_marker_bank0`` RM_IHPSG13_1P_256x32_c2_bm_bist seed {row[13:7], col[6:0]}
``u_marker_bank1`` RM_IHPSG13_1P_256x32_c2_bm_bist seed {row[13:7], col[6:0]}
================= ================================ ==========================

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
pointer memories. Every other phase runs in all active stripes at once,
started by the sequencer and closed by a barrier that waits for every active
stripe.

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

A 32-row tile (line-scan mode) uses stripe 0 alone. The other stripes and
the crossbar are clock gated, and stripe 0 has no neighbour rows.
