Design review
=============

The plan was reviewed three times before design work, from the requirements
and the plan alone: ordinary operation, limits and mode changes, and budgets.
Each finding was worked through as a concrete case and the plan now carries
the fix. The last column names the test or run that covers it. R13 to R18 came from a second reading of
the plan and the requirements once the RTL stood, and R19 from a reading of the
verification after the first release attempt. Each but R16, R18 and R19 was first
shown failing on the design by the test named in its row, then fixed. R16's
test and R18's timing passed on the design as it stood. R19 is a gap in the
tests, whose new checks were shown failing on the mutants they are meant to
catch.

R112 to R114 are defects of the register port and the label stream in the
RTL of releases 1.3 and 1.4, and R115 to R117 are statements of the
interface, the integration notes and the specification that the design did
not meet. The fixes of R112 to R114 are in release 1.5 (commit aeece61),
whose top is laid out anew for them. R118 is a gap in release 1.5's fix of
R112, mended in release 1.6 (commit aef3232), whose top is laid out anew
again. R119 is a case that the fix of R118 left, after a register port
reset, mended in release 1.7 (commit 25629f7) with the top laid out anew
once more.

R87 to R101 came from a reading of release 1.4's manufacturing test at
commit 83c701a with the later working changes of the chain test and the
STIL writer: the test generator's fault classes, collapsing and SAT proofs,
the chain test, the test setup against the constraints, the STIL writer's
timing and the pattern check, against the specification's Manufacturing test
and the integration notes' Scan section, and the last corrections of 1.3
(R84 to R86). The reading ran a static timing session with the STIL's input
time at the slow corner, counts over the fault list, a small netlist through
the generator, and the project's bench on 88 further faults (24 chain-test
claims, 48 capture faults and 16 redundant ones) and 10 of the chain-test claims again from fixed start
states, all with the expected result. R87 to R89 are serious. The fixes of
R87, R88, R90, R94, R97 and R101 landed after release 1.4's tag at 8deb511
and were read again with timing sessions at three corners, the coverage
figures computed again from the fault list, and the STIL written and
checked, which gave R102 to R109; R102 and R103 are serious. Their fixes
were read once more, with the skip path run on the small cases, which gave
R110 and R111.

R51 to R66 came from a reading of the 1.3 metal change (the mapping onto
spare cells, the patch stage's scripts, the splice, the mask list, the RTL diff
against the interface and sign-off's frozen report) at commit 16f87a1, with the
patch stage built again from that commit, timing sessions, a scan chain trace,
exhaustive checks of the mapped cones and a loader simulation. R51, R53 and R54
were serious; all three are fixed. The fixes were read again, with timing
sessions, exhaustive cone checks and lockstep loader simulations on their
build, which gave R67 to R70. The fixes of R67 to R71 (R71 was found by
sign-off) and the later fixes of the partition check, the floorplan check, the
fault patch and the partition's frozen check were read a third time on run
27's build, the release build at commit fbaae96, with timing sessions at three
corners, exhaustive cone checks of all 22 spares, a DEF comparison with 1.2's,
a loader simulation at the pins and fault inputs for the own checks; that
reading gave R72 to R78. Their fixes were read once more, with the floorplan
check run on three further bad copies of the final DEF, the mask list's
recipe run with a failing stand-in and a loader simulation at the pins, which
gave R79 to R82. Those fixes and run 27's record were read a last time,
which gave R83 to R86. R61 to R63, R72 and R79 stay open; R77, R83 and the
second and third parts of R78 stand as noted.

R41 to R50 came from a reading of the 1.2 ECO (the base build, the patch
stage, the cone writer and the spare cells) and of sign-off's frozen report
from trial runs, against the rules that the ECO was written to, with DEF
comparisons, database dumps and timing sessions on the trial build. R41 is
serious and is reported in every ECO but not yet prevented. R42 to R45 and R49
are fixed in the ECO that release 1.2 was built with.

R27 to R40 came from a reading of the layout, constraint and flow changes of
release 1.1 (the diff of the flow, the constraints, the synthesis and layout
settings and the own checks between the two releases), against the
specification, the integration notes and the sign-off reports of run 24, with
timing sessions and sign-off runs on the 1.1 layouts built again. None is
serious, and none makes sign-off fail. The reading found no constraint that is
easier than the specification.

R20 to R26 came from a reading of the RTL changes of release 1.1: the diff of
the loader, the register port, the sequencer and the top between the 1.0
release and the 1.1 candidate, read against the specification and the
interface. The layout, constraints and flow changes of 1.1, the netlists and
the partition's RTL were not read for them, and no gate-level simulation,
equivalence proof or timing run was made. Each row names the run of
``make group-gates`` or its companions that shows the hazard or shows that it
cannot occur on the RTL. R24 stays open, with no change to the RTL. R20 is
closed by a sentence in the interface and R21 by one in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A seed on a slope, for example (40, 10) on a ramp. Pass 1 recodes it
       as a source and the arrow write replaces its terminal entry, so label
       1 appears nowhere.
     - serious
     - A seed is a root whatever its neighbours. Its class stays 2 and arrow
       writes are masked for it.
     - bench run ``seeds`` (case ``slope_seed``), model test of the ramp
   * - R2
     - Window read and write in one height memory at every row wrap, when the
       bank was (row + column) mod 2: about 124 stall cycles a pass.
     - minor
     - Bank by word column mod 2, the write trailing the read by an odd
       number of words.
     - assertion in ``wse_stripe`` (one access a memory a cycle),
       ``tile_cycles`` of the run ``workload``
   * - R3
     - A reused marker bank keeps entries of an older, longer list, so
       phantom markers label the new tile.
     - minor
     - A seed count per bank, written by software. The broadcast stops at it.
     - bench run ``seeds`` (``seeds_long`` then ``seeds_short``)
   * - R4
     - ``rst_n`` alone in mid-jump. The partition gates reset to off before
       the partitions' reset is clocked in, so stale reorder buffers and
       credits stay and the next barrier never closes.
     - serious
     - Reset forces every clock enable on, the top holds the partitions in
       reset for their pipeline depth, and ``pix_tready`` stays low until
       every stripe is out of reset.
     - bench run ``reset_core``; four-state reset simulation (``make check-reset-sim``)
   * - R5
     - A 128-row tile followed by a 32-row tile. One live height register
       serves both tiles in flight, so the older tile is cut after 512 label
       beats.
     - serious
     - The height is taken at each tile's first beat and carried with the
       tile. Enables are the OR of the loading and the outputting tile's.
     - bench run ``mixed_height``
   * - R6
     - ``rst_n`` pulses after the ``clk`` side has written a marker and
       raised its acknowledge, before ``reg_clk`` sees it. The write repeats,
       or the handshake deadlocks.
     - serious
     - ``rst_n`` is synchronized into ``reg_clk``. A transfer that it cuts
       ends with ``csr_ack``, has no effect and sets ``ERROR`` bit 2. After
       reset the ``clk`` side waits for ``csr_req`` low.
     - bench runs ``reset_core`` (three handshake windows) and ``reset_reg``
   * - R7
     - ``mbist_en`` falls and a marker write reaches a memory in the next
       cycle. BIST entered mid-tile leaves pointers that point to themselves,
       so jumping never ends. A separate BIST clock net could glitch.
     - serious
     - A_BIST_CLK on the gated A_CLK. The collars switch A_BIST_EN with an
       idle cycle on each side. ``mbist_en`` drops the tile and holds the
       ports until two cycles after it falls. Jump passes stop at 16 with an
       error bit.
     - bench run ``mbist``; timing in the mode ``mbist``
   * - R8
     - A serpentine plateau longer than 254 steps. An 8-bit distance
       saturates and the far pixels become roots with label 0.
     - serious
     - Distance kept as a class and a residue modulo 3 with the
       breadth-first rule.
     - bench run ``residue``; model test of a 300-step plateau
   * - R9
     - Remote read, memory stage: 6.5 ns clock-to-output leaves about 1.4 ns
       for wire and selects, negative for memories far from the pins.
     - serious
     - Every memory output is registered beside the macro, selects come one
       stage later, the pointer pair sits nearest the pins. Still 9 cycles.
     - placed timing at the slow corner; crossbar latency test
   * - R10
     - IR signed off at the jump-phase power, while the plateau passes draw
       about twice as much, and BIST of one whole partition about 2.8 times.
     - serious
     - IR and power use the heaviest full-load window
       (``ir_window_start_ns``, ``ir_window_end_ns``). BIST groups take one
       memory from each stripe.
     - power check on the final netlists (IR window 205 mW against 79 mW in
       the jump phase), sign-off drop at both levels
   * - R11
     - The two row buffers are 4,096 scan flops (0.26 mm2), so the partition
       cells do not fit the first outline at 54%.
     - minor
     - Partition outline set from the synthesized area at 54%: now 1,582 x
       1,580 um, die 6,457 x 1,882 um.
     - utilization in the floorplan check, routed utilization of the partition
   * - R12
     - Two marker banks side by side (833 um) do not fit east of stripe 3's
       pins, so a bank blocks Metal1 to Metal4 beside its pins.
     - minor
     - Both banks stand at the east end of the spine, under stripe 3's memory
       column and east of its last pin, at the top of the spine.
     - floorplan check in CI (pin sides, keep-outs, marker banks)
   * - R13
     - A tile whose paths all end in stripe 3 (heights 254 - row + column mod
       2, one seed at (127, 127)). In jump passes 7 and 8 three stripes read
       stripe 3, whose port and single-port memories take one read a cycle,
       so the tile takes 52,476 cycles.
     - serious
     - Every pointer read returns its whole word, and the jump unit takes a
       lane's entry from the word of its last read when the target lies in
       it. The tile now takes 40,184 cycles.
     - bench run ``workload`` (case ``bench6``), ``tile_cycles``
   * - R14
     - Software is late with the seed list of the next tile. The banks swap
       by tile, so that tile is labelled from a partial or an old list and no
       error is raised.
     - serious
     - ``MARKER_COMMIT`` hands a list to the engine, and a tile's seed phase
       waits for a committed list. Writes with no free bank set ``ERROR`` bit 3.
     - bench runs ``seeds`` and ``registers`` (late commit, no free bank)
   * - R15
     - A register request raised while ``rst_n`` is low. The clk side waits
       for ``csr_req`` to fall and the host waits for ``csr_ack``, so the port
       hangs.
     - serious
     - The clk side waits for the internal crossing request, which the
       register side clears in a core reset and raises again once both sides
       are ready.
     - bench run ``reset_core`` (request raised in reset and just after, clk running and stopped)
   * - R16
     - A tile of one height (every height 200). Pass 1 reaches no pixel, so a
       sequencer that stopped after the first pass that reaches nothing would
       leave every pixel but the seeds at label 0.
     - serious
     - Pass 2 always runs, and the phase ends after the first pass from pass 2
       on that reaches nothing. The RTL already did so, and the test held
       without a change.
     - bench run ``uniform`` (one seed at (64, 64), 66 plateau passes; five
       seeds, four on stripe edge rows, 35 passes) and the model's tests
       against a separate nearest-seed computation
   * - R17
     - ``mbist_en`` or ``rst_n`` alone cuts a 128-row tile at beat 1,000, and
       the sender goes on with beat 1,001. The loader ended tiles by count
       alone, so it took that beat as the first of a new tile, and every
       later tile was shifted for good with only ``ERROR`` bit 0 raised.
     - serious
     - The loader realigns on ``pix_tlast``. An early ``pix_tlast`` drops the
       tile and the next beat starts a new one. A missing one drops the tile
       and discards beats through the next ``pix_tlast``. A dropped tile sets
       ``ERROR`` bit 0, takes no seed list and sends no labels.
     - bench run ``realign`` (cut by BIST and by ``rst_n``, missing and early
       ``pix_tlast``, 128-row and 32-row tiles), which failed in all four parts
       before the fix, and the model's stream tests
   * - R18
     - In test mode the register port's flops run on ``clk`` through the clock
       mux, so capture paths between them and the core's flops are real
       synchronous paths with different insertion delays, and ``scan_en``
       switches between the last shift edge and the capture edge. ``func``
       cuts ``clk`` from ``reg_clk`` and ``scan_shift`` holds ``scan_en``
       high, so no mode timed either.
     - serious
     - Mode ``scan_capture`` at both levels: ``clk`` at 40 ns through the mux,
       ``test_mode`` high, resets held, ``scan_en`` timed from its port with
       the scan budget, and no crossing exception. The flow's constraints
       already timed these paths ``clk`` to ``clk``, and its hold repair
       covered them (0.199 ns worst at the fast corner before the mode was
       added), so nothing failed and no repair changed.
     - sign-off ``slack`` in mode ``scan_capture`` at both levels, flat timing
       in that mode, and ``make report-capture``
   * - R19
     - Every BIST at the top passes, because the memories' simulation models
       never fail a compare, although the exit criteria name BIST of all 18
       memories. A BIST collar that keeps its fail bits over the next BIST
       start, and a controller that tests the height memories in place of the
       pointer memories, both pass the top's bench. The partition was also
       tested in stripe 0, whose north halo is tied off. The partition's
       mutant score at a release, 25 of 30, then stood as a ``tool:`` row,
       though it was a miss of the bench and not of the sign-off command.
     - serious
     - Own models of both kit memories with a stuck bit that the bench places.
       The ``mbist`` run fails one memory in each of three BISTs (a marker
       bank, a height memory of stripe 2, a pointer memory of stripe 1), checks
       that ``BIST_RESULT`` names it alone, and then needs a clean ``test_mode``
       BIST. The partition is tested in stripe 1, which uses both halos. Both
       ``tool:`` rows are removed once the release reading meets the bar.
     - bench run ``mbist``, ``make sram-model`` and ``make sram-model-bench``
       (the models against the kit's), record "Failing memories at the top"
   * - R20
     - The register port's transfer registers now load only while ``csr_req``
       is high. A host that lowers ``csr_req`` before ``csr_ack`` and then
       drives other fields makes the release 1.0 port execute and answer the
       fields on the bus when the ``clk`` side captures them and when the port
       makes its last check, while 1.1 keeps the fields last seen with
       ``csr_req`` high. The run shows them differ first in ``csr_rdata``
       and ``marker_write_data``. For a host that keeps to the interface
       nothing changes, and neither does it for one that changes its fields
       while ``csr_req`` is high, because every read of these registers falls
       after an edge at which ``csr_req`` was high.
     - minor
     - No change to the RTL. The interface ordered the four phases but did
       not say in words that ``csr_req`` stays high until ``csr_ack`` rises.
       It now says so (Neiva-WSE interface, Register port), which puts the
       case outside it.
     - ``make group-gates-early-drop`` (1,601 differing samples of
       ``csr_ack`` and ``csr_rdata`` over 4,275 early drops, and none in the
       loader or sequencer), ``make group-gates`` runs ``function`` and
       ``unstable_fields`` (no difference)
   * - R21
     - Loader gates. A register of the tile group changes while
       ``u_tile_gate`` is closed after reset release, after ``abort``, when
       ``load_enable`` falls in mid-tile, while beats are discarded after a
       missing ``pix_tlast``, or in the last cycles of ``done_delay``. Or a
       pulse on ``pix_tvalid`` inside a cycle gives the input, stage or halo
       registers an extra edge through the latch-based gate. None of these
       occurs. The enable holds each register's own load condition or a
       superset of it, and the latch passes only the level set up before the
       rising edge, as a flop's load enable would. ``data_in`` and
       ``last_in`` do hold a different value from 1.0 in a cycle with
       ``pix_tready`` high and no ``pix_tvalid``, and every read of them
       follows a taken beat, so no output shows it. The specification's
       sentence that no register behaves differently is not exact for this
       group.
     - none
     - None needed in the RTL. The specification now names ``u_input_gate``
       beside the port registers as a group that holds where 1.0 loaded
       (Neiva-WSE specification, section "Power").
     - ``make group-gates`` (runs ``function``, ``test_mode``, ``pulses`` and
       ``unstable_fields``, 300,000 cycles each, seeds 1 to 3, every output
       equal), ``make group-gates-faults`` (``tile_clear_lost``,
       ``first_beat_lost``)
   * - R22
     - Register port gates. A register behind ``u_port_gate``,
       ``u_transfer_gate``, ``u_control_gate``, ``u_scratch_gate`` or the two
       counter gates changes while its gate is closed: at the release of
       ``rst_n`` or ``reg_rst_n`` alone (the ``clk`` side leaves
       ``CORE_WAIT_LOW`` and the port its reset), on a transfer cut by
       ``rst_n``, on a register or marker write, on a seed list hold, take or
       free, on an error event, or in ``test_mode`` with the port on ``clk``
       through the clock mux. None occurs. Every enable that reads the other
       domain reads it through its synchronizer (``request_seen``), and none
       takes a raw crossing.
     - none
     - None needed.
     - ``make group-gates`` (about 5,000 transfers a run, 16,000 in
       ``test_mode``, with 15 to 26 resets of each domain), ``make
       group-gates-faults`` (``seed_hold_lost``, ``port_open_lost``)
   * - R23
     - Sequencer gates. The partition reset and BIST hold registers change
       while ``u_reset_gate`` is closed, or the tile flow while
       ``u_flow_gate`` is closed, at reset release, at a BIST start and in
       the two cycles after ``mbist_en`` falls, or when a pulse (``list_take``,
       ``list_free``, ``seq_start``, ``jump_error``) has to clear in
       ``PROC_IDLE``. None occurs. ``release_count`` is non-zero only while
       ``abort_hold`` is high, ``hold_count`` only while
       ``partition_reset_n`` is low, and each pulse is cleared in a state that
       keeps the flow gate open.
     - none
     - None needed.
     - ``make group-gates`` (42 to 57 BIST starts and 570 to 620 pass count
       updates a run, in and out of ``test_mode``), ``make
       group-gates-faults`` (``settle_lost``, ``load_enable_lost``)
   * - R24
     - The flow gate's ``pass_count_update`` term never decides. ``PROC_FINISH``
       hands over to ``PROC_IDLE`` with ``load_enable`` low, because only
       ``PROC_IDLE`` raises it, so ``~load_enable`` already opens the gate in
       the cycle that clears the pulse. The RTL comment says the opposite, and
       a mutant of the term can only be proved away.
     - minor
     - Open, with no change to the RTL. The comment and the term can go
       together in a later release.
     - ``make group-gates-spare`` (the copy without the term matches 1.0 in
       the ``function`` run, with 617 pass count updates)
   * - R25
     - Test enables. Every new gate takes ``scan_en`` alone as its test
       enable, as the partition and unit gates of 1.0 do, and the scan
       insertion drives every scan flop's enable from ``scan_en`` too, so
       shift does not need ``test_mode``. In capture the gates follow their
       functional enables, which the scan flops set. In the RTL alone,
       ``scan_en`` high with ``test_mode`` low now changes the units' function
       (``tile_count`` counts every cycle), where 1.0's RTL ignored it in
       them. The netlists of both releases already shift on ``scan_en``
       whatever ``test_mode`` is, so no use of the block changes.
     - none
     - None needed.
     - reading only, not simulated. ``make group-gates`` run ``test_mode``
       holds ``scan_en`` low, as in capture.
   * - R26
     - Cross-clock paths under a gate. The transfer registers (``write_in``,
       ``address_in``, ``wdata_in``) cross from ``reg_clk`` to ``clk`` and now
       hang behind ``u_port_input_gate``. They still change only in cycles
       where ``csr_req`` is high, which for a host that keeps to the
       interface are never cycles in which the ``clk`` side can capture a
       changed value, so the crossing is as safe as in 1.0. The enable of
       ``u_port_input_gate`` is the ``csr_req`` pin itself, so its clock
       gating setup is timed from that input to the gate at the root of the
       register clock branch, ahead of the port's flops.
     - none
     - None needed in the RTL. The gating check at ``u_port_input_gate`` is
       left to the timing of the layout, which was not read here.
     - ``make group-gates`` runs ``function`` and ``test_mode`` (no
       difference at either clock's outputs)
   * - R27
     - Marker-bank BIST pins. The top's flow constraints add the SRAMs' extra
       hold uncertainty at ``A_CLK`` only, while the kit's Liberty times the
       ``A_BIST_*`` pins against ``A_BIST_CLK``. Bank 0's ``A_BIST_MEN``
       thus keeps 0.077 ns of hold at the fast corner in ``mbist`` (0.070 ns
       by the layout tool) where the SRAMs' other inputs keep 0.108 ns. The
       partition constrains both clock pins.
     - minor
     - Fixed in 1.8: the same uncertainty is on ``A_BIST_CLK``. The new
       layouts of 1.5 to 1.7 had not taken it up, and 1.8's first layout
       kept 0.012 ns at bank 0's ``A_BIST_DIN[1]`` in sign-off and missed
       hold there by 0.036 ns in flat timing.
     - a timing session at the fast corner on 1.1's top with sign-off's
       parasitics (0.077 ns) and with the ECO's (0.070 ns); run 32
   * - R28
     - The marker-bank pin uncertainty in the top's flow constraints is given
       for hold alone. OpenSTA then times setup at those pins with no
       uncertainty, where the layout tool keeps the clock's 0.26 ns, so the
       flow on another timer would repair less setup there.
     - minor
     - Open for the next layout: give setup its value too, as the partition
       does. No 1.1 or 1.2 figure changes, since the layout tool ran both.
     - an sta session on 1.1's top (no uncertainty on the setup path, 0.130
       ns on the hold path)
   * - R29
     - Each layout stage hashed its level's flow SDC but none of the files
       that it sources, nor the sign-off helper, so a changed budget, derate
       or uncertainty left a kept build's layouts stale. A release run from an
       empty build was not affected.
     - minor
     - Fixed in 1.2: every stage hashes all of its level's constraint files
       and the helper.
     - reading of the stage inputs of a 1.1 build (``flow.sdc`` alone)
   * - R30
     - "Setup repair runs only in the ECO" (README, integration notes, the
       partition's settings) is not what the flow does. Placement and the
       clock stage still run ``repair_timing -setup`` at both levels, and at
       the partition's clock stage it removed 713 buffers, inserted 554 and
       resized 826 cells with no violation left to mend. Only the repair at
       global route was dropped.
     - minor
     - The documents now say that setup is not repaired at global route. The
       repair at the clock stage is an untried lever on the partition's
       added cells, listed with that aim.
     - the clock stage's log of 1.1's partition, and the added-cells report
       (753 partition cells in setup repair)
   * - R31
     - The reasons given for the top's block-edge diodes do not match the
       partition's abstract: 327 of its 359 inputs carry gate area and all
       361 outputs carry diffusion area. Only the stricter antenna deck
       supports the diodes' placement, and 128 of the 1,436 diodes sit on
       halo inputs that reach nothing inside.
     - minor
     - Open. The strict antenna check runs in ``make signoff`` from 1.2 on.
       The script's comment is to be corrected when the top is laid out
       again.
     - reading of the abstract and the antenna script, ``make
       check-antenna-strict``
   * - R32
     - The untraced part of the port-register gap in the integration notes is
       extraction. Sign-off extracts the layout again, while flat timing, the
       partition's views and the hand-off parasitics use the layout tool's
       extraction. At ``u_loader.data_in[26]`` (slow) the two give 3.615 and
       3.697 ns, and over all top registers 3.699 and 3.825 ns on average.
       The derate explains 0.21 ns, not 0.18.
     - minor
     - The integration notes give these figures and say that the delivered
       parasitics are the layout tool's, not the ones sign-off timed.
     - ``signoff run --only clocks`` on 1.1's top (3.616 ns, mean 3.702) and a
       timing session on the ECO's parasitics
   * - R33
     - Flat timing's port margins leave out ``scan_in``, ``scan_en`` and
       ``scan_out``, though their comment covers every ``clk`` port.
     - note
     - Open. Scan shift is timed by sign-off in its own mode.
     - reading of the top's flow constraints
   * - R34
     - The timing ECO ends below its own setup margin of 0.1 ns at both
       levels (+0.075 ns partition, +0.045 ns top), and nothing reports it.
     - note
     - Open. Sign-off passes both levels.
     - the ECO summaries of 1.1
   * - R35
     - Three object lookups can match nothing without a message: a quiet net
       lookup in the top's clock script, the partition master in the antenna
       script, and the rename of port-named nets. All match in 1.1.
     - note
     - Open for the next layout.
     - reading only
   * - R36
     - The partition's clock tree repair changes nothing in the release build
       ("Round 1 undone"), though its comment says it evens the tree.
     - note
     - Open.
     - the clock stage's log of 1.1's partition
   * - R37
     - The record "Power and area recovery for release 1.1" says delay cells
       went ahead of 14 register-port flops. The build has 27 delay cells
       ahead of 9 flops.
     - note
     - Open in the record, which is kept as written at that run.
     - count in 1.1's top DEF
   * - R38
     - The supply taps in ``signoff/neiva_wse.toml`` are written by a script
       and pasted, and nothing checks them after a die change. They match
       1.1's DEF, and the 1.2 die is 1.1's.
     - note
     - Open.
     - ``flow/neiva_wse/supply_taps.py`` on the 1.1 DEF
   * - R39
     - The partition's hold repair runs without ``-hold_missed_only``, which
       was never tried against its added cells.
     - note
     - Open, with the added-cells aim.
     - reading only
   * - R40
     - The specification gives the datapath about 660 um of width. It is about
       775 um in both releases.
     - note
     - The specification gives 775 um.
     - the layout figures report on 1.1's partition
   * - R41
     - The ECO destroys the wires of the nets whose pins changed and no
       others, but the router then moves neighbouring wires to clear its own
       violations (337 at the start at the top). In the first ECO build it
       rerouted 161 nets at the top and 300 in the partition whose pins never
       changed, all within 8 and 57 um of a new cell, 14 and 16 of them clock
       nets and 23 in the top's reset tree. Sign-off's ``nets_rerouted`` counted
       them with no explanation. Clock latency moved by 0.004 ns at most and
       no slack changed.
     - serious
     - Reported, not yet prevented. Each ECO now lists the nets that the
       router rerouted alone, clock nets apart (``patch/rerouted.txt``), and
       the README explains the figure. Holding the other wires (routing the
       changed nets in a session where the rest are fixed special wiring, then
       splicing) is open for the next ECO.
     - DEF comparison of the base and the ECO at both levels
       (``flow/rerouted_nets.py``, in every patch stage)
   * - R42
     - The base check could pass on a base that is not 1.1's. The ECO reads
       the base's databases, which were not hashed, and the hashes were checked
       only when the base was built, not when a later stage read it. The
       hashes come from a rebuild of 6046164 on the build machine, and the
       files of run 24 were not kept, so nothing ties them to run 24 beyond
       equal recorded figures (cell areas of 406,300 and 720,217 um2).
     - minor
     - Fixed: the databases are hashed too, and every run of the patch stage
       checks the hashes again. The hashes' origin is stated in the run
       record.
     - reading of the Makefile
   * - R43
     - The dead-gate sweep queued net handles and read a net's name before it
       knew whether the net was already destroyed, which stops the stage on
       a reconvergent dead cone. Not triggered by this change.
     - minor
     - Fixed: nets are queued by name and looked up again.
     - a session that reads a destroyed net (the layout tool reports the
       object as destroyed)
   * - R44
     - The sweep and the cone writer took the hold delay cells
       (``sg13g2_dlygate*``, 302 at the top) for registers. A hold pad on an
       old data net would have stopped the sweep and left dead cells behind.
     - minor
     - Fixed: only flops, latches and clock gates end a cone or the sweep.
     - reading, and a replay of the sweep on 1.1's netlist
   * - R45
     - Leaf lookups: a missing output pin stopped the stage with an unclear
       message, a diode on a port's net left the cone on the port's raw net,
       constants shared one tie cell with no fanout limit, and with several
       target registers every copied gate would start at the last one's place.
     - minor
     - Fixed but the last: the stage names the missing pin, diodes are not
       counted as a port's loads, and a tie cell serves 8 pins at most. This
       change has one target register.
     - reading only
   * - R46
     - Two of the partition's spare clusters were centred on a memory, so
       legalization split each into two groups up to 90 um apart.
     - minor
     - Open. The clusters still stand in free sites over the logic.
     - the placer's report (largest move 90.5 um) and the spare picture
   * - R47
     - Spare cells carry dont_touch only in the database. The DEF, the
       netlist and the hand-off do not, so another team's tools would see them
       as dead logic.
     - note
     - The hand-off carries the spare list of each level, and the integration
       notes ask for every ``spare_*`` cell to be kept.
     - reading only
   * - R48
     - The frozen check could hold more: the clock tree at both levels, where
       no clock cell was added, and the top's netlist with its new and swept
       cells listed.
     - note
     - Open.
     - reading only
   * - R49
     - The patch stage did not hash its register list, and the final stage
       did not hash the flow library that the spare picture sources.
     - note
     - Fixed.
     - reading of the Makefile
   * - R50
     - The whole of each of the 23 nets that feed the copied cone is routed
       again, not only the new branch. The partition's Liberty area fell by
       0.9 um2 while cells were added. Its rebuilt timing views differ from
       1.1's in 28 entries of the slow view, 16 of the typical view and one
       table template of the fast view, by up to 1.47 ps on input constraints
       (``halo_dn_in_data[31]``), where sign-off's comparison allows 0.5 ps.
       The moved arcs are those of nets that the router rerouted (R41).
     - note
     - The abstract is equal to 1.1's and sign-off compares it. The timing
       views are rebuilt from the ECO's layout and the top is timed with
       them, so the small moves are in every top figure. They do not pass a
       comparison with 1.1's views at sign-off's tolerance, so the partition's
       sign-off compares the abstract alone.
     - DEF comparison, and ``signoff run --only rebuilt`` with the Liberty
       views named (0 of 3 within the tolerance)
   * - R51
     - The first mapping put the loader's framing select on spare_1, 250 um
       west of the tile count. Single-strength gates then drove 500 to 700 um
       of new wire (``_01579_``, ``_05021_``, ``_05016_``, ``_11097_``), and
       setup at the slow corner missed by 3.796 ns on ``beat_count[7]`` (31
       endpoints); the top's timing view gave a minimum period of 12.23 ns.
     - serious
     - Fixed (62e15f3, with cfb8242): the select and its last-beat mux sit in
       spare_10 beside the tile count, the register file's part in spare_2,
       and the framing register's next state no longer needs a clear. On
       the release build (run 27) the worst path through the change
       (``beat_count[7]`` to ``discard``) keeps +0.211 ns in the layout
       tool's timing and +0.643 ns in sign-off's (+0.362 ns when first fixed).
     - ``make report-eco-paths``; sign-off ``slack`` of the release run
   * - R52
     - The scratch route's comment said that Metal4 and above keep 1.2's
       masks, and the edit's that a net that only gains pins keeps its
       wires. Four touched nets lost their Metal4 wires (three their Metal5
       too), and the router reroutes most nets that only gained a pin.
     - minor
     - Fixed (2114e87): the comments say what happens, the top's ``[frozen]``
       holds the TopMetal layers only, and the mask list names the layers.
     - mask list, sign-off ``frozen``
   * - R53
     - The patch stage's spare filter lost its awk field to make's second
       expansion and ``|| true`` hid it, so ``spares.txt`` and the hand-off's
       spare list still named every used spare as free, both new flops among
       them.
     - serious
     - Fixed (2114e87): ``flow/metal_changes.py`` writes the list and stops
       if a used spare was not free; 290 of 312 remain after the change.
     - the stage's ``spares.txt``
   * - R54
     - The Makefile included ``flow/mask_list.mk`` from e4b8aec on, but the
       file came only at 723bb49, so no ``make`` target ran at e4b8aec to
       16f87a1.
     - serious
     - Fixed at 723bb49; every later commit builds.
     - a fresh clone of the release commit
   * - R55
     - The frozen report read for the review ran no timing, scan or layout
       check, and its ``rebuilt`` item failed because the committed 1.2
       abstract came a minute after the run.
     - minor
     - The whole sign-off runs of the release build cover them.
     - release run
   * - R56
     - The mask list hashed each GDS after its 7-minute XOR, so in a shared
       build a table could pair one file's hash with another's shapes. It
       fails on base layers only.
     - minor
     - Fixed (2114e87): each file is hashed as it is read and again after,
       and a change fails. Layers above the change's own are held by sign-off
       ``frozen``, not by the mask list.
     - mask list
   * - R57
     - The integration notes had no section on 1.3, and the README and the
       tools notes still named the removed ``flow/patch.tcl``.
     - minor
     - Fixed in the documents of the release commit.
     - reading
   * - R58
     - The model ends a discard before the first beat that comes with count
       framing set, and the interface did not say at which beat a discard
       ends.
     - minor
     - The interface and the model's docstring give the rule at the port:
       beats offered before the write takes effect are discarded, and the
       first beat offered after it starts a tile (a first wording, which
       named the loader's registered beat, was wrong at the pins: R69). The
       bench writes the bit with the sender stopped.
     - bench ``framing_discard``, a lockstep loader simulation
   * - R59
     - Under count framing a dropped or repeated beat shifts every later
       tile with no length error; the interface did not say so.
     - note
     - The interface's Count framing says it.
     - reading
   * - R60
     - ``ID``'s minor revision cannot tell 1.0, 1.1 and 1.2 apart, which all
       read 0x57530100.
     - note
     - The register table says so.
     - reading
   * - R61
     - ``eco_repeater_27`` (a 1.2 repeater) drives nothing once its two loads
       take ``last_mark``; it still loads ``last_in`` and switches with it.
     - note
     - Open: a metal-only change removes no cell.
     - the DEF
   * - R62
     - The new flops' branches sit at the fanout limit of 8 on their nets,
       and the control clock leaf gains a long branch to spare_2, raising the
       slews of its sinks; no limit is broken and the skew reports are
       unchanged.
     - minor
     - Open. Measuring branches from the nearest pin instead of the driver
       chose other nets, which the router could not place among the held
       wires.
     - sign-off ``electrical`` and ``clocks``
   * - R63
     - Barred from Metal4, the change's long nets run as staircases on Metal2.
     - note
     - Open. Metal2 to Metal5 left 1,155 router violations on the same edit.
     - the scratch route's log
   * - R64
     - The stage summary took the core from the DEF's rows (294.84 um high,
       550% utilized).
     - note
     - Fixed (2114e87): the database takes 1.2's core.
     - the stage's ``summary.txt``
   * - R65
     - Checked: every untouched net, every cell and the special nets are
       byte for byte 1.2's after the splice.
     - note
     - Passes. Sign-off ``frozen`` holds only the TopMetal layers, so a
       change on Metal1 to Metal5 of an untouched net would show only in the
       DEF comparison (``patch/rerouted.txt``).
     - ``patch/rerouted.txt``
   * - R66
     - Checked: every net role that the mapping names, every spare output
       against the new RTL (reset, abort, a drop at a first beat, a CONFIG
       write during a tile, a discard), every spare input driven, and the
       chains traced from the ports (3 and 5 at 476 flops).
     - note
     - Passes; sign-off ``equiv`` and ``rtl`` prove the mapped netlist too.
     - exhaustive cone checks, sign-off ``equiv``
   * - R67
     - The register file's part in spare_2 left 1.2's single-strength gates
       driving 550 to 800 um: the read mux's NAND4 (``_06704_``) switched
       with a 2.338 ns edge at the slow corner, 93% of Liberty's limit, and
       the read path kept 1.77 ns where 1.2 had 3.38. The mapping's comment
       still said "over 4 ns to spare".
     - minor
     - Fixed: bit 0's two gates moved to spare_10 beside the read mux, and
       bit 1's old value reaches spare_2 through spare_10's 8x buffer. On the
       release build the worst edge on a changed net is 1.90 ns (``_06678_``,
       76% of the limit), that NAND4's 0.77 ns, and the read path keeps
       3.00 ns. The comment gives the places.
     - timing session on the build of the fix
   * - R68
     - The hand-off copied ``runs/mask_list.txt``, which no target of the
       hand-off builds and nothing compares with the GDS delivered, so a
       stale list could ship.
     - minor
     - Fixed: the hand-off takes each level's list from the build and stops,
       delivering nothing, unless the list names the SHA-256 of the GDS it
       delivers.
     - ``make handoff``
   * - R69
     - At the pins, the beat offered in the first cycle in which the engine
       sees bit 1 is taken and starts the tile; the beat before it is the one
       discarded. The first fix of R58 said the opposite.
     - note
     - Fixed in the interface and the model's docstring (R58).
     - a loader simulation at the pins
   * - R70
     - Under count framing the rest of a cut tile counts as a new tile, so a
       cut by ``rst_n`` or ``mbist_en`` ends a shift only if the sender
       restarts at a tile's first beat.
     - note
     - Fixed in the interface's Count framing.
     - reading
   * - R71
     - With R67's fix the ``CONFIG`` bit's flop stood in spare_2, 570 um from
       its clock leaf, and its clock edge took 212 ps at the typical corner
       where sign-off allows 150 (``clocks`` failed in a run of the timing
       group on that build, a56b3b9).
     - minor
     - Fixed: the flop is spare_10's, 95 um from the leaf's nearest flop, and
       the loader's framing flop is spare_1's beside its muxes; the worst clock
       edge is 82.6 ps again, at a flop of 1.2's. Found by sign-off; read
       again on run 27's build, where the CONFIG flop's clock edge is 86 ps
       and the framing flop's 61 ps at the typical corner (R72).
     - sign-off ``clocks``
   * - R72
     - R71's fix moved the ``CONFIG`` bit's flop to spare_10 but left its
       three gates, its scan mux, its copy buffer and its read term in
       spare_2, about 440 um away, so the bit crosses between the clusters
       three times, partly on 1.2's single-strength gates: edges of 1.39 ns
       on ``_11087_``, 0.99 ns on ``_11088_`` and 0.86 ns on the flop's
       output at the slow corner. The bit's D input keeps 0.777 ns (layout
       tool) and 1.088 ns (sign-off); 1.2's ``config_line_scan`` fell from
       5.49 to 1.58 ns, and ``tile_start``'s D from 4.36 to 3.28 ns, since
       ``_11091_`` now runs 230 um to spare_1 with a 1.36 ns edge. No limit
       is broken. The mapping's header still put the bit in spare_2.
     - minor
     - Open: moving the gates too would reroute other nets among the held
       wires (R63). The header comment says where the flop and its gates
       stand (83b1038).
     - timing session on run 27's build
   * - R73
     - The floorplan check's chain trace passed a flop through a spare mux
       without asking that the mux's select be a scan enable, and no fault
       case tried the rule: with ``spare_1_22/S`` tied low in a copy of the
       final DEF, the check still passed (``scan_chains 3762-3768``, 12 of
       12). The scan shift simulation would still fail such a chain.
     - minor
     - Fixed (1f12137): the select must share a net with the scan enables of
       scan flops, and ``check-floorplan-faults`` cuts it in a copy of the
       final DEF (``mux_select_tied``), which fails as planted; the final
       DEFs pass 12 of 12.
     - ``make check-floorplan-faults``
   * - R74
     - The model's docstring said that every per-beat ``CONFIG`` value is the
       bit as the engine sees it when the beat is offered at the port. That
       holds for the end of a discard, but a tile's settings are read one
       cycle after its first beat is taken (the stream is registered on its
       way in): with bit 1 set one cycle after the first beat, the tile was
       still count-framed, and two cycles after, it had a length error. The
       interface said a tile's first beat had to be taken with the bit set.
     - note
     - Fixed (1a8a7e1): the interface's Count framing gives the cycle for
       bits 0 and 1, and the docstring says when its values are exact.
     - a loader simulation at the pins
   * - R75
     - The interface said that a sender can realign a count-framed stream by
       starting a tile after ``rst_n`` has cut one, but ``rst_n`` clears
       ``CONFIG``, so the beats after it are framed by ``pix_tlast``.
     - note
     - Fixed (1a8a7e1) in the interface's Count framing.
     - reading of ``wse_csr.v``
   * - R76
     - R51's row still gave +0.362 ns for the worst path through the change.
     - note
     - Fixed in R51's row with run 27's figures.
     - reading
   * - R77
     - The top DEF's ``VDD`` and ``VSS`` pins carry ``+ SPECIAL``, which
       1.2's DEF did not; the edit session's DEF writer adds it.
     - note
     - Stands: sign-off ``frozen`` reports 0 pin changes, and the GDS of the
       pins is unchanged (mask list).
     - DEF comparison
   * - R78
     - Gaps in the own checks: the hand-off took a mask list that
       ``flow/mask_list.py`` had written before it failed; the partition's
       three parasitics files are copied from 1.2's build but not held to
       hashes; the partition check reads ``$(ROOT)/build``, not
       ``$(BUILD)``.
     - note
     - The first is fixed (3b917da): a failed table is kept as
       ``LEVEL.failed.txt`` and the hand-off stops on the missing list. The
       parasitics come from the base build, whose database is held; the
       partition check reads the build folder unless ``BUILD`` is set on
       make's command line. Both stand.
     - ``make report-masks`` with a failing stand-in, ``make handoff``
   * - R79
     - R73's rule is stricter than it needs to be: a spare mux whose select
       sits higher on the scan enable tree (on a net that feeds only its
       buffers) fails a correct chain, and the message names neither the mux
       nor its select. The fault case accepts any failing ``scan_chains``
       line. The final top has two such muxes (``spare_1_22``,
       ``spare_2_36``), both on a net that reaches scan flops' enables, and
       all 559 nets that reach an enable are driven by the tree's buffers.
       With the mux's inputs swapped or its select on a functional net, the
       check fails as it should.
     - note
     - Open; the fault's select net is now named undriven, which it is.
     - three bad copies of the final DEF
   * - R80
     - With no table written, ``report-masks`` ran ``cat`` with no file and
       read make's standard input into ``runs/mask_list.txt``, and a failed
       table went into that file with nothing to mark it.
     - minor
     - Fixed (4c21f18): every failed level leaves a table that ends in a
       ``MASK LIST FAIL`` line, and ``cat`` reads ``/dev/null``; a stand-in
       failing on both levels gives two marked tables and exit 2.
     - ``make report-masks`` with a failing stand-in
   * - R81
     - The metal change's header gave spare_2 as 250 um west and spare_1 as
       350 um west; in the DEF the used spares of spare_2 lie 255 to 323 um
       west and 155 to 166 um north of the ``CONFIG`` flop in spare_10, and
       those of spare_1 190 to 205 um west and 144 um north.
     - note
     - Fixed (4c21f18) with the DEF's offsets and both timings of the
       ``CONFIG`` bit's next state.
     - the DEF
   * - R82
     - The register table said that ``CONFIG`` bits 0 and 1 are taken at a
       tile's first beat, looser than Count framing's cycle. The rows named
       run 27 before its record was written, and this section's first
       paragraph left R77 and R78 out of the rows that stand.
     - note
     - Fixed (4c21f18 and this section); run 27's record is in "Release 1.3
       run". Two sentences of the interface kept the looser wording (R84).
     - reading
   * - R83
     - ``report-masks`` exits 0 with an empty ``runs/mask_list.txt`` if the
       XOR passes without writing a table. ``flow/mask_list.py`` writes its
       table before it passes, and the hand-off stops on an empty list.
     - note
     - Stands.
     - ``make report-masks`` with a stand-in that passes
   * - R84
     - The interface's tile length errors paragraph and its table of cases
       still said that ``CONFIG`` is taken at the first beat.
     - note
     - Fixed: both point to Count framing's cycle.
     - reading
   * - R85
     - The README's list of commits after the release left out the metal
       change's comments and the model's docstring, and no build at the
       later commits had shown the release's layouts.
     - note
     - Fixed: the README names them, and the top's patch stage built again
       at 32febf0 gave the release's DEF, netlist and database byte for
       byte, so the later stages did not run again.
     - working build at 32febf0
   * - R86
     - The release record counted the power check's fault target as a share
       of ``make release``'s time, which it ran beside; the README cited R62
       and R67 for R51's +0.643 ns; R81's offsets left out ``spare_2_26``.
     - note
     - Fixed in the record, the README and R81's row.
     - reading
   * - R87
     - The STIL changed the inputs 3 ns after the ``clk`` pin edge, but the
       port budgets count from the mean clock arrival at the port registers,
       3.702 ns at the slow corner. With inputs at 3 ns, ``scan_in[3]`` to
       ``u_stripe0/u_io.out_rsp_data[107]`` misses hold by 0.065 ns at the
       slow corner, so chain 3 could take a bit one cycle early.
     - serious
     - Fixed after the tag: inputs change at 4.5 ns (+1.435 ns of hold at the
       slow corner, setup met at both corners), and the STIL's comment and the
       integration notes give the reference. The hand-off's STIL is written
       at the fix.
     - timing session in ``scan_capture``, slow and fast, inputs at 3.0 and
       4.5 ns
   * - R88
     - The test coverage of 95.73% left out 35,934 faults that only the held
       resets hide (30,080 reset pins and 5,827 reset buffer outputs stuck at
       1, 27 others). They change the block's function. Counted as
       undetected, the coverage is 92.00%, below the 95% target.
     - serious
     - The specification and the generator now count them as undetected and
       give 95.73% beside it as the figure without them. The target stays
       open; a pattern that pulses the resets with ``clk`` stopped and
       unloads zeros would test them.
     - counts over the fault list of the release's pattern set
   * - R89
     - The unit figures cover little of the logic: 528,622 of 940,969
       collapsed faults (56.2%) are on synthesized cells with no unit in
       their names, counted under ``top/other`` and ``wse_stripe/other``, and
       the two flops of 1.3 under ``top/other``. The pattern check samples
       planted faults by unit, so its 24 detected faults held no
       combinational gate, where 86% of the capture-detected faults are on
       one.
     - serious
     - Open. The unit rows are described as covering named cells. The reading
       planted 24 random combinational capture faults on the bench, all
       caught on their claimed patterns; the check itself does not sample
       them.
     - classification of the fault list by instance name; bench runs on 24
       combinational faults
   * - R90
     - Documents spoke against the new test: the integration notes said
       there were no patterns and no capture cycle, the README's open items
       the same, and its commit lists called code commits documents.
     - minor
     - Fixed in the integration notes and the README.
     - reading
   * - R91
     - When the SAT step reaches its time budget, the memory and setup steps
       are skipped, and proven faults stay redundant, those blocked by a
       memory among them.
     - minor
     - Fixed after the tag by f5e3470 (see R102); not reached in run 28,
       whose SAT step took 1,311 s and skipped no proof.
     - reading
   * - R92
     - A fault hidden only by an unknown source other than a memory (a
       non-scan flop that is not constant) is classed redundant, since only
       the memories are set free in the second proof.
     - minor
     - Open; no effect here, all 214 non-chain flops being constant in test.
     - a small netlist through the generator
   * - R93
     - The pattern check's direct load cannot see chain order or
       inversions, and both of its fault cases skip the serial run; the serial
       bench pads shorter chains with zeros, not with the STIL's flush
       continuation; chain faults that stay X count as caught; its simulation
       runner always exits 0, though the report judges every log.
     - minor
     - Open, listed in the README.
     - reading; 10 X-only chain faults from fixed start states all gave
       known mismatches
   * - R94
     - The interface's table of cases still said that a tile keeps the
       height taken at its first beat (R84 left it).
     - minor
     - Fixed: it points to Count framing's cycle.
     - reading
   * - R95
     - A stuck Q of a chain flop is credited to a capture pattern, though the
       flush would show it for certain.
     - note
     - Stands; the class is right.
     - small netlist case
   * - R96
     - The flush load ignores the cells' inversion from the scan input, which
       the chain test's continuous flush assumes is none.
     - note
     - Stands; no cell has an inversion, as the scan chain report shows.
     - reading
   * - R97
     - The summary's test time differed from the STIL's cycle count by
       0.04%.
     - note
     - Fixed after the tag: both count a setup cycle and the last unload.
     - reading
   * - R98
     - The chain test leaves 7,065 scan enable faults and the register clock
       multiplexer's select undetected, as it should where the state is not
       known.
     - note
     - Stands.
     - reading
   * - R99
     - The SAT encoding, the handling of conflict limits, the fault
       simulation of every SAT answer and the collapsing were read and found
       sound; the coverage figures were computed again from the fault list.
     - note
     - None needed.
     - reading; 16 redundant faults planted, all silent
   * - R100
     - R81's and R86's offsets, R85's hashes and R86's times were checked
       against the DEF, the build and the record.
     - note
     - None needed.
     - reading
   * - R101
     - The generator's notes and the integration notes did not say that the two
       flush patterns must run first and in a row, with the shorter chains
       padded by the flush's continuation.
     - minor
     - Fixed in both; the STIL writer pads so.
     - reading
   * - R102
     - Once faults redundant under the setup count as undetected, a SAT
       step that reaches its time budget after the capture proofs raised the
       headline: the memory and setup proofs were skipped without a mark, and
       their faults stayed redundant (a small case went from 66.07% to
       72.55%). Run 28's SAT step took 1,311 s against the budget of 1,200 s,
       which it checks before each round, and its fault list equals the
       working build's, so no proof was skipped there.
     - serious
     - Fixed after the tag: a proof skipped at the budget leaves its faults
       undecided and counts them in ``sat_stopped_at_budget``, and the budget
       is 2,400 s. The skip path was read, not run on the full design.
     - a small netlist with the budget passed at the end of the capture
       proofs; run 28's summary
   * - R103
     - The hand-off of run 28 would carry the STIL with inputs at 3 ns and
       a summary whose test coverage is 95.73%, against the notes' 4.5 ns
       and 92.00%.
     - serious
     - The generator runs again at the commit of the fixes on run 28's
       netlists and DEFs, the hand-off is written from that, and the release
       record gives that commit and the files' hashes. The hand-off now stops
       on a summary from a generator that left those faults out.
     - reading of the release script
   * - R104
     - The STIL check compares the order of events, not their times, so a
       copy with inputs back at 3 ns, or with the strobe at 2 ns, passed it.
     - minor
     - Open.
     - a STIL edited back to 3 ns, STIL CHECK PASS
   * - R105
     - The README still said that the commits after fbaae96 and a77b447
       changed documents and run records only.
     - minor
     - Fixed in the README, with the CI run at 8e670d2.
     - reading
   * - R106
     - The paragraph before R87 counted 98 faults where its parts add to 88,
       listed R93 as fixed, and promised rows that did not exist.
     - minor
     - Fixed.
     - reading
   * - R107
     - The specification still gave the unit figures as if they covered
       each unit's logic; 632,113 faults (67.2%) are under the ``other``
       units, 528,622 of them on synthesized cells and 103,491 on cells that
       layout added.
     - minor
     - Fixed: the specification says what a unit holds.
     - counts over the fault list
   * - R108
     - The integration notes named the held resets alone for the faults that
       the setup hides; 101 of them are hidden by ``test_mode``.
     - note
     - Fixed: "held inputs".
     - counts over the fault list
   * - R109
     - No unit case checks the coverage figure that the summary writes.
     - minor
     - Open.
     - reading
   * - R110
     - A memory or setup proof that stops at its conflict limit leaves its
       fault redundant, as R102's skip did, and is not counted; at most the
       566 redundant faults of run 28 are affected, 0.06 points of test
       coverage.
     - minor
     - Open.
     - a copy of the driver that returns the limit in those proofs
   * - R111
     - Nothing fails when the generator stops at its budget: ``make
       patterns``, the pattern check and the hand-off pass with a result that
       depends on the machine's load, and no unit case runs the skip path.
     - minor
     - Open; the skip path was run on the small cases by changing the
       driver's clock (all skipped faults undecided).
     - the small cases with the budget passed after the capture proofs
   * - R112
     - A seed list write raised while BIST clears the lists, or raised in a
       core reset, acted on the lists after the clear, with no error bit.
       BIST held such a write until two cycles after ``mbist_en`` fell and
       then served it, so a ``MARKER_COMMIT`` raised during BIST committed
       the cleared bank with count 0 (label 0 everywhere in the next tile),
       and a ``MARKER_DATA`` write took entry 0 of the list written after
       BIST (shifted labels). A write raised while ``rst_n`` was low was
       served after the reset in the same way.
     - serious
     - A seed list write executed during the seed list hold, or a
       ``MARKER_DATA`` write waiting for the marker table when BIST starts,
       ends at once with no effect and sets ``ERROR`` bit 3, and the lists
       read as cleared during BIST. One raised in a core reset ends as a cut
       transfer once both sides are out of reset and sets ``ERROR`` bit 2.
       BIST holds no register write. The integration notes read ``ERROR``
       before the lists are written again.
     - bench tests ``bist_list_write`` (a commit and a ``MARKER_DATA``
       write raised during BIST) and ``reset_list_write`` (a commit raised
       in a core reset, and a seed list write raised in the first
       ``reg_clk`` cycle after it, which is served)
   * - R113
     - A register port reset that reaches the port registers 0.3 ns before
       the ``clk`` edge at which the ``clk`` side first sees a request, and
       the request 0.3 ns after it, lets that side capture half-cleared
       fields, so a ``SCRATCH`` (0x2C) write of 1 executes as a ``CONFIG``
       (0x04) write.
     - serious
     - Each side confirms what it takes. The ``clk`` side executes only if
       a sample of the request taken one ``clk`` cycle after the capture is
       still high, and the ``reg_clk`` side uses the read data only if the
       core is still seen out of reset one ``reg_clk`` cycle after its
       capture. A transfer takes one more cycle of each clock.
     - bench test ``capture_skew`` (skew forced on the port registers and
       the request for a write, and on the read data and the core-ready
       path for a read)
   * - R114
     - A tile's last label beat taken at the ``clk`` edge at which BIST
       clears ``lab_tvalid`` had been handed over but was not counted, so
       ``TILE_COUNT`` fell one behind the label stream.
     - minor
     - ``TILE_COUNT`` counts every last label beat that is taken, that one
       included.
     - bench test ``bist_last_beat`` (the beat taken at the edge at which
       ``mbist_en`` is first seen high, and at the next one)
   * - R115
     - The interface said that ``rst_n`` cuts every transfer whose
       ``csr_ack`` has not risen. A transfer whose read data the port took
       before the reset had crossed closes normally, with ``csr_ack`` up to
       two ``reg_clk`` cycles after the fall: an ``ID`` read raised 6.5
       ``reg_clk`` cycles before the fall returned 0x57530103 with ``ERROR``
       bit 2 clear. A write in that window took effect.
     - minor
     - The interface's Resets gives the two-cycle window. No change to the
       RTL.
     - no bench test; the case was not run in the bench
   * - R116
     - The integration notes allowed any ``clk`` below 115 MHz. With ``clk``
       slower than ``reg_clk``, a ``reg_rst_n`` that cuts a transfer lets the
       next request take the cut transfer's acknowledge, because the port
       reads a low acknowledge as an idle ``clk`` side while that side still
       confirms and executes the old request. With ``clk`` at 10 MHz and
       ``reg_clk`` at 25 MHz, a ``CONFIG`` write of 1 right after a
       ``SCRATCH`` write cut by a 100 ns ``reg_rst_n`` was acknowledged with
       no effect, and an ``ID`` read in its place returned 0.
     - minor
     - The integration notes ask for ``clk`` at least twice as fast as
       ``reg_clk`` where ``reg_rst_n`` can fall during a transfer, and the
       interface's Resets refers to that. No change to the RTL.
     - no bench test; the figures (faults at ``clk`` 22.7 MHz and below,
       none at 23.8 MHz and above or at twice ``reg_clk``) were measured
       outside the bench on release 1.3's RTL and not again after R113's
       extra confirmation cycle
   * - R117
     - The specification said that the result is the watershed of the
       lower-complete image. Where a pixel with a strictly lower neighbour
       has several equally low neighbours at different plateau distances,
       its arrow takes the first in neighbour order, while steepest descent
       of the lower-complete image takes the one nearest its plateau's lower
       edge. On rough terrain the two differ on 1 to 5% of a tile's labels.
     - note
     - The specification claims only that plateau pixels follow the
       distance to their lower edges, and the class 1 arrow rule says that
       plateau distances do not count. The rule meets the requirement,
       since those neighbours are equally steep. No change to the RTL.
     - no test; the 1 to 5% figure was not measured in the project
   * - R118
     - Release 1.5 dropped a seed list write only if the ``clk`` side
       executed it during the seed list hold, which ends at the fourth
       ``clk`` edge after ``mbist_en`` falls. A request takes about one
       ``reg_clk`` cycle and seven ``clk`` cycles to reach execution, so one
       raised in the last two or so ``reg_clk`` cycles before the fall acted
       on the lists that BIST had cleared, with ``ERROR`` bit 3 clear. A
       ``MARKER_COMMIT`` raised 2.15 cycles before the fall committed bank 0
       empty, the list written after BIST went to bank 1 and the next tile
       took the empty list. A ``MARKER_DATA`` in that window took entry 0
       of bank 0.
     - serious
     - The register port synchronizes the hold's register into ``reg_clk``
       and marks a request that it sees while that copy is high. The mark
       goes with the transfer, and the ``clk`` side drops a marked seed
       list write with ``ERROR`` bit 3. The interface states the window in
       ``reg_clk`` edges: dropped up to the first edge after the fall,
       served from the third.
     - bench test ``bist_late_write`` (a commit falling 2.15 and 1.6
       cycles after ``csr_req`` rose, a ``MARKER_DATA`` at 2.3 cycles,
       each followed by the procedure and a checked tile, and a write
       first high at the third edge after the fall, which is served); each
       drop case fails alone on release 1.5's RTL
   * - R119
     - Release 1.6's copy of the seed list hold on the ``reg_clk`` side was
       cleared by the register port's own reset, so after ``reg_rst_n`` it
       read 0 for two ``reg_clk`` edges whatever the hold was. A seed list
       write raised as the first request after the port left reset, in the
       ``reg_clk`` cycle in which ``mbist_en`` fell and early enough in it
       that the hold ended before the next edge, was not marked and was
       served on the lists that BIST had cleared, with ``ERROR`` bit 3
       clear. A ``MARKER_COMMIT`` so raised committed bank 0 empty, and the
       next tile took the empty list.
     - serious
     - The synchronizer of the hold takes the core reset on the register
       port's clock, as the hold itself is cleared by ``rst_n``, and keeps
       running through ``reg_rst_n``. The interface adds that a request
       already high while ``reg_rst_n`` is low or at its two release edges
       counts as first high at the third edge after the rise.
     - bench test ``bist_reset_write`` (a ``MARKER_COMMIT`` and a
       ``MARKER_DATA`` raised 1 ns after the second release edge with
       ``mbist_en`` falling 1.5 to 4 ns later, each followed by the
       procedure and a checked tile); each case fails alone on release
       1.6's RTL
