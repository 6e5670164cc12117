Planned size at 4 and 2 lanes
=============================

This run measures the frozen RTL (commit 675625f, with the same RTL, synthesis
script and constraints as main at e6d5db5) for the planned size, by unit and at
``LANES`` = 4 and 2. Everything ran with 3 threads from an empty build folder.

Commands
--------

::

  make wse_stripe-synth THREADS=3
  make neiva_wse-synth THREADS=3 ROUTE_THREADS=3
  make wse_stripe-units THREADS=3
  make neiva_wse-units THREADS=3
  make wse_stripe-units THREADS=3 UNIT_PARAMETERS=LANES=2 UNIT_OUT=units_lanes2
  signoff run signoff/wse_stripe.toml --only size -v --out build/signoff_size/wse_stripe
  signoff run signoff/neiva_wse.toml --only size -v --out build/signoff_size/neiva_wse

Besides these, scratch runs outside the repository:

* A flat synthesis of the partition at ``LANES`` = 2, with the level's
  synthesis script unchanged and the parameter given as an override at read
  time.
* The top-level bench, ``+test=workload``, in the simulator (3 threads, seed
  1) on the RTL with the kit's cell and memory models, once as written and
  once with ``wse_stripe.v`` copied with ``LANES`` = 2.
* The same bench at 4 lanes with a bound probe on ``stripe_window`` that
  prints the start and end of every pass, for the pass length.

Per-unit counts
---------------

Synthesis is flat. The ``-units`` targets synthesize each level again with
the module borders kept but optimized across, and group the cells by
instance. Cells other than buffers agree exactly with the flat synthesis and
with sign-off's count:

======================= ============= ============= ============= =============
Count                   Partition, 4  Top           Partition, 2  Sign-off
======================= ============= ============= ============= =============
Flat, all cells         33,764        15,384        24,330
Flat, without buffers   30,414        14,206        21,848
By unit, buffers and    30,412        14,204        21,846        30,412 and
ties aside                                                        14,204
Buffers, flat / units   3,350 / 3,445 1,178 / 1,211 2,482 / 2,572
======================= ============= ============= ============= =============

::

  pass cells: 30412 cells (at most 48000), buffers and ties aside; 32000 planned
  pass cells: 14204 cells (at most 36000), buffers and ties aside; 24000 planned

The tables by unit are in the specification (Neiva-WSE specification,
Planned size). The largest units of the partition at 4 lanes:

::

  unit                   instances    cells  buffers   ties   flops   area um2
  g_lane.u_arrow                 4     1668        4      0     328      28496
  g_lane.u_plateau               4     1135       30      0     140      17557
  u_jump                         1     9091     1197      0    1476     143026
  u_window                       1    14295     1458      0    3645     270192
  total                          -    30412     3445      2    6582     536718

and at 2 lanes:

::

  g_lane.u_arrow                 2      824        5      0     164      14188
  g_lane.u_plateau               2      588       27      0      70       9001
  u_jump                         1     9082     1222      0    1476     142750
  u_window                       1     7503      754      0    1913     142047
  total                          -    21846     2572      2    4568     380567

Two lanes
---------

The RTL elaborates at ``LANES`` = 2 but does not work. In ``stripe_window``
the read schedule (32 words a row), the write-back address and the lane
column base (``{stage3_word, 2'b00}``) stay at four pixels a word, while the
row buffers, ``arrival_data``, the write data and the masks shrink to
``16 * LANES`` bits. Pixels 2 and 3 of every word are dropped on arrival and
never written back, so their pointer entries are never written. The passes keep
their 4-lane schedule, and about 9,930 cycles into the run, near where the
first tile's jump phase starts at that schedule, the crossbar's request queues
overflow:

::

  ERROR: rtl/wse_xbar.v:87: [ProcAssertFail] concurrent assertion failed
         Time: 86373020  Scope: neiva_wse_tb.dut.u_xbar.g_request_queue[0]
  CHECK FAILED 4356196 ns cycle 500943: watchdog: test workload still running after 500000 cycles
  SUMMARY test=workload seed=1 tiles=2 finished=0 dropped=0 label_beats=0 pass_checks=0 transfers=96 cycles=500943 errors=1
  BENCH FAIL

The assertions at ``wse_xbar.v:87`` and ``stripe_jump.v:697`` fired 1,964,044
and 1,964,040 times, and ``stripe_xbar_port.v:79`` once. The reference model
does not estimate cycles, so the 2-lane cycles come from the 4-lane pass
length. The probe gave 1,078 cycles from start to done and 1,084 from start
to start in every plateau pass of every tile. Two lanes take two steps for
each of the 1,024 words of a pass, so ``bench6``, with 7 plateau passes,
would take 40,184 + 7 x 1,024 = 47,352 cycles.

Results
-------

============================= ==================== ===========================
Figure                        ``LANES`` = 4        ``LANES`` = 2
============================= ==================== ===========================
Cells, buffers and ties aside 30,412               21,846 (half of each word
                                                   dropped)
Synthesized cells             33,764               24,330
Area um2, all cells           566,980              402,554
Area um2, without buffers     536,732              380,582
Worst tile, cycles            40,184 (``bench6``)  47,352 (``bench6``),
                                                   estimated
============================= ==================== ===========================

The 4-lane bench passed (``BENCH PASS``, intervals 30,317, 23,962, 30,737,
22,619, 22,891 and 40,184 cycles, as in run 6). Four lanes stay. The planned
size changes from 16,000 to 30,400 cells for the partition and from 12,000
to 14,200 for the top's own logic:

=================== ========== ============ ======================
Level               Old plan   New plan     Locked planned size
=================== ========== ============ ======================
``wse_stripe``      16,000     30,400       32,000
``neiva_wse`` own   12,000     14,200       24,000
=================== ========== ============ ======================

Not checked
-----------

* The 2-lane cycle count is an estimate. No 2-lane RTL runs, so it was not
  measured, and the 2-lane cell count is of a build that drops half of each
  word. A working 2-lane partition is put at about 29,000 cells by reasoning
  alone (the full row buffers kept, two lanes fewer).
* ``LANES`` = 8 and the settings 3, 5, 6 and 7 were neither synthesized nor
  simulated. They are ruled out by the memory ports and the word width.
* The split of cells between units is the kept-border synthesis' grouping.
  Logic optimized across a border lands on one side of it, so a unit's figure
  can move by some cells against another grouping. The totals do not.
* The row-buffer share of the window's 3,645 flops was not counted apart.
