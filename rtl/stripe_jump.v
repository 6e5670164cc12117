// Pointer jumping over the stripe's pointer memories, and the target side of remote word reads.
module stripe_jump (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  stripe_id,
  input  wire        start,
  output wire        done,
  output wire        more,
  input  wire        active,
  output wire        ptr0_en,
  output wire        ptr0_we,
  output wire [8:0]  ptr0_addr,
  output wire [63:0] ptr0_wdata,
  output wire [63:0] ptr0_wmask,
  input  wire [63:0] ptr0_rdata,
  output wire        ptr1_en,
  output wire        ptr1_we,
  output wire [8:0]  ptr1_addr,
  output wire [63:0] ptr1_wdata,
  output wire [63:0] ptr1_wmask,
  input  wire [63:0] ptr1_rdata,
  output wire        req_valid,
  output wire [11:0] req_addr,
  output wire [3:0]  req_tag,
  input  wire        req_ready,
  input  wire        rsp_valid,
  input  wire [3:0]  rsp_tag,
  input  wire [63:0] rsp_data,
  input  wire        remote_valid,
  input  wire [9:0]  remote_addr,
  output wire [63:0] remote_data
);

  localparam [2:0] SCAN_DEPTH = 3'd4;

  genvar bank;
  genvar lane;
  genvar slot;

  // PASS STATE
  reg         running;
  reg         more_seen;
  reg  [10:0] scan_index;                 // next word to read, 1024 when all are issued
  reg  [2:0]  scan_space;                 // scan buffer places not yet claimed
  reg  [9:0]  pop_index;                  // next word to leave the scan buffer

  wire        scan_want = running & ~scan_index[10] & (scan_space != 3'd0);

  // ROB AND QUEUE STATE
  reg  [4:0]   rob_alloc;
  reg  [4:0]   rob_retire;
  reg  [255:0] rob_data;
  reg  [15:0]  rob_ready;

  wire rob_full = (rob_alloc[4] != rob_retire[4]) & (rob_alloc[3:0] == rob_retire[3:0]);

  reg  [103:0] target_entries;             // per bank 4 x {slot, address}
  reg  [3:0]   target_head;
  reg  [3:0]   target_tail;
  reg  [5:0]   target_fill;
  wire [25:0]  target_front;
  wire [1:0]   target_pending;
  wire [1:0]   target_full;

  reg  [1:0]   writeback_valid;
  reg  [17:0]  writeback_addr;
  reg  [7:0]   writeback_lanes;
  reg  [127:0] writeback_data;

  // BANK ARBITRATION
  // A remote read takes its bank outright, because the target side answers at a fixed latency.
  // Local target reads go one a cycle, so a single return path feeds the ROB, and the banks
  // take turns when both have one waiting.
  reg        local_turn;                  // bank 1 wins when both can read
  wire [1:0] remote_hit;
  wire [1:0] target_can;
  wire [1:0] target_grant;
  wire [1:0] writeback_grant;
  wire [1:0] scan_grant;
  wire [1:0] writeback_free;
  wire [8:0] remote_word = {remote_addr[9:5], remote_addr[4:1]};

  wire [17:0]  mem_addr;
  wire [127:0] mem_wdata;
  wire [127:0] mem_wmask;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_arbiter
      localparam [0:0] BANK_BIT = bank;

      wire [3:0] lanes = writeback_lanes[4 * bank +: 4];

      assign remote_hit[bank]      = active & remote_valid & (remote_addr[0] == BANK_BIT);
      assign target_can[bank]      = ~remote_hit[bank] & target_pending[bank];
      assign writeback_grant[bank] = ~remote_hit[bank] & ~target_grant[bank] & writeback_valid[bank];
      assign scan_grant[bank]      = ~remote_hit[bank] & ~target_grant[bank] & ~writeback_valid[bank] &
                                     scan_want & (scan_index[0] == BANK_BIT);
      assign writeback_free[bank]  = ~writeback_valid[bank] | writeback_grant[bank];

      assign mem_addr[9 * bank +: 9] = ({9{remote_hit[bank]}} & remote_word) |
                                       ({9{target_grant[bank]}} & target_front[13 * bank +: 9]) |
                                       ({9{writeback_grant[bank]}} & writeback_addr[9 * bank +: 9]) |
                                       ({9{scan_grant[bank]}} & scan_index[9:1]);

      assign mem_wdata[64 * bank +: 64] = {64{writeback_grant[bank]}} & writeback_data[64 * bank +: 64];
      assign mem_wmask[64 * bank +: 64] = {64{writeback_grant[bank]}} &
                                          {{16{lanes[3]}}, {16{lanes[2]}}, {16{lanes[1]}}, {16{lanes[0]}}};
    end
  endgenerate

  assign target_grant[0] = target_can[0] & (~target_can[1] | ~local_turn);
  assign target_grant[1] = target_can[1] & (~target_can[0] | local_turn);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_turn <= 1'b0;
    end else if (&target_can) begin
      local_turn <= ~local_turn;
    end
  end

  assign ptr0_en    = remote_hit[0] | target_grant[0] | writeback_grant[0] | scan_grant[0];
  assign ptr0_we    = writeback_grant[0];
  assign ptr0_addr  = mem_addr[8:0];
  assign ptr0_wdata = mem_wdata[63:0];
  assign ptr0_wmask = mem_wmask[63:0];
  assign ptr1_en    = remote_hit[1] | target_grant[1] | writeback_grant[1] | scan_grant[1];
  assign ptr1_we    = writeback_grant[1];
  assign ptr1_addr  = mem_addr[17:9];
  assign ptr1_wdata = mem_wdata[127:64];
  assign ptr1_wmask = mem_wmask[127:64];

  // READ TRACKING
  reg       target_read_1;
  reg       target_read_2;
  reg [1:0] scan_read_1;
  reg [1:0] scan_read_2;
  reg       target_bank_1;
  reg       target_bank_2;
  reg [3:0] target_slot_1;
  reg [3:0] target_slot_2;
  reg       remote_bank_1;
  reg       remote_bank_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_read_1 <= 1'b0;
      target_read_2 <= 1'b0;
      scan_read_1   <= 2'd0;
      scan_read_2   <= 2'd0;
    end else begin
      target_read_1 <= |target_grant;
      target_read_2 <= target_read_1;
      scan_read_1   <= scan_grant;
      scan_read_2   <= scan_read_1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_bank_1 <= 1'b0;
      target_slot_1 <= 4'd0;
    end else if (|target_grant) begin
      target_bank_1 <= target_grant[1];
      target_slot_1 <= target_grant[1] ? target_front[25:22] : target_front[12:9];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_bank_2 <= 1'b0;
      target_slot_2 <= 4'd0;
    end else if (target_read_1) begin
      target_bank_2 <= target_bank_1;
      target_slot_2 <= target_slot_1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remote_bank_1 <= 1'b0;
      remote_bank_2 <= 1'b0;
    end else begin
      if (remote_valid) begin
        remote_bank_1 <= remote_addr[0];
      end
      remote_bank_2 <= remote_bank_1;
    end
  end

  // TARGET SIDE RESPONSE
  assign remote_data = remote_bank_2 ? ptr1_rdata : ptr0_rdata;

  // SCAN BUFFER
  reg  [255:0] scan_entries;
  reg  [1:0]   scan_head;
  reg  [1:0]   scan_tail;
  reg  [2:0]   scan_fill;

  wire         scan_push      = scan_read_2[0] | scan_read_2[1];
  wire [63:0]  scan_push_data = scan_read_2[1] ? ptr1_rdata : ptr0_rdata;
  wire [63:0]  scan_word      = scan_entries[64 * scan_head +: 64];
  wire         current_free;
  wire         scan_pop       = (scan_fill != 3'd0) & current_free;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_scan_entry
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          scan_entries[64 * slot +: 64] <= 64'd0;
        end else if (scan_push & (scan_tail == slot)) begin
          scan_entries[64 * slot +: 64] <= scan_push_data;
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_head <= 2'd0;
      scan_tail <= 2'd0;
      scan_fill <= 3'd0;
    end else begin
      if (scan_push) begin
        scan_tail <= scan_tail + 2'd1;
      end
      if (scan_pop) begin
        scan_head <= scan_head + 2'd1;
      end
      scan_fill <= scan_fill + {2'd0, scan_push} - {2'd0, scan_pop};
    end
  end

  // scan issue
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= 11'd1024;
      scan_space <= SCAN_DEPTH;
    end else begin
      if (start) begin
        scan_index <= 11'd0;
      end else if (|scan_grant) begin
        scan_index <= scan_index + 11'd1;
      end
      scan_space <= scan_space - {2'd0, |scan_grant} + {2'd0, scan_pop};
    end
  end

  // word classification
  // A word without pointers is dropped as it leaves the buffer, which costs one cycle.
  wire [3:0] scan_pointer;
  wire [3:0] scan_local;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_classify
      assign scan_pointer[lane] = (scan_word[16 * lane + 15 -: 2] == 2'b00);
      assign scan_local[lane]   = (scan_word[16 * lane + 13 -: 2] == stripe_id);
    end
  endgenerate

  // DISPATCH
  // Every read returns a whole word. A lane whose target lies in the word of the last read
  // sends no read of its own and takes its entry from that word.
  reg         current_valid;
  reg  [55:0] current_target;             // target index of each lane
  reg  [3:0]  current_left;               // pointer lanes not yet sent
  reg  [3:0]  current_mask;               // every pointer lane of the word
  reg  [3:0]  current_local;
  reg  [9:0]  current_index;
  reg  [3:0]  current_first;              // ROB slot of the first pointer lane

  reg         last_valid;                 // a word was read in this pass
  reg  [11:0] last_word;                  // tile word index of that read
  reg  [3:0]  last_tag;
  reg         last_arrived;
  reg  [63:0] last_data;

  wire [3:0]   pick;
  wire [13:0]  target;
  wire [11:0]  target_word = target[13:2];   // tile word index
  wire [1:0]   target_lane = target[1:0];
  wire         target_local;
  wire         target_bank = target[2];
  wire         reuse;
  wire         last_lane;
  wire         room;
  wire         dispatch;
  wire         request;
  wire         word_full;

  // returns of a local read and of the crossbar
  wire [1:0]   arrival_valid = {rsp_valid, target_read_2};
  wire [7:0]   arrival_tag   = {rsp_tag, target_slot_2};
  wire [127:0] arrival_data  = {rsp_data, target_bank_2 ? ptr1_rdata : ptr0_rdata};
  wire [1:0]   arrival_last;
  wire         last_arriving = |arrival_last;

  assign arrival_last[0] = arrival_valid[0] & (arrival_tag[3:0] == last_tag);
  assign arrival_last[1] = arrival_valid[1] & (arrival_tag[7:4] == last_tag);

  assign pick[0] = current_left[0];
  assign pick[1] = current_left[1] & ~current_left[0];
  assign pick[2] = current_left[2] & ~current_left[1] & ~current_left[0];
  assign pick[3] = current_left[3] & ~current_left[2] & ~current_left[1] & ~current_left[0];

  assign target = ({14{pick[0]}} & current_target[13:0]) |
                  ({14{pick[1]}} & current_target[27:14]) |
                  ({14{pick[2]}} & current_target[41:28]) |
                  ({14{pick[3]}} & current_target[55:42]);

  assign target_local = |(pick & current_local);
  assign reuse        = last_valid & (target_word == last_word);
  assign last_lane    = ((current_left & ~pick) == 4'd0);
  assign room         = current_valid & ~rob_full & (~last_lane | ~word_full);
  assign dispatch     = room & (reuse | (target_local ? ~target_full[target_bank] : req_ready));
  assign request      = dispatch & ~reuse;
  assign current_free = ~current_valid | (dispatch & last_lane);

  assign req_valid = room & ~reuse & ~target_local;
  assign req_addr  = target_word;
  assign req_tag   = rob_alloc[3:0];

  // A lane that reuses a word arriving in this very cycle takes its entry from the return.
  wire        fill_now   = dispatch & reuse & (last_arrived | last_arriving);
  wire [15:0] fill_entry = ({16{last_arrived}} & last_data[16 * target_lane +: 16]) |
                           ({16{arrival_last[0]}} & arrival_data[16 * target_lane +: 16]) |
                           ({16{arrival_last[1]}} & arrival_data[64 + 16 * target_lane +: 16]);
  wire [3:0]  next_first = rob_alloc[3:0] + {3'd0, dispatch};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_left  <= 4'd0;
    end else if (scan_pop) begin
      current_valid <= |scan_pointer;
      current_left  <= scan_pointer;
    end else if (current_free) begin
      current_valid <= 1'b0;
    end else if (dispatch) begin
      current_left <= current_left & ~pick;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_target <= 56'd0;
      current_mask  <= 4'd0;
      current_local <= 4'd0;
      current_index <= 10'd0;
      current_first <= 4'd0;
    end else if (scan_pop) begin
      current_target <= {scan_word[61:48], scan_word[45:32], scan_word[29:16], scan_word[13:0]};
      current_mask  <= scan_pointer;
      current_local <= scan_local;
      current_index <= pop_index;
      current_first <= next_first;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_index <= 10'd0;
    end else if (start) begin
      pop_index <= 10'd0;
    end else if (scan_pop) begin
      pop_index <= pop_index + 10'd1;
    end
  end

  // LAST WORD
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid   <= 1'b0;
      last_arrived <= 1'b0;
    end else begin
      if (start) begin
        last_valid <= 1'b0;
      end else if (request) begin
        last_valid <= 1'b1;
      end
      if (request) begin
        last_arrived <= 1'b0;
      end else if (last_arriving) begin
        last_arrived <= 1'b1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word <= 12'd0;
      last_tag  <= 4'd0;
    end else if (request) begin
      last_word <= target_word;
      last_tag  <= rob_alloc[3:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_data <= 64'd0;
    end else if (~last_arrived & last_arriving) begin
      last_data <= ({64{arrival_last[0]}} & arrival_data[63:0]) |
                   ({64{arrival_last[1]}} & arrival_data[127:64]);
    end
  end

  // LOCAL TARGET QUEUES
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_target_queue
      localparam [0:0] BANK_BIT = bank;

      wire       push = request & target_local & (target_bank == BANK_BIT);
      wire [1:0] head = target_head[2 * bank +: 2];
      wire [1:0] tail = target_tail[2 * bank +: 2];
      wire [2:0] fill = target_fill[3 * bank +: 3];

      assign target_front[13 * bank +: 13] = target_entries[52 * bank + 13 * head +: 13];
      assign target_pending[bank]          = (fill != 3'd0);
      assign target_full[bank]             = fill[2];

      for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            target_entries[52 * bank + 13 * slot +: 13] <= 13'd0;
          end else if (push & (tail == slot)) begin
            target_entries[52 * bank + 13 * slot +: 13] <= {rob_alloc[3:0], target[11:3]};
          end
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          target_head[2 * bank +: 2] <= 2'd0;
          target_tail[2 * bank +: 2] <= 2'd0;
          target_fill[3 * bank +: 3] <= 3'd0;
        end else begin
          if (push) begin
            target_tail[2 * bank +: 2] <= tail + 2'd1;
          end
          if (target_grant[bank]) begin
            target_head[2 * bank +: 2] <= head + 2'd1;
          end
          target_fill[3 * bank +: 3] <= fill + {2'd0, push} - {2'd0, target_grant[bank]};
        end
      end
    end
  endgenerate

  // WORD QUEUE
  reg  [287:0] word_entries;              // 16 x {index, mask, first slot}
  reg  [3:0]   word_head;
  reg  [3:0]   word_tail;
  reg  [4:0]   word_fill;

  wire         word_push  = dispatch & last_lane;
  wire [17:0]  word_front = word_entries[18 * word_head +: 18];
  wire         retire_free;
  wire         word_pop   = (word_fill != 5'd0) & retire_free;

  assign word_full = word_fill[4];

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_word_entry
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_entries[18 * slot +: 18] <= 18'd0;
        end else if (word_push & (word_tail == slot)) begin
          word_entries[18 * slot +: 18] <= {current_index, current_mask, current_first};
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_head <= 4'd0;
      word_tail <= 4'd0;
      word_fill <= 5'd0;
    end else begin
      if (word_push) begin
        word_tail <= word_tail + 4'd1;
      end
      if (word_pop) begin
        word_head <= word_head + 4'd1;
      end
      word_fill <= word_fill + {4'd0, word_push} - {4'd0, word_pop};
    end
  end

  // RETIRE
  reg         retire_valid;
  reg  [9:0]  retire_index;
  reg  [3:0]  retire_mask;
  reg  [15:0] retire_slots;               // ROB slot of each lane
  reg  [2:0]  retire_count;

  wire [3:0]  front_mask  = word_front[7:4];
  wire [3:0]  front_first = word_front[3:0];
  wire [15:0] front_slots;
  wire [3:0]  lane_ready;
  wire [63:0] retire_data;
  wire [3:0]  retire_pointer;
  wire        retire_fire;

  assign front_slots[3:0]   = front_first;
  assign front_slots[7:4]   = front_first + {3'd0, front_mask[0]};
  assign front_slots[11:8]  = front_first + {3'd0, front_mask[0]} + {3'd0, front_mask[1]};
  assign front_slots[15:12] = front_first + {3'd0, front_mask[0]} + {3'd0, front_mask[1]} + {3'd0, front_mask[2]};

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_retire_lane
      wire [3:0] lane_slot = retire_slots[4 * lane +: 4];

      assign lane_ready[lane]            = ~retire_mask[lane] | rob_ready[lane_slot];
      assign retire_data[16 * lane +: 16] = rob_data[16 * lane_slot +: 16];
      assign retire_pointer[lane]        = retire_mask[lane] & (retire_data[16 * lane + 15 -: 2] == 2'b00);
    end
  endgenerate

  assign retire_fire = retire_valid & (&lane_ready) & writeback_free[retire_index[0]];
  assign retire_free = ~retire_valid | retire_fire;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else if (retire_free) begin
      retire_valid <= word_pop;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_index <= 10'd0;
      retire_mask  <= 4'd0;
      retire_slots <= 16'd0;
      retire_count <= 3'd0;
    end else if (word_pop) begin
      retire_index <= word_front[17:8];
      retire_mask  <= front_mask;
      retire_slots <= front_slots;
      retire_count <= {2'd0, front_mask[0]} + {2'd0, front_mask[1]} + {2'd0, front_mask[2]} + {2'd0, front_mask[3]};
    end
  end

  // WRITE-BACK REGISTERS
  // Only the pointer lanes are written, through the bit mask, so terminal lanes need no copy.
  // A target read can still see the old word while it waits here, which is allowed because the
  // old and the new entry lie on the same path.
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_writeback
      localparam [0:0] BANK_BIT = bank;

      wire load = retire_fire & (retire_index[0] == BANK_BIT);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          writeback_valid[bank] <= 1'b0;
        end else if (load) begin
          writeback_valid[bank] <= 1'b1;
        end else if (writeback_grant[bank]) begin
          writeback_valid[bank] <= 1'b0;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          writeback_addr[9 * bank +: 9]   <= 9'd0;
          writeback_lanes[4 * bank +: 4]  <= 4'd0;
          writeback_data[64 * bank +: 64] <= 64'd0;
        end else if (load) begin
          writeback_addr[9 * bank +: 9]   <= retire_index[9:1];
          writeback_lanes[4 * bank +: 4]  <= retire_mask;
          writeback_data[64 * bank +: 64] <= retire_data;
        end
      end
    end
  endgenerate

  // ROB
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rob_alloc  <= 5'd0;
      rob_retire <= 5'd0;
    end else begin
      if (dispatch) begin
        rob_alloc <= rob_alloc + 5'd1;
      end
      if (retire_fire) begin
        rob_retire <= rob_retire + {2'd0, retire_count};
      end
    end
  end

  // A slot waits for the read of its own lane, or of the lane that read the word before it.
  // Tags are unique among the reads in flight, so every return fills all the slots that wait
  // for it, and the local and the remote return never fill the same slot.
  reg [63:0] wait_tag;                    // 16 x tag of the read that fills the slot
  reg [31:0] wait_lane;                   // 16 x lane of the target within that word
  reg [15:0] waiting;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_rob
      localparam [3:0] SLOT = slot;

      wire [3:0]  tag       = wait_tag[4 * slot +: 4];
      wire [1:0]  word_lane = wait_lane[2 * slot +: 2];
      wire        taken     = dispatch & (rob_alloc[3:0] == SLOT);
      wire [1:0]  hit;
      wire [15:0] entry;
      wire release_slot = retire_fire & |(retire_mask & {retire_slots[15:12] == SLOT, retire_slots[11:8] == SLOT,
                                                         retire_slots[7:4] == SLOT, retire_slots[3:0] == SLOT});

      assign hit[0] = waiting[slot] & arrival_valid[0] & (arrival_tag[3:0] == tag);
      assign hit[1] = waiting[slot] & arrival_valid[1] & (arrival_tag[7:4] == tag);

      assign entry = ({16{hit[0]}} & arrival_data[16 * word_lane +: 16]) |
                     ({16{hit[1]}} & arrival_data[64 + 16 * word_lane +: 16]);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          wait_tag[4 * slot +: 4]  <= 4'd0;
          wait_lane[2 * slot +: 2] <= 2'd0;
        end else if (taken) begin
          wait_tag[4 * slot +: 4]  <= reuse ? last_tag : rob_alloc[3:0];
          wait_lane[2 * slot +: 2] <= target_lane;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          waiting[slot] <= 1'b0;
        end else if (taken) begin
          waiting[slot] <= ~fill_now;
        end else if (|hit) begin
          waiting[slot] <= 1'b0;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rob_data[16 * slot +: 16] <= 16'd0;
        end else if (taken & fill_now) begin
          rob_data[16 * slot +: 16] <= fill_entry;
        end else if (|hit) begin
          rob_data[16 * slot +: 16] <= entry;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rob_ready[slot] <= 1'b0;
        end else if (taken) begin
          rob_ready[slot] <= fill_now;
        end else if (|hit) begin
          rob_ready[slot] <= 1'b1;
        end else if (release_slot) begin
          rob_ready[slot] <= 1'b0;
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n) !(waiting[slot] & rob_ready[slot]));
      assert property (@(posedge clk) disable iff (!rst_n) !(taken & (waiting[slot] | rob_ready[slot])));
    end
  endgenerate

  // PASS END
  wire drained = scan_index[10] & (scan_space == SCAN_DEPTH) & ~current_valid &
                 (word_fill == 5'd0) & ~retire_valid & ~(|writeback_valid);

  assign done = running & drained;
  assign more = more_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done) begin
      running <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      more_seen <= 1'b0;
    end else if (start) begin
      more_seen <= 1'b0;
    end else if (retire_fire & (|retire_pointer)) begin
      more_seen <= 1'b1;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(remote_valid & ~active));
  assert property (@(posedge clk) disable iff (!rst_n) !(start & running));
  assert property (@(posedge clk) disable iff (!rst_n) !(last_arrived & last_arriving));

endmodule
