// Committed weight set of one lane, rebuilt from the update's weight stream for the status registers.
module rxeq_weight_copy #(
  parameter int NPARAM = 15
) (
  input  logic                cclk,
  input  logic                rst,
  input  logic                test_en,
  input  logic                wt_valid,
  input  logic [7:0]          wt_data,
  input  logic                wt_commit,
  output logic [NPARAM*8-1:0] weights
);

  // STREAM REGISTERS
  // The stream comes from the far lanes, so it is registered here before use.
  logic       stream_valid;
  logic       stream_commit;
  logic [7:0] stream_data;

  always_ff @(posedge cclk) begin
    if (rst) begin
      stream_valid <= 1'b0;
      stream_commit <= 1'b0;
    end else begin
      stream_valid <= wt_valid;
      stream_commit <= wt_commit;
    end
    stream_data <= wt_data;
  end

  // NEXT AND COMMITTED SETS
  // The update sends parameters 0 to NPARAM-1 in order, so the new set shifts in
  // from the top and parameter 0 ends at the bottom.
  logic [NPARAM*8-1:0] next_weights;
  logic                next_clk;
  logic                commit_clk;

  rxeq_icg u_next_icg (
    .clk     (cclk),
    .en      (stream_valid),
    .test_en (test_en),
    .gclk    (next_clk)
  );

  rxeq_icg u_commit_icg (
    .clk     (cclk),
    .en      (stream_commit),
    .test_en (test_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge next_clk) begin
    next_weights <= {stream_data, next_weights[NPARAM*8-1:8]};
  end

  // A write in the commit's own cycle belongs to the committed set.
  logic [NPARAM*8-1:0] committed;
  logic [NPARAM*8-1:0] held;

  assign committed = stream_valid ? {stream_data, next_weights[NPARAM*8-1:8]} : next_weights;

  always_ff @(posedge commit_clk) begin
    held <= committed;
  end

  // LOADED FLAG
  // The set register has no reset, so the flag holds the output at 0 from
  // reset until the first commit.
  logic loaded;

  always_ff @(posedge cclk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (stream_commit) begin
      loaded <= 1'b1;
    end
  end

  assign weights = held & {(NPARAM*8){loaded}};

endmodule
