// Read-add-write pipeline of one lane's weight bank, with bypass, folds and the reset fill.
module rxeq_wbank #(
  parameter int                  NPARAM   = 15,
  parameter int                  ACC_W    = 28,
  parameter logic [NPARAM*8-1:0] DEFAULTS = '0
) (
  input  logic             cclk,
  input  logic             rst,
  input  logic             test_en,
  output logic             ready,            // fill done, ports open
  input  logic             acc_valid,
  input  logic [3:0]       acc_param,
  input  logic [ACC_W-1:0] acc_value,        // signed, two cycles after its acc_valid
  input  logic             fold_valid,       // at most every fourth cycle, never with acc_valid
  input  logic [3:0]       fold_param,
  input  logic [5:0]       step_shift,
  output logic             master_valid,
  output logic [3:0]       master_param,
  output logic [63:15]     master_value
);

  // FILL
  // After reset every used master takes its default and every used accumulator is cleared.
  localparam logic [127:0] DEFAULT_TABLE = 128'(DEFAULTS);

  logic              filling;
  logic              fill_master;
  logic [3:0]        fill_param;
  logic [7:0]        fill_default;
  logic [63:0]       fill_data;

  always_ff @(posedge cclk) begin
    if (rst) begin
      filling <= 1'b1;
      fill_master <= 1'b0;
      fill_param <= 4'd0;
    end else if (filling) begin
      if (fill_param == 4'(NPARAM - 1)) begin
        fill_param <= 4'd0;
        fill_master <= 1'b1;
        filling <= !fill_master;
      end else begin
        fill_param <= fill_param + 4'd1;
      end
    end
  end

  assign ready = !filling;
  assign fill_default = DEFAULT_TABLE[fill_param*8 +: 8];
  assign fill_data = fill_master ? {{40{fill_default[7]}}, fill_default, 16'h0000} : 64'd0;

  // STAGE REGISTERS
  logic        s1_valid, s2_valid, s3_valid, s4_valid, s5_valid;
  logic        s1_fold, s2_fold, s3_fold, s4_fold, s5_fold;
  logic        s1_sub, s2_sub, s3_sub, s4_sub, s5_sub;
  logic [5:0]  s1_addr, s2_addr, s3_addr, s4_addr, s5_addr;
  logic [63:0] s3_operand;
  logic [31:0] s4_operand_hi;
  logic [4:1]  s2_forward;
  logic [4:1]  s3_forward;
  logic        s4_forward;
  logic [31:0] s3_base_lo;
  logic [31:0] s3_rdata_hi;
  logic [31:0] s4_base_hi;
  logic [31:0] s4_lo, s5_lo;
  logic        s4_carry;
  logic [31:0] s5_hi;
  logic [31:0] s4_old_lo;
  logic [63:0] s5_old;
  logic [31:0] w6_lo;
  logic [31:0] w6_hi, w7_hi;

  // ISSUE
  // A fold's master update re-enters stage 1 five cycles after the fold, in a slot that
  // the fold spacing leaves free. Its operand is formed in stage 2 from the folded value,
  // which stays in stage 5 until the next fold reaches it four cycles later.
  logic        inject;
  logic [5:0]  fold_shift;
  logic [63:0] fold_shifted;
  logic [63:0] rdata;

  // The step comes from the central registers, so it is taken into a register here
  // before it reaches the shifter.
  always_ff @(posedge cclk) begin
    fold_shift <= step_shift;
  end

  assign inject = s5_valid && s5_fold;
  assign fold_shifted = signed'(s5_old) >>> fold_shift;

  always_ff @(posedge cclk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= inject || (ready && (acc_valid || fold_valid));
    end
  end

  always_ff @(posedge cclk) begin
    s1_sub <= inject;
    s1_fold <= !inject && !acc_valid;
    if (inject) begin
      s1_addr <= {2'b10, s5_addr[3:0]};
    end else begin
      s1_addr <= {2'b00, acc_valid ? acc_param : fold_param};
    end
  end

  // READ AND HAZARD CHECK
  // A result is written at the end of stage 5, and a read at the same edge returns the
  // old word, so each of the four younger operations on that word takes the value from
  // the pipeline instead. The distance is fixed, because no stage ever stalls.
  logic [4:1] hit;

  assign hit[1] = s2_valid && s2_addr == s1_addr;
  assign hit[2] = s3_valid && s3_addr == s1_addr;
  assign hit[3] = s4_valid && s4_addr == s1_addr;
  assign hit[4] = s5_valid && s5_addr == s1_addr;

  always_ff @(posedge cclk) begin
    s2_fold <= s1_fold;
    s2_sub <= s1_sub;
    s2_addr <= s1_addr;
    s2_forward[1] <= hit[1];
    s2_forward[2] <= hit[2] && !hit[1];
    s2_forward[3] <= hit[3] && !hit[2] && !hit[1];
    s2_forward[4] <= hit[4] && !hit[3] && !hit[2] && !hit[1];
  end

  // OLD VALUE
  // Older results that are already registered are chosen one stage ahead of their
  // adder, so that each adder loop holds a single two-way choice. The low half of the
  // operation two to four places ahead is taken in stage 2, the high half of the one
  // two to four places ahead in stage 3.
  logic [31:0] base_lo;
  logic [31:0] base_hi;

  always_comb begin
    base_lo = rdata[31:0];
    if (s2_forward[2]) base_lo = s4_lo;
    if (s2_forward[3]) base_lo = s5_lo;
    if (s2_forward[4]) base_lo = w6_lo;
  end

  always_ff @(posedge cclk) begin
    s3_fold <= s2_fold;
    s3_sub <= s2_sub;
    s3_addr <= s2_addr;
    s3_operand <= s2_sub ? ~fold_shifted : 64'(signed'(acc_value));
    s3_forward <= s2_forward;
    s3_base_lo <= base_lo;
    s3_rdata_hi <= rdata[63:32];
  end

  // LOW HALF
  logic [31:0] source_lo;
  logic [32:0] sum_lo;

  assign source_lo = s3_forward[1] ? s4_lo : s3_base_lo;
  assign sum_lo = {1'b0, source_lo} + {1'b0, s3_operand[31:0]} + {32'd0, s3_sub};

  always_comb begin
    base_hi = s3_rdata_hi;
    if (s3_forward[2]) base_hi = s5_hi;
    if (s3_forward[3]) base_hi = w6_hi;
    if (s3_forward[4]) base_hi = w7_hi;
  end

  always_ff @(posedge cclk) begin
    s4_fold <= s3_fold;
    s4_sub <= s3_sub;
    s4_addr <= s3_addr;
    s4_operand_hi <= s3_operand[63:32];
    s4_forward <= s3_forward[1];
    s4_base_hi <= base_hi;
    s4_lo <= s3_fold ? 32'd0 : sum_lo[31:0];
    s4_carry <= sum_lo[32];
    s4_old_lo <= source_lo;
  end

  // HIGH HALF
  logic [31:0] source_hi;
  logic [31:0] sum_hi;

  assign source_hi = s4_forward ? s5_hi : s4_base_hi;
  assign sum_hi = source_hi + s4_operand_hi + {31'd0, s4_carry};

  always_ff @(posedge cclk) begin
    s5_fold <= s4_fold;
    s5_sub <= s4_sub;
    s5_addr <= s4_addr;
    s5_lo <= s4_lo;
    s5_hi <= s4_fold ? 32'd0 : sum_hi;
  end

  logic old_clk;

  rxeq_icg u_old_icg (
    .clk     (cclk),
    .en      (s4_valid && s4_fold),
    .test_en (test_en),
    .gclk    (old_clk)
  );

  always_ff @(posedge old_clk) begin
    s5_old <= {source_hi, s4_old_lo};
  end

  // WRITTEN VALUES KEPT FOR BYPASS
  always_ff @(posedge cclk) begin
    w6_lo <= s5_lo;
    w6_hi <= s5_hi;
    w7_hi <= w6_hi;
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // BANK
  rxeq_sram_wt u_sram (
    .clk   (cclk),
    .ren   (s1_valid),
    .raddr (s1_addr),
    .rdata (rdata),
    .wen   (filling || s5_valid),
    .waddr (filling ? {fill_master, 1'b0, fill_param} : s5_addr),
    .wdata (filling ? fill_data : {s5_hi, s5_lo})
  );

  // MASTER RESULT
  assign master_valid = s5_valid && s5_sub;
  assign master_param = s5_addr[3:0];
  assign master_value = {s5_hi, s5_lo[31:15]};

endmodule
