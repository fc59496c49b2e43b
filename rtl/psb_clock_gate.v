module psb_clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!clk)
      enable_latch = en | test_en;
  end
  /* verilator lint_on LATCH */

  assign gclk = clk & enable_latch;

endmodule
