Scan capture timing
===================

In test mode the register port's flops run on ``clk`` through the register
clock mux, so the capture edge times real paths between them and the core's
flops, whose clock arrives by another branch of the tree. ``scan_en`` also
switches between the last shift edge and the capture edge. No mode timed
either: ``func`` bounds the paths between ``clk`` and ``reg_clk`` as
crossings with no hold check, and ``scan_shift`` holds ``scan_en`` high.

The ``scan_capture`` mode now times both at both levels, at 40 ns and at
every corner. We judged it on the layouts of commit 675625f before any change
and again after the changes of this record.

Mode
----

============================ =================================================
Setting                      scan_capture
============================ =================================================
Clock                        ``clk`` at 40 ns, reaching both domains through
                             the mux, and no ``reg_clk``
``test_mode``                1 by case analysis
``rst_n``, ``reg_rst_n``     1 by case analysis at the top, as in scan_shift;
                             ``rst_n`` stays a timed input at the partition
``scan_en``                  switching, timed from its port with the scan
                             ports' budget (25% of the period)
Crossing bounds              none
============================ =================================================

Before
------

Both levels were built from commit 675625f and judged with ``signoff run
--only slack,clocks,sdc,constrained,exceptions``, the partition first. All
five checks passed at both levels in all four modes. The worst hold path of
the top's mode at the fast corner lies inside the core's domain, the same as
in ``func``::

  hold/scan_capture/fast_1p32V_m40C: 0.134 ns,
  u_marker_table.port_wdata[16] to u_marker_table.u_marker_bank1.u_macro

The worst setup path is the switch of ``scan_en`` into stripe 3. It reaches
``u_stripe3/scan_en`` 11.3 ns after the port at the slow corner, through a
string of small inverters, and the partition's view asks 4.56 ns of setup
there, which leaves 11.643 ns.

Sign-off's reports list only the worst five paths of a check, so the paths
across the two domains were reported on the top's routed database by the
layout tool (``make report-capture``, mode scan_capture, fast corner, with the
flow's own extraction). The mux drives 120 registers::

  port_to_core
     slack   launch  capture clocks    startpoint -> endpoint
     0.212    1.561    1.766 clk/clk   u_csr.address_in[0]$_DFF_PP0_/Q -> u_csr.transfer_address[0]$_DFFE_PP0P_/D
     0.219    1.566    1.777 clk/clk   u_csr.wdata_in[17]$_DFF_PP0_/Q -> u_csr.cross_rdata[19]$_DFFE_PP0P_/SCD
  core_to_port
     0.199    1.558    1.763 clk/clk   u_csr.transfer_wdata[15]$_DFFE_PP0P_/Q -> u_csr.port_capture[15]$_DFFE_PP0P_/SCD
     0.227    1.613    1.776 clk/clk   u_csr.cross_rdata[3]$_DFFE_PP0P_/Q -> u_csr.port_capture[3]$_DFFE_PP0P_/D

Launch is the early clock arrival at the launching register and capture the
late one at the capturing register, in ns, before the common part of the tree
is given back (0.089 ns on the first path). Every path across keeps at least
0.199 ns of hold. The ports and ``scan_en`` in the same session:

=============================== ============ ============ =========================================
Paths                           Hold, fast   Setup, slow  Worst end
=============================== ============ ============ =========================================
``csr_*`` inputs                0.232        18.788       ``u_csr.address_in[3]``, ``u_csr.wdata_in[1]``
``csr_*`` outputs               0.227        --           --
``scan_en`` at the top          0.334        11.265       ``u_loader.g_halo[0].down_data[30]``, ``u_stripe3``
``scan_en`` at the partition    0.251        22.293       ``u_jump.current_target[10]``, ``u_mem_height0.rdata[47]``
=============================== ============ ============ =========================================

Flow coverage
-------------

Nothing failed, so no hold was mended. The flow already repairs these paths.
Its constraints leave ``test_mode`` free, so ``clk`` also reaches the port's
flops through the mux, and the paths across are ``clk`` to ``clk`` there too.
The cuts between ``clk`` and ``reg_clk`` touch neither. The same report read
with the flow's constraints on the same database gave the same paths and
slacks, 0.212 and 0.198 ns, with ``clk`` at both ends. Read with the ``func``
constraints it found no hold path across and stopped (FLW-0702), which is
the gap that the mode closes.

The flow's constraints changed in their comments alone, so every stage of
both levels ran again and gave the same layouts. The routed DEFs were equal,
so the GDS stages did not rerun.

After
-----

The rebuilt layouts were judged with ``signoff run --only timing`` (corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions). All
eight checks passed at both levels.

=============== ============== ============ ============ ============ ============
Level           Mode           Setup before Setup after  Hold before  Hold after
=============== ============== ============ ============ ============ ============
wse_stripe      func           0.361        0.361        0.135        0.135
wse_stripe      scan_shift     8.648        8.648        0.135        0.135
wse_stripe      scan_capture   8.648        8.648        0.135        0.135
wse_stripe      mbist          0.361        0.361        0.135        0.135
neiva_wse       func           0.751        0.751        0.134        0.134
neiva_wse       scan_shift     16.736       16.736       0.134        0.134
neiva_wse       scan_capture   11.643       11.643       0.134        0.134
neiva_wse       mbist          0.751        0.751        0.134        0.134
=============== ============== ============ ============ ============ ============

Setup is at the slow corner and hold at the fast one, in ns. The flat timing
of both levels in this mode was run by hand with the mode added to the flat
check's list on the make command line. It passed at every corner, with
10.631 ns of setup at the slow corner and 0.079 ns of hold at the fast one.

Open points
-----------

* The flow times the ``csr_*`` ports against ``reg_clk`` alone. Their hold in
  test mode is covered only by the extra 0.25 ns of hold uncertainty on
  ``reg_clk``, which serves only while the two clocks keep their present
  arrivals at the port. It leaves 0.232 ns today.
* ``scan_en`` reaches the partitions through strings of small inverters with
  edges up to 1.13 ns at the slow corner. It passes, but with less room than
  its buffer tree would give.
* The flat hold path of 0.079 ns was not read, since the flat check prints
  paths only when it fails.
* No whole sign-off run was made. No bench runs a capture cycle, so the
  captured values are not simulated.
