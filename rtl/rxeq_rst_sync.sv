// Reset synchronizer with asynchronous assertion and synchronous release.
module rxeq_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The tester drives every reset directly in scan shift. The port is only
  // added to the output in test mode: its clear holds stage 1 low while it is
  // low, so this matches a select, and in func mode the port has no timing path
  // past the flops.
  assign rst_n_sync = stage[1] || (test_mode && arst_n);

endmodule
