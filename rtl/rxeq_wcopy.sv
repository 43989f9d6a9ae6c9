// Clock-gated copy of a weight group, placed beside the multipliers it drives.
module rxeq_wcopy #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             load,
  input  logic             test_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  rxeq_icg u_icg (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    q <= d;
  end

endmodule
