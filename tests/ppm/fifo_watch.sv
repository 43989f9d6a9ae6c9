module merge_fifo_watch #(
  parameter int DEPTH = 24
) (
  input logic       cclk,
  input logic [4:0] count,
  input logic       overflow
);

  int largest = 0;
  int largest_cycle = 0;
  int cycle = 0;
  bit overflowed = 1'b0;

  always @(posedge cclk) begin
    cycle <= cycle + 1;
    if (!overflowed && overflow !== 1'b1 && int'(count) > largest) begin
      largest <= int'(count);
      largest_cycle <= cycle;
    end
    if (overflow === 1'b1) begin
      overflowed <= 1'b1;
    end
  end

  final begin
    if (overflowed) begin
      $display("ppm: %m largest fill %0d of %0d words in cycle %0d, overflowed", largest, DEPTH, largest_cycle);
    end else begin
      $display("ppm: %m largest fill %0d of %0d words in cycle %0d", largest, DEPTH, largest_cycle);
    end
  end

endmodule

bind rxeq_merge_fifo merge_fifo_watch #(.DEPTH(DEPTH)) u_watch (
  .cclk     (cclk),
  .count    (count),
  .overflow (overflow)
);
