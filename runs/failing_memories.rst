Failing memories at the top
===========================

Until commit c87bbb4 the benches simulated the kit's SRAM models, which never
fail a compare, so every BIST at the top passed. The BIST controller's
result path was never seen to name a memory, and two mutants that only a
failing memory shows survived the top-level bench: the stripe collar's clear
of its fail bits at a BIST start, and the controller's ``command_sel[1]``
stuck at 0, which tests the height memories in place of the pointer memories.
At a release the sign-off command counts the top-level bench alone, so the
partition read 25 of 30 against the bar of 26 (record "Mutants at a
release"). Design review row R19.

Memory models
-------------

We wrote our own model of both kit memories from their datasheets' operation
tables: a one-cycle read, a bit-masked write, a write-through when both
enables are high, and the BIST port, which takes the memory while
``A_BIST_EN`` is high. Both levels' sign-off configurations name it as the
memories' model. A package of the bench can make one bit of one word of one
instance stuck at 0 or 1, and each model that takes the fault counts itself,
so the bench sees that exactly one memory took it. With no fault chosen
nothing changes.

Two checks hold the model to the kit's, run by the simulator at commit
61cb404 and, for the bench, again at 72b8755:

* ``make sram-model`` drives the kit's model and ours with the same pins and
  compares the read data every cycle, four-state, so that an unknown word
  must match an unknown word. It covers reads, masked writes, write-through,
  idle cycles with the other pins toggling, the BIST port with ``A_BIST_EN``
  switched as the datasheet allows, the design's tie-offs and free pins, and
  unknown inputs. It also checks the fault hook (the one bit differs, on the
  named instance only, and a cleared fault restores the kit's behaviour).
  ``make sram-model-faults`` plants seven bugs in copies of the model and
  sees the check fail on each.
* ``make sram-model-bench`` runs the top-level bench's ``workload`` and
  ``mbist`` runs once on each model.

::

  SRAM MODEL PASS 10072 cycles compared, 5164 at 512x64 and 4908 at 256x32, no mismatch
  SRAM MODEL FAULTS PASS 7 planted bugs caught
  SRAM MODEL BENCH PASS both models give workload label_hash fa0ac3ac, 14336 beats, 204620 cycles; first BIST 23082 cycles

The label hash is FNV-1a over every label beat that the bench takes. The
comparison script was seen to fail on copies of the logs with the hash and
the BIST count changed by one. The lockstep test compares our shared memory
model and not the two pin wrappers, which carry the kit's module names and
cannot be compiled beside the kit's. Their pins are checked by sign-off's
``macros`` check, and their connections by the workload run above, whose
label stream and cycle count are equal on both models.

Failing memories in the ``mbist`` run
-------------------------------------

The ``mbist`` run keeps its two fault-free BISTs and then runs three with a
stuck bit each:

=================================== ======== ======================= =============== ========
Memory                              Mode     Stuck bit               ``BIST_RESULT`` Cycles
=================================== ======== ======================= =============== ========
``u_marker_table.u_marker_bank0``   func     word 0x5A, bit 19, 1    ``00010000``    23,082
``u_stripe2.u_mem_pointer0``        func     word 0x1C6, bit 50, 1   ``00000400``    23,082
``u_stripe1.u_mem_height1``         test     word 0x135, bit 37, 0   ``00000020``    23,082
=================================== ======== ======================= =============== ========

Each must end with ``mbist_done`` and ``mbist_fail`` high, ``STATUS`` bits 1
and 2 set, ``BIST_RESULT`` equal to that memory's bit alone, and one memory
counted by the hook. ``BIST_RESULT`` must read 0 early in the next BIST and
keep its bit after ``mbist_en`` falls. The fault is then removed, and a BIST
in ``test_mode`` must pass with ``BIST_RESULT`` 0.

The first version of the run failed the pointer memory of stripe 1 last, in
functional mode. The partition's mutant check still counted the collar's clear
as a survivor, because the draw mutates the clear of one collar bit at a time
(bit 1, the height memory 1) and the test only followed bit 2. In
``test_mode`` no partition reset clears the collars, so the third failure now
comes in ``test_mode``: its BIST must clear stripe 2's pointer fail bit, and
the clean BIST after it stripe 1's height fail bit. The run grew from 193,484
to 263,118 cycles (1.8 s in Verilator).

Both new checks were seen to fail on their mutants, by each mutant's own
command from the sign-off runs below::

  partition, mutant 7 ('mode_pin & ~mode_seen' stuck at 0 as the condition of 'fail[memory] <= 1'b0;')
  CHECK FAILED 1825286 ns cycle 209898: mbist_fail after the BIST in test_mode
  CHECK FAILED 1825421 ns cycle 209914: BIST_RESULT 00000020 after the BIST in test_mode

  top, mutant 7 (u_mbist.command_sel[1] stuck at 0)
  CHECK FAILED 1421783 ns cycle 163498: mbist_fail low after the BIST with a stuck bit in u_stripe2.u_mem_pointer0.u_macro
  CHECK FAILED 1422654 ns cycle 163599: BIST_RESULT 00000000 after the BIST with a stuck bit in u_stripe2.u_mem_pointer0.u_macro, expected 00000400

The partition's control mutant 107 (``'reset_hold | bist_mode'`` stuck at 0 in
the collar's clock enable) is now caught by the same run.

The partition under test
------------------------

The partition's configuration named ``u_stripe0`` as its instance under test.
The four copies differ only in their ``stripe_id`` and in what the top ties to
their halo ports. The loader ties stripe 0's north halo input to 0 and the
sequencer never starts its north halo, and stripe 3's south halo likewise.
Stripes 1 and 2 use both halos, every crossbar port and the seed broadcast,
so either covers the partition's whole function. We name ``u_stripe1``. The
partition's power figure is now stripe 1's in the workload run.

The mutant draw replaces the partition module in all four copies, so the
instance does not change which mutants are caught. Both readings of the
release draw, with the top-level bench alone (a copy of the partition's
configuration without its extra bench, kept under ``build/`` and not
committed) at commit 72b8755, equal:

================== ========== ================== ==================
Instance           All (85%)  Control (70%)      Survivors (all)
================== ========== ================== ==================
``u_stripe0``      26 of 30   18 of 20           3, 8, 9, 12
``u_stripe1``      26 of 30   18 of 20           3, 8, 9, 12
================== ========== ================== ==================

The four survivors are flops without reset that no port shows, as record
"Mutants at a release" derives, and they survive in stripe 1 too. The halo
ones (``u_halo.up_in_valid``, ``u_control.start_halo_up``) are loaded again
before any read in every copy. The top's own draw reads 28 of 30 and 17 of
20 (survivors 15 and 19).

============================================ =========== ==============
Bench, partition in stripe 1                 Partition   Top
============================================ =========== ==============
before the failing memories (132cab6)        25 of 30    27 of 30 [1]_
first version of the run (55db8e0)           25 of 30    28 of 30
third failure in ``test_mode`` (72b8755)     26 of 30    28 of 30
============================================ =========== ==============

.. [1] at commit bdb2d31, record "Mutants at a release"

The gain is the two BIST mutants, one at each level.

Both ``tool:`` rows are gone, since the partition now meets the release bar
with the top-level bench alone and the top's ``levels`` follows it. The
collar's own bench stays as ``[[extra_bench]]``.

Open
----

* The partition reaches the bar exactly, with no mutant to spare.
* Only two of the four collar fail bits, and one memory a group of the
  controller, are followed across a BIST start by the run. A failure in every
  memory would take 18 BISTs of 23,082 cycles.
* Our model matches the kit's functional view only. Neither model flags an
  ``A_BIST_EN`` change next to an access, which the datasheet forbids.
* The stuck bit stays in a word written while the fault was set, until that
  word is written again.
