Setup repair in the ECO stage
=============================

The stream realignment (commit 4ac8acb) changed only the top's loader, but it
gave the top a new placement. Judged with ``signoff run signoff/neiva_wse.toml
--only slack,electrical,clocks,sdc,constrained,exceptions`` on a fresh
``make``, the top then missed setup in two modes::

  fail setup/func/slow_1p08V_125C: -0.32305 ns, u_marker_table.read_bank$_DFFE_PP0P_/Q to
       u_marker_table.g_seed_stage[0].stage_row[3]$_DFFE_PP0P_/D; 2 of 8965 endpoints miss
  fail setup/mbist/slow_1p08V_125C: -0.32305 ns, same path

The path is the seed broadcast from the marker banks at the east end of the
spine to the seed stage under stripe 0, about 6 mm. Three weak stages drive
154, 213 and 528 fF with slews of 1.0 to 1.6 ns. The flow's own report of
the routed top read +0.26 ns on the same endpoint, because the ECO stage
timed every corner at the nominal extraction and repaired slew and hold
only.

The ECO now writes the nominal extraction with a 12% larger copy for the
slow corner and a 12% smaller one for the fast corner (the scaling the
corner parasitics already used), reads each copy into its own corner, and
repairs setup between the slew and the hold repair, with 0.1 ns in hand
(commit cdb8c05). Both levels were rebuilt and judged again:

============== ================= ================= ============
Level          Setup before      Setup after       Hold after
============== ================= ================= ============
``neiva_wse``  -0.323 ns         +0.329 ns         +0.150 ns
``wse_stripe`` +0.361 (run 7)    +0.357 ns         +0.136 ns
============== ================= ================= ============

The top's ECO added 1,232 cells and routed 2,390 nets again; the
partition's added 749 and routed 1,406. ``electrical`` passed at both
levels. The other checks were left to the next whole sign-off run.
