module psb_sram_2p_128x64 (
  input         clk,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input  [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
