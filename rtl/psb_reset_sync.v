module psb_reset_sync (
  input  clk,
  input  rst_n_pin,
  input  test_mode,
  output rst
);

  wire rst_synced;

  // the pin is sampled by plain flops because asap7 scan flops have no asynchronous reset
  psb_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n_pin),
    .q   (rst_synced)
  );

  assign rst = test_mode ? ~rst_n_pin : rst_synced;

endmodule
