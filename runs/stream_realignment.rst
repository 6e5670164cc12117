Stream realignment bench run
============================

The bench run ``realign`` checks the tile length rules of the interface
description (Pixel stream, Tile length errors) in four parts, which can also
be run alone:

* ``realign_bist``: the source stops after beat 1,000 of a 128-row tile, BIST
  runs to ``mbist_done`` and ``mbist_en`` falls. The source then sends beats
  1,001 to 2,047 with ``pix_tlast`` on the last, and a 128-row and a 32-row
  tile follow.
* ``realign_reset``: the same with ``rst_n`` alone cutting the load.
* ``realign_missing``: a 128-row and a 32-row tile without ``pix_tlast``,
  each followed by one more row that ends with ``pix_tlast`` and then a whole
  tile, and a 128-row tile sent in line-scan mode.
* ``realign_early``: ``pix_tlast`` on beats 0, 511 and 2,046 of 128-row
  tiles and on beat 7 of a 32-row tile, each group followed by a whole tile.

Every whole tile must give the model's labels. After each part we check
``ERROR`` bit 0 and the number of label beats, so a dropped tile that sent
labels shows. Discarded beats must be taken at once, except the first after
a missing ``pix_tlast``, which may wait the one cycle that ``pix_tready`` is
low after every tile.

Before the realignment
----------------------

We ran the bench of commit 54a35e7 on its own RTL, which is the RTL of
675625f. Every part fails, because the engine counts the rest of a cut or
misshapen tile into the next one and every later tile is shifted. The first
error lines of each part, in Verilator:

.. code-block:: text

   realign_bist     tile 1 (bench1): beats 1001 to 2047 sent, pix_tlast 1 on the last, for the engine to drop
                    CHECK FAILED 489676 ns cycle 56310: tile 2 (bench2): label beat before its last pixel beat
   realign_reset    CHECK FAILED 299982 ns cycle 34496: tile 2 (bench3): label beat before its last pixel beat
   realign_missing  CHECK FAILED 288272 ns cycle 33150: tile 1 (bench1): beat 0 waited 28072 cycles for pix_tready
                    CHECK FAILED 288346 ns cycle 33158: label beat with no tile in flight; the last tile dropped was tile 0 (bench1)
   realign_early    CHECK FAILED 230183 ns cycle 26470: tile 2 (bench2): beat 1535 waited 21604 cycles for pix_tready
                    CHECK FAILED 230257 ns cycle 26478: label beat with no tile in flight; the last tile dropped was tile 1 (bench2)

The partial sign-off ``signoff run signoff/neiva_wse.toml --only
lock,design,bench`` on that commit passed lock and design, and bench with 15
of 16 items in 20 s. The one failure is ``run/test=realign``, with the first
line above. The simulator gives the same first error at the same cycle.

After the realignment
---------------------

With the RTL of 53afe59, the merge of the realignment on main, and the same
bench, all four parts pass. The partial sign-off with design and bench, from
a copy of the tree with that RTL, passed bench with 16 of 16 items in 19 s.
The ``workload`` run still gives 40,184 cycles for the slowest tile.

================ ==================== =====================
Run              RTL of 675625f       RTL of 53afe59
================ ==================== =====================
realign_bist     fails at cycle 56310 passes, 74,799 cycles
realign_reset    fails at cycle 34496 passes, 59,362 cycles
realign_missing  fails at cycle 33150 passes, 76,750 cycles
realign_early    fails at cycle 26470 passes, 57,481 cycles
realign          fails at cycle 56310 passes, 268,323 cycles
Sign-off bench   15 of 16             16 of 16
================ ==================== =====================

Other changes in the bench
--------------------------

The ``registers`` run sent a tile with ``pix_tlast`` also on beat 7 and one
without ``pix_tlast``, and expected their labels as usual. Under the new
rule both are dropped, and the earlier bench fails that run on the RTL of
53afe59 with ``tile 0 (line0): pix_tready still high in the cycle after the
last beat``. The run now sends whole tiles and checks the write-one-to-clear
behaviour on ``ERROR`` bit 3, and ``realign_missing`` checks it on bit 0.

The check that ``pix_tready`` is low while ``mbist_en`` is high judged it at
the second rising edge. The interface allows two cycles, and the RTL drops it
at the second edge, which the check saw only once ``mbist_en`` rose while
``pix_tready`` was high. It now judges from the third edge. With the loader's
ready delayed by one more cycle in a scratch copy of the RTL, the check
fails.

Not checked
-----------

Gate-level simulation, coverage and mutants were not run with these runs.
``STATUS`` bit 0 during a dropped tile is not checked, and the tiles of the
run are sent without gaps in ``pix_tvalid``.
