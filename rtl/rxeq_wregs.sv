// Shadow and pending weight sets, and the commit token that carries a set into the layers.
module rxeq_wregs #(
  parameter int HIDDEN = 2
) (
  input  logic                  cclk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  wt_valid,
  input  logic [3:0]            wt_addr,
  input  logic [7:0]            wt_data,
  input  logic                  wt_commit,
  input  logic [3:0]            wt_set,
  input  logic                  word,             // stage 2 word from the buffer
  output logic                  attach,           // that word is the first of the pending set
  output logic                  attach_slot,
  output logic                  have_set,
  output logic [3:0]            current_set,      // set of the newest word in layer 1
  input  logic                  w2_slot,          // bank of the token a stage before layer 2 loads
  input  logic                  offset2_slot,
  output logic [36*HIDDEN-1:0]  w1_source,        // Booth digits, {neg, two, one} each
  output logic [16*HIDDEN-1:0]  offset1_source,
  output logic [36*HIDDEN-1:0]  w2_source,        // Booth digits, {neg, two, one} each
  output logic [18:0]           offset2_source
);

  localparam int COUNT = 7 * HIDDEN + 1;

  // PORT REGISTERS
  logic       write;
  logic [3:0] address;
  logic [7:0] data;
  logic       commit;
  logic       commit_late;                 // commit, once its write is in the shadow
  logic [3:0] set_number;
  logic [3:0] set_late;

  always_ff @(posedge cclk) begin
    if (rst) begin
      write <= 1'b0;
      commit <= 1'b0;
      commit_late <= 1'b0;
    end else begin
      write <= wt_valid;
      commit <= wt_commit;
      commit_late <= commit;
    end
  end

  always_ff @(posedge cclk) begin
    address <= wt_addr;
    data <= wt_data;
    set_number <= wt_set;
    set_late <= set_number;
  end

  // SHADOW SET
  // A set is prepared as the layers use it: every weight as four radix-4
  // Booth digits, and per layer and channel an offset that holds the bias with
  // the constants of the signed partial-product rows (10880 per weight in
  // layer 1, 43520 in layer 2) and the carry-in of every negative digit.
  localparam int W1_BASE = 0;
  localparam int W2_BASE = 36 * HIDDEN;
  localparam int OFFSET1_BASE = 72 * HIDDEN;
  localparam int OFFSET2_BASE = 88 * HIDDEN;
  localparam int PREPARED = 88 * HIDDEN + 19;

  logic [PREPARED-1:0] prepared;
  logic [7:0]          shadow [COUNT];

  for (genvar p = 0; p < COUNT; p++) begin : g_shadow
    logic       gclk;
    logic [7:0] value;

    rxeq_icg u_icg (
      .clk     (cclk),
      .en      (write && address == 4'(p)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= data;
    end

    assign shadow[p] = value;
  end

  // BOOTH DIGITS
  for (genvar q = 0; q < 6 * HIDDEN; q++) begin : g_weight
    localparam int P = q < 3 * HIDDEN ? q : q + HIDDEN;

    logic [8:0] bits;                       // weight with a zero below bit 0

    assign bits = {shadow[P], 1'b0};

    for (genvar k = 0; k < 4; k++) begin : g_digit
      logic high;
      logic middle;
      logic low;

      assign high = bits[2*k+2];
      assign middle = bits[2*k+1];
      assign low = bits[2*k];
      assign prepared[12*q+3*k] = middle ^ low;
      assign prepared[12*q+3*k+1] = (high && !middle && !low) || (!high && middle && low);
      assign prepared[12*q+3*k+2] = high;
    end
  end

  // OFFSETS
  // A digit k is negative with bit 2k + 1 of the weight, and its carry-in
  // counts 4^k.
  function automatic logic [18:0] carry_ins(input logic [7:0] weight);
    logic [18:0] value;
    value = '0;
    for (int k = 0; k < 4; k++) begin
      value[2*k] = weight[2*k+1];
    end
    return value;
  endfunction

  logic [16*HIDDEN-1:0] offset1;
  logic [18:0]          offset2;

  always_comb begin
    for (int h = 0; h < HIDDEN; h++) begin
      logic [15:0] sum;
      sum = {{4{shadow[3*HIDDEN+h][7]}}, shadow[3*HIDDEN+h], 4'b0000} - 16'd32640;
      for (int t = 0; t < 3; t++) begin
        sum = sum + 16'(carry_ins(shadow[3*h+t]));
      end
      offset1[16*h +: 16] = sum;
    end
    offset2 = {{5{shadow[7*HIDDEN][7]}}, shadow[7*HIDDEN], 6'b000000} - 19'(HIDDEN * 130560);
    for (int q = 4 * HIDDEN; q < 7 * HIDDEN; q++) begin
      offset2 = offset2 + carry_ins(shadow[q]);
    end
  end

  assign prepared[OFFSET1_BASE +: 16*HIDDEN] = offset1;
  assign prepared[OFFSET2_BASE +: 19] = offset2;

  // PENDING SETS
  // Two pending banks alternate, so a set still travelling through the layers
  // keeps its bank while the next commit fills the other one. A bank loads a
  // cycle after the commit, when a write of the commit cycle is in the shadow.
  logic                fill_slot;
  logic                token;
  logic                token_slot;
  logic [3:0]          token_set;
  logic [PREPARED-1:0] pending [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                gclk;
    logic [PREPARED-1:0] value;

    rxeq_icg u_icg (
      .clk     (cclk),
      .en      (commit_late && fill_slot == 1'(b)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= prepared;
    end

    assign pending[b] = value;
  end

  // COMMIT TOKEN
  assign attach = word && token;
  assign attach_slot = token_slot;

  always_ff @(posedge cclk) begin
    if (rst) begin
      fill_slot <= 1'b0;
      token <= 1'b0;
      token_slot <= 1'b0;
      token_set <= 4'd0;
      have_set <= 1'b0;
      current_set <= 4'd0;
    end else begin
      if (commit_late) begin
        fill_slot <= !fill_slot;
        token <= 1'b1;
        token_slot <= fill_slot;
        token_set <= set_late;
      end else if (attach) begin
        token <= 1'b0;
      end
      if (attach) begin
        have_set <= 1'b1;
        current_set <= token_set;
      end
    end
  end

  // LAYER SOURCES
  assign w1_source = pending[token_slot][W1_BASE +: 36*HIDDEN];
  assign offset1_source = pending[token_slot][OFFSET1_BASE +: 16*HIDDEN];
  // The layer-2 digits are staged a cycle ahead of their load, so the bank
  // select does not drive every replica input.
  always_ff @(posedge cclk) begin
    w2_source <= pending[w2_slot][W2_BASE +: 36*HIDDEN];
  end

  assign offset2_source = pending[offset2_slot][OFFSET2_BASE +: 19];

endmodule
