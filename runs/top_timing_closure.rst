Timing closure of the routed top
================================

Runs 3 to 5 took the routed top from its first sign-off timing to a pass of
the ``slack`` and ``electrical`` checks. Each was judged with
``signoff run signoff/neiva_wse.toml --only slack,clocks,electrical`` (or
``slack,electrical``) on a fresh ``make wse_stripe neiva_wse``.

Run 3: crosstalk buffering off, hold repaired at two corners
-------------------------------------------------------------

At commit 22ade20 the top passed hold only at the slow corner, the one corner
that the flow repaired, and missed it at the typical and fast ones by up to
0.104 ns. Global-route repair had also added 12,655 buffers, 27,400 to 42,900
cells, for nets "into or over blocks that need sharper edges", a crosstalk
cure that no limit asks for. Commits 21f60ae and 4785984 turn that cure off
at the top and load the slow and fast corners into every repair.

The functional modes then met hold at all three corners. Left over::

  hold/scan_shift/fast_1p32V_m40C: -0.039 ns, csr_wdata[18] to u_csr.wdata_in[18]/D; 12 of 10330 endpoints
  slew/func/slow_1p08V_125C: _20180_/B1 2.68 ns (at most 2.507)

The flow's constraints cut ``csr_*`` from ``clk``, so the shift mode's port
paths, whose registers then run on ``clk`` through the register clock mux,
were never repaired. The flow now keeps 0.25 ns more hold on ``reg_clk``
(commit d88e77d).

Run 4: long spine wires
-----------------------

The slew misses sit on nets across several millimetres of the spine, for
example one inverter driving four gates from x = 345 to 4,349 um. The flow's
estimate read 1.04 ns at that pin where sign-off's extraction read 2.94 ns.
Two causes were found:

* The platform's RC file sets every via to 2 ohms, a tenth of the 20 ohms in
  the technology LEF, and extraction took the database's value. Putting the
  LEF's values back (commit 9998815) moved the flow's reading of the worst
  pin from 1.07 to 2.28 ns, against sign-off's 2.56 ns.
* Repair only buffers what its estimate shows. Wires longer than 800 um now
  get repeaters at placement (commit 60c8036, 2,076 buffers on 1,496 nets).

Setup repair after placement still rebuilt a few long nets (a 3.5 mm net into
a repeater, 3.08 ns), so the last step is an ECO stage on the routed database
(commit 4f70b50): it extracts the routed wires, repairs slew, capacitance and
hold, legalizes only new and resized cells, and routes their nets again.

Run 5: result
-------------

=========================== ============ ============ ============
Sign-off item (top)         Run 3        Run 4 start  Run 5
=========================== ============ ============ ============
Cells after routing         30,231       30,196       31,135
Worst setup slack, ns       0.860        0.279        0.569
Worst hold slack, ns        -0.039       0.076        0.108
Pins over the slew limit    2            2            0
Pins over the load limit    0            1            0
=========================== ============ ============ ============

The ECO added 1,178 cells and routed 2,207 nets again with no router or
antenna violation. Flat timing was not run on these layouts, only on run 6.
