Partition views against flat timing
===================================

Sign-off times the top through the partition's Liberty views and does not
judge the views against the partition's layout. The flat timing check now
does: at each corner and mode it times the top twice, once flat with both
netlists and both levels' parasitics and once through the views, and
compares the worst setup and hold slack of the paths through the
partition's ports. The tolerance is 2% of the core period in setup
(0.174 ns, the drift that sign-off allows a recorded slack) and the 0.05 ns
hold uncertainty in hold.

First reading
-------------

On the layouts of commit 675625f the views read more slack than flat timing
in every mode at the slow and typical corners::

  views.setup.func.slow  views 1.036 ns flat 0.747 ns difference +0.289 ns, tolerance 0.174
  views.hold.func.typ    views 0.516 ns flat 0.455 ns difference +0.061 ns, tolerance 0.050

Two causes were found, and one flaw of the comparison:

* Each view extracted its own nominal parasitics, while sign-off and flat
  timing read the slow corner with 12% more capacitance and the fast corner
  with 12% less. Reading the ECO's scaled parasitics of the view's corner
  took the slow-corner setup difference from +0.289 to +0.197 ns.
* The top's 5% derate reaches only the arcs of a view, not the clock and
  data paths folded into its setup and hold checks, so those paths were
  timed without it. The views are now written with the same derate. The
  remaining differences then scaled with each corner's delays (+0.197,
  +0.098 and +0.060 ns in setup), and fell to 2 ps or less.
* Paths from the top's own ports count their outside delay from the mean
  clock arrival of the session's registers, which differs by 0.15 ns
  between the flat session (partition registers included) and the view
  session. The comparison now takes register-to-register paths only.

Commits 2e06a29 (views) and 3f934d8 (comparison).

Result
------

With the views written again and the top rebuilt on them:

============ ============= ============= ============ ============
Corner       Setup, views  Setup, flat   Hold, views  Hold, flat
============ ============= ============= ============ ============
slow         0.501 ns      0.499 ns      0.948 ns     0.950 ns
typical      1.956 ns      1.957 ns      0.590 ns     0.590 ns
fast         2.685 ns      2.686 ns      0.282 ns     0.281 ns
============ ============= ============= ============ ============

(``func``; the other three modes agree as closely.) The check's fault case,
the slow view read at the fast corner, fails as it must::

  FAIL flat_timing.views.hold.func.fast views -0.340 ns flat 0.281 ns difference -0.622 ns, tolerance 0.050

With the more accurate views the top's sign-off setup slack fell from
+0.329 to +0.216 ns (``--only timing``, all four modes), and its hold is
+0.146 ns.
