First placement of both levels
==============================

Run at commit 0404408 with ``make``: timing-driven global placement, design
repair, setup repair and detailed placement, timed at the slow corner with
5% derates, 0.26 ns setup uncertainty and ideal clocks.

================ ========= ========= ========== ============ =======
Level            WNS ns    TNS ns    Hold ns    Utilization  Cells
================ ========= ========= ========== ============ =======
``wse_stripe``   +0.034    0         -0.509     51.2%        22,407
``neiva_wse``    -1.739    -3.392    +0.051     36.1% rows   26,590
================ ========= ========= ========== ============ =======

The partition meets. Its worst path is ``rst_n`` through the reset
synchronizer's test-mode bypass, which only the flow's constraints time;
the worst functional path has 0.54 ns to spare. Hold misses are at the
memory inputs and are left to the repair after the clock tree.

Every failing top path starts at ``scan_en``::

  -1.739  scan_en -> u_stripe3/scan_en
  -1.052  scan_en -> u_stripe2/scan_en
  -0.600  scan_en -> u_stripe1/scan_en
   0.262  scan_en -> u_stripe0/scan_en

The flow's constraints leave ``scan_en`` free and time it at the functional
period from a 25% input delay, while the partition's view asks for 5.6 ns of
setup to reach about 7,400 enables. In the sign-off modes ``scan_en`` is
either held at 0 (``func``, ``mbist``) or timed at the 40 ns shift period
(``scan_shift``). The fix is to time it in the flow as the ``scan_shift``
mode does.
