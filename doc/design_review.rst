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
