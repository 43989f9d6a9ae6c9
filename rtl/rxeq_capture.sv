// Capture of one record every 16 valid words, sent to the top as four beats.
module rxeq_capture (
  input  logic         cclk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         restart,        // read side held, numbering starts again
  input  logic         enable,         // CTRL bit 0
  input  logic         word,           // stage 3 valid word
  input  logic [143:0] window,         // stage 3
  input  logic [3:0]   weight_set,     // stage 3
  output logic         take,           // stage 3: this word becomes a record
  input  logic         send,           // stage 8: the record's word is at the slicer output
  input  logic [99:0]  err,            // stage 8
  output logic [63:0]  cap_data,
  output logic         cap_valid,
  output logic         cap_last,
  output logic [7:0]   last_sequence   // number of the last record sent
);

  // WORD NUMBERING
  logic [3:0] number;

  assign take = word && enable && number == 4'd0;

  always_ff @(posedge cclk) begin
    if (rst || restart) begin
      number <= 4'd0;
    end else if (word) begin
      number <= number + 4'd1;
    end
  end

  // RECORD STORE
  logic         window_clk;
  logic         err_clk;
  logic [143:0] record_window;
  logic [3:0]   record_set;
  logic [99:0]  record_err;

  rxeq_icg u_window_icg (
    .clk     (cclk),
    .en      (take),
    .test_en (test_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    record_window <= window;
    record_set <= weight_set;
  end

  rxeq_icg u_err_icg (
    .clk     (cclk),
    .en      (send),
    .test_en (test_en),
    .gclk    (err_clk)
  );

  always_ff @(posedge err_clk) begin
    record_err <= err;
  end

  // BEATS
  logic [7:0] sequence_number;
  logic [1:0] beat;
  logic       busy;
  logic [255:0] record;

  assign record = {last_sequence, record_set, record_err, record_window};

  always_ff @(posedge cclk) begin
    if (rst) begin
      busy <= 1'b0;
      beat <= 2'd0;
      cap_valid <= 1'b0;
      cap_last <= 1'b0;
      sequence_number <= 8'd0;
      last_sequence <= 8'd0;
    end else begin
      cap_valid <= send || busy;
      cap_last <= busy && beat == 2'd3;
      if (send) begin
        busy <= 1'b1;
        beat <= 2'd1;
        last_sequence <= sequence_number;
        sequence_number <= sequence_number + 8'd1;
      end else if (busy) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Beat 0 holds only window bits, so it leaves while the errors are stored.
  always_ff @(posedge cclk) begin
    if (send) begin
      cap_data <= record_window[63:0];
    end else begin
      cap_data <= record[64*beat +: 64];
    end
  end

endmodule
