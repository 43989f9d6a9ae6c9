// Second layer: a three-tap convolution over the hidden channels into 20 outputs.
module rxeq_l2 #(
  parameter int HIDDEN = 2
) (
  input  logic                       cclk,
  input  logic                       test_en,
  input  logic                       load_weights,   // stage 4
  input  logic [36*HIDDEN-1:0]       w2_source,      // Booth digits, {neg, two, one} each
  input  logic                       load_offset,    // stage 5
  input  logic [18:0]                offset_source,  // 64 b2 with the row constants and negation bits
  input  logic [2:0][176*HIDDEN-1:0] act,            // stage 5, one copy a tap
  output logic [379:0]               y               // stage 7, y[n] at 19n
);

  localparam int OUTPUTS = 20;
  localparam int GROUP = 3;
  localparam int GROUPS = (OUTPUTS + GROUP - 1) / GROUP;

  // Row k of a tap spans bits 2k to 2k + 9.
  function automatic logic [11:0][18:0] live_rows();
    logic [11:0][18:0] live;
    for (int t = 0; t < 3; t++) begin
      for (int k = 0; k < 4; k++) begin
        live[4*t+k] = 19'h003ff << (2 * k);
      end
    end
    return live;
  endfunction

  // OFFSET COPY
  logic [18:0] offset;

  rxeq_wcopy #(
    .WIDTH (19)
  ) u_offset (
    .clk     (cclk),
    .load    (load_offset),
    .test_en (test_en),
    .d       (offset_source),
    .q       (offset)
  );

  // OUTPUT GROUPS
  // Each group has its own copy of the weight digits, so a digit bit drives
  // about 30 partial-product gates.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [36*HIDDEN-1:0] digit;

    rxeq_wcopy #(
      .WIDTH (36 * HIDDEN)
    ) u_copy (
      .clk     (cclk),
      .load    (load_weights),
      .test_en (test_en),
      .d       (w2_source),
      .q       (digit)
    );

    for (genvar k = 0; k < GROUP; k++) begin : g_output
      if (GROUP * g + k < OUTPUTS) begin : g_used
        localparam int N = GROUP * g + k;

        logic [HIDDEN-1:0][18:0] sum_q;
        logic [HIDDEN-1:0][18:0] carry_q;
        logic [18:0]             total;

        // PARTIAL PRODUCTS
        // One row per Booth digit: the activation or twice it, inverted for a
        // negative digit, with the sign bit inverted in place of extension.
        // The carry-in of each negation and the row constants are in the offset.
        for (genvar h = 0; h < HIDDEN; h++) begin : g_channel
          logic [11:0][18:0] rows;

          always_comb begin
            rows = '0;
            for (int t = 0; t < 3; t++) begin
              for (int r = 0; r < 4; r++) begin
                logic       one;
                logic       two;
                logic       negative;
                logic [9:0] single;
                logic [9:0] double;

                one = digit[12*(3*h+t)+3*r];
                two = digit[12*(3*h+t)+3*r+1];
                negative = digit[12*(3*h+t)+3*r+2];
                single = {{2{act[t][8*(22*h+N+t)+7]}}, act[t][8*(22*h+N+t) +: 8]};
                double = {single[8:0], 1'b0};
                for (int i = 0; i < 10; i++) begin
                  rows[4*t+r][2*r+i] = ((one & single[i]) | (two & double[i])) ^ negative ^ (i == 9);
                end
              end
            end
          end

          rxeq_csa #(
            .ROWS  (12),
            .WIDTH (19),
            .LIVE  (live_rows())
          ) u_csa (
            .clk   (cclk),
            .rows  (rows),
            .sum   (sum_q[h]),
            .carry (carry_q[h])
          );
        end

        // SUM WITH OFFSET
        always_comb begin
          total = offset;
          for (int h = 0; h < HIDDEN; h++) begin
            total = total + sum_q[h] + carry_q[h];
          end
        end

        always_ff @(posedge cclk) begin
          y[19*N +: 19] <= total;
        end
      end
    end
  end

endmodule
