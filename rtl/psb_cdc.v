module psb_cdc (
  input             ahb_clk,
  input             ahb_rst,
  input             core_clk,
  input             core_rst,

  // ahb side
  input      [15:0] ahb_init_credit,
  input      [7:0]  ahb_suspect_th,
  input      [7:0]  ahb_drain_th,
  input      [4:0]  ahb_window_log2,
  input      [1:0]  ahb_ecn_shift,
  input      [19:0] ahb_quiesce,
  input             ahb_cfg_write,
  input             ahb_cmd_start,
  input             ahb_cmd_record,
  input             ahb_cmd_op,
  input      [2:0]  ahb_cmd_plane,
  input      [8:0]  ahb_cmd_conn,
  input      [31:0] ahb_cmd_wdata,
  output            ahb_cmd_busy,
  output            ahb_cmd_read_done,
  output     [31:0] ahb_cmd_rdata,
  output reg [23:0] ahb_plane_state,
  output reg        ahb_core_ready,
  output reg        ahb_quiescing,

  // core side
  output reg        cfg_valid,
  output reg [15:0] cfg_init_credit,
  output reg [7:0]  cfg_suspect_th,
  output reg [7:0]  cfg_drain_th,
  output reg [4:0]  cfg_window_log2,
  output reg [1:0]  cfg_ecn_shift,
  output reg [19:0] cfg_quiesce,
  output reg [7:0]  cmd_up,
  output reg [7:0]  cmd_drain,
  output reg        cmd_valid,
  output reg        cmd_write,
  output reg [2:0]  cmd_plane,
  output reg [8:0]  cmd_conn,
  output reg [31:0] cmd_wdata,
  input             cmd_done,
  input      [31:0] cmd_rdata,
  input      [23:0] plane_state,
  input             core_ready,
  input             quiescing
);

  // crossing resets
  wire core_rst_at_ahb;
  wire ahb_rst_at_core;

  psb_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (ahb_clk),
    .rst (ahb_rst),
    .d   (core_rst),
    .q   (core_rst_at_ahb)
  );

  psb_sync #(.WIDTH(1)) u_ahb_rst_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (ahb_rst),
    .q   (ahb_rst_at_core)
  );

  wire ahb_xrst = ahb_rst | core_rst_at_ahb;
  wire core_xrst = core_rst | ahb_rst_at_core;

  // toggle synchronizers
  reg  cfg_req;
  reg  cfg_ack;
  reg  cmd_req;
  reg  cmd_ack;
  reg  stat_req;
  reg  stat_ack;
  wire cfg_req_sync;
  wire cmd_req_sync;
  wire stat_ack_sync;
  wire cfg_ack_sync;
  wire cmd_ack_sync;
  wire stat_req_sync;

  psb_sync #(.WIDTH(3)) u_core_sync (
    .clk (core_clk),
    .rst (core_xrst),
    .d   ({cfg_req, cmd_req, stat_ack}),
    .q   ({cfg_req_sync, cmd_req_sync, stat_ack_sync})
  );

  psb_sync #(.WIDTH(3)) u_ahb_sync (
    .clk (ahb_clk),
    .rst (ahb_xrst),
    .d   ({cfg_ack, cmd_ack, stat_req}),
    .q   ({cfg_ack_sync, cmd_ack_sync, stat_req_sync})
  );

  // every toggle passes one flop more than the other domain's reset copy, so a toggle cleared by a
  // reset never reaches the far side before that reset does and is not taken as a transfer
  reg cfg_req_seen;
  reg cmd_req_seen;
  reg stat_ack_seen;
  reg cfg_ack_seen;
  reg cmd_ack_seen;
  reg stat_req_seen;

  always @(posedge core_clk) begin
    if (core_xrst) begin
      cfg_req_seen <= 1'b0;
      cmd_req_seen <= 1'b0;
      stat_ack_seen <= 1'b0;
    end else begin
      cfg_req_seen <= cfg_req_sync;
      cmd_req_seen <= cmd_req_sync;
      stat_ack_seen <= stat_ack_sync;
    end
  end

  always @(posedge ahb_clk) begin
    if (ahb_xrst) begin
      cfg_ack_seen <= 1'b0;
      cmd_ack_seen <= 1'b0;
      stat_req_seen <= 1'b0;
    end else begin
      cfg_ack_seen <= cfg_ack_sync;
      cmd_ack_seen <= cmd_ack_sync;
      stat_req_seen <= stat_req_sync;
    end
  end

  // configuration, ahb side
  reg        cfg_pending;
  reg        cfg_load;
  reg [58:0] cfg_held;

  wire cfg_idle = (cfg_req == cfg_ack_seen) & ~cfg_load;
  wire cfg_copy = cfg_pending & cfg_idle;

  always @(posedge ahb_clk) begin
    if (ahb_xrst) begin
      cfg_pending <= 1'b1;
      cfg_load <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      cfg_pending <= ahb_cfg_write | (cfg_pending & ~cfg_copy);
      cfg_load <= cfg_copy;
      if (cfg_load)
        cfg_req <= ~cfg_req;
    end
  end

  // held data has no reset, because a toggle sent just before a reset can still be taken on the
  // far side while the reset travels there and must find its own data
  always @(posedge ahb_clk) begin
    if (cfg_copy && !ahb_xrst)
      cfg_held <= {ahb_init_credit, ahb_suspect_th, ahb_drain_th, ahb_window_log2, ahb_ecn_shift, ahb_quiesce};
  end

  // configuration, core side
  wire cfg_arrived = cfg_req_seen != cfg_ack;

  always @(posedge core_clk) begin
    if (core_xrst) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (cfg_arrived) begin
      cfg_ack <= cfg_req_seen;
      cfg_valid <= 1'b1;
    end
  end

  // the set in use survives an ahb reset, only cfg_valid drops
  always @(posedge core_clk) begin
    if (core_rst) begin
      cfg_init_credit <= 16'd0;
      cfg_suspect_th <= 8'd0;
      cfg_drain_th <= 8'd0;
      cfg_window_log2 <= 5'd0;
      cfg_ecn_shift <= 2'd0;
      cfg_quiesce <= 20'd0;
    end else if (cfg_arrived && !core_xrst) begin
      cfg_init_credit <= cfg_held[58:43];
      cfg_suspect_th <= cfg_held[42:35];
      cfg_drain_th <= cfg_held[34:27];
      cfg_window_log2 <= cfg_held[26:22];
      cfg_ecn_shift <= cfg_held[21:20];
      cfg_quiesce <= cfg_held[19:0];
    end
  end

  // command, ahb side
  reg        cmd_load;
  reg        cmd_outstanding;
  reg        cmd_held_record;
  reg        cmd_held_op;
  reg [2:0]  cmd_held_plane;
  reg [8:0]  cmd_held_conn;
  reg [31:0] cmd_held_wdata;

  wire cmd_returned = cmd_outstanding & (cmd_req == cmd_ack_seen);

  assign ahb_cmd_busy = cmd_load | cmd_outstanding;
  assign ahb_cmd_read_done = cmd_returned & cmd_held_record & ~cmd_held_op;

  always @(posedge ahb_clk) begin
    if (ahb_xrst) begin
      cmd_load <= 1'b0;
      cmd_outstanding <= 1'b0;
      cmd_req <= 1'b0;
    end else begin
      cmd_load <= ahb_cmd_start;
      if (cmd_load)
        cmd_req <= ~cmd_req;
      if (cmd_load)
        cmd_outstanding <= 1'b1;
      else if (cmd_returned)
        cmd_outstanding <= 1'b0;
    end
  end

  always @(posedge ahb_clk) begin
    if (ahb_cmd_start && !ahb_xrst) begin
      cmd_held_record <= ahb_cmd_record;
      cmd_held_op <= ahb_cmd_op;
      cmd_held_plane <= ahb_cmd_plane;
      cmd_held_conn <= ahb_cmd_conn;
      cmd_held_wdata <= ahb_cmd_wdata;
    end
  end

  // command, core side
  reg        cmd_active;
  reg        cmd_issue;
  reg        cmd_finish;
  reg        cmd_record;
  reg [31:0] cmd_result;

  // A record command that the feedback unit has queued runs to its cmd_done even when an AHB reset
  // clears the crossing, since only the core reset empties that queue. cmd_queued follows it
  // under the core reset alone, and a new command waits here until it has returned, so that a
  // stale cmd_done is never taken for the new command's.
  reg        cmd_queued;

  wire cmd_arrived = (cmd_req_seen != cmd_ack) & ~cmd_active & ~cmd_finish & ~cmd_queued;
  wire cmd_record_done = cmd_active & cmd_record & ~cmd_issue & cmd_done;

  assign ahb_cmd_rdata = cmd_result;

  always @(posedge core_clk) begin
    if (core_xrst) begin
      cmd_ack <= 1'b0;
      cmd_active <= 1'b0;
      cmd_issue <= 1'b0;
      cmd_finish <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_up <= 8'd0;
      cmd_drain <= 8'd0;
    end else begin
      cmd_issue <= cmd_arrived;
      cmd_valid <= cmd_issue & cmd_record;
      cmd_up <= (cmd_issue & ~cmd_record & ~cmd_write) ? (8'd1 << cmd_plane) : 8'd0;
      cmd_drain <= (cmd_issue & ~cmd_record & cmd_write) ? (8'd1 << cmd_plane) : 8'd0;
      cmd_finish <= (cmd_issue & ~cmd_record) | cmd_record_done;
      if (cmd_arrived)
        cmd_active <= 1'b1;
      else if (cmd_finish)
        cmd_active <= 1'b0;
      if (cmd_finish)
        cmd_ack <= ~cmd_ack;
    end
  end

  // set with the rising edge of cmd_valid, on which the feedback unit takes the command
  always @(posedge core_clk) begin
    if (core_rst)
      cmd_queued <= 1'b0;
    else if (cmd_issue & cmd_record & ~ahb_rst_at_core)
      cmd_queued <= 1'b1;
    else if (cmd_done)
      cmd_queued <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_xrst) begin
      cmd_record <= 1'b0;
      cmd_write <= 1'b0;
      cmd_plane <= 3'd0;
      cmd_conn <= 9'd0;
      cmd_wdata <= 32'd0;
    end else if (cmd_arrived) begin
      cmd_record <= cmd_held_record;
      cmd_write <= cmd_held_op;
      cmd_plane <= cmd_held_plane;
      cmd_conn <= cmd_held_conn;
      cmd_wdata <= cmd_held_wdata;
    end
  end

  always @(posedge core_clk) begin
    if (cmd_record_done && !core_xrst)
      cmd_result <= cmd_rdata;
  end

  // status, core side
  reg        stat_load;
  reg [25:0] stat_held;

  wire stat_copy = (stat_req == stat_ack_seen) & ~stat_load;

  always @(posedge core_clk) begin
    if (core_xrst) begin
      stat_load <= 1'b0;
      stat_req <= 1'b0;
    end else begin
      stat_load <= stat_copy;
      if (stat_load)
        stat_req <= ~stat_req;
    end
  end

  always @(posedge core_clk) begin
    if (stat_copy && !core_xrst)
      stat_held <= {plane_state, core_ready & cfg_valid, quiescing & cfg_valid};
  end

  // status, ahb side
  always @(posedge ahb_clk) begin
    if (ahb_xrst) begin
      stat_ack <= 1'b0;
      ahb_plane_state <= {8{3'd3}};
      ahb_core_ready <= 1'b0;
      ahb_quiescing <= 1'b0;
    end else if (stat_req_seen != stat_ack) begin
      stat_ack <= stat_req_seen;
      ahb_plane_state <= stat_held[25:2];
      ahb_core_ready <= stat_held[1];
      ahb_quiescing <= stat_held[0];
    end
  end

endmodule
