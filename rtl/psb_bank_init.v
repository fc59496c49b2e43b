module psb_bank_init (
  input clk,
  input rst,
  input cfg_valid,
  input [15:0] init_credit,
  input [19:0] quiesce,
  input [7:0] restore_start,
  output reg [7:0] restore_done,
  output reg run,
  output reg fb_accept,
  output reg fb_discard,
  output reg core_ready,
  output reg init_done,
  output [7:0] init_en,
  output [55:0] init_row,
  output [31:0] init_record,
  output [7:0] restoring
);

  localparam WAIT_CONFIG = 2'd0;
  localparam FILL = 2'd1;
  localparam QUIESCE = 2'd2;
  localparam RUN = 2'd3;

  reg [1:0] phase;
  reg [6:0] fill_row;
  reg [19:0] quiet_count;

  // startup sequence
  always @(posedge clk) begin
    if (rst) begin
      phase <= WAIT_CONFIG;
      fill_row <= 7'd0;
      quiet_count <= 20'd0;
    end else begin
      case (phase)
        WAIT_CONFIG: begin
          if (cfg_valid)
            phase <= FILL;
        end
        FILL: begin
          fill_row <= fill_row + 7'd1;
          quiet_count <= 20'd1;
          if (fill_row == 7'd127)
            phase <= (quiesce == 20'd0) ? RUN : QUIESCE;
        end
        QUIESCE: begin
          quiet_count <= quiet_count + 20'd1;
          if (quiet_count >= quiesce)
            phase <= RUN;
        end
        default: begin
          phase <= RUN;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      fb_accept <= 1'b0;
      fb_discard <= 1'b0;
      core_ready <= 1'b0;
      init_done <= 1'b0;
    end else begin
      run <= (phase == RUN) & cfg_valid;
      fb_accept <= phase[1] & cfg_valid;
      fb_discard <= phase == QUIESCE;
      core_ready <= (phase == RUN) & cfg_valid;
      init_done <= phase[1];
    end
  end

  // plane restore
  // the 8 idle cycles after the last row keep the plane out of selection until
  // every read that could have returned a row from before the restore has left
  // the pipeline, since restore writes are not forwarded
  reg [7:0] active;
  reg [63:0] step;
  integer p;

  always @(posedge clk) begin
    if (rst) begin
      active <= 8'd0;
      step <= 64'd0;
      restore_done <= 8'd0;
    end else begin
      for (p = 0; p < 8; p = p + 1) begin
        restore_done[p] <= 1'b0;
        if (restore_start[p]) begin
          active[p] <= 1'b1;
          step[8*p +: 8] <= 8'd0;
        end else if (active[p]) begin
          step[8*p +: 8] <= step[8*p +: 8] + 8'd1;
          if (step[8*p +: 8] == 8'd143) begin
            active[p] <= 1'b0;
            restore_done[p] <= 1'b1;
          end
        end
      end
    end
  end

  // write requests, startup fill on every plane
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_plane
      wire [7:0] count = step[8*g +: 8];
      wire writing = active[g] & (count >= 8'd8) & (count <= 8'd135);
      assign init_en[g] = (phase == FILL) | writing;
      assign init_row[7*g +: 7] = (phase == FILL) ? fill_row : count[6:0];
    end
  endgenerate

  assign init_record = {init_credit, 16'd0};
  assign restoring = active | restore_start;

endmodule
