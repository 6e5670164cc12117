Neiva-WSE interface
===================

This is what is seen at the ports and registers of ``neiva_wse``, and at the
ports of the partition ``wse_stripe``. Every number that a testbench needs is
given here once.

Top-level ports
---------------

==================== === ======= ================================================
Port                 Dir Clock   Meaning
==================== === ======= ================================================
``clk``              in          core clock, 115 MHz
``rst_n``            in  async   core reset, active low
``reg_clk``          in          register port clock, 25 MHz, asynchronous to clk
``reg_rst_n``        in  async   register port reset, active low
``pix_tvalid``       in  clk     pixel stream, AXI4-Stream
``pix_tready``       out clk
``pix_tdata[63:0]``  in  clk     eight heights, column 8k+j in bits [8j+7:8j]
``pix_tlast``        in  clk     last beat of a tile
``lab_tvalid``       out clk     label stream, AXI4-Stream
``lab_tready``       in  clk
``lab_tdata[127:0]`` out clk     eight labels, column 8k+j in bits [16j+15:16j]
``lab_tlast``        out clk     last beat of a tile
``csr_req``          in  reg_clk register request
``csr_write``        in  reg_clk 1 for a write
``csr_addr[7:0]``    in  reg_clk byte address of a 32-bit register
``csr_wdata[31:0]``  in  reg_clk write data
``csr_ack``          out reg_clk register acknowledge
``csr_rdata[31:0]``  out reg_clk read data, valid while ``csr_ack`` is high
``mbist_en``         in  clk     memory BIST mode, static while it runs
``mbist_done``       out clk     BIST of all 18 memories finished
``mbist_fail``       out clk     some memory failed, valid with ``mbist_done``
``test_mode``        in  static  scan test mode
``scan_en``          in  clk     scan shift enable
``scan_in[7:0]``     in  clk     scan chain inputs
``scan_out[7:0]``    out clk     scan chain outputs
==================== === ======= ================================================

Pixel stream
~~~~~~~~~~~~

A tile is sent in raster order, 16 beats a row: beat ``b`` carries row
``b / 16``, columns ``8 * (b mod 16)`` to ``8 * (b mod 16) + 7``. A 128-row
tile has 2,048 beats and a 32-row tile 512. ``pix_tlast`` is high on the
last beat and low on every other one, unless ``CONFIG`` bit 1 selects count
framing (see Count framing).

``pix_tready`` is high only while the engine can take the current tile's
beats. It is low during reset, while a loaded tile waits for a seed list,
during the seed, plateau and jump phases, and while ``mbist_en`` is high.
After ``mbist_en`` falls it rises at the sixth ``clk`` edge. It also falls in
the cycle after a tile's last beat has been taken, and in no other cycle of a
tile. A sender may pause at any beat, the last one included, and
``pix_tready`` stays high while it waits. The next tile can be sent as soon as the previous one
has finished its jump phase, while that tile's labels are being sent.

Tile length errors
~~~~~~~~~~~~~~~~~~

With ``CONFIG`` bit 1 clear, the engine counts the beats of each tile and realigns on ``pix_tlast``
whenever the count and ``pix_tlast`` disagree:

* An early ``pix_tlast``, on a beat before the tile's last, ends the tile on
  that beat. The tile is dropped, and the next beat is the first beat of a
  new tile.
* A missing ``pix_tlast``, low on the tile's last beat, drops the tile. The
  beats that follow are taken with ``pix_tready`` high and discarded, up to
  and including the next beat with ``pix_tlast`` high. The beat after that
  is the first beat of a new tile.

Both cases set ``ERROR`` bit 0. A dropped tile sends nothing on the label
stream. Its seed phase and passes are never started, it takes no seed list
and it is not counted in ``TILE_COUNT``. The labels of the tile before it
are sent as usual. Discarded beats are not written anywhere, and
``CONFIG`` is read again for the new tile, in the cycle after its first beat
is taken (see Count framing).

================ ====================== ========================================== ========= ======================
Tile             ``pix_tlast``          Outcome                                    ERROR[0]  Label stream
================ ====================== ========================================== ========= ======================
128 rows         on beat 2,047 only     loaded                                     unchanged 2,048 beats
128 rows         high on beat k < 2,047 dropped, beat k + 1 starts a new tile      set       nothing for this tile
128 rows         low on beat 2,047      dropped, beats discarded through the next  set       nothing for this tile
                                        ``pix_tlast``
32 rows          on beat 511 only       loaded                                     unchanged 512 beats
32 rows          high on beat k < 511   dropped, beat k + 1 starts a new tile      set       nothing for this tile
32 rows          low on beat 511        dropped, beats discarded through the next  set       nothing for this tile
                                        ``pix_tlast``
================ ====================== ========================================== ========= ======================

A tile loaded with ``pix_tlast`` exactly on its last beat takes as many
cycles as it did before this rule. After an early ``pix_tlast`` the ready
does not fall. After a missing one, ``pix_tready`` falls as at the end of
every tile, in the cycle after the tile's last beat is taken, and is high
again from the next cycle until the discard ends. ``STATUS`` bit 0 counts a
dropped tile from its first beat until the drop.

Seed lists pair with the tiles that are loaded in full, in order. The list
waiting for a dropped tile therefore stays waiting and goes to the next tile
that is loaded in full. Software that sends the dropped tile again needs no
new list. Software that goes on with the next tile instead leaves every
later tile with the list committed for the tile before it, until ``rst_n``
or a BIST clears the lists.

A tile that ``rst_n`` or ``mbist_en`` cuts is dropped without a length
error. If the sender goes on with the rest of that tile, the rest ends with
an early ``pix_tlast`` and is dropped with a length error, and the tile
after it is loaded normally. A 128-row tile sent while ``CONFIG`` selects
line scan has a missing ``pix_tlast`` at beat 511 and is discarded through
its own ``pix_tlast``. A 32-row tile sent as a 128-row tile ends early.

Count framing
~~~~~~~~~~~~~

A sender that has no ``pix_tlast`` (AXI4-Stream lets TLAST be absent) sets
``CONFIG`` bit 1. A tile that takes bit 1 set ends on its count, 2,048 or
512 beats, and ``pix_tlast`` is not read for it: a high ``pix_tlast`` before
the last beat and a low one on the last beat are both ignored, and no length
error comes from either. Bits 0 and 1 are read in the ``clk`` cycle after a
tile's first beat is taken at the port, because the stream is registered on
its way in, and are carried with that tile, so a write during a tile affects
the next one. Ready, tile cycles and labels are as for a tile framed by
``pix_tlast``. With bit 1 clear the engine behaves exactly as before the bit
existed.

A discard after a missing ``pix_tlast`` (bit 1 clear) ends once bit 1 is set,
since no ``pix_tlast`` would end it: beats offered at the port before the
write to ``CONFIG`` takes effect are discarded, and the first beat offered
after it is the first beat of a tile. The write takes effect on ``clk`` before
the register port acknowledges it.

Count framing cannot realign. A beat that the sender drops or repeats shifts
every later tile, with no length error. The sender realigns by clearing bit 1
and framing by ``pix_tlast`` again, or by starting a tile's first beat after
``mbist_en`` has cut the tile in progress (the beats after a cut count as a
new tile). ``rst_n`` cuts the tile too, but it also clears ``CONFIG``, so the
beats after it are framed by ``pix_tlast`` until bit 1 is set again.

Label stream
~~~~~~~~~~~~

Labels leave in the order of the pixels, with the same beat layout and 16-bit
labels. ``lab_tlast`` marks the last beat of a tile (2,048 or 512 beats).
The stream obeys ``lab_tready`` on every beat.

Register port
~~~~~~~~~~~~~

A transfer is a four-phase handshake on ``reg_clk``. The host drives
``csr_addr``, ``csr_write`` and ``csr_wdata`` and raises ``csr_req``. The
engine raises ``csr_ack`` when the transfer is done, with ``csr_rdata`` valid
for a read (0 for a write). The host keeps ``csr_req`` high until
``csr_ack`` has risen, then lowers it, and the engine lowers ``csr_ack``. The host holds its signals stable while ``csr_req`` is
high and raises it again only after ``csr_ack`` has fallen. Unused addresses
read 0 and ignore writes, and are acknowledged like the others.

Registers
---------

Addresses are byte addresses. Addresses not in the table, also those that are
not a multiple of 4, are unused. Reset values apply after ``rst_n`` unless the
table says otherwise.

======= ================= ====== ========== ===========================================================================
Address Name              Access Reset      Fields
======= ================= ====== ========== ===========================================================================
0x00    ``ID``            RO     0x57530103 [31:16] 0x5753 ("WS"), [15:8] major revision 1, [7:0] minor revision 3;
                                            revisions 1.0 to 1.2 all read 0x57530100
0x04    ``CONFIG``        RW     0          [0] line scan (32-row tiles), [1] count framing (``pix_tlast`` ignored)
0x08    ``MARKER_ADDR``   RW     0          [7:0] entry of the write bank, increments after each ``MARKER_DATA`` write,
                                            255 wraps to 0, [8] the write bank (read only)
0x0C    ``MARKER_DATA``   WO     --         [13:7] seed row, [6:0] seed column, written at the entry of the write bank
0x10    ``SEED_COUNT``    RW     0          [8:0] number of seeds of the write bank, 0 to 256, larger values read
                                            back as written and act as 256
0x18    ``STATUS``        RO     0x8        [0] a tile is between its first pixel beat and its last label beat, or
                                            its drop, [1] BIST done, [2] BIST failed, [3] a bank is writable,
                                            [5:4] committed lists waiting (0 to 2)
0x1C    ``ERROR``         RW1C   0          [0] tile length error, [1] jump pass limit reached,
                                            [2] transfer cut by a core reset, [3] seed list write with no writable
                                            bank or during BIST
0x20    ``BIST_RESULT``   RO     0          [17:0] fail bit per memory, see below
0x24    ``TILE_COUNT``    RO     0          tiles whose last label beat (with ``lab_tlast``) was taken, wraps
0x28    ``PASS_COUNT``    RO     0          [7:0] plateau passes, 255 for 255 or more, and [15:8] jump passes of
                                            the last tile to finish its jump phase
0x2C    ``SCRATCH``       RW     0          32 bits, no effect
0x30    ``MARKER_COMMIT`` WO     --         any data, hands the write bank to the engine as the next seed list
======= ================= ====== ========== ===========================================================================

Write-only registers read 0, and bits outside the listed fields read 0 and
ignore writes. ``TILE_COUNT`` also counts a last label beat that is taken at
the ``clk`` edge at which BIST clears ``lab_tvalid``, so it always agrees with
the label stream. ``CONFIG`` bits 0 and 1 are read in the ``clk`` cycle after a
tile's first pixel beat is taken, and carried with that tile (see Count framing).
``ERROR`` bit 2 is kept in the register port's own domain: ``reg_rst_n``
clears it and ``rst_n`` does not. ``BIST_RESULT`` bit ``4s + m`` is memory
``m`` of stripe ``s`` (0 ``u_mem_height0``, 1 ``u_mem_height1``, 2
``u_mem_pointer0``, 3 ``u_mem_pointer1``), bit 16 is ``u_marker_bank0`` and
bit 17 ``u_marker_bank1``. It keeps its value until the next BIST starts or
``rst_n`` clears it.

Marker table
~~~~~~~~~~~~

The two marker banks hold seed lists. Software writes a list into the write
bank through ``MARKER_ADDR`` and ``MARKER_DATA``, sets its length in
``SEED_COUNT`` and then writes ``MARKER_COMMIT``. The commit hands the bank
with its count to the engine as the next seed list. Lists are used in commit
order, one per tile, and line-scan tiles take a list like any other tile.

A tile's seed phase starts only when a committed list is waiting, and it
takes the oldest one. Otherwise the tile waits after its last pixel beat
until a list is committed, and nothing is dropped. Seed ``i`` of the list
gets label ``i + 1``. The seed phase reads entries 0 to count - 1 of its
bank, and the bank is free again when the phase ends. A seed whose row lies
outside a 32-row tile is ignored.

After a commit the other bank becomes the write bank, with entry 0 and count
0, if it is free. A bank is not free while it holds a committed list that no
tile has taken yet, or while a seed phase reads it. In that case no bank is
writable until the next seed phase ends, and that phase's bank then becomes
the write bank with entry 0 and count 0. While no bank is writable,
``MARKER_ADDR`` shows the bank that will be writable next with entry 0, and
``SEED_COUNT`` reads 0. A write to ``MARKER_ADDR``, ``MARKER_DATA``,
``SEED_COUNT`` or ``MARKER_COMMIT`` (a seed list write) while no bank is
writable is acknowledged, has no effect and sets ``ERROR`` bit 3, and so is
one during BIST (see Memory BIST). Software checks ``STATUS`` bit 3
before it starts a list.

A seed phase never reads the write bank, so seed list writes do not wait for
a tile. Software writes the next list while a tile runs on the other bank.

Cases where requests meet
-------------------------

========================================= =========================================================
Case                                      Outcome
========================================= =========================================================
Two seeds on one pixel                    the later seed's label
Write to ``CONFIG`` during a tile         takes effect for the next tile (see Count framing)
Tile with no committed list waiting       waits before its seed phase until a list is committed
Commit while the other bank is not free   no bank is writable until the next seed phase ends
Seed list write with no writable bank     acknowledged, no effect, sets ``ERROR`` bit 3
Seed list write raised during BIST        as with no writable bank, up to the first ``reg_clk``
                                          edge after ``mbist_en`` falls (see Memory BIST)
Seed list write raised in a core reset    acknowledged once both sides of the register port are out
                                          of reset, no effect, sets ``ERROR`` bit 2 (see Resets)
Tile height change                        each tile keeps the height read in the cycle after its
                                          first beat is taken (see Count framing); a 128-row and a
                                          32-row tile can follow each other directly
Write to a read-only register or field    ignored, acknowledged
``pix_tlast`` off a tile's last beat      tile dropped, sets ``ERROR`` bit 0, see Tile length errors;
                                          ignored with ``CONFIG`` bit 1, see Count framing
``CONFIG`` bit 1 set during a discard     the discard ends, the next beat offered starts a tile
========================================= =========================================================

Resets
~~~~~~

``rst_n`` alone resets the whole ``clk`` domain, the partitions and the
``clk`` side of the register port. A tile in flight is dropped, and memory
contents are kept but not used. After ``rst_n`` no seed list is committed,
and bank 0 is the write bank with entry 0 and count 0. ``pix_tready`` and
``lab_tvalid`` are low in reset, and ``pix_tready`` stays low until every
partition is out of reset (at most 16 cycles after ``rst_n`` rises). A pixel
beat in the first cycle that ``pix_tready`` is high starts a new tile.

A register transfer is cut when ``rst_n`` falls while ``csr_req`` is high
and ``csr_ack`` has not yet risen. It then ends with ``csr_ack``, has no
effect, returns 0 and sets ``ERROR`` bit 2. A transfer whose ``csr_ack``
rises within two ``reg_clk`` cycles after the fall may instead close
normally, with its read data. A write then took effect before the reset. A
transfer whose ``csr_ack`` had risen has taken effect and closes normally.

A request raised while ``rst_n`` is low, or in the first cycles after it
rises, is not cut. It waits until both sides of the register port are out of
reset. A seed list write whose ``csr_req`` is high at the first ``reg_clk``
edge after ``rst_n`` rises, or at an earlier edge, was issued for the lists
that the reset cleared. It then ends as a cut transfer does and sets
``ERROR`` bit 2. The edge counts only if ``rst_n`` rises at least a flop
setup time before it. Every other request is then served normally. This
holds whichever side leaves reset first, also when ``clk`` is stopped during
the reset. A request raised within three ``reg_clk`` cycles of the fall of
``rst_n`` is either cut or held, and a held one is treated as raised in the
reset.

``reg_rst_n`` alone resets the ``reg_clk`` side of the register port, and it
changes no register but ``ERROR`` bit 2. ``csr_ack`` is low in reset and no
request is taken. A transfer in flight is dropped. If its write had already
executed on the ``clk`` side it has taken effect, otherwise it has not, and it
never writes another register. This holds during BIST too, which holds no
register write. Tiles are not affected. With ``clk`` at least twice as fast
as ``reg_clk`` (Neiva-WSE integration, Checks on the chip side), the first
request after ``reg_rst_n`` rises is served normally.

Memory BIST
~~~~~~~~~~~

Raising ``mbist_en`` drops any tile in flight, including a label stream
whose last beat has not been taken, which ends without ``lab_tlast``, and
runs March C- on all 18 memories: the four stripes' memories in four groups
of one memory from each stripe, then the two marker banks. ``mbist_done``
rises when all groups have finished, with ``mbist_fail`` set if any memory
failed, and both stay until ``mbist_en`` falls. ``pix_tready`` falls at most
2 cycles after ``mbist_en`` rises, and rises again as given under Pixel
stream. ``STATUS`` bits 1 and 2 copy ``mbist_done`` and ``mbist_fail``.

BIST clears the seed lists as ``rst_n`` does, and it overwrites every memory,
so software writes and commits the seed lists again before the next tile.
The lists are held clear from the first ``clk`` edge at which ``mbist_en`` is
seen high to the fourth ``clk`` edge after it falls (the seed list hold). A
seed list write raised during BIST is acknowledged, has no effect, returns 0
and sets ``ERROR`` bit 3. This holds for every seed list write whose
``csr_req`` is first high at a ``reg_clk`` edge from the last one before
``mbist_en`` rises to the first one after it falls. One first high at the
second ``reg_clk`` edge after the fall is either dropped so or served, and
one first high at the third edge or later is served normally. The counts
after the fall hold whenever four ``clk`` periods are shorter than one
``reg_clk`` period, as at the nominal clocks. For slower ``clk``, count
those edges from the end of the hold instead. A request that is already
high while ``reg_rst_n`` is low, or at the first or second ``reg_clk`` edge
after it rises, counts here as first high at the third edge after the rise,
the first at which the register port takes a request. An edge counts as one
after the rise only if ``reg_rst_n`` rises at least a flop setup time before
it. A seed list write raised
earlier and still waiting when BIST starts either takes effect before the
lists are cleared, with no error bit, or is dropped so. A ``MARKER_DATA``
write that is waiting for the marker table's write port when BIST starts is
dropped so too. From the second cycle of the hold,
``MARKER_ADDR`` reads 0 (bank 0, entry 0), ``SEED_COUNT`` reads 0,
``STATUS`` bit 3 reads 1 and ``STATUS`` bits 5:4 read 0. Reads of every
register are served during BIST. Apart from the tile that it drops, BIST
changes no register but the seed lists, ``STATUS`` bits 1 and 2 and
``BIST_RESULT``.

A memory fails when any read of the march returns a word other than the one
written last, in any bit. Its bit in ``BIST_RESULT`` is then set and
``mbist_fail`` rises with ``mbist_done``. The result and ``mbist_fail`` name
only the memories that failed, so a BIST whose memories are all good gives
``BIST_RESULT`` 0. The start of the next BIST clears every fail bit, in the
stripes' BIST collars as well as in ``BIST_RESULT``, and so does ``rst_n``.
This holds in ``test_mode`` too, where the partitions are not reset as BIST
starts, so a BIST that follows a failing one reports only its own failures.

Scan
~~~~

In ``test_mode`` the ``reg_clk`` domain runs on ``clk``, so shift uses one
clock. ``scan_en`` selects shift. There are 8 chains, ``scan_in[n]`` to
``scan_out[n]``, inserted after synthesis; in the RTL ``scan_out`` is 0.

Partition ports
---------------

All partition ports are on the partition's ``clk`` and registered inside the
partition. Inputs are taken into a register at the pin, and outputs leave
from a register. Latencies below count clock edges between the pins.

============================ ===== =========================================================
Port                         Dir   Meaning
============================ ===== =========================================================
``clk``                      in    partition clock, gated at the top
``rst_n``                    in    synchronous reset, active low, from the top
``stripe_id[1:0]``           in    stripe number, tied at the top
``test_mode``, ``scan_en``   in    scan controls
``scan_in[7:0]``             in    scan chain inputs
``scan_out[7:0]``            out   scan chain outputs
``mbist_en``                 in    memory BIST mode
``ld_valid``                 in    write one pixel beat into this stripe
``ld_addr[8:0]``             in    ``local_row * 16 + beat_in_row``
``ld_data[63:0]``            in    eight heights as on ``pix_tdata``
``out_req_valid``            in    read one label beat
``out_req_addr[8:0]``        in    ``local_row * 16 + beat_in_row``
``out_rsp_valid``            out   4 cycles after ``out_req_valid``
``out_rsp_data[127:0]``      out   eight pointer entries, column 8k+j in bits [16j+15:16j]
``seed_valid``               in    write one seed into this stripe
``seed_row[4:0]``            in    local row
``seed_col[6:0]``            in    column
``seed_label[8:0]``          in    label ``i + 1``
``seq_start``                in    one-cycle pulse: start a pass
``seq_op``                   in    0 plateau pass, 1 jump pass
``seq_first``                in    with a plateau start: this is pass 1
``seq_residue[1:0]``         in    with a plateau start: (k - 2) mod 3 for pass k > 1
``seq_halo_up``              in    with a start: an upper neighbour takes part
``seq_halo_dn``              in    with a start: a lower neighbour takes part
``seq_done``                 out   one-cycle pulse: the pass and all its writes are done
``seq_more``                 out   with ``seq_done``: plateau, some pixel was reached;
                                   jump, some entry written is still a pointer
``halo_up_out_valid``        out   one word of row 0 for the upper neighbour
``halo_up_out_data[63:0]``   out   height word, words 0 to 31 in order
``halo_dn_out_valid``        out   one word of row 31 for the lower neighbour
``halo_dn_out_data[63:0]``   out
``halo_up_in_valid``         in    one word of row -1 (the upper neighbour's row 31)
``halo_up_in_data[63:0]``    in
``halo_dn_in_valid``         in    one word of row 32 (the lower neighbour's row 0)
``halo_dn_in_data[63:0]``    in
``xbar_req_valid``           out   read of a pointer word in another stripe
``xbar_req_addr[11:0]``      out   tile word index ``row * 32 + column / 4``
``xbar_req_tag[3:0]``        out   returned with the response
``xbar_req_credit``          in    one-cycle pulse: one request credit returned
``xbar_rsp_valid``           in    response to a read this stripe made
``xbar_rsp_tag[3:0]``        in
``xbar_rsp_data[63:0]``      in    pointer word, pixel ``j`` of the word in bits [16j+15:16j]
``remote_req_valid``         in    read of a word of this stripe for another stripe
``remote_req_addr[9:0]``     in    ``local_row * 32 + column / 4``
``remote_req_src[1:0]``      in    the reading stripe
``remote_req_tag[3:0]``      in
``remote_rsp_valid``         out   exactly 4 cycles after ``remote_req_valid``
``remote_rsp_data[63:0]``    out   pointer word, as on ``xbar_rsp_data``
``remote_rsp_src[1:0]``      out   copied from the request
``remote_rsp_tag[3:0]``      out   copied from the request
``bist_valid``               in    one BIST operation
``bist_sel[1:0]``            in    memory: 0 height0, 1 height1, 2 pointer0, 3 pointer1
``bist_write``               in    1 write, 0 read and compare
``bist_addr[8:0]``           in
``bist_data``                in    pattern bit, repeated over the word
``bist_fail[3:0]``           out   sticky fail bit per memory, cleared when ``mbist_en`` rises
============================ ===== =========================================================

Load, output and seeds
~~~~~~~~~~~~~~~~~~~~~~

The top sends ``ld_valid`` only to the stripe that holds the beat's row, and
``seed_valid`` only to the stripe that holds the seed's row. A load beat
writes words 2k and 2k+1 with ``d = 0``. A seed writes its pixel's distance
byte (class 2) and its pointer entry (terminal, ``seed_label``) through the
bit masks. Load, output and seeds are never refused, and the top sends none
of them during a pass.

Passes
~~~~~~

The sequencer sends the same ``seq_start`` to every active stripe in one
cycle, and waits for ``seq_done`` from each before the next pass. A stripe
that is not active gets no start. ``seq_halo_up`` and ``seq_halo_dn`` are 0
at the tile's edges and in line-scan mode.

Halo rows
~~~~~~~~~

In every plateau pass a stripe sends its row 31 down at the start of the
pass and its row 0 up at the end of its read of row 31, 32 words each, in
column order. The top's exchange registers deliver them to the neighbour a
fixed number of cycles later. Since every stripe runs the same schedule, a
word never arrives before its receiver needs it, and the receiver waits for
it. A stripe whose ``seq_halo_up`` (or ``seq_halo_dn``) is 0 treats the
neighbours above (below) as absent and sends nothing that way.

Crossbar
~~~~~~~~

A stripe starts with 6 request credits after reset, spends one on each
``xbar_req_valid`` and regains one on each ``xbar_req_credit``. Requests to
one target are served round-robin. Without contention a request at the
initiator's pin reaches the target's ``remote_req`` pins 2 cycles later, the
target answers 4 cycles after that, and the response reaches the
initiator's ``xbar_rsp`` pins 2 cycles later: 8 cycles pin to pin, and 9
cycles from the initiator's port register to its response register.
Responses are never refused. A target serves at most one remote read a
cycle, ahead of its own use of the pointer memories. A read returns the
whole word of four entries. The crossbar offers only the oldest request of
each stripe to the targets, and every target answers after the same number
of cycles, so a stripe receives at most one response a cycle.

BIST port
~~~~~~~~~

An operation is one cycle of ``bist_valid`` with ``bist_sel``,
``bist_write``, ``bist_addr`` and ``bist_data``, and operations can follow
each other in every cycle. A write stores the pattern bit in every bit of
the word. A read compares the memory word with the pattern bit repeated over
the word, and sets the memory's fail bit on a mismatch. The fail bits are
cleared when the collar switches the memories to their BIST ports and by
``rst_n``. They keep their value after ``mbist_en`` falls, until the next
BIST starts.

The collar switches the memories back after ``mbist_en`` falls, which leaves
an idle cycle on each side of the operations. The top sends no
``bist_valid`` while ``mbist_en`` is low.

========================================================== ======
Event at the pins                                          Cycles
========================================================== ======
``mbist_en`` rises to memories switched, ``bist_fail`` 0   2
``mbist_en`` rises to the first ``bist_valid``             at least 3
read ``bist_valid`` to its fail bit at ``bist_fail``       4
``mbist_en`` falls to memories switched back               3
``mbist_en`` falls to the first load, seed or output       at least 4
========================================================== ======

The jump unit serves remote reads whenever a jump pass has started and no
plateau pass has, also after its own pass is done, so its clock stays on for
that time.
