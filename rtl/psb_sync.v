module psb_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] capture;
  reg [WIDTH-1:0] settle;

  always @(posedge clk) begin
    if (rst) begin
      capture <= {WIDTH{1'b0}};
      settle <= {WIDTH{1'b0}};
    end else begin
      capture <= d;
      settle <= capture;
    end
  end

  assign q = settle;

endmodule
