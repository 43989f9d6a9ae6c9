// First layer: a three-tap convolution of the window into clipped-linear hidden channels.
module rxeq_l1 #(
  parameter int HIDDEN = 2
) (
  input  logic                       cclk,
  input  logic                       test_en,
  input  logic                       load,           // stage 2
  input  logic [36*HIDDEN-1:0]       w1_source,      // Booth digits, {neg, two, one} each
  input  logic [16*HIDDEN-1:0]       offset_source,  // 16 b1 with the row constants and negation bits
  input  logic [HIDDEN-1:0][143:0]   window,         // stage 3, one copy a channel
  output logic [2:0][176*HIDDEN-1:0] act             // stage 5, a[h][m] at 8 (22h + m + 1), one copy a tap
);

  localparam int POSITIONS = 22;
  localparam int GROUP = 4;
  localparam int GROUPS = (POSITIONS + GROUP - 1) / GROUP;

  // Row k of a tap spans bits 2k to 2k + 7, and the offset row all bits.
  function automatic logic [12:0][15:0] live_rows();
    logic [12:0][15:0] live;
    for (int t = 0; t < 3; t++) begin
      for (int k = 0; k < 4; k++) begin
        live[4*t+k] = 16'h00ff << (2 * k);
      end
    end
    live[12] = 16'hffff;
    return live;
  endfunction

  // OFFSET COPY
  logic [16*HIDDEN-1:0] offset;

  rxeq_wcopy #(
    .WIDTH (16 * HIDDEN)
  ) u_offset (
    .clk     (cclk),
    .load    (load),
    .test_en (test_en),
    .d       (offset_source),
    .q       (offset)
  );

  // POSITION GROUPS
  // Each group has its own copy of the weight digits, so a digit bit drives
  // about 32 partial-product gates.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [36*HIDDEN-1:0] digit;

    rxeq_wcopy #(
      .WIDTH (36 * HIDDEN)
    ) u_copy (
      .clk     (cclk),
      .load    (load),
      .test_en (test_en),
      .d       (w1_source),
      .q       (digit)
    );

    for (genvar k = 0; k < GROUP; k++) begin : g_position
      if (GROUP * g + k < POSITIONS) begin : g_used
        localparam int I = GROUP * g + k;

        for (genvar h = 0; h < HIDDEN; h++) begin : g_channel
          logic [12:0][15:0] rows;
          logic [15:0]       sum_q;
          logic [15:0]       carry_q;
          // verilator lint_off UNUSEDSIGNAL
          logic [15:0]       total;        // s1, whose four low bits only carry
          // verilator lint_on UNUSEDSIGNAL
          logic [7:0]        value [3];

          // PARTIAL PRODUCTS
          // One row per Booth digit: the sample or twice it, inverted for a
          // negative digit, with the sign bit inverted in place of extension.
          // The carry-in of each negation and the row constants are in the offset.
          always_comb begin
            rows = '0;
            for (int t = 0; t < 3; t++) begin
              for (int r = 0; r < 4; r++) begin
                logic       one;
                logic       two;
                logic       negative;
                logic [7:0] single;
                logic [7:0] double;

                one = digit[12*(3*h+t)+3*r];
                two = digit[12*(3*h+t)+3*r+1];
                negative = digit[12*(3*h+t)+3*r+2];
                single = {{2{window[h][6*(I+t)+5]}}, window[h][6*(I+t) +: 6]};
                double = {single[6:0], 1'b0};
                for (int i = 0; i < 8; i++) begin
                  rows[4*t+r][2*r+i] = ((one & single[i]) | (two & double[i])) ^ negative ^ (i == 7);
                end
              end
            end
            rows[12] = offset[16*h +: 16];
          end

          rxeq_csa #(
            .ROWS  (13),
            .WIDTH (16),
            .LIVE  (live_rows())
          ) u_csa (
            .clk   (cclk),
            .rows  (rows),
            .sum   (sum_q),
            .carry (carry_q)
          );

          // ACTIVATION
          // The value is registered once for each tap of layer 2, so every copy
          // drives the partial products of a single multiplier.
          assign total = sum_q + carry_q;

          always_ff @(posedge cclk) begin
            for (int t = 0; t < 3; t++) begin
              if (total[15:11] == 5'b00000 || total[15:11] == 5'b11111) begin
                value[t] <= total[11:4];
              end else if (total[15]) begin
                value[t] <= 8'h80;
              end else begin
                value[t] <= 8'h7f;
              end
            end
          end

          for (genvar t = 0; t < 3; t++) begin : g_tap
            assign act[t][8*(POSITIONS*h+I) +: 8] = value[t];
          end
        end
      end
    end
  end

endmodule
