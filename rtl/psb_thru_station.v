module psb_thru_station (
  input              clk,
  input      [575:0] d,
  output reg [575:0] q
);

  always @(posedge clk)
    q <= d;

endmodule
