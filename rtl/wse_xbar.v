// Four-by-four crossbar for pointer word reads between the stripes.
module wse_xbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   req_valid,
  input  wire [47:0]  req_addr,
  input  wire [15:0]  req_tag,
  output wire [3:0]   req_credit,
  output wire [3:0]   rsp_valid,
  output wire [15:0]  rsp_tag,
  output wire [255:0] rsp_data,
  output wire [3:0]   remote_req_valid,
  output wire [39:0]  remote_req_addr,
  output wire [7:0]   remote_req_src,
  output wire [15:0]  remote_req_tag,
  input  wire [3:0]   remote_rsp_valid,
  input  wire [255:0] remote_rsp_data,
  input  wire [7:0]   remote_rsp_src,
  input  wire [15:0]  remote_rsp_tag
);

  genvar source;
  genvar target;
  genvar entry;

  // REQUEST QUEUES
  // The queue entries are the input register, written straight from the pins. Six credits keep
  // an initiator within the six entries.
  wire [63:0] request_front;              // 4 x {addr, tag}
  wire [3:0]  request_pending;
  wire [15:0] request_win;                // [4 * target + source]
  wire [3:0]  request_leave;

  generate
    for (source = 0; source < 4; source = source + 1) begin : g_request_queue
      reg [95:0]  entries;                // 6 x {addr, tag}
      reg [2:0]   head;
      reg [2:0]   tail;
      reg [2:0]   fill;
      reg [15:0]  front;

      wire push = req_valid[source];
      wire pop  = request_leave[source];

      for (entry = 0; entry < 6; entry = entry + 1) begin : g_entry
        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            entries[16 * entry +: 16] <= 16'd0;
          end else if (push & (tail == entry)) begin
            entries[16 * entry +: 16] <= {req_addr[12 * source +: 12], req_tag[4 * source +: 4]};
          end
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          head <= 3'd0;
          tail <= 3'd0;
          fill <= 3'd0;
        end else begin
          if (push) begin
            tail <= (tail == 3'd5) ? 3'd0 : tail + 3'd1;
          end
          if (pop) begin
            head <= (head == 3'd5) ? 3'd0 : head + 3'd1;
          end
          fill <= fill + {2'd0, push} - {2'd0, pop};
        end
      end

      always @(*) begin
        case (head)
          3'd0:    front = entries[15:0];
          3'd1:    front = entries[31:16];
          3'd2:    front = entries[47:32];
          3'd3:    front = entries[63:48];
          3'd4:    front = entries[79:64];
          default: front = entries[95:80];
        endcase
      end

      assign request_front[16 * source +: 16] = front;
      assign request_pending[source]          = (fill != 3'd0);
      assign request_leave[source]            = |{request_win[12 + source], request_win[8 + source],
                                                  request_win[4 + source], request_win[source]};

      assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && fill == 3'd6));
    end
  endgenerate

  // TARGET ARBITERS
  generate
    for (target = 0; target < 4; target = target + 1) begin : g_arbiter
      reg  [1:0]  last;                   // source served last
      reg         out_valid;
      reg  [9:0]  out_addr;
      reg  [1:0]  out_src;
      reg  [3:0]  out_tag;
      reg  [3:0]  grant;
      reg  [1:0]  grant_index;
      reg         found;
      integer     step;
      reg  [1:0]  candidate;

      wire [3:0] asking;

      for (entry = 0; entry < 4; entry = entry + 1) begin : g_asking
        assign asking[entry] = request_pending[entry] & (request_front[16 * entry + 14 +: 2] == target);
      end

      // round robin from the source after the last one served
      always @(*) begin
        grant       = 4'd0;
        grant_index = 2'd0;
        found       = 1'b0;
        candidate   = 2'd0;
        for (step = 1; step <= 4; step = step + 1) begin
          candidate = last + step[1:0];
          if (!found && asking[candidate]) begin
            found            = 1'b1;
            grant_index      = candidate;
            grant[candidate] = 1'b1;
          end
        end
      end

      wire [13:0] chosen = request_front[16 * grant_index +: 14];

      assign request_win[4 * target +: 4] = grant;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          last      <= 2'd0;
          out_valid <= 1'b0;
        end else begin
          out_valid <= found;
          if (found) begin
            last <= grant_index;
          end
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_addr <= 10'd0;
          out_src  <= 2'd0;
          out_tag  <= 4'd0;
        end else if (found) begin
          out_addr <= chosen[13:4];
          out_src  <= grant_index;
          out_tag  <= chosen[3:0];
        end
      end

      assign remote_req_valid[target]          = out_valid;
      assign remote_req_addr[10 * target +: 10] = out_addr;
      assign remote_req_src[2 * target +: 2]    = out_src;
      assign remote_req_tag[4 * target +: 4]    = out_tag;
    end
  endgenerate

  // CREDIT RETURN
  reg [3:0] credit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 4'd0;
    end else begin
      credit <= request_leave;
    end
  end

  assign req_credit = credit;

  // RESPONSE INPUT REGISTERS
  reg [3:0]   answer_valid;
  reg [255:0] answer_data;
  reg [7:0]   answer_src;
  reg [15:0]  answer_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 4'd0;
    end else begin
      answer_valid <= remote_rsp_valid;
    end
  end

  generate
    for (target = 0; target < 4; target = target + 1) begin : g_answer
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          answer_data[64 * target +: 64] <= 64'd0;
          answer_src[2 * target +: 2]    <= 2'd0;
          answer_tag[4 * target +: 4]    <= 4'd0;
        end else if (remote_rsp_valid[target]) begin
          answer_data[64 * target +: 64] <= remote_rsp_data[64 * target +: 64];
          answer_src[2 * target +: 2]    <= remote_rsp_src[2 * target +: 2];
          answer_tag[4 * target +: 4]    <= remote_rsp_tag[4 * target +: 4];
        end
      end
    end
  endgenerate

  // RESPONSE OUTPUT REGISTERS
  // An initiator shows only its oldest request to the arbiters, so at most one target grants
  // it in a cycle, and every target answers at the same latency. Answers to one initiator
  // therefore never arrive together, and the output register needs no buffer in front.
  generate
    for (source = 0; source < 4; source = source + 1) begin : g_response
      reg        out_valid;
      reg [3:0]  out_tag;
      reg [63:0] out_data;

      wire [3:0] arriving;

      // a stripe never reads from itself, so its own target never answers it
      for (target = 0; target < 4; target = target + 1) begin : g_arriving
        if (target == source) begin : g_own
          assign arriving[target] = 1'b0;
        end else begin : g_other
          assign arriving[target] = answer_valid[target] & (answer_src[2 * target +: 2] == source);
        end
      end

      wire [3:0]  arriving_tag  = ({4{arriving[0]}} & answer_tag[3:0]) |
                                  ({4{arriving[1]}} & answer_tag[7:4]) |
                                  ({4{arriving[2]}} & answer_tag[11:8]) |
                                  ({4{arriving[3]}} & answer_tag[15:12]);
      wire [63:0] arriving_data = ({64{arriving[0]}} & answer_data[63:0]) |
                                  ({64{arriving[1]}} & answer_data[127:64]) |
                                  ({64{arriving[2]}} & answer_data[191:128]) |
                                  ({64{arriving[3]}} & answer_data[255:192]);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= |arriving;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_tag  <= 4'd0;
          out_data <= 64'd0;
        end else if (|arriving) begin
          out_tag  <= arriving_tag;
          out_data <= arriving_data;
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n) (arriving & (arriving - 4'd1)) == 4'd0);

      assign rsp_valid[source]           = out_valid;
      assign rsp_tag[4 * source +: 4]    = out_tag;
      assign rsp_data[64 * source +: 64] = out_data;
    end
  endgenerate

endmodule
