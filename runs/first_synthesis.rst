First synthesis of both levels
==============================

Run at commit 0404408 with ``make`` (4 threads), from an empty build
folder. Synthesis keeps every register and infers register-group clock gates.

================== ========== ============ ========= ====== ===========
Level              Cells      Area um2     Estimate  Flops  Clock gates
================== ========== ============ ========= ====== ===========
``wse_stripe``     18,056     444,263      16,000    6,331  1,059
``neiva_wse`` own  21,586     376,647      12,000    4,576  8
All levels         93,810     2,153,699    76,000
================== ========== ============ ========= ====== ===========

Without buffers the partition is 16,871 cells and the top 19,351.

The partition is 13% over its estimate with ``LANES`` at 4, the value that
the row buffers fix. 1,059 of its cells are inferred clock gates, about one
for six flops, and they are 7% of its area. The top's own logic is 80% over
its estimate. The crossbar alone is about 8,250 cells, most of it the 4 x 16
response entries that let every stripe keep 16 reads in flight. The top
stays under its ceiling of 24,000 cells.

The partition's scan flops add 92,000 um2 at the floorplan. With the
planned 1,415 um outline the partition would come out near 62% after the
clock tree, so its die was grown to 1,521.6 x 1,519.56 um (51.2% at
placement, about 54% expected after the tree), and the top's die to
6,215.52 x 1,769.04 um, still 3.5:1 with 39.84 um channels.

Not yet checked: the clock-gating fraction over all levels, and whether the
crossbar's response buffer can shrink without losing jump throughput.
