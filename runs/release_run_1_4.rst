Release 1.4 run
===============

Run 28 is the release run of 1.4: ``make signoff`` and then ``make
release`` at commit 8deb511, in a fresh clone with an empty build folder,
placed beside the locked limits so that sign-off compared them. It ran on
the 15 cores of the build machine with 4 layout threads, 8 routing threads,
8 sign-off cores and 8 test generator threads.

Release 1.4 is release 1.3's layout with production test patterns. No RTL,
constraint, flow script or layout changed: the own check ``release_1_3``
found both levels' GDS, netlists, DEFs, databases, parasitics and views
equal to run 27's (22 of 22 files).

Run 28, ``make signoff`` and ``make release``
---------------------------------------------

::

  make signoff at commit 8deb511, THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=8
  FLOW layouts PASS (383 s): both levels to GDS, partition views written
  SIGNOFF wse_stripe PASS (2632 s): SIGNOFF PASS wse_stripe: 31 passed; not applicable: levels, faults, record
  SIGNOFF neiva_wse PASS (3641 s): SIGNOFF PASS neiva_wse: 33 passed; not applicable: record
  CHECK scan_shift PASS (18 s): SCAN SHIFT PASS
  CHECK reset_sim PASS (3 s): RESET SIM PASS
  CHECK flat_timing PASS (211 s): FLAT TIMING PASS, 66 passed, 0 failed
  CHECK floorplan PASS (97 s): neiva_wse: 12 passed, 0 failed, 0 skipped
  CHECK clock_gating PASS (13 s): CLOCK GATING PASS 99.09% of 30341 flops behind clock gates, target 92%
  CHECK partition_unchanged PASS (3 s): PARTITION UNCHANGED PASS 8 files equal to release 1.2
  CHECK release_1_3 PASS (7 s): RELEASE 1.3 LAYOUT PASS 22 files equal to release 1.3
  CHECK power PASS (1509 s): power check: 0 failed, in 1509 s
  CHECK antenna PASS (2328 s): ANTENNA STRICT PASS 0 violations over 31 rules
  CHECK patterns PASS (2183 s): CHECK PATTERNS PASS
  CHECK patterns_timed PASS (859 s): CHECK PATTERNS TIMED PASS
  WALL TIME 7066 s
  MAKE SIGNOFF PASS, 14 of 14 steps passed, summary in build/signoff_run/summary.txt

::

  RELEASE wse_stripe PASS (1518 s): SIGNOFF PASS wse_stripe: 32 passed; not applicable: levels, faults
  RELEASE neiva_wse PASS (1239 s): SIGNOFF PASS neiva_wse: 34 passed
  FAULTS PASS, 12 of 12 fault targets saw their checks fail
  MAKE RELEASE PASS

``make release`` took 2,757 s, the partition's and the top's release runs
one after the other (1,518 and 1,239 s), with the 12 fault targets beside the
partition's (the power check's took 1,196 s). The top's ``frozen`` and
``rebuilt`` passed as in run 27. Every sign-off figure equals run 27's:
setup +0.105 and +0.165 ns, hold +0.105 and +0.055 ns, power 48.90 and
198.76 mW at the partition and the top. The top's sign-off took 3,641 s
against 3,174 s in run 27, since the patterns ran beside it for part of the
time, and the whole ``make signoff`` 7,066 s against 5,218 s, since the top
waits for the pattern check and its timed sample.

The patterns
------------

The test generator read both final netlists and DEFs in the release build,
traced the 8 chains from the netlist (30,127 flops, 3,762 to 3,768 a chain,
the two 1.3 flops on chains 3 and 5 through their spare multiplexers, no
inversion), and wrote 2 chain patterns and 1,483 capture patterns (674 of
them from the random phase). Its SAT step made 78,024 calls, 76 of which
reached the conflict limit. In run 28 it took 1,357 s beside the partition's
sign-off, of which 1,311 s in the SAT step, near its 1,200 s budget, which
is checked before each round (design review R91).

================================== ============ ==============
Class, at 8deb511                  Collapsed    Uncollapsed
================================== ============ ==============
All faults                         940,969      1,362,862
Detected                           848,631      1,224,954
  of them by the chain test        195,926      --
Redundant                          566          1,061
Redundant under the setup          35,934       41,953
Tied                               1,406        3,079
Unused                             16,610       21,872
Blocked by a memory                28,780       58,904
Undetected                         8,968        10,904
Undecided                          74           135
Test coverage                      92.00%       91.63%
Test coverage without the faults   95.73%       94.60%
redundant under the setup
Fault coverage                     90.19%       89.88%
================================== ============ ==============

The 487,774 fill and antenna diode cells are left out of the fault list.
The test time at 25 MHz is 224.03 ms (5,600,732 cycles of 40 ns).

The summary of run 28 gave 95.73% as ``test_coverage``, leaving the faults
redundant under the setup out of the count. The reading that followed
(design review R88) showed that these, 30,080 reset pins and 5,827 reset
buffer outputs stuck at 1 and 27 others, change the block's function, and
commit e5428c2 counts them as undetected. The patterns and the fault list
are the same at both commits, byte for byte apart from the paths in the
pattern file's header. The target of 95% is therefore not met (README,
Open).

The pattern check of run 28 simulated all 1,485 patterns on the final
netlists with the kit's cell models: 44,404,701 bits compared, 591,936
unknown bits skipped, 0 mismatches. It shifted the two chain patterns and
four capture patterns serially through the ports with 0 mismatches, caught
24 of 24 planted detected faults (2 of them through unknown bits alone) and
found 8 of 8 planted redundant faults silent. The timed sample ran 8
patterns with SDF from both levels' parasitics at the slow and fast corners
with 0 mismatches (859 s).

The hand-off
------------

``make report-masks`` wrote the mask list in 651 s, the same table as run
27's (Via1 to Metal5 at the top against 1.2, no base layer, nothing in the
partition), and ``make handoff`` at 8deb511 wrote 64 files in 166 s. The
reading after the run found the STIL's input time wrong (3 ns, design review
R87) and the summary's test coverage leaving out faults that change the
function (R88). The hand-off of release 1.4 was therefore written again from
run 28's build at commit 3471afe, after the generator ran again at that
code on run 28's netlists and DEFs: its pattern file and fault list equal
run 28's byte for byte, and its summary gives a test coverage of 92.00%. The
60 files outside ``test/`` equal those of the 8deb511 hand-off. ``make
handoff`` took 159 s and wrote 64 files; the test files' SHA-256:

::

  759b6245228e09531b89fd4b75be8e36aa7d5b11a00877921007c98207e6954f  test/neiva_wse.stil.gz
  fed48c0961e19146fe4c759cec6d854d77f069c516e6487dd19651895fa597f3  test/scan_chains.txt
  941f5eca7dbeafe0c7e801ca060cc9aee7433d5a293ee3c2d817973741f82a11  test/fault_summary.txt
  fef0831cdc5402d5f2b51dde6879d7fe6529ca3c4ec6480af00a6ac8043b06cd  test/test_time.txt
  be2d24cc3230d9a70d9b2c7e4b49b6e17dbccfc3920a9f7aec6e15a2aa22a29f  neiva_wse/neiva_wse.gds
  abd262b109be54f634f3fc31694b5961c88e326e31270326b6c0ee53f352f145  wse_stripe/wse_stripe.gds

The STIL is 15,839,894 bytes compressed, with inputs at 4.5 ns and the
strobe at 37 ns, and ``flow/stil.py --check`` read every bit back before the
hand-off took it. The test time is 5,600,732 cycles, 224.03 ms at 25 MHz.

What was not run
----------------

DRC density and the inside of the SRAMs were not checked, as in every
release. The timed pattern sample does not fail on a timing-check
violation and changes inputs at 25 ns, not at the STIL's 4.5 ns. No STIL
reader other than the project's own has read the patterns. The partition's
layout kinds of ``frozen`` rest on the own check ``partition_unchanged``,
since sign-off still refuses a start equal to the final layout (tried again
at this release: "frozen.start is the final layout itself").
