Mutants at a release
====================

At a release the sign-off command does not count the partition-level bench
of the BIST collar, so both levels' mutant draws are caught by the top-level
bench alone. These are partial runs of the mutant check with four cores
(``-j 4``). ``--release`` refuses ``--only``, so the partition's release
reading comes from a copy of its sign-off configuration without the
``[[extra_bench]]`` table, kept under ``build/`` and not committed. The top
has no extra bench, so its own configuration gives its release reading.

========================= ========== ============================ ==============
Run                       Commit     Configuration                Folder
========================= ========== ============================ ==============
partition, before         675625f    copy without the extra bench ``build/mut_stripe``
top, before               675625f    copy, identical              ``build/mut_top``
partition, after          bdb2d31    copy without the extra bench ``build/mut_stripe_after``
top, after                bdb2d31    ``signoff/neiva_wse.toml``   ``build/mut_top_after``
========================= ========== ============================ ==============

Survivors before
----------------

The partition's draw (the top's bench with the mutant in ``u_stripe0``)::

  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
  note: survivor 3 (all): rtl/stripe_halo.v:42: u_halo.up_in_valid is never reset
  note: survivor 7 (all): rtl/stripe_bist.v:138: 'mode_pin & ~mode_seen' stuck at 0 as the condition of 'fail[memory] <= 1'b0;', in the logic of u_bist.fail
  note: survivor 8 (all): rtl/stripe_control.v:67: u_control.start_halo_up is never reset
  note: survivor 9 (all): rtl/wse_sram_512x64.v:56: u_mem_pointer1.rdata is never reset
  note: survivor 12 (all): rtl/wse_reset_sync.v:12: u_reset_sync.stage2 is never reset
  note: survivor 94 (control): rtl/stripe_window.v:123: 'fill_count != 6'd0' stuck at 1, in the logic of u_window.fill_a
  note: survivor 107 (control): rtl/stripe_control.v:176: 'reset_hold | bist_mode' stuck at 0, in the logic of u_control.bist_clock_enable
  note: survivor 114 (control): rtl/stripe_jump.v:674: u_jump.running inverted

The top's draw::

  note: survivor 1 (all): rtl/stripe_jump.v:145: u_stripe1.u_jump.scan_read_2 is never reset
  note: survivor 7 (all): rtl/wse_mbist.v:191: u_mbist.command_sel[1] stuck at 0 (Yosys's $aldff, pin Q, bit 1 of 2)
  note: survivor 15 (all): rtl/stripe_io.v:139: u_stripe3.u_io.seed_lane[41] stuck at 0 in '{64{seed0}} & seed_lane', in the logic of u_stripe3.u_io.pointer0_wmask
  note: survivor 19 (all): rtl/wse_sram_512x64.v:27: u_stripe0.u_mem_height1.we stuck at 1 at pin A_WEN of u_stripe0.u_mem_height1.u_macro
  note: survivor 91 (control): rtl/wse_sequencer.v:149: 'settle_count == 4'd0' stuck at 1, in the logic of u_mbist.partitions_ready
  note: survivor 104 (control): rtl/stripe_bist.v:94: u_stripe0.u_bist.op_valid inverted as the condition of 'end else if (op_valid) begin', in the logic of u_stripe0.u_bist.drive_data
  note: survivor 105 (control): rtl/stripe_arrow.v:90: u_stripe3.g_lane[0].u_arrow.stage_enable[1] inverted as the condition of 'end else if (stage_enable[1]) begin', in the logic of u_stripe3.g_lane[1].u_arrow.stage2_exists

Test added
----------

Every partition reset that the top gives in functional mode holds the
partitions for six cycles with their clocks forced on, so a flop whose reset
is lost is loaded from its reset neighbours before the partition leaves
reset. In ``test_mode`` the reset synchronizers are bypassed and ``rst_n``
reaches every flop straight from the pin, as in scan test. A reset given
there with ``clk`` stopped has no clock edge at all.

The ``reset_core`` run now ends with such a reset. The victim is the
``flat`` tile, whose entries are all terminal, so its one jump pass reads a
pointer word in every cycle and a jump unit's scan read stages are high at
the reset. The reset falls about 500 cycles into that pass of about 1,024.
The clock then runs 48 cycles in ``test_mode``, past the partition hold, and
leaves it with both clocks low, so the switch gives no clock edge and resets
nothing. ``bench5`` follows, and its labels and ``PASS_COUNT`` are checked as
in every run.

With ``scan_read_2`` left at 1 in stripe 1, the first jump clock edge after
the reset pushes a word into the scan buffer, so the next jump pass starts a
word out of step and never drains. The run hangs and stops at its watchdog.
On the bench's own build of the draw, the mutant was caught with the reset
anywhere from 32 to 1,044 cycles past the estimate, and the correct RTL
passed over the same range. The run grew from 67,862 to 101,914 cycles
(0.9 s in Verilator). It also passes in the simulator.

No run was added: the bench already has the twelve runs that the sign-off
command allows.

The sign-off bench check of the top at commit bdb2d31 passed all its runs
(``PASS bench 16 of 16 items passed, 23 s``, folder ``build/bench_top``). No
netlist of this branch was built, so the netlist simulation was run on the
netlists under the main checkout's build folder, which come from a later
commit (95f57fb). There ``reset_core`` passed on the synthesized and the
final netlist from all four starts, and ``registers`` failed on both
(``tile 0 (line0): pix_tready still high in the cycle after the last
beat``). This branch does not touch that run, and it passes on this
branch's RTL, so the failure belongs to the later RTL and was not looked
into here. The netlist simulation of this branch is not established.

Results
-------

========================= ============= ============= ================ ================
Level                     All, before   All, after    Control, before  Control, after
========================= ============= ============= ================ ================
Partition (85%, 26 of 30) 25 of 30      25 of 30      17 of 20         17 of 20
Top (85%, 26 of 30)       26 of 30      27 of 30      17 of 20         17 of 20
========================= ============= ============= ================ ================

The top now passes at a release with one mutant to spare. The partition still
misses by one, 25 of 30 against 26.

Survivors that no port shows
----------------------------

The partition's five survivors in the whole draw cannot be seen at the top's
ports, so no top-level test can catch them. Each reason below comes from the
RTL.

* ``u_halo.up_in_valid`` without reset. The loader ties stripe 0's
  ``halo_up_in_valid`` to 0, and the sequencer never sets stripe 0's
  ``seq_halo_up``, so ``up_word_valid`` is 0 whatever the flop holds. Its
  next value is 0 at every plateau clock edge in any case.
* ``u_control.start_halo_up`` without reset. It is loaded from
  ``seq_halo_up`` (always 0 for stripe 0) in the same edge that raises the
  start pulse, so every pass reads the new value. Before the first pass only
  logic that is idle outside a pass reads it.
* ``u_mem_pointer1.rdata`` without reset. Each reader of the read register
  (the label response, the jump unit's scan and target returns, the remote
  answer and the BIST compare) is qualified by a flag that is reset and is
  set two edges after a read of that memory, by which edge ``read_pending``
  has loaded the register again. A remote read also reads the memory only in
  a jump pass, and the jump unit asserts on every run that none arrives
  outside one. The value held from reset to the first read is never used.
* ``u_reset_sync.stage2`` without reset. It still follows ``stage1``, which
  is reset, so the partition's reset asserts at its first clock edge instead
  of at once, and it is released at the same edge as before. The top keeps
  the partition clocks on through that edge, so the partition steps once from
  its last state. That step can write one memory word that a load or a pass
  was about to write. After ``rst_n`` every word a later tile reads is first
  written by that tile (the load writes every height word, the seed phase and
  plateau pass 1 write every pointer entry), and after a BIST start the BIST
  overwrites all of them. In ``test_mode`` the synchronizer is bypassed.
* The collar's clear of its fail bits at the BIST mode switch. A fail bit is
  set only by a read mismatch, which the kit's memory model never gives, and
  the top resets the partition at every BIST start, which clears the bits as
  well. The partition-level bench of the collar catches it.

The top's remaining three in the whole draw are of the same kind.

* ``u_mbist.command_sel[1]`` stuck at 0 sends the pointer memories' groups to
  the height memories. With memories that never fail, BIST still passes in
  the same number of cycles, and every word a later tile reads is first
  written by that tile.
* ``seed_lane[41]`` stuck at 0 in stripe 3 keeps bit 9 of a seed's terminal
  entry in lane 2 from being written. A terminal entry's label is bits
  [8:0], and both the jump unit and the labeler test only bits [15:14], so
  bit 9 reaches no output.
* ``u_mem_height1.we`` stuck at 1 at the macro turns every read into a write
  with read enable, which the kit's model serves as a write-through. The
  wrapper's mask is 0 in every read cycle (the stripe's assertion keeps
  reads and writes of one memory apart), so no bit changes and the read
  returns the stored word.

Open
----

* The partition's release reading stays at 25 of 30. Meeting 85% needs a
  draw whose survivors can be seen at the top's ports, or the collar's bench
  counted at a release.
* The control survivors were not worked on, since both levels are above 14
  of 20. The partition's longer jump pass (``u_jump.running`` inverted) could
  be seen only as an exact cycle count, and the specification gives the jump
  pass only as 4,096 cycles and about 34 to fill and drain, so no exact count
  was checked.
* The reset in ``test_mode`` lands in the jump pass by an estimate of the
  plateau passes from the last pixel beat. A change that moves the ``flat``
  tile's jump pass by more than about 500 cycles would let the reset miss it.
  The run then fails on its check that the victim was still in its jump phase
  only if the tile had already finished.

The partition's miss was closed later by failing memories in the top-level
bench's ``mbist`` run, which catch the collar's clear of its fail bits: 26 of
30 with the top-level bench alone (record "Failing memories at the top").
