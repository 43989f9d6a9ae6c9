// Weight bank of 64 words of 64 bits on the two-port register file macro.
module rxeq_sram_wt (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // Every write covers the whole word, so the bit mask is tied open.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
