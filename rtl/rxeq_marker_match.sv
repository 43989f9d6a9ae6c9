// Count of the symbols in a window that differ from the alignment marker, up to three.
module rxeq_marker_match #(
  parameter int FIRST = 0,              // marker symbol facing window symbol 0
  parameter int SYMBOLS = 20
) (
  input  logic [2*SYMBOLS-1:0] window,
  output logic [2:0]           errors   // bit k set for more than k errors
);

  localparam logic [39:0] MARKER = 40'h9C960F6933;
  localparam int LEVELS = $clog2(SYMBOLS);

  // Counts stay thermometer codes, saturating at three, so that every tree
  // level is a single and-or stage.
  function automatic logic [2:0] combine(logic [2:0] a, logic [2:0] b);
    return {a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]),
            a[1] | b[1] | (a[0] & b[0]),
            a[0] | b[0]};
  endfunction

  // COUNT TREE
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int WIDTH = ((SYMBOLS - 1) >> l) + 1;

    logic [WIDTH-1:0][2:0] count;

    if (l == 0) begin : g_compare
      for (genvar i = 0; i < SYMBOLS; i++) begin : g_symbol
        assign count[i] = {2'b00, window[2*i +: 2] != MARKER[2*(FIRST+i) +: 2]};
      end
    end else begin : g_join
      localparam int BELOW = ((SYMBOLS - 1) >> (l - 1)) + 1;

      for (genvar i = 0; i < WIDTH; i++) begin : g_node
        if (2*i + 1 < BELOW) begin : g_pair
          assign count[i] = combine(g_level[l-1].count[2*i], g_level[l-1].count[2*i+1]);
        end else begin : g_pass
          assign count[i] = g_level[l-1].count[2*i];
        end
      end
    end
  end

  assign errors = g_level[LEVELS].count[0];

endmodule
