// One window position of the engine: layer-1 recompute, activation and delta.
module rxeq_bp_slot #(
  parameter int HIDDEN = 2
) (
  input  logic                             cclk,
  input  logic [2:0][5:0]                  x_e0,      // x[m-1+t]
  input  logic [2:0][4:0]                  err_e0,    // err[m+1-t]
  input  logic [HIDDEN-1:0][2:0][7:0]      w1,
  input  logic [HIDDEN-1:0][2:0][7:0]      w2,
  input  logic [HIDDEN-1:0][7:0]           b1_e1,
  output logic [HIDDEN-1:0][7:0]           activation,
  output logic [HIDDEN-1:0][13:0]          delta
);

  // PRODUCTS WITH THE WEIGHTS
  logic signed [13:0] layer1_product [HIDDEN][3];
  logic signed [12:0] delta_product [HIDDEN][3];

  always_ff @(posedge cclk) begin
    for (int h = 0; h < HIDDEN; h++) begin
      for (int t = 0; t < 3; t++) begin
        layer1_product[h][t] <= 14'(signed'(w1[h][t])) * 14'(signed'(x_e0[t]));
        delta_product[h][t] <= 13'(signed'(w2[h][t])) * 13'(signed'(err_e0[t]));
      end
    end
  end

  // LAYER 1, ACTIVATION AND DELTA
  logic signed [15:0] sum1 [HIDDEN];
  logic signed [13:0] delta_sum [HIDDEN];
  logic               in_range [HIDDEN];
  logic [7:0]         clipped [HIDDEN];

  always_comb begin
    for (int h = 0; h < HIDDEN; h++) begin
      sum1[h] = 16'(signed'({b1_e1[h], 4'b0000}));
      delta_sum[h] = 14'sd0;
      for (int t = 0; t < 3; t++) begin
        sum1[h] = sum1[h] + 16'(layer1_product[h][t]);
        delta_sum[h] = delta_sum[h] + 14'(delta_product[h][t]);
      end
      in_range[h] = sum1[h][15:11] == {5{sum1[h][15]}};
      clipped[h] = in_range[h] ? sum1[h][11:4] : {sum1[h][15], {7{!sum1[h][15]}}};
    end
  end

  always_ff @(posedge cclk) begin
    for (int h = 0; h < HIDDEN; h++) begin
      activation[h] <= clipped[h];
      delta[h] <= in_range[h] ? delta_sum[h] : 14'sd0;
    end
  end

endmodule
