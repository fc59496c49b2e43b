`timescale 1ns/1ps

module reset_xcheck_tb;

  reg core_clk = 1'b0;
  reg ahb_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ahb_rst_n = 1'b0;
  wire [15:0] scan_out;
  wire [7:0] plane_valid;
  wire [511:0] plane_data;
  wire [575:0] thru_out;
  wire [31:0] ahb_hrdata;
  wire desc_ready, fb_ready, ahb_hreadyout, ahb_hresp;

  torugart_psb dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ahb_clk(ahb_clk), .ahb_rst_n(ahb_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out),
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

  // functional clocks, 1.111 ns and 2 ns, with unrelated phases
  always begin
    #0.556 core_clk = 1'b1;
    #0.555 core_clk = 1'b0;
  end

  initial begin
    #0.3;
    forever #1 ahb_clk = ~ahb_clk;
  end

  // control outputs, core side first
  localparam CONTROLS = 12;
  wire [CONTROLS-1:0] control = {ahb_hresp, ahb_hreadyout, plane_valid, fb_ready, desc_ready};
  reg [8*16-1:0] control_name [0:CONTROLS-1];
  real first_known [0:CONTROLS-1];
  real last_unknown [0:CONTROLS-1];
  real first_failure [0:CONTROLS-1];
  integer failures [0:CONTROLS-1];
  real check_from, reset_ns, run_ns, ready_at;
  integer index, unknown_bits;

  initial begin
    control_name[0] = "desc_ready";
    control_name[1] = "fb_ready";
    for (index = 0; index < 8; index = index + 1)
      control_name[2 + index] = {"plane", "0" + index[7:0], "_valid"};
    control_name[10] = "ahb_hreadyout";
    control_name[11] = "ahb_hresp";
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_known[index] = -1.0;
      last_unknown[index] = -1.0;
      first_failure[index] = -1.0;
      failures[index] = 0;
    end
    ready_at = -1.0;
  end

  task sample(input integer first, input integer last);
    integer bit_index;
    begin
      for (bit_index = first; bit_index <= last; bit_index = bit_index + 1) begin
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          last_unknown[bit_index] = $realtime;
          first_known[bit_index] = -1.0;
          if ($realtime >= check_from) begin
            if (failures[bit_index] == 0)
              first_failure[bit_index] = $realtime;
            failures[bit_index] = failures[bit_index] + 1;
          end
        end else if (first_known[bit_index] < 0.0) begin
          first_known[bit_index] = $realtime;
        end
      end
    end
  endtask

  // outputs are read mid-cycle, on the falling edge of their own clock
  always @(negedge core_clk) begin
    sample(0, 9);
    if (ready_at < 0.0 && desc_ready === 1'b1 && $realtime > reset_ns)
      ready_at = $realtime;
  end

  always @(negedge ahb_clk)
    sample(10, 11);

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 16.0;
    if (!$value$plusargs("check_from_ns=%f", check_from))
      check_from = 16.0;
    if (!$value$plusargs("run_ns=%f", run_ns))
      run_ns = 5000.0;
    #(reset_ns);
    core_rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    #(run_ns);

    for (index = 0; index < CONTROLS; index = index + 1)
      $display("control %0s first_known %.3f last_unknown %.3f failures %0d first_failure %.3f",
        control_name[index], first_known[index], last_unknown[index], failures[index], first_failure[index]);
    $display("ready %.3f", ready_at);
    unknown_bits = 0;
    for (index = 0; index < 512; index = index + 1)
      unknown_bits = unknown_bits + (plane_data[index] !== 1'b0 && plane_data[index] !== 1'b1);
    $display("data plane_data %0d", unknown_bits);
    unknown_bits = 0;
    for (index = 0; index < 32; index = index + 1)
      unknown_bits = unknown_bits + (ahb_hrdata[index] !== 1'b0 && ahb_hrdata[index] !== 1'b1);
    $display("data ahb_hrdata %0d", unknown_bits);
    unknown_bits = 0;
    for (index = 0; index < 576; index = index + 1)
      unknown_bits = unknown_bits + (thru_out[index] !== 1'b0 && thru_out[index] !== 1'b1);
    $display("data thru_out %0d", unknown_bits);
    unknown_bits = 0;
    for (index = 0; index < 16; index = index + 1)
      unknown_bits = unknown_bits + (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1);
    $display("data scan_out %0d", unknown_bits);
    $display("end %.3f", $realtime);
    $finish;
  end

endmodule
