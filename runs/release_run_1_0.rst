Release 1.0 run
===============

Run 17 is the release run of 1.0: ``make signoff`` and then ``make release``
at commit 5e3857a, in a fresh clone with an empty build folder, on the 15
cores of the build machine with 4 layout threads, 8 routing threads and 8
sign-off cores. CI ran in another fresh clone beside the top's sign-off, and
for a while a release run of the partition on run 16's build, so the wall
times are longer than on an idle machine.

``make signoff``
----------------

Its summary, as printed::

  FLOW layouts PASS (164 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (1992 s): SIGNOFF PASS wse_stripe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF neiva_wse PASS (3445 s): SIGNOFF PASS neiva_wse: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  CHECK scan_shift PASS (30 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (2 s): RESET SIM PASS
  CHECK flat_timing PASS (172 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (59 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (18 s): CLOCK GATING PASS 95.94% of 30125 flops behind clock gates, target 92%
  CHECK power PASS (1174 s): power check: 0 failed, in 1173 s
  WALL TIME 5601 s
  MAKE SIGNOFF PASS, 9 of 9 steps passed, summary in build/signoff_run/summary.txt

The final DEFs of both levels are equal, byte for byte, to those of run 15,
since the RTL, constraints and flow are unchanged and the thread counts are
pinned. The timing, area, drop and own-check figures are therefore those of
run 15. What changed is in the benches: the memory models, the ``mbist``
run's failing memories and the partition's instance under test. The lock
check had nothing to compare in the clone, which stands apart from the
locked limits' source. Excerpts of both reports are in
``signoff_wse_stripe.txt`` and ``signoff_neiva_wse.txt``, and
``signoff.csv`` holds the recorded figures.

Lines that matter from the reports::

  wse_stripe: setup_slack_ns=0.3573 hold_slack_ns=0.13624 power_mw=48.134 synth_cells=33764
  wse_stripe: all: 86.7% by the design's own bench alone, which is what binds at a release
  wse_stripe: control: 90.0% by the design's own bench alone, which is what binds at a release
  neiva_wse:  setup_slack_ns=0.35246 hold_slack_ns=0.14764 power_mw=201.85 synth_cells=15386

The partition's power is now that of stripe 1 in the workload run, 48.13 mW
against stripe 0's 47.67 mW in run 15, and the top's sign-off counts each
copy at it, so the top reads 201.85 mW against 200.0.

``make release``
----------------

``make release`` ran ``signoff run --release`` at each level on the same
build, partition first, with the fault cases of every own check beside the
partition's run, and printed::

  RELEASE wse_stripe PASS (1348 s): SIGNOFF PASS wse_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  RELEASE neiva_wse PASS (1074 s): SIGNOFF PASS neiva_wse: 30 passed; not applicable: lock, frozen, rebuilt, faults
  FAULTS PASS, 7 of 7 fault targets saw their checks fail
  MAKE RELEASE PASS

No row stood in ``signoff/pending``. The mutant readings at the release
bars, with the top-level bench alone::

  wse_stripe: all 86.667 % (at least 85), 26 of 30 caught; control 90 % (at least 70), 18 of 20 caught
  neiva_wse:  all 93.333 % (at least 85), 28 of 30 caught; control 85 % (at least 70), 17 of 20 caught
  neiva_wse:  levels wse_stripe build/signoff/wse_stripe/report.json says PASS

Coverage at the release bars was 99.4% of lines and 99.3% of branches at
the partition, and 99.1% and 98.7% at the top. The ``v1.0`` tag was made at
commit 5e3857a, and ``make handoff`` then delivered 50 files with their
checksums from this build in 113 s. Both runs together took 8,026 s (134
minutes).

Run 16
------

Run 16 was the same sequence at commit 99d1380. Its ``make signoff`` gave
both levels SIGNOFF PASS and failed one step::

  CHECK power FAIL (2 s): exit 2, power check: 13 failed, in 1 s

The power check runs the top-level bench on the final netlists with its own
file list, which lacked the memory fault package that the ``mbist`` run now
uses, so all three of its bench runs stopped at compile time::

  tb/neiva_wse_tb.sv:1875: error: no class or package is named wse_memory_fault_pkg

The package now comes first in that list (commit 5e3857a). The power check
was run again with the fix on run 16's build and passed with the figures of
run 15, and a release run of the partition on that build passed all 29
checks. Run 16 went no further, and its ``make release`` was not run.

Before it, a partial sign-off of the netlist simulations on run 15's
netlists failed the ``mbist`` run on both of the top's netlists, because
sign-off's flat netlist names the marker bank
``u_u_marker_table.u_marker_bank0.u_macro``, and no memory took the stuck
bit. The hook now accepts that prefix (commit 99d1380), and both levels'
netlist simulations passed 24 of 24 items on those netlists.

Not run
-------

The kit's stricter antenna deck, DRC density, the SRAMs' insides (black
boxes in DRC and LVS), gate-level simulation with cell delays, and test
patterns.
