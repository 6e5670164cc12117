Runs
====

One row per run that decided something, newest last. WNS, TNS and hold are
at the slow corner (hold at the corner the stage times), in ns. Area is the
standard-cell area in um2. Each record beside this table gives the paths,
the diagnosis and the fix. ``signoff.csv`` is written by ``signoff run
--record`` (runs 7, 8, 15, 17 and 23 to 32) and holds the figures that later runs are held to.
From run 3 on, WNS and hold are the sign-off
command's worst over every mode and corner where it was run (runs 3 to 5, 7, 8 and 11 to 17),
and the flow's own figures otherwise.

RTL freeze
----------

The RTL was frozen at commit 1a37b92, after the whole-word pointer reads,
the seed-list commit register and the register port's reset fix. The die
reached with it is 6,457.44 x 1,882.44 um (12.16 mm2), with the partition at
1,582.08 x 1,580.04 um (2.50 mm2). From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Four
have gone in since, and a fifth for 1.3. Commit d63eacb put reset guards on the jump unit's and
the crossbar's assertions, after sign-off's netlist simulation stopped on
them in reset from random start states; it changes no logic. Commit 4ac8acb
made the loader realign the pixel stream on ``pix_tlast``, after the
``realign`` bench run showed every tile after one cut by ``mbist_en`` or
``rst_n`` shifted for good (review row R17, record "Stream realignment bench
run"). For release 1.1, commits c1221cd to 4fccbc6 added register-group
clock gates in the top (record "Power and area recovery for release 1.1"),
for release 1.2, commit 4273b64 made the loader's ready count only a
taken beat, after the stream pause test showed it low every other cycle at
a paused last beat (record "Release 1.2 run"), and for release 1.3, commits
6eec6ae and cfb8242 added count framing and the ID's minor revision, for a
sender that never drives ``pix_tlast`` (record "Release 1.3 run"). Release
1.4 changed no RTL or layout; it added the stuck-at test patterns (record
"Release 1.4 run"). For release 1.5, commit aeece61 mended the register
port's seed list writes under BIST and a core reset, its confirmations
after a capture, and the labeler's tile count at a BIST start, after three
failing cases (design review R112 to R114, record "Release 1.5 run"). For
release 1.6, commit aef3232 made the register port drop seed list writes
raised in the last ``reg_clk`` cycles of BIST, after a failing case (design
review R118, record "Release 1.6 run"). For release 1.7, commit 25629f7 gave
that drop's synchronizer the core reset in place of the register port's,
after a failing case after a register port reset (design review R119,
record "Release 1.7 run"). For release 1.8, commit 6bce2ba gave the mark of
a seed list write raised in a core reset its own sample of ``csr_req``, with
no reset, after a failing case with both resets low and ``rst_n`` released
first (record "Release 1.8 run").

Table
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 0404408
     - wse_stripe
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 444,263
     - First synthesis of both levels
   * - 1
     - 0404408
     - neiva_wse
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 376,647
     - First synthesis of both levels
   * - 2
     - 0404408
     - wse_stripe
     - placement
     - +0.034
     - 0
     - -0.509
     - --
     - --
     - 570,921
     - First placement of both levels
   * - 2
     - 0404408
     - neiva_wse
     - placement
     - -1.739
     - -3.392
     - +0.051
     - --
     - --
     - 483,097
     - First placement of both levels
   * - 3
     - 4785984
     - neiva_wse
     - routed
     - +0.860
     - 0
     - -0.039
     - 0
     - 0
     - --
     - Timing closure of the routed top
   * - 4
     - 60c8036
     - neiva_wse
     - routed
     - +0.279
     - 0
     - +0.076
     - 0
     - 0
     - --
     - Timing closure of the routed top
   * - 5
     - 4f70b50
     - neiva_wse
     - ECO
     - +0.569
     - 0
     - +0.108
     - 0
     - 0
     - --
     - Timing closure of the routed top
   * - 6
     - 7cd5cdf
     - wse_stripe
     - ECO
     - +0.340
     - 0
     - +0.128
     - 0
     - 0
     - 729,686
     - Whole-word pointer reads and the larger partition
   * - 6
     - 7cd5cdf
     - neiva_wse
     - ECO
     - +1.068
     - 0
     - +0.102
     - 0
     - 0
     - 429,371
     - Whole-word pointer reads and the larger partition
   * - 7
     - 73336f6
     - wse_stripe
     - sign-off
     - +0.361
     - 0
     - +0.135
     - 0
     - 0
     - 729,686
     - Full sign-off of both levels
   * - 8
     - 05d9304
     - neiva_wse
     - sign-off
     - +0.751
     - 0
     - +0.134
     - 0
     - 0
     - 429,371
     - Full sign-off of both levels
   * - 9
     - a730dc1
     - wse_stripe, neiva_wse
     - synthesis, LANES 4 and 2
     - --
     - --
     - --
     - --
     - --
     - 536,732 (4 lanes), 380,582 (2 lanes), top 275,045, buffers left out
     - Planned size
   * - 10
     - de976d6
     - neiva_wse
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
     - Stream realignment bench run
   * - 11
     - cdb8c05
     - neiva_wse
     - sign-off timing
     - +0.329
     - 0
     - +0.150
     - 0
     - --
     - --
     - Setup repair in the ECO stage
   * - 11
     - cdb8c05
     - wse_stripe
     - sign-off timing
     - +0.357
     - 0
     - +0.136
     - 0
     - --
     - --
     - Setup repair in the ECO stage
   * - 12
     - d751bb2
     - wse_stripe, neiva_wse
     - sign-off timing, four modes
     - +0.361, +0.751
     - 0
     - +0.135, +0.134
     - 0
     - --
     - --
     - Scan capture timing
   * - 13
     - bdb2d31
     - wse_stripe, neiva_wse
     - mutants, release reading
     - --
     - --
     - --
     - --
     - --
     - --
     - Mutants at a release
   * - 14
     - 3f934d8
     - neiva_wse
     - sign-off timing, flat timing
     - +0.216
     - 0
     - +0.146
     - 0
     - --
     - --
     - Partition views against flat timing
   * - 15
     - b8a0e86
     - wse_stripe
     - sign-off, release
     - +0.357
     - 0
     - +0.136
     - 0
     - 0
     - 730,227
     - Release run
   * - 15
     - b8a0e86
     - neiva_wse
     - sign-off, release
     - +0.352
     - 0
     - +0.148
     - 0
     - 0
     - 438,542
     - Release run
   * - 16
     - 99d1380
     - wse_stripe, neiva_wse
     - sign-off, power check failed
     - +0.357, +0.352
     - 0
     - +0.136, +0.148
     - 0
     - 0
     - 730,227, 438,542
     - Release 1.0 run
   * - 17
     - 5e3857a
     - wse_stripe
     - sign-off, release
     - +0.357
     - 0
     - +0.136
     - 0
     - 0
     - 730,227
     - Release 1.0 run
   * - 17
     - 5e3857a
     - neiva_wse
     - sign-off, release
     - +0.352
     - 0
     - +0.148
     - 0
     - 0
     - 438,542
     - Release 1.0 run
   * - 18
     - 5e3857a
     - wse_stripe, neiva_wse
     - final, measured: added cells, power split, static drop
     - +0.274, +0.192
     - 0
     - +0.120, +0.097
     - 0
     - 0
     - 730,227, 438,542
     - Power and added cells
   * - 19
     - 8785b5c to 31bea62
     - wse_stripe
     - ECO, sign-off slack and ir
     - +0.105
     - 0
     - +0.104
     - 0
     - 0
     - 720,217
     - Power and area recovery for release 1.1
   * - 20
     - a7b5e04 to 76c3a62
     - neiva_wse
     - ECO, sign-off slack and flat timing
     - +0.406
     - 0
     - +0.050
     - 0
     - 0
     - --
     - Power and area recovery for release 1.1
   * - 21
     - c1221cd to 4fccbc6
     - neiva_wse
     - synthesis, bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - 270,770
     - Power and area recovery for release 1.1
   * - 22
     - 3695753
     - wse_stripe, neiva_wse
     - ECO, flat timing, sign-off slack
     - +0.105, +0.310
     - 0
     - +0.104, +0.049
     - 0
     - 0
     - 720,217, 406,300
     - Power and area recovery for release 1.1
   * - 23
     - 3695753
     - wse_stripe, neiva_wse
     - sign-off, partition SIGNOFF PASS, top stopped in drc after failing structure
     - +0.105, --
     - 0
     - +0.104, --
     - 0
     - 0 (partition)
     - 720,217, 406,300
     - Release 1.1 run
   * - 24
     - 6046164
     - wse_stripe
     - sign-off, release
     - +0.105
     - 0
     - +0.104
     - 0
     - 0
     - 720,217
     - Release 1.1 run
   * - 24
     - 6046164
     - neiva_wse
     - sign-off, release
     - +0.166
     - 0
     - +0.055
     - 0
     - 0
     - 406,300
     - Release 1.1 run
   * - 25
     - fab8082
     - wse_stripe
     - ECO on 1.1's layout, sign-off, release
     - +0.105
     - 0
     - +0.105
     - 0
     - 0
     - 729,928
     - Release 1.2 run
   * - 25
     - fab8082
     - neiva_wse
     - ECO on 1.1's layout, sign-off, release
     - +0.165
     - 0
     - +0.055
     - 0
     - 0
     - 412,065
     - Release 1.2 run
   * - 26
     - 88be86b
     - wse_stripe
     - 1.2's layout unchanged, sign-off
     - +0.105
     - 0
     - +0.105
     - 0
     - 0
     - 729,928
     - Release 1.3 run
   * - 26
     - 88be86b
     - neiva_wse
     - metal-only change on 1.2's layout, sign-off (``faults`` failed)
     - +0.165
     - 0
     - +0.055
     - 0
     - 0
     - 412,065
     - Release 1.3 run
   * - 27
     - fbaae96
     - wse_stripe
     - 1.2's layout unchanged, sign-off, release
     - +0.105
     - 0
     - +0.105
     - 0
     - 0
     - 729,928
     - Release 1.3 run
   * - 27
     - fbaae96
     - neiva_wse
     - metal-only change on 1.2's layout, sign-off, release
     - +0.165
     - 0
     - +0.055
     - 0
     - 0
     - 412,065
     - Release 1.3 run
   * - 28
     - 8deb511
     - wse_stripe
     - 1.3's layout unchanged, sign-off, release
     - +0.105
     - 0
     - +0.105
     - 0
     - 0
     - 729,928
     - Release 1.4 run
   * - 28
     - 8deb511
     - neiva_wse
     - 1.3's layout unchanged with test patterns, sign-off, release
     - +0.165
     - 0
     - +0.055
     - 0
     - 0
     - 412,065
     - Release 1.4 run
   * - 29
     - 8405c75
     - wse_stripe
     - 1.2's layout unchanged, sign-off, release
     - +0.105
     - 0
     - +0.105
     - 0
     - 0
     - 729,928
     - Release 1.5 run
   * - 29
     - 8405c75
     - neiva_wse
     - laid out anew from the mended RTL, sign-off, release
     - +0.325
     - 0
     - +0.053
     - 0
     - 0
     - 409,310
     - Release 1.5 run
   * - 30
     - c1e105f
     - wse_stripe
     - 1.2's layout unchanged, sign-off; release at 82f8a06 after a
       failed fault case at c1e105f
     - +0.105
     - 0
     - +0.105
     - 0
     - 0
     - 729,928
     - Release 1.6 run
   * - 30
     - c1e105f
     - neiva_wse
     - laid out anew from the mended RTL, sign-off; release at 82f8a06
       after a failed fault case at c1e105f
     - +0.185
     - 0
     - +0.047
     - 0
     - 0
     - 411,715
     - Release 1.6 run
   * - 31
     - 9e8462d
     - wse_stripe
     - 1.2's layout unchanged, sign-off and release
     - +0.105
     - 0
     - +0.105
     - 0
     - 0
     - 729,928
     - Release 1.7 run
   * - 31
     - 9e8462d
     - neiva_wse
     - laid out anew from the mended RTL, sign-off and release
     - +0.216
     - 0
     - +0.046
     - 0
     - 0
     - 411,223
     - Release 1.7 run
   * - 32, first layout
     - 6bce2ba
     - neiva_wse
     - laid out anew from the mended RTL, sign-off timing checks and flat
       timing only; flat hold missed by 0.036 ns at a marker bank's BIST
       input, so the flow constraints changed (121f9bf)
     - +0.175
     - 0
     - +0.012 (flat -0.036)
     - not kept
     - not run
     - not kept
     - Release 1.8 run
   * - 32
     - 26340aa
     - wse_stripe
     - 1.2's layout unchanged, sign-off and release
     - +0.105
     - 0
     - +0.105
     - 0
     - 0
     - 729,928
     - Release 1.8 run
   * - 32
     - 26340aa
     - neiva_wse
     - laid out anew from the mended RTL, sign-off and release
     - +0.262
     - 0
     - +0.048
     - 0
     - 0
     - 412,488
     - Release 1.8 run
