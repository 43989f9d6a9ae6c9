// Merge FIFO of one lane, 24 words, starting at the lane's marker word.
module rxeq_merge_fifo (
  input  logic        cclk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        run,
  input  logic [39:0] dec_data,
  input  logic        dec_valid,
  input  logic        pop,
  output logic [39:0] head_data,
  output logic        head_marker,
  output logic        has_word,
  output logic        overflow
);

  localparam int DEPTH = 24;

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
  // the count adder. Only has_word sees the compare at once, so the marker
  // word can still leave in the next cycle. After the start a valid word
  // always leaves count_next above zero, so that term needs no start qualifier.
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [4:0]       count;
  logic [4:0]       count_next;
  logic             started;
  logic             marker_seen;
  logic             opening;
  logic             active;
  logic             write;

  assign opening = marker_seen && !started;
  assign active = started || opening;
  assign write = dec_valid && active;
  assign overflow = write && count == 5'(DEPTH);
  assign count_next = count + 5'(opening) + 5'(write) - 5'(pop);

  // The joint pop gathers has_word from all four lanes across the band, so
  // it leaves a register of its own.
  always_ff @(posedge cclk) begin
    if (rst || !run) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= 5'd0;
      has_word <= 1'b0;
      started <= 1'b0;
      marker_seen <= 1'b0;
    end else begin
      count <= count_next;
      has_word <= count_next != 5'd0 || (dec_valid && is_marker);
      marker_seen <= dec_valid && is_marker;
      if (opening) begin
        started <= 1'b1;
      end
      if (dec_valid) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (active && pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end else if (!active && dec_valid) begin
        read_slot <= write_slot;
      end
    end
  end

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
  always_comb begin
    {head_marker, head_data} = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_slot[i]) begin
        {head_marker, head_data} = {head_marker, head_data} | entry[i];
      end
    end
  end

endmodule
