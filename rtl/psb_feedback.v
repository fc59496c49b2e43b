module psb_feedback (
  input clk,
  input rst,
  input accept,
  input discard,
  input issue_enable,
  input fb_valid,
  input [63:0] fb_data,
  output reg fb_ready,
  output reg mark_valid,
  output reg [2:0] mark_plane,
  output reg [8:0] mark_tag,
  output reg [23:0] mark_map,
  output reg [7:0] loss,
  output reg [7:0] down_notice,
  input [71:0] tr_tail,
  input [71:0] tr_floor,
  input [7:0] tr_floor_active,
  input insert_valid,
  input [2:0] insert_plane,
  input [23:0] plane_state,
  input [7:0] restoring,
  output reg skip,
  input cmd_valid,
  input cmd_write,
  input [2:0] cmd_plane,
  input [8:0] cmd_conn,
  input [31:0] cmd_wdata,
  output reg cmd_done,
  output reg [31:0] cmd_rdata,
  input i_valid,
  input i_macro,
  input [6:0] i_row,
  output reg lane_valid,
  output reg [2:0] lane_kind,
  output reg [2:0] lane_plane,
  output reg [8:0] lane_conn,
  output reg lane_macro,
  output reg lane_shared,
  output reg [31:0] lane_data,
  input result_valid,
  input [31:0] result
);

  localparam KIND_ACK = 3'd0;
  localparam KIND_LOSS = 3'd3;
  localparam KIND_READ = 3'd4;
  localparam KIND_WRITE = 3'd5;

  integer e;
  integer j;

  // acceptance, marks and health pulses
  wire take = fb_valid & fb_ready & ~discard;
  wire [2:0] fb_type = fb_data[63:61];
  wire [2:0] fb_plane = fb_data[60:58];
  wire [7:0] fb_plane_bit = 8'd1 << fb_plane;

  reg event_valid;
  reg [1:0] event_type;
  reg [2:0] event_plane;
  reg [7:0] event_plane_bit;
  reg [8:0] event_conn;
  reg [8:0] event_tag;
  reg [15:0] event_credit;
  reg event_credit_given;

  always @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
      loss <= 8'd0;
      down_notice <= 8'd0;
      event_valid <= 1'b0;
    end else begin
      mark_valid <= take & ((fb_type == KIND_ACK) | (fb_type == KIND_LOSS));
      loss <= (take & (fb_type == KIND_LOSS)) ? fb_plane_bit : 8'd0;
      down_notice <= (take & (fb_type == 3'd4)) ? fb_plane_bit : 8'd0;
      event_valid <= take & ~fb_type[2];
    end
  end

  always @(posedge clk) begin
    mark_plane <= fb_plane;
    mark_tag <= fb_data[48:40];
    mark_map <= (fb_type == KIND_LOSS) ? 24'd1 : fb_data[39:16];
  end

  // the event fields load on an accepted event only. they then stay apart from the mark
  // registers, which would otherwise absorb them and pull the credit rule's plane select
  // and tag towards the trackers.
  always @(posedge clk) begin
    if (take) begin
      event_type <= fb_type[1:0];
      event_plane <= fb_plane;
      event_plane_bit <= fb_plane_bit;
      event_conn <= fb_data[57:49];
      event_tag <= fb_data[48:40];
      event_credit <= fb_data[15:0];
      event_credit_given <= fb_data[15:0] != 16'd0;
    end
  end

  // tracker floors and tails
  // they are registered beside the queue, because the trackers sit in the plane columns
  // across the die. a tail steps at the edge after its tracker takes an insert, so the copy
  // adds that step and holds the tail of the current cycle. the floor ends with the step that
  // brings the tail back to it. a floor that moves at a restore start is a cycle late, but
  // the plane is restoring then and the rule refuses credit for it anyway.
  reg insert_seen;
  reg [2:0] insert_seen_plane;
  reg [71:0] near_tail;
  reg [71:0] near_floor;
  reg [7:0] near_floor_active;

  always @(posedge clk) begin
    if (rst)
      insert_seen <= 1'b0;
    else
      insert_seen <= insert_valid;
  end

  always @(posedge clk) begin
    insert_seen_plane <= insert_plane;
  end

  wire [7:0] tail_step = insert_seen ? 8'd1 << insert_seen_plane : 8'd0;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : near
      wire [8:0] tail_next = tr_tail[9*p +: 9] + {8'd0, tail_step[p]};

      always @(posedge clk) begin
        near_tail[9*p +: 9] <= tail_next;
        near_floor[9*p +: 9] <= tr_floor[9*p +: 9];
        near_floor_active[p] <= tr_floor_active[p] & ~(tail_step[p] & (tail_next == tr_floor[9*p +: 9]));
      end
    end
  endgenerate

  // credit rule
  // the event's plane selects with a one-hot copy, which spreads the select's load
  reg [8:0] floor;
  reg [8:0] tail;
  reg floor_active;
  reg event_plane_live;

  always @(*) begin
    floor = 9'd0;
    tail = 9'd0;
    floor_active = 1'b0;
    event_plane_live = 1'b0;
    for (e = 0; e < 8; e = e + 1) begin
      if (event_plane_bit[e]) begin
        floor = floor | near_floor[9*e +: 9];
        tail = tail | near_tail[9*e +: 9];
        floor_active = floor_active | near_floor_active[e];
        event_plane_live = event_plane_live | (plane_state[3*e + 1 +: 2] == 2'd0);
      end
    end
  end

  // the tag lies between floor and tail, on either side of the wrap, so three compares in
  // parallel replace a subtract in front of a compare
  wire above_floor = event_tag >= floor;
  wire below_tail = event_tag < tail;
  wire wrapped = tail < floor;
  wire in_window = ~floor_active | (wrapped ? (above_floor | below_tail) : (above_floor & below_tail));
  wire credit_allowed = event_plane_live & in_window;
  wire event_is_ack = event_type == KIND_ACK[1:0];
  wire event_is_loss = event_type == KIND_LOSS[1:0];
  wire event_enqueue = event_valid & event_plane_live & (~event_is_ack | (credit_allowed & event_credit_given));
  wire event_refused = (event_is_ack | event_is_loss) & ~credit_allowed;

  // record command capture
  reg cmd_seen;
  reg cmd_pending;
  reg cmd_pending_write;
  reg [2:0] cmd_pending_plane;
  reg [8:0] cmd_pending_conn;
  reg [31:0] cmd_pending_wdata;

  // queue state
  reg [7:0] valid;
  reg [2:0] kind [0:7];
  reg [2:0] plane [0:7];
  reg [8:0] conn [0:7];
  reg [7:0] macro;
  reg [31:0] data [0:7];
  reg [7:0] refused;
  reg [4:0] waited [0:7];
  reg [63:0] older;

  // plane state for the issue
  // drop and hold take last cycle's plane state, because the state registers sit in
  // the health unit and the restore counters across the die. an entry that issues in
  // the first cycle of a drain or a restore therefore behaves as if it had issued a
  // cycle earlier, and its write still lands before the restore writes its row.
  reg [7:0] plane_down;
  reg [7:0] plane_restoring;

  always @(posedge clk) begin
    for (e = 0; e < 8; e = e + 1)
      plane_down[e] <= plane_state[3*e + 1 +: 2] != 2'd0;
    plane_restoring <= restoring;
  end

  // issue, oldest entry that can go
  reg [7:0] go;
  reg [7:0] drop;
  reg [7:0] blocked;
  reg [7:0] shares;

  always @(*) begin
    for (e = 0; e < 8; e = e + 1) begin
      drop[e] = ~kind[e][2] & plane_down[plane[e]];
      blocked[e] = kind[e][2] & plane_restoring[plane[e]];
      shares[e] = i_valid & (macro[e] == i_macro) & (conn[e][7:1] == i_row);
      go[e] = valid[e] & issue_enable & (drop[e] | (~blocked[e] & (~i_valid | (macro[e] != i_macro) | shares[e])));
    end
  end

  reg [7:0] pick;
  reg [7:0] lane_pick;

  always @(*) begin
    for (e = 0; e < 8; e = e + 1) begin
      pick[e] = go[e];
      for (j = 0; j < 8; j = j + 1) begin
        if (go[j] & older[8*j + e])
          pick[e] = 1'b0;
      end
    end
  end

  reg [2:0] pick_plane;
  reg [8:0] pick_conn;
  reg pick_macro;
  reg pick_drop;
  reg pick_shares;

  always @(*) begin
    pick_plane = 3'd0;
    pick_conn = 9'd0;
    pick_macro = 1'b0;
    pick_drop = 1'b0;
    pick_shares = 1'b0;
    for (e = 0; e < 8; e = e + 1) begin
      if (pick[e]) begin
        pick_plane = pick_plane | plane[e];
        pick_conn = pick_conn | conn[e];
        pick_macro = pick_macro | macro[e];
        pick_drop = pick_drop | drop[e];
        pick_shares = pick_shares | shares[e];
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      lane_valid <= 1'b0;
    else
      lane_valid <= (pick != 8'd0) & ~pick_drop;
  end

  always @(posedge clk) begin
    lane_pick <= pick;
    lane_plane <= pick_plane;
    lane_conn <= pick_conn;
    lane_macro <= pick_macro;
    lane_shared <= pick_shares;
  end

  // kind and data are muxed a cycle after the pick, since the selection registers them
  // before use. an issued entry is not loaded again until the cycle after it frees.
  // credit that the rule refused is cleared here and not when the entry loads.
  always @(*) begin
    lane_kind = 3'd0;
    lane_data = 32'd0;
    for (e = 0; e < 8; e = e + 1) begin
      if (lane_pick[e]) begin
        lane_kind = lane_kind | kind[e];
        lane_data = lane_data | {data[e][31:16], refused[e] ? 16'd0 : data[e][15:0]};
      end
    end
  end

  // allocation of up to two free slots
  reg [7:0] free_first;
  reg [7:0] free_second;
  reg found_first;
  reg found_second;

  always @(*) begin
    free_first = 8'd0;
    free_second = 8'd0;
    found_first = 1'b0;
    found_second = 1'b0;
    for (e = 0; e < 8; e = e + 1) begin
      if (~valid[e] & found_first & ~found_second) begin
        free_second[e] = 1'b1;
        found_second = 1'b1;
      end
      if (~valid[e] & ~found_first) begin
        free_first[e] = 1'b1;
        found_first = 1'b1;
      end
    end
  end

  // the first free slot takes the event and the second the command, whether the event
  // enqueues or not, so the field selects do not wait for the credit rule
  wire cmd_enqueue = cmd_pending & found_second;
  wire [7:0] event_slot = event_enqueue ? free_first : 8'd0;
  wire [7:0] cmd_slot = cmd_enqueue ? free_second : 8'd0;
  wire [7:0] valid_next = (valid & ~pick) | event_slot | cmd_slot;

  // free entries are loaded every cycle, so the enables depend on valid alone.
  // a free entry that is not allocated holds nothing, and its row of older is not read.
  always @(posedge clk) begin
    if (rst) begin
      valid <= 8'd0;
      older <= 64'd0;
    end else begin
      valid <= valid_next;
      for (e = 0; e < 8; e = e + 1) begin
        for (j = 0; j < 8; j = j + 1) begin
          if (~valid[e])
            older[8*e + j] <= free_first[e] & cmd_slot[j];
          else if (~valid[j])
            older[8*e + j] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < 8; e = e + 1) begin
      if (~valid[e]) begin
        if (free_first[e]) begin
          kind[e] <= {1'b0, event_type};
          plane[e] <= event_plane;
          conn[e] <= event_conn;
          macro[e] <= ^event_conn;
          data[e] <= {16'd0, event_credit};
          refused[e] <= event_refused;
        end else begin
          kind[e] <= cmd_pending_write ? KIND_WRITE : KIND_READ;
          plane[e] <= cmd_pending_plane;
          conn[e] <= cmd_pending_conn;
          macro[e] <= ^cmd_pending_conn;
          data[e] <= cmd_pending_wdata;
          refused[e] <= 1'b0;
        end
      end
    end
  end

  // wait bound and intake skip
  reg [7:0] overdue;

  always @(*) begin
    for (e = 0; e < 8; e = e + 1)
      overdue[e] = valid[e] & waited[e][4] & ~blocked[e] & ~pick[e];
  end

  // macro out of reach
  // a macro is reached only when the next read takes the other one. an idle read does not
  // count, so that the cycles emptied by skips keep the worst case as it was.
  wire [1:0] unreachable = {~(i_valid & ~i_macro), ~(i_valid & i_macro)};
  reg [1:0] unreachable_last;
  reg [1:0] unreachable_before;

  always @(posedge clk) begin
    unreachable_last <= unreachable;
    unreachable_before <= unreachable_last;
  end

  wire [1:0] starved = unreachable & unreachable_last & unreachable_before;

  // an entry counts only the cycles that end a run of three in which its macro was out of
  // reach. a short run between reachable cycles is only queueing behind older entries of
  // that macro, and each reachable cycle serves the entry or an older one.
  always @(posedge clk) begin
    for (e = 0; e < 8; e = e + 1) begin
      if (~valid[e])
        waited[e] <= 5'd0;
      else if (~blocked[e] & ~waited[e][4] & starved[macro[e]])
        waited[e] <= waited[e] + 5'd1;
    end
  end

  // no back-to-back skips, the entry behind the first one issues in the cycle
  // that it empties
  always @(posedge clk) begin
    if (rst)
      skip <= 1'b0;
    else
      skip <= ~skip & (overdue != 8'd0);
  end

  // a command is taken on the rising edge of cmd_valid, so a request held
  // until cmd_done is queued once
  always @(posedge clk) begin
    if (rst) begin
      cmd_seen <= 1'b0;
      cmd_pending <= 1'b0;
    end else begin
      cmd_seen <= cmd_valid;
      if (cmd_valid & ~cmd_seen)
        cmd_pending <= 1'b1;
      else if (cmd_enqueue)
        cmd_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cmd_valid & ~cmd_seen) begin
      cmd_pending_write <= cmd_write;
      cmd_pending_plane <= cmd_plane;
      cmd_pending_conn <= cmd_conn;
      cmd_pending_wdata <= cmd_wdata;
    end
  end

  always @(posedge clk) begin
    if (rst)
      cmd_done <= 1'b0;
    else
      cmd_done <= result_valid;
  end

  always @(posedge clk) begin
    if (result_valid)
      cmd_rdata <= result;
  end

  // ready keeps two slots free for the next event and a command
  // the occupancy is worked out for both outcomes of the credit rule and of the
  // issue, and those two late signals only pick the answer
  reg [3:0] filled;

  always @(*) begin
    filled = 4'd0;
    for (e = 0; e < 8; e = e + 1)
      filled = filled + {3'd0, valid[e]};
  end

  wire issue = go != 8'd0;
  wire event_next = take & ~fb_type[2];
  wire cmd_new = cmd_valid & ~cmd_seen;
  wire [3:0] arrive_quiet = {3'd0, cmd_enqueue} + {3'd0, (cmd_pending & ~cmd_enqueue) | cmd_new};
  wire [3:0] arrive_busy = {3'd0, found_first} + arrive_quiet;
  wire [3:0] stay = filled + {3'd0, event_next};
  wire [3:0] occupancy_quiet = stay + arrive_quiet;
  wire [3:0] occupancy_busy = stay + arrive_busy;
  wire [3:0] room = {occupancy_busy <= 4'd6, occupancy_busy <= 4'd7, occupancy_quiet <= 4'd6, occupancy_quiet <= 4'd7};

  always @(posedge clk) begin
    if (rst)
      fb_ready <= 1'b0;
    else
      fb_ready <= accept & (discard | room[{event_enqueue, ~issue}]);
  end

endmodule
