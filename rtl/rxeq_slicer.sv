// PAM4 slicer with the decision-directed error of each symbol.
module rxeq_slicer (
  input  logic         cclk,
  input  logic [379:0] y,            // stage 7
  output logic [39:0]  decision,     // stage 8, symbol n at 2n
  output logic [99:0]  err           // stage 8, err[n] at 5n
);

  for (genvar n = 0; n < 20; n++) begin : g_symbol
    logic signed [18:0] level;
    logic        [1:0]  symbol;
    logic signed [19:0] offset;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [19:0] error;           // err drops the five low bits
    // verilator lint_on UNUSEDSIGNAL

    assign level = y[19*n +: 19];

    // DECISION
    always_comb begin
      if (!level[18] && level[17:10] != 8'h00) begin
        symbol = 2'd3;
      end else if (!level[18]) begin
        symbol = 2'd2;
      end else if (level[17:10] == 8'hff) begin
        symbol = 2'd1;
      end else begin
        symbol = 2'd0;
      end
    end

    // ERROR
    always_comb begin
      case (symbol)
        2'd3:    offset = -20'sd1536;
        2'd2:    offset = -20'sd512;
        2'd1:    offset = 20'sd512;
        default: offset = 20'sd1536;
      endcase
    end

    assign error = 20'(level) + offset;

    always_ff @(posedge cclk) begin
      decision[2*n +: 2] <= symbol;
      if (error[19:9] == 11'h000 || error[19:9] == 11'h7ff) begin
        err[5*n +: 5] <= error[9:5];
      end else if (error[19]) begin
        err[5*n +: 5] <= 5'h10;
      end else begin
        err[5*n +: 5] <= 5'h0f;
      end
    end
  end

endmodule
