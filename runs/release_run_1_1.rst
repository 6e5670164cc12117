Release 1.1 run
===============

Run 24 is the release run of 1.1: ``make signoff`` and then ``make
release`` at commit 6046164, in a fresh clone with an empty build folder,
placed beside the locked limits and bench so that sign-off compared them. It
ran on the 15 cores of the build machine with 4 layout threads, 8 routing
threads and 8 sign-off cores. Run 23, the first attempt at commit 3695753,
is described after it.

Run 24, ``make signoff``
------------------------

::

  make signoff at commit 6046164, THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
  FLOW layouts PASS (295 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (3192 s): SIGNOFF PASS wse_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF neiva_wse PASS (6742 s): SIGNOFF PASS neiva_wse: 30 passed; not applicable: frozen, rebuilt, faults, record
  CHECK scan_shift PASS (27 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (2 s): RESET SIM PASS
  CHECK flat_timing PASS (167 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (74 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (15 s): CLOCK GATING PASS 99.79% of 30125 flops behind clock gates, target 92%
  CHECK power PASS (1812 s): power check: 0 failed, in 1811 s
  WALL TIME 10229 s
  MAKE SIGNOFF PASS, 9 of 9 steps passed, summary in build/signoff_run/summary.txt

Both levels passed with the lock check among their checks. The layouts are
byte for byte those of the working build at the same commit (same DEF and
netlist hashes at both levels), and the partition's recorded figures equal
run 23's. The top's run spent 6,734 of its 6,742 s in ``drc``, almost all of
it in two of the kit's extra rule sets run flat on one core each: the
front-end rules (97 minutes) and the latch-up rule (92 minutes). In
1.0 the extra rules took about 40 minutes. The cause of the longer run was
not found.

Run 24, ``make release`` and ``make handoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` ran on the build that ``make signoff`` left::

  RELEASE wse_stripe PASS (2188 s): SIGNOFF PASS wse_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
  RELEASE neiva_wse PASS (1723 s): SIGNOFF PASS neiva_wse: 31 passed; not applicable: frozen, rebuilt, faults
  FAULTS PASS, 7 of 7 fault targets saw their checks fail
  MAKE RELEASE PASS

It took 4,028 s. The fault targets were the seven of the own checks at
commit 6046164 (floorplan, scan shift, reset simulation, clock gating, flat
timing, power and the memory model). Both levels thus pass under
``--release`` with the lock compared, and every own check passed, so
6046164 is release 1.1 and carries the tag ``v1.1``. ``make handoff`` then
wrote its 50 files from the same build in 238 s. Its sign-off reports are
those of the ``--release`` runs, which write to the same folders as the whole
runs.


Figures of run 24
~~~~~~~~~~~~~~~~~

===================================== ================== ==================
Figure                                1.0 (run 17)       1.1 (run 24)
===================================== ================== ==================
Partition setup, hold (sign-off)      +0.357, +0.136 ns  +0.105, +0.104 ns
Top setup, hold (sign-off)            +0.352, +0.148 ns  +0.166, +0.055 ns
Flat setup (slow), hold (fast)        +0.192, +0.091 ns  +0.075, +0.031 ns
Flat clk insertion, skew (slow)       3.930-4.502, 0.573 3.870-4.252, 0.381
Partition drop, VDD and VSS           0.039%, 0.035%     0.028%, 0.041%
Top drop, VSS and VDD                 0.867%, --         0.859%, 0.727%
Partition power (sign-off)            48.13 mW           48.90 mW
Top power at the IR window (sign-off) 201.85 mW          198.74 mW
Idle over full load, cells            11.1%              3.0%
One partition over full load          35.0%              30.6%
Flops behind gates                    95.94%             99.79%
Partition placed cells                41,770             40,486
Top placed cells                      26,896             21,327
Top mutants, all and control          28/30, 17/20       27/30, 16/20
Die                                   6,457 x 1,882 um   6,427 x 1,875 um
===================================== ================== ==================

The top's worst setup path runs between partitions along a scan chain
(``u_stripe1/scan_out[4]`` to ``u_stripe2/scan_in[4]``). Its drop is
``0.85933 %`` on VSS (10.3 mV at ``u_stripe0``) and ``0.72717 %`` on VDD
(8.73 mV at ``u_stripe2``), against the limit of 0.9%. The top's 1.0 drop is
that of a whole run at a07bf57, whose layouts equal run 17's, and its VDD
figure was not kept.

Checks beside the run
~~~~~~~~~~~~~~~~~~~~~

* The kit's antenna deck, edited so that a gate counts only a diode on its
  own net (``make check-antenna-strict``), ran on the top's final GDS of the
  working build, identical to run 24's: ``ANTENNA STRICT PASS 0 violations
  over 31 rules`` (55 minutes). Its fault case, the same GDS with the 1,543
  block-edge diodes stripped, failed as it must: ``ANTENNA STRICT FAIL 1216
  violations: Ant.b_Metal3 66, Ant.b_Metal4 286, Ant.b_Metal5 288,
  Ant.b_TopMetal1 288, Ant.b_TopMetal2 288`` (2,831 s). ``make signoff``
  runs the check from commit 4dab524 on, so run 24 did not.
* CI (``.ci/run`` with an empty environment) passed all 19 steps at
  commit 12f178b in 3,154 s with two sign-off cores and two threads for
  each group, and at commit 6e21853 in 1,608 s with its own settings, with
  the stream pause test and the register-group gate comparison among them.

Run 23, the first attempt
-------------------------

Run 23 ran ``make signoff`` at commit 3695753, with CI in another clone
beside it for its first 40 minutes.

``make signoff``
~~~~~~~~~~~~~~~~

The summary up to the top's sign-off, as printed, and the own checks' verdicts
from their logs (the top's sign-off was stopped in its ``drc`` after 85
minutes, so the summary has no line for it and no closing line)::

  make signoff at commit 3695753, THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
  FLOW layouts PASS (334 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (2725 s): SIGNOFF PASS wse_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  CHECK scan_shift PASS (45 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (5 s): RESET SIM PASS
  CHECK flat_timing PASS (235 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (104 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (21 s): CLOCK GATING PASS 99.79% of 30125 flops behind clock gates, target 92%
  CHECK power PASS: power check: 0 failed, in 1785 s

The partition passed with the lock check among its 29 passed checks, and
every own check passed on the final layouts. The top failed one check:

::

  FAIL  structure    6 of 7 items passed, 18 s
          fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

Cause and fix
~~~~~~~~~~~~~

The top's chain stitching joins each partition chain's ``scan_out`` to the
top's next segment on a net that keeps the name of the top's port
``scan_out[k]``. In 1.0 the port buffer's output took that net and the name
stayed on the port. In 1.1 the top's repairs moved each ``scan_out`` port to
its buffer's new net (``net27262`` for ``scan_out[0]``), and the old name
stayed on the partition's chain output. Sign-off writes the layout as a
netlist again and joins nets by name, so each ``scan_out`` port read two
drivers: its buffer and ``u_stripe3``'s chain output. The layout's own
netlist has one driver for each.

Commit 969f688 makes the ECO stage rename a net that bears a port's name
without reaching that port. On the rebuilt top it renamed the eight nets,
and ``signoff run --only structure,equiv`` passed both checks::

  PASS  structure    7 of 7 items passed, 13 s
  PASS  equiv        6 of 6 items passed, 18 s

The rename changes no connection, cell or wire. The partition's layout is
byte for byte that of run 23.

Figures of run 23
~~~~~~~~~~~~~~~~~

===================================== ================== ==================
Figure                                1.0 (run 17)       1.1 (run 23)
===================================== ================== ==================
Partition setup, hold (sign-off)      +0.357, +0.136 ns  +0.105, +0.104 ns
Flat setup (slow), hold (fast)        +0.192, +0.091 ns  +0.075, +0.031 ns
Flat clk insertion, skew (slow)       3.930-4.502, 0.573 3.870-4.252, 0.381
Partition drop, VDD and VSS           0.039%, 0.035%     0.028%, 0.041%
Top drop, VSS and VDD                 0.867%, --         0.859%, 0.727%
Partition power (sign-off)            48.13 mW           48.90 mW
Idle over full load, cells            11.1%              3.0%
One partition over full load          35.0%              30.6%
Flops behind gates                    95.94%             99.79%
Partition placed cells                41,770             40,486
Top placed cells                      26,896             21,327
Die                                   6,457 x 1,882 um   6,427 x 1,875 um
===================================== ================== ==================

The top's drop of 1.0 is that of a whole run at a07bf57, whose layouts
equal run 17's; its VDD figure was not kept. The top's 1.1 drop is read from
the run's own ir folder (``Worstcase IR drop`` 10.3 mV on VSS at
``u_stripe0`` and 8.73 mV on VDD at ``u_stripe2``), since the stopped run
wrote no report. The top's mutants read 27 of 30 and 16 of 20, and its
lock, bench, gatesim, coverage, slack, electrical, clocks, ir, lvs and
equiv checks passed.

What did not run in run 23
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` and ``make handoff`` were not run, since the top had
failed. Run 24 is the whole sign-off of the top after the fix.

Excerpts of run 24's reports are in ``signoff_wse_stripe.txt`` and
``signoff_neiva_wse.txt``, and ``signoff.csv`` holds both levels' recorded
figures of run 24.
