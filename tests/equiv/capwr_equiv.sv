module capwr_equiv (
  input logic        cclk,
  input logic        rst,
  input logic [63:0] cap_data,
  input logic        cap_valid,
  input logic        cap_last,
  input logic        bank_done,
  input logic        rd_en,
  input logic [7:0]  rd_addr,
  input logic [63:0] rdata0,            // bank 0 macro output
  input logic [63:0] rdata1             // bank 1 macro output
);

  // PAIR
  // The miter holds both designs with their macros taken out, so each macro's
  // inputs are compared and its output is shared.
  logic differ;

  miter u_miter (
    .in_cclk      (cclk),
    .in_rst       (rst),
    .in_cap_data  (cap_data),
    .in_cap_valid (cap_valid),
    .in_cap_last  (cap_last),
    .in_bank_done (bank_done),
    .in_rd_en     (rd_en),
    .in_rd_addr   (rd_addr),
    .\in_g_bank[0].u_sram.u_macro.rd_out (rdata0),
    .\in_g_bank[1].u_sram.u_macro.rd_out (rdata1),
    .trigger      (differ)
  );

  // RESET, THEN COMPARE
  // Every register powers up free. The reset in the first cycle clears the
  // control state, and by the fourth cycle every register without a reset
  // has been loaded from it or from the inputs.
  logic [1:0] steps = 2'd0;

  always_ff @(posedge cclk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  always_comb begin
    if (steps == 2'd0) begin
      assume (rst);
    end
    if (steps == 2'd3) begin
      assert (!differ);
    end
  end

endmodule
