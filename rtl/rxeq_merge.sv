// Lane merge: joins the four lanes' words into one decision word.
module rxeq_merge (
  input  logic             cclk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             run,
  input  logic [3:0][39:0] dec_data_in,
  input  logic [3:0]       dec_valid_in,
  output logic [159:0]     dec_data,
  output logic             dec_valid,
  output logic             fault
);

  // LANE FIFOS
  logic [3:0][39:0] head_data;
  logic [3:0]       head_marker;
  logic [3:0]       has_word;
  logic [3:0]       overflow;
  logic             pop;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    rxeq_merge_fifo u_fifo (
      .cclk        (cclk),
      .rst         (rst || fault),
      .test_en     (test_en),
      .run         (run),
      .dec_data    (dec_data_in[n]),
      .dec_valid   (dec_valid_in[n]),
      .pop         (pop),
      .head_data   (head_data[n]),
      .head_marker (head_marker[n]),
      .has_word    (has_word[n]),
      .overflow    (overflow[n])
    );
  end

  // JOINT POP
  logic [6:0] pop_count;                // pop 0 of every 128 carries the marker
  logic       marker_miss;

  assign pop = run && !fault && &has_word;
  assign marker_miss = pop && pop_count == 7'd0 && !(&head_marker);

  always_ff @(posedge cclk) begin
    if (rst || !run || fault) begin
      pop_count <= 7'd0;
    end else if (pop) begin
      pop_count <= pop_count + 7'd1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge cclk) begin
    dec_data <= head_data;
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      fault <= 1'b0;
    end else begin
      dec_valid <= pop && !marker_miss;
      fault <= run && (|overflow || marker_miss);
    end
  end

endmodule
