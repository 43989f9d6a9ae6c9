// Weight update of one lane: folds, new weights to the lane and the two kept weight sets.
module rxeq_wupd #(
  parameter int                  NPARAM   = 15,
  parameter logic [NPARAM*8-1:0] DEFAULTS = '0
) (
  input  logic                   cclk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic                   bank_ready,
  input  logic                   fold_request,   // last accumulate before a fold, at the bank port
  output logic                   fold_valid,
  output logic [3:0]             fold_param,
  output logic                   fold_done,
  input  logic                   master_valid,
  input  logic [3:0]             master_param,
  input  logic [63:15]           master_value,
  output logic                   wt_valid,
  output logic [3:0]             wt_addr,
  output logic [7:0]             wt_data,
  output logic                   wt_commit,
  output logic [3:0]             wt_set,
  output logic [3:0]             cur_set,
  output logic [3:0]             prev_set,
  output logic [NPARAM*8-1:0]    cur_weights,
  output logic [NPARAM*8-1:0]    prev_weights,
  output logic [7:0]             update_count
);

  localparam logic [127:0] DEFAULT_TABLE = 128'(DEFAULTS);

  // START-UP
  // The defaults go to the lane once the bank is filled, and are committed as set 0. The
  // previous set is not loaded here: while both set numbers are equal the engine takes
  // the current set.
  typedef enum logic [1:0] {
    WAIT_BANK,
    SEND_DEFAULTS,
    COMMIT_DEFAULTS,
    RUN
  } phase_t;

  phase_t     phase;
  logic [3:0] send_param;

  always_ff @(posedge cclk) begin
    if (rst) begin
      phase <= WAIT_BANK;
      send_param <= 4'd0;
    end else begin
      case (phase)
        WAIT_BANK: begin
          if (bank_ready) begin
            phase <= SEND_DEFAULTS;
          end
        end
        SEND_DEFAULTS: begin
          send_param <= send_param + 4'd1;
          if (send_param == 4'(NPARAM - 1)) begin
            phase <= COMMIT_DEFAULTS;
          end
        end
        default: phase <= RUN;
      endcase
    end
  end

  // FOLD ISSUE
  // Folds leave every fourth cycle, so that each one's master update finds a free slot
  // in the bank pipeline and its folded value is still held there.
  logic       folding;
  logic [5:0] fold_step;

  always_ff @(posedge cclk) begin
    if (rst) begin
      folding <= 1'b0;
      fold_step <= 6'd0;
    end else if (fold_request && phase == RUN) begin
      folding <= 1'b1;
      fold_step <= 6'd0;
    end else if (folding) begin
      fold_step <= fold_step + 6'd1;
      if (fold_step == 6'(4*NPARAM - 4)) begin
        folding <= 1'b0;
      end
    end
  end

  assign fold_valid = folding && fold_step[1:0] == 2'd0;
  assign fold_param = fold_step[5:2];

  // NEW WEIGHTS
  logic       send;
  logic [7:0] weight;
  logic       master_last;
  logic       commit_pending;
  logic       commit;

  assign send = phase == SEND_DEFAULTS || master_valid;
  assign master_last = master_valid && master_param == 4'(NPARAM - 1);
  assign commit = phase == COMMIT_DEFAULTS || commit_pending;

  // Rounding to the nearest step adds half a step before the shift. The sum is one bit
  // wider than the master, so that a master near the top of its range still gives 127.
  logic [48:0] nearest;

  assign nearest = 49'(({master_value[63], master_value} + 50'd1) >> 1);

  always_comb begin
    if (phase == SEND_DEFAULTS) begin
      weight = DEFAULT_TABLE[send_param*8 +: 8];
    end else if (nearest[48:7] == {42{nearest[48]}}) begin
      weight = nearest[7:0];
    end else begin
      weight = {nearest[48], {7{!nearest[48]}}};
    end
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      wt_valid <= 1'b0;
      wt_commit <= 1'b0;
      commit_pending <= 1'b0;
      fold_done <= 1'b0;
      cur_set <= 4'd0;
      prev_set <= 4'd0;
      update_count <= 8'd0;
    end else begin
      wt_valid <= send;
      wt_commit <= commit;
      commit_pending <= master_last;
      fold_done <= commit_pending;
      if (commit_pending) begin
        cur_set <= cur_set + 4'd1;
        prev_set <= cur_set;
        update_count <= update_count + 8'd1;
      end
    end
  end

  always_ff @(posedge cclk) begin
    wt_addr <= phase == SEND_DEFAULTS ? send_param : master_param;
    wt_data <= weight;
    wt_set <= commit_pending ? cur_set + 4'd1 : cur_set;
  end

  // WEIGHT SETS
  // New weights shift in from the top, so parameter 0 ends at the bottom.
  logic [NPARAM*8-1:0] next_weights;
  logic                next_clk;
  logic                cur_clk;
  logic                prev_clk;

  rxeq_icg u_next_icg (
    .clk     (cclk),
    .en      (send),
    .test_en (test_en),
    .gclk    (next_clk)
  );

  rxeq_icg u_cur_icg (
    .clk     (cclk),
    .en      (commit),
    .test_en (test_en),
    .gclk    (cur_clk)
  );

  rxeq_icg u_prev_icg (
    .clk     (cclk),
    .en      (commit_pending),
    .test_en (test_en),
    .gclk    (prev_clk)
  );

  always_ff @(posedge next_clk) begin
    next_weights <= {weight, next_weights[NPARAM*8-1:8]};
  end

  always_ff @(posedge cur_clk) begin
    cur_weights <= next_weights;
  end

  always_ff @(posedge prev_clk) begin
    prev_weights <= cur_weights;
  end

endmodule
