// Lane merge: joins the four lanes' words into one decision word.
module rxeq_merge (
  input  logic             cclk,
  input  logic             rst,
  input  logic [3:0]       lane_rst,
  input  logic             test_en,
  input  logic             enable,
  input  logic [3:0][39:0] dec_data_in,
  input  logic [3:0]       dec_valid_in,
  output logic [159:0]     dec_data,
  output logic             dec_valid,
  output logic             fault
);

  // RUN
  logic run;

  always_ff @(posedge cclk) begin
    if (rst) begin
      run <= 1'b0;
    end else begin
      run <= enable;
    end
  end

  // LANE FIFOS
  logic [3:0] head_marker;
  logic [3:0] word_if_hold;
  logic [3:0] word_if_pop;
  logic [3:0] overflow;
  logic       pop;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    rxeq_merge_fifo u_fifo (
      .cclk         (cclk),
      .rst          (lane_rst[n]),
      .test_en      (test_en),
      .enable       (enable),
      .dec_data     (dec_data_in[n]),
      .dec_valid    (dec_valid_in[n]),
      .pop          (pop),
      .out_data     (dec_data[40*n +: 40]),
      .head_marker  (head_marker[n]),
      .word_if_hold (word_if_hold[n]),
      .word_if_pop  (word_if_pop[n]),
      .overflow     (overflow[n])
    );
  end

  // JOINT POP
  // The pop is a register, set when every lane will hold a word in the next
  // cycle. A fault stops the pops until the alignment unit drops the run,
  // which flushes every FIFO.
  logic [6:0] pop_count;                // pop 0 of every 128 carries the marker
  logic       marker_miss;
  logic       fault_next;

  assign marker_miss = pop && pop_count == 7'd0 && !(&head_marker);
  assign fault_next = run && (fault || |overflow || marker_miss);

  always_ff @(posedge cclk) begin
    if (rst) begin
      pop <= 1'b0;
    end else begin
      pop <= enable && !fault_next && (pop ? &word_if_pop : &word_if_hold);
    end
  end

  always_ff @(posedge cclk) begin
    if (rst || !run) begin
      pop_count <= 7'd0;
    end else if (pop) begin
      pop_count <= pop_count + 7'd1;
    end
  end

  // OUTPUT VALID
  always_ff @(posedge cclk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      fault <= 1'b0;
    end else begin
      dec_valid <= pop && !marker_miss;
      fault <= fault_next;
    end
  end

endmodule
