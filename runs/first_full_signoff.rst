Full sign-off of both levels
============================

Runs 7 and 8 are whole ``signoff run`` passes with ``--record``, the
partition first and then the top, on the layouts of run 6 rebuilt at commit
73336f6. Excerpts of the reports are in ``signoff_wse_stripe.txt`` and
``signoff_neiva_wse.txt`` beside this record, and ``signoff.csv`` holds the
recorded figures.

Before them
-----------

Two whole runs before these found the last misses.

* The partition failed only its mutant check, 25 of 30 caught against 26
  needed. Two survivors sit in the BIST collar and show only with a failing
  memory, which the top's memory models never give, and the top resets the
  partition before every BIST. A partition-level bench of the collar's BIST
  port (``tests/stripe_bist``) catches both.
* The top's netlist simulation from random start states stopped on new
  assertions in the jump unit and the crossbar::

    fail synth/test=mbist: fails from seed1, seed3: %Error: stripe_jump.v:663: Assertion failed
    in neiva_wse_tb.dut.u_u_stripe3.u_jump.g_rob[2]

  They had no reset guard, unlike the older ones. With the guard, the final
  netlist still failed from seed 1 at the first clock edge. The top's reset
  was low from time zero, so the partitions' reset synchronizers, whose
  input the top drives from its own flops, saw no falling edge and ran that
  edge from their random state. The bench now starts with a reset edge that
  passes the synchronizers' test-mode bypass, and every start passes.

Partition, run 7
----------------

``SIGNOFF PASS wse_stripe``: 28 checks passed, and frozen, rebuilt, levels,
goals, faults and record had nothing to judge.

=============================== =====================================
Figure                          Value
=============================== =====================================
Setup, hold slack (worst)       +0.361 ns, +0.135 ns
Clock latency, port skew        1.975 ns, 0.192 ns (slow corner)
Coverage, lines and branches    99.4%, 99.3%
Mutants                         26 of 30, 18 of 20 in control logic
Power, workload                 47.66 mW (typical corner)
IR drop                         0.041% (limit 0.7%)
DRC, LVS                        clean, SRAMs as black boxes
=============================== =====================================

Top, run 8
----------

The first whole run of the top, at commit 73336f6, failed one check::

  FAIL  drc          3 of 4 items passed, 2528 s
        fail rule/topmetal2_pin_Offgrid: 32 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is
        Offgrid (All features are on a drawing grid of 5 nm)' at (958.62, 8.78) in neiva_wse ...

The ten supply taps were centred at tenths of the die width, which put their
edges between grid points (958.616 um). The floorplan now snaps each centre
to 10 nm (commit 05d9304), and the sign-off configuration's tap centres
were written again from the DEF. Nothing else in the layout moved.

Run 8, at commit 05d9304, gave ``SIGNOFF PASS neiva_wse``: 30 checks
passed, and frozen, rebuilt, faults and record had nothing to judge. Its
``levels`` check read the partition's run 7 as passed.

=============================== =====================================
Figure                          Value
=============================== =====================================
Setup, hold slack (worst)       +0.751 ns, +0.134 ns
Clock latency, port skew        3.803 ns, 0.132 ns (slow corner)
Coverage, lines and branches    99.0%, 98.6%
Mutants                         26 of 30, 17 of 20 in control logic
Power, workload                 199.8 mW (typical corner)
IR drop                         0.859% (limit 0.9%)
DRC, LVS                        clean (862 rules), partition and SRAMs as black boxes
Levels                          the partition's run 7 passed
Goals                           tile cycles 40,184 (at most 46,000)
=============================== =====================================

The top's IR drop is within 0.04 points of its share of the limit, at the
centres of the partitions farthest from the taps. Together with the
partition's 0.041% the two levels drop 0.90% against the 2% that the
requirement allows.
