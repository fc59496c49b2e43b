module psb_health (
  input clk,
  input rst,
  input [7:0] suspect_th,
  input [7:0] drain_th,
  input [4:0] window_log2,
  input [7:0] loss,
  input [7:0] down_notice,
  input [7:0] cmd_up,
  input [7:0] cmd_drain,
  input [7:0] tr_empty,
  input [7:0] restore_done,
  output reg [23:0] state,
  output reg [7:0] drain_start,
  output reg [7:0] restore_start,
  output reg [7:0] plane_up
);

  localparam UP = 3'd0;
  localparam SUSPECT = 3'd1;
  localparam DRAINING = 3'd2;
  localparam DOWN = 3'd3;
  localparam RESTORING = 3'd4;

  // loss window
  reg [30:0] window_count;

  wire [30:0] window_mask = ~(31'h7fffffff << window_log2);
  wire window_end = &(window_count | ~window_mask);

  always @(posedge clk) begin
    if (rst)
      window_count <= 31'd0;
    else
      window_count <= window_count + 31'd1;
  end

  wire [23:0] state_next;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : plane
      reg [7:0] loss_count;
      reg [1:0] empty_run;
      reg [2:0] next;

      wire [2:0] now = state[3 * p +: 3];
      wire live = (now == UP) | (now == SUSPECT);
      wire [8:0] loss_sum = {1'b0, loss_count} + {8'd0, loss[p]};
      wire [7:0] loss_total = loss_sum[8] ? 8'hff : loss_sum[7:0];
      wire over_suspect = (suspect_th != 8'd0) & (loss_total >= suspect_th);
      wire over_drain = (drain_th != 8'd0) & (loss_total >= drain_th);
      wire fail = cmd_drain[p] | down_notice[p] | over_drain;
      wire drained = tr_empty[p] & (empty_run == 2'd3);

      // commands are tested first, so they win over a threshold in the same cycle
      always @* begin
        next = now;
        case (now)
          UP: begin
            if (fail)
              next = DRAINING;
            else if (over_suspect)
              next = SUSPECT;
          end
          SUSPECT: begin
            if (fail)
              next = DRAINING;
            else if (window_end & ~over_suspect)
              next = UP;
          end
          DRAINING: begin
            if (cmd_up[p])
              next = RESTORING;
            else if (drained)
              next = DOWN;
          end
          DOWN: begin
            if (cmd_up[p])
              next = RESTORING;
          end
          RESTORING: begin
            if (restore_done[p])
              next = UP;
          end
          default: next = UP;
        endcase
      end

      assign state_next[3 * p +: 3] = next;

      // losses count only while the plane carries traffic
      always @(posedge clk) begin
        if (rst | window_end | ~live)
          loss_count <= 8'd0;
        else
          loss_count <= loss_total;
      end

      always @(posedge clk) begin
        if (rst | (now != DRAINING) | ~tr_empty[p])
          empty_run <= 2'd0;
        else if (empty_run != 2'd3)
          empty_run <= empty_run + 2'd1;
      end
    end
  endgenerate

  // state and pulses
  integer i;

  always @(posedge clk) begin
    if (rst) begin
      state <= 24'd0;
      drain_start <= 8'd0;
      restore_start <= 8'd0;
      plane_up <= 8'd0;
    end else begin
      state <= state_next;
      for (i = 0; i < 8; i = i + 1) begin
        drain_start[i] <= (state_next[3 * i +: 3] == DRAINING) & (state[3 * i +: 3] != DRAINING);
        restore_start[i] <= (state_next[3 * i +: 3] == RESTORING) & (state[3 * i +: 3] != RESTORING);
        plane_up[i] <= (state_next[3 * i +: 3] == UP) & (state[3 * i +: 3] == RESTORING);
      end
    end
  end

endmodule
