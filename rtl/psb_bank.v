module psb_bank (
  input clk,
  input read_valid,
  input read_macro,
  input [6:0] read_row,
  input read_half,
  input lane_read,
  input lane_macro,
  input [6:0] lane_row,
  input lane_half,
  output reg [27:0] gather,
  output [31:0] lane_record,
  input debit_en,
  input debit_macro,
  input [6:0] debit_row,
  input debit_half,
  input [15:0] debit_credit,
  input update_en,
  input update_macro,
  input [6:0] update_row,
  input update_half,
  input [3:0] update_fields,
  input [31:0] update_record,
  input init_en,
  input [6:0] init_row,
  input [31:0] init_record
);

  wire [63:0] rdata [0:1];

  // read port of each macro
  reg [1:0] ren;
  reg [6:0] raddr [0:1];
  integer m;

  always @(*) begin
    for (m = 0; m < 2; m = m + 1) begin
      ren[m] = (read_valid & (read_macro == m[0])) | (lane_read & (lane_macro == m[0]));
      raddr[m] = (read_valid & (read_macro == m[0])) ? read_row : lane_row;
    end
  end

  // data stage selects
  reg d_read_valid;
  reg d_read_macro;
  reg d_read_half;
  reg d_lane_read;
  reg d_lane_macro;
  reg d_lane_half;

  always @(posedge clk) begin
    d_read_valid <= read_valid;
    d_lane_read <= lane_read;
  end

  // Kept so that each bank has its own copies next to its record multiplexers.
  // Unkept, synthesis merges the eight banks' copies into one register that
  // drives every bank, the lane half select also with the selection's ld_conn[0]
  // and the read selects with its d_desc[46] and d_macro, which are then taken
  // from one bank's copy.
  (* keep *)
  always @(posedge clk) begin
    d_read_macro <= read_macro;
    d_read_half <= read_half;
    d_lane_macro <= lane_macro;
    d_lane_half <= lane_half;
  end

  // gather station
  // the loss count is not needed for selection
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] read_row_data = d_read_macro ? rdata[1] : rdata[0];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [27:0] read_view = d_read_half ? read_row_data[63:36] : read_row_data[31:4];

  always @(posedge clk) begin
    if (d_read_valid)
      gather <= read_view;
  end

  wire [63:0] lane_row_data = d_lane_macro ? rdata[1] : rdata[0];
  wire [31:0] lane_half_data = d_lane_half ? lane_row_data[63:32] : lane_row_data[31:0];

  assign lane_record = d_lane_read ? lane_half_data : 32'd0;

  // write port of each macro
  // restore writes need no arbitration, because a restoring plane is neither
  // selected nor given feedback
  wire [31:0] update_mask = {{16{update_fields[3]}}, {8{update_fields[2]}}, {4{update_fields[1]}}, {4{update_fields[0]}}};
  wire [63:0] debit_wmask = debit_half ? {16'hffff, 48'd0} : {32'd0, 16'hffff, 16'd0};
  wire [63:0] debit_wdata = {debit_credit, 16'd0, debit_credit, 16'd0};
  wire [63:0] update_wmask = update_half ? {update_mask, 32'd0} : {32'd0, update_mask};
  wire [63:0] update_wdata = {update_record, update_record};

  reg [1:0] wen;
  reg [6:0] waddr [0:1];
  reg [63:0] wdata [0:1];
  reg [63:0] wmask [0:1];
  reg debit_hit;
  reg update_hit;

  always @(*) begin
    for (m = 0; m < 2; m = m + 1) begin
      debit_hit = debit_en & (debit_macro == m[0]);
      update_hit = update_en & (update_macro == m[0]);
      wen[m] = debit_hit | update_hit | init_en;
      if (init_en)
        waddr[m] = init_row;
      else if (debit_hit)
        waddr[m] = debit_row;
      else
        waddr[m] = update_row;
      if (init_en)
        wmask[m] = {64{1'b1}};
      else
        wmask[m] = ({64{debit_hit}} & debit_wmask) | ({64{update_hit}} & update_wmask);
      if (init_en)
        wdata[m] = {init_record, init_record};
      else
        wdata[m] = ({64{debit_hit}} & debit_wmask & debit_wdata) | ({64{update_hit}} & update_wmask & update_wdata);
    end
  end

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : g_macro
      psb_sram_2p_128x64 u_sram (
        .clk   (clk),
        .ren   (ren[g]),
        .raddr (raddr[g]),
        .rdata (rdata[g]),
        .wen   (wen[g]),
        .waddr (waddr[g]),
        .wdata (wdata[g]),
        .wmask (wmask[g])
      );
    end
  endgenerate

endmodule
