// Carry-save adder tree that reduces rows to a registered sum and carry word.
module rxeq_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16,
  parameter logic [ROWS-1:0][WIDTH-1:0] LIVE = '1   // bits of each row that can be one
) (
  input  logic                       clk,
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level turns every three rows into two, so n rows become n - n / 3.
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  // Bits of the sum and carry words that can be one, traced through the same
  // tree, so that no register is built for a bit that is always zero.
  function automatic logic [1:0][WIDTH-1:0] live_out();
    logic [ROWS-1:0][WIDTH-1:0] live;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int count;
    int groups;
    live = LIVE;
    count = ROWS;
    while (count > 2) begin
      groups = count / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = live[3*g] | live[3*g+1] | live[3*g+2];
        next[2*g+1] = ((live[3*g] & live[3*g+1]) | (live[3*g] & live[3*g+2]) | (live[3*g+1] & live[3*g+2])) << 1;
      end
      for (int k = 3 * groups; k < count; k++) begin
        next[k-groups] = live[k];
      end
      live = next;
      count = count - groups;
    end
    return {live[1], live[0]};
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [1:0][WIDTH-1:0] OUT_LIVE = live_out();

  // TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (l == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int BEFORE = rows_after(l - 1);
      localparam int GROUPS = BEFORE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        // verilator lint_off UNUSEDSIGNAL
        logic [WIDTH-1:0] majority;     // the top carry leaves the word
        // verilator lint_on UNUSEDSIGNAL

        assign a = g_level[l-1].row[3*g];
        assign b = g_level[l-1].row[3*g+1];
        assign c = g_level[l-1].row[3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar k = 3 * GROUPS; k < BEFORE; k++) begin : g_pass
        assign row[k-GROUPS] = g_level[l-1].row[k];
      end
    end
  end

  // OUTPUT REGISTERS
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (OUT_LIVE[0][i]) begin : g_sum
      always_ff @(posedge clk) begin
        sum[i] <= g_level[LEVELS].row[0][i];
      end
    end else begin : g_sum_zero
      assign sum[i] = 1'b0;
    end

    if (OUT_LIVE[1][i]) begin : g_carry
      always_ff @(posedge clk) begin
        carry[i] <= g_level[LEVELS].row[1][i];
      end
    end else begin : g_carry_zero
      assign carry[i] = 1'b0;
    end
  end

endmodule
