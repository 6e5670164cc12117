Release run
===========

Run 15 is the release run: ``make signoff`` and then ``make release`` at
commit b8a0e86, in a fresh clone with an empty build folder, on the 15
cores of the build machine with 4 layout threads, 8 routing threads and 8
sign-off cores.

``make signoff``
----------------

Its summary, as printed::

  FLOW layouts PASS (163 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (1533 s): SIGNOFF PASS wse_stripe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF neiva_wse PASS (3150 s): SIGNOFF PASS neiva_wse: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  CHECK scan_shift PASS (9 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (2 s): RESET SIM PASS
  CHECK flat_timing PASS (94 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (50 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (10 s): CLOCK GATING PASS 95.94% of 30125 flops behind clock gates, target 92%
  CHECK power PASS (769 s): power check: 0 failed, in 768 s
  WALL TIME 4846 s
  MAKE SIGNOFF PASS, 9 of 9 steps passed, summary in build/signoff_run/summary.txt

The own checks ran beside the partition's sign-off, so the wall time is the
flow, the two sign-off runs and a few seconds. The top's run spent about 40
of its 52 minutes in the kit's extra DRC rules, on one core. The lock check
had nothing to compare in the clone, which stands apart from the locked
limits' source; the copies in ``signoff/`` are the locked files, and the
lock check passed in the working tree at commit 675625f. Excerpts of both
reports are in ``signoff_wse_stripe.txt`` and ``signoff_neiva_wse.txt``, and
``signoff.csv`` holds the recorded figures.

Lines that matter from the reports::

  wse_stripe: setup_slack_ns=0.357296 hold_slack_ns=0.136243 mutants_percent=86.67 control_mutants_percent=90.0
  wse_stripe: lines_percent=99.37 branches_percent=99.31 ir_drop_pct=0.0389 power_mw=47.67 utilisation_pct=53.81
  neiva_wse:  setup_slack_ns=0.352459 hold_slack_ns=0.147642 mutants_percent=90.0 control_mutants_percent=85.0
  neiva_wse:  lines_percent=99.02 branches_percent=98.57 ir_drop_pct=0.8588 power_mw=200.0 all_levels_cells=135836

Flat timing of both levels, worst over the four modes::

  slow:    setup +0.192 ns, hold +0.375 ns, insertion 3.930 to 4.502 ns, skew 0.573 ns
  typical: setup +1.781 ns, hold +0.222 ns, insertion 2.481 to 2.820 ns, skew 0.340 ns
  fast:    setup +2.556 ns, hold +0.091 ns, insertion 1.647 to 1.922 ns, skew 0.275 ns

Power on the final netlists (typical corner, activity without cell delays)::

  idle cells 9.570 mW, full load cells 86.149 mW: ratio 0.111 (at most 0.15)
  one partition total 36.689 mW, full load total 104.931 mW: ratio 0.350 (at most 0.40)
  ir window 205.654 mW, 1.25 x jump 99.680 mW, jump 79.744 mW, load and output 55.212 mW

``make release``
----------------

``make release`` ran ``signoff run --release`` at each level on the same
build, partition first, with the fault cases of every own check beside the
partition's run, and printed::

  RELEASE wse_stripe FAIL (1148 s): SIGNOFF FAIL wse_stripe (not signed off): 28 passed; failed: mutants
  RELEASE neiva_wse FAIL (972 s): SIGNOFF FAIL neiva_wse (not signed off): 29 passed; failed: levels
  FAULTS PASS, 6 of 6 fault targets saw their checks fail
  MAKE RELEASE FAIL

The partition's one failure is the open row of ``signoff/pending``::

  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside) [open: tool: ...]

A release does not count the partition-level bench of the BIST collar, and
the top-level bench alone cannot show the collar's clear of its fail bits or
four flops without reset (record "Mutants at a release"). The top's one
failure follows from it::

  fail wse_stripe: build/signoff/wse_stripe/report.json says FAIL

At a release the top's DRC leaves out the kit's extra rules (over 10,000
cells) and checks no density, which is why its run took 16 minutes against
52. Every other check passed at both levels.

The top's ``levels`` failure was not in ``signoff/pending`` when this ran.
It was added as a ``tool:`` row at commit 6df1e05, and the top's release was
run again on the same build with it: it failed on ``levels`` alone, now marked as that open row, with the other 29 checks passed (run folder ``build/release/neiva_wse_pending``, about 1,170 s).

Before this run
---------------

A first attempt at commit ac7773d was stopped during the partition's
sign-off, which had failed two checks on the layout::

  FAIL  antenna   22 nets break an antenna rule: _01210_ on Metal5 at hold12475/A (ratio 532.53, at most 200.00) ...
  FAIL  routing   rules/Metal_Spacing/TopMetal1: 1 in routing/violations.txt: _04141_ at 1076.480 233.520 um

Both came from the ECO's new setup repair (record "Setup repair in the ECO
stage"), whose rerouted nets the ECO did not check again. The flow's own
report had shown both, and the stage had not stopped on them. The ECO now
adds diodes and routes again until no antenna net and no router violation
is left, up to three rounds, and fails otherwise (commit b8a0e86). One round
cleared both. That attempt also showed that the layouts depend on the
thread count: it ran with 3 layout threads, where the working tree had
built with 4. With the thread counts pinned at the Makefile's defaults the
clone's final DEFs were equal, byte for byte, to the working tree's.

Not run
-------

The hand-off (``make handoff``) was made afterwards from this build. CI ran
in a separate clone beside the top's sign-off: 16 of 16 steps passed in
877 s. Not checked by any of these: the SRAMs' insides (black boxes in DRC
and LVS), DRC density, the kit's stricter antenna deck, gate-level
simulation with cell delays, and test patterns.
