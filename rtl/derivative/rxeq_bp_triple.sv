// Gradient products of three neighbouring window positions of the engine, summed.
module rxeq_bp_triple #(
  parameter int HIDDEN = 2
) (
  input  logic                             cclk,
  input  logic [2:0][HIDDEN-1:0][7:0]      activation,
  input  logic [2:0][HIDDEN-1:0][13:0]     delta,
  input  logic [4:0][5:0]                  x,         // x[m-1] to x[m+3] of the first position
  input  logic [4:0][4:0]                  err,       // err[m-1] to err[m+3] of the first position
  output logic [HIDDEN-1:0][2:0][13:0]     act_err,   // sum of a[h][m] err[m+1-t]
  output logic [HIDDEN-1:0][2:0][20:0]     delta_x,   // sum of delta[h][m] x[m-1+t]
  output logic [HIDDEN-1:0][15:0]          delta_sum
);

  // Each later position sees every sample one place later.
  always_ff @(posedge cclk) begin
    for (int h = 0; h < HIDDEN; h++) begin
      for (int t = 0; t < 3; t++) begin
        act_err[h][t] <= 14'(signed'(activation[0][h])) * 14'(signed'(err[2-t]))
                       + 14'(signed'(activation[1][h])) * 14'(signed'(err[3-t]))
                       + 14'(signed'(activation[2][h])) * 14'(signed'(err[4-t]));
        delta_x[h][t] <= 21'(signed'(delta[0][h])) * 21'(signed'(x[t]))
                       + 21'(signed'(delta[1][h])) * 21'(signed'(x[t+1]))
                       + 21'(signed'(delta[2][h])) * 21'(signed'(x[t+2]));
      end
      delta_sum[h] <= 16'(signed'(delta[0][h])) + 16'(signed'(delta[1][h])) + 16'(signed'(delta[2][h]));
    end
  end

endmodule
