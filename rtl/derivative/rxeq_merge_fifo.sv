// Merge FIFO of one lane, 20 words, starting at the lane's marker word.
module rxeq_merge_fifo (
  input  logic        cclk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        enable,
  input  logic [39:0] dec_data,
  input  logic        dec_valid,
  input  logic        pop,
  output logic [39:0] out_data,         // head word, registered
  output logic        head_marker,      // registered
  output logic        word_if_hold,     // a word is there next cycle without a pop now
  output logic        word_if_pop,      // a word is there next cycle after a pop now
  output logic        overflow
);

  localparam int DEPTH = 20;

  // RUN
  // The start comes from the alignment unit for all four lanes, so each FIFO
  // takes its own copy, in step with the joint pop's copy.
  logic run;

  always_ff @(posedge cclk) begin
    if (rst) begin
      run <= 1'b0;
    end else begin
      run <= enable;
    end
  end

  // MARKER COMPARE
  logic [2:0] low_errors;
  logic [2:0] high_errors;
  logic       is_marker;

  rxeq_marker_match #(
    .FIRST   (0),
    .SYMBOLS (10)
  ) u_low (
    .window (dec_data[19:0]),
    .errors (low_errors)
  );

  rxeq_marker_match #(
    .FIRST   (10),
    .SYMBOLS (10)
  ) u_high (
    .window (dec_data[39:20]),
    .errors (high_errors)
  );

  assign is_marker = !(low_errors[2] || high_errors[2] ||
                       (low_errors[1] && high_errors[0]) ||
                       (low_errors[0] && high_errors[1]));

  // POINTERS
  // Both pointers are one-hot rings, so the gate enables and the read
  // select need no decoder. Before the start every valid word is written and
  // the read slot follows the newest one. The count takes in the marker word
  // one cycle late, from the registered flag, to keep the error count out of
  // the count adder, and the marker word can leave two cycles after it came.
  // After the start a valid word always leaves the count above zero, so that
  // term needs no start qualifier.
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] read_slot_step;
  logic [4:0]       count;
  logic [4:0]       count_base;
  logic [4:0]       count_next;
  logic             started;
  logic             opening;            // the marker word came in the last cycle
  logic             count_nonzero;
  logic             count_over_one;
  logic             count_full;
  logic             active;
  logic             write;
  logic             full_write;
  logic             overflowed;

  assign active = started || opening;
  assign write = dec_valid && active;
  assign full_write = write && count_full;
  assign read_slot_step = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  // The lane's valid bit and the joint pop both arrive late, so they only
  // select among counts prepared from the registered state.
  assign count_base = count + 5'(opening);

  always_comb begin
    case ({write, pop})
      2'b10: count_next = count_base + 5'd1;
      2'b01: count_next = count_base - 5'd1;
      default: count_next = count_base;
    endcase
  end

  // The joint pop is registered at the merge and decided a cycle ahead, from
  // what each lane will hold with and without the pop under way, so only one
  // crossing of the band falls in each cycle. A write into a full FIFO has
  // overwritten the head, so the lane stops offering words at once and the
  // registered overflow flag stops the merge in the next cycle.
  logic any_word;
  logic two_words;

  assign any_word = count_nonzero || opening;
  assign two_words = count_over_one || (count_nonzero && opening);
  assign word_if_hold = run && !full_write && !overflowed && (any_word || write);
  assign word_if_pop = run && !full_write && !overflowed && (two_words || (any_word && write));

  always_ff @(posedge cclk) begin
    if (rst || !run) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= 5'd0;
      count_nonzero <= 1'b0;
      count_over_one <= 1'b0;
      count_full <= 1'b0;
      started <= 1'b0;
      opening <= 1'b0;
      overflowed <= 1'b0;
    end else begin
      count <= count_next;
      count_nonzero <= count_next != 5'd0;
      count_over_one <= count_next > 5'd1;
      count_full <= count_next == 5'(DEPTH);
      opening <= dec_valid && is_marker && !active;
      if (full_write) begin
        overflowed <= 1'b1;
      end
      if (opening) begin
        started <= 1'b1;
      end
      if (dec_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (active && pop) begin
        read_slot <= read_slot_step;
      end else if (!active && dec_valid) begin
        read_slot <= write_slot;
      end
    end
  end

  assign overflow = overflowed;

  // ENTRIES
  // Every valid word is stored at the write slot, and the marker flag goes
  // along for the marker-pop check.
  logic [40:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gclk;
    logic [40:0] value;

    rxeq_icg u_icg (
      .clk     (cclk),
      .en      (dec_valid && write_slot[i]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= {is_marker, dec_data};
    end

    assign entry[i] = value;
  end

  // HEAD
  logic [39:0] head_data;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_slot[i]) begin
        head_data = head_data | entry[i][39:0];
      end
    end
  end

  always_ff @(posedge cclk) begin
    out_data <= head_data;
  end

  // HEAD MARKER
  // The marker-pop check gathers the head's marker flag from all four lanes
  // across the band, so the flag is kept in a register. It is prepared for
  // both the next slot and the current one, with the word being written taken
  // in where it lands on that slot, and the late pop only selects.
  logic marker_stay;
  logic marker_step;
  logic lands_stay;
  logic lands_step;

  assign lands_stay = dec_valid && |(write_slot & read_slot);
  assign lands_step = dec_valid && |(write_slot & read_slot_step);

  always_comb begin
    marker_stay = 1'b0;
    marker_step = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      marker_stay = marker_stay | (read_slot[i] && entry[i][40]);
      marker_step = marker_step | (read_slot_step[i] && entry[i][40]);
    end
  end

  always_ff @(posedge cclk) begin
    if (rst || !run) begin
      head_marker <= 1'b0;
    end else if (!active) begin
      head_marker <= dec_valid ? is_marker : marker_stay;
    end else if (pop) begin
      head_marker <= lands_step ? is_marker : marker_step;
    end else begin
      head_marker <= lands_stay ? is_marker : marker_stay;
    end
  end

endmodule
