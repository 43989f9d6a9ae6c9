module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  // Transparent while the clock is low, so the enable is steady over the high phase
  always_latch begin
    if (!CLK) begin
      enable = ENA || SE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
