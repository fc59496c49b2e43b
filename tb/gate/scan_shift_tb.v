`timescale 1ns/10ps

module scan_shift_tb;

  reg core_clk = 1'b0;
  reg ahb_clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  wire [7:0] plane_valid;
  wire [511:0] plane_data;
  wire [575:0] thru_out;
  wire [31:0] ahb_hrdata;
  wire desc_ready, fb_ready, ahb_hreadyout, ahb_hresp;

  torugart_psb dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .ahb_clk(ahb_clk), .ahb_rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .desc_valid(1'b0), .desc_data(64'd0), .desc_ready(desc_ready),
    .fb_valid(1'b0), .fb_data(64'd0), .fb_ready(fb_ready),
    .plane0_valid(plane_valid[0]), .plane0_data(plane_data[63:0]), .plane0_ready(1'b1),
    .plane1_valid(plane_valid[1]), .plane1_data(plane_data[127:64]), .plane1_ready(1'b1),
    .plane2_valid(plane_valid[2]), .plane2_data(plane_data[191:128]), .plane2_ready(1'b1),
    .plane3_valid(plane_valid[3]), .plane3_data(plane_data[255:192]), .plane3_ready(1'b1),
    .plane4_valid(plane_valid[4]), .plane4_data(plane_data[319:256]), .plane4_ready(1'b1),
    .plane5_valid(plane_valid[5]), .plane5_data(plane_data[383:320]), .plane5_ready(1'b1),
    .plane6_valid(plane_valid[6]), .plane6_data(plane_data[447:384]), .plane6_ready(1'b1),
    .plane7_valid(plane_valid[7]), .plane7_data(plane_data[511:448]), .plane7_ready(1'b1),
    .thru_in(576'd0), .thru_out(thru_out),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // shift clocks, rising at 5 ns in every 10 ns cycle
  always #5 core_clk = ~core_clk;
  always #5 ahb_clk = ~ahb_clk;

  // one xorshift stream per chain, each from its own seed
  reg [31:0] state [0:15];
  integer chain, cycle, cycles, log;
  reg [1023:0] log_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1024;
    if (!$value$plusargs("log=%s", log_name))
      log_name = "scan_shift.log";
    log = $fopen(log_name, "w");
    for (chain = 0; chain < 16; chain = chain + 1)
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ 32'h2545f491;

    // scan_in changes 5 ns before each rising edge, scan_out is read 1 ns before it
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][7];
      end
      #4;
      $fdisplay(log, "%0d %b %b", cycle, scan_in, scan_out);
      #6;
    end
    $fclose(log);
    $finish;
  end

endmodule
