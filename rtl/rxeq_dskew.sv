// Symbol shifter and deskew line in front of the decision port.
module rxeq_dskew (
  input  logic        cclk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        restart,        // read side held
  input  logic [5:0]  dsk_delay,
  input  logic [4:0]  dsk_shift,
  input  logic        dsk_load,
  input  logic        word,           // stage 8
  input  logic [39:0] decision,       // stage 8
  output logic [39:0] dec_data,       // stage 10
  output logic        dec_valid
);

  // PORT REGISTERS
  logic       load;
  logic [5:0] delay_port;
  logic [4:0] shift_port;

  always_ff @(posedge cclk) begin
    if (rst) begin
      load <= 1'b0;
    end else begin
      load <= dsk_load;
    end
  end

  always_ff @(posedge cclk) begin
    delay_port <= dsk_delay;
    shift_port <= dsk_shift;
  end

  // SETTINGS
  // The shift is held one-hot, so the shifter is a single AND-OR level.
  logic [19:0] shift;
  logic        bypass;                 // delay 0, the entering word leaves at once

  always_ff @(posedge cclk) begin
    if (rst) begin
      shift <= 20'd1;
      bypass <= 1'b1;
    end else if (load) begin
      for (int s = 0; s < 20; s++) begin
        shift[s] <= shift_port == 5'(s);
      end
      bypass <= delay_port == 6'd0;
    end
  end

  // SYMBOL SHIFT
  logic [39:0] previous;
  logic [79:0] pair;
  logic [39:0] shifted;
  logic [39:0] line_in;
  logic [39:0] bypass_word;            // copy of line_in for the delay-0 path
  logic        line_valid;

  always_ff @(posedge cclk) begin
    if (word) begin
      previous <= decision;
    end
  end

  assign pair = {decision, previous};

  // Shift values above 19 are outside the specified range and give a word of zeros.
  always_comb begin
    shifted = '0;
    for (int s = 0; s < 20; s++) begin
      shifted = shifted | (pair[40-2*s +: 40] & {40{shift[s]}});
    end
  end

  always_ff @(posedge cclk) begin
    line_in <= shifted;
    bypass_word <= shifted;
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= word && !restart;
    end
  end

  // DESKEW LINE
  // Thirty-two stored words and the entering word give the delays 0 to 32.
  // A delay of 32 reads the entry that the entering word overwrites.
  logic [4:0]  write_index;
  logic [4:0]  read_index;
  logic [4:0]  write_next;
  logic [31:0] written;
  logic [39:0] line [32];

  assign write_next = write_index + 5'(line_valid);

  always_ff @(posedge cclk) begin
    if (rst) begin
      write_index <= 5'd0;
      read_index <= 5'd0;
    end else if (load) begin
      write_index <= write_next;
      read_index <= write_next - delay_port[4:0];
    end else if (line_valid) begin
      write_index <= write_index + 5'd1;
      read_index <= read_index + 5'd1;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        gclk;
    logic [39:0] data;

    rxeq_icg u_icg (
      .clk     (cclk),
      .en      (line_valid && write_index == 5'(i)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= line_in;
    end

    assign line[i] = data;
  end

  always_ff @(posedge cclk) begin
    if (rst || restart) begin
      written <= 32'd0;
    end else if (line_valid) begin
      written[write_index] <= 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge cclk) begin
    dec_data <= bypass ? bypass_word : line[read_index];
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= line_valid && !restart && (bypass || written[read_index]);
    end
  end

endmodule
