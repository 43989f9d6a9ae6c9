// Backpropagation engine of two lanes: recomputes each captured record and sums its gradients per lane.
module rxeq_bp #(
  parameter  int HIDDEN = 2,
  parameter  int ACC_W = 28
) (
  input  logic                          cclk,
  input  logic                          rst,
  input  logic                          test_en,
  input  logic [1:0]                    bank_ready,
  output logic [1:0]                    bank_done,
  output logic [1:0]                    rd_en,
  output logic [1:0][7:0]               rd_addr,
  input  logic [1:0][63:0]              rd_data,
  input  logic                          train_enable,
  input  logic [7:0]                    upd_groups,
  input  logic [1:0]                    wt_valid,
  input  logic [1:0][7:0]               wt_data,
  input  logic [1:0]                    wt_commit,
  input  logic [1:0][3:0]               wt_set,
  output logic [1:0]                    acc_valid,
  output logic [1:0][3:0]               acc_param,
  output logic [1:0][ACC_W-1:0]         acc_value,
  output logic [1:0]                    acc_fold,
  input  logic [1:0]                    fold_done,
  output logic [1:0][15:0]              stale_count
);

  // RESET
  // The engine takes its reset through a register of its own, so that the reset
  // network from the synchronizer ends here and spreads within the engine in a cycle.
  logic local_rst;

  always_ff @(posedge cclk) begin
    local_rst <= rst;
  end

  // RECORD FETCH
  logic [1:0]                  lane_stall;
  logic                        view_valid;
  logic                        view_lane;
  logic [2:0]                  view_phase;
  logic                        view_first;
  logic                        view_last;
  logic [4:0][5:0]             view_x;
  logic [4:0][4:0]             view_err;
  logic [HIDDEN-1:0][2:0][7:0] w1;
  logic [HIDDEN-1:0][7:0]      b1;
  logic [HIDDEN-1:0][2:0][7:0] w2;

  rxeq_bp_fetch #(.HIDDEN(HIDDEN)) u_fetch (
    .cclk         (cclk),
    .rst          (local_rst),
    .test_en      (test_en),
    .bank_ready   (bank_ready),
    .bank_done    (bank_done),
    .lane_stall   (lane_stall),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wt_valid     (wt_valid),
    .wt_data      (wt_data),
    .wt_commit    (wt_commit),
    .wt_set       (wt_set),
    .stale_count  (stale_count),
    .view_valid   (view_valid),
    .view_lane    (view_lane),
    .view_phase   (view_phase),
    .view_first   (view_first),
    .view_last    (view_last),
    .view_x       (view_x),
    .view_err     (view_err),
    .w1           (w1),
    .b1           (b1),
    .w2           (w2)
  );

  // PIPELINE ALIGNMENT
  logic [4:0][5:0]        x_e1, x_e2;
  logic [4:0][4:0]        err_e1, err_e2;
  logic [HIDDEN-1:0][7:0] b1_e1;
  logic [3:1]             valid_e;
  logic                   lane_e [3:1];
  logic [2:0]             phase_e [3:1];
  logic [3:1]             first_e;
  logic [3:1]             last_e;
  logic signed [7:0]      err_sum;

  always_ff @(posedge cclk) begin
    x_e1 <= view_x;
    x_e2 <= x_e1;
    err_e1 <= view_err;
    err_e2 <= err_e1;
    b1_e1 <= b1;
    lane_e[1] <= view_lane;
    phase_e[1] <= view_phase;
    first_e[1] <= view_first;
    last_e[1] <= view_last;
    for (int stage = 2; stage <= 3; stage++) begin
      lane_e[stage] <= lane_e[stage-1];
      phase_e[stage] <= phase_e[stage-1];
      first_e[stage] <= first_e[stage-1];
      last_e[stage] <= last_e[stage-1];
    end
  end

  always_ff @(posedge cclk) begin
    if (local_rst) begin
      valid_e <= 3'd0;
    end else begin
      valid_e <= {valid_e[2:1], view_valid};
    end
  end

  // Position k of a phase takes err[m+1] for g_b2, so every error is counted once.
  always_ff @(posedge cclk) begin
    err_sum <= 8'(signed'(err_e2[2])) + 8'(signed'(err_e2[3])) + 8'(signed'(err_e2[4]));
  end

  // POSITIONS
  // Position k of phase c is layer-1 position m = 3c + k - 1.
  logic [2:0][HIDDEN-1:0][7:0]       activation;
  logic [2:0][HIDDEN-1:0][13:0]      delta_e2;
  logic [HIDDEN-1:0][2:0][13:0]      act_err;
  logic [HIDDEN-1:0][2:0][20:0]      delta_x;
  logic [HIDDEN-1:0][15:0]           delta;

  for (genvar k = 0; k < 3; k++) begin : g_slot
    rxeq_bp_slot #(.HIDDEN(HIDDEN)) u_slot (
      .cclk       (cclk),
      .x_e0       (view_x[k+2:k]),
      .err_e0     ({view_err[k], view_err[k+1], view_err[k+2]}),
      .w1         (w1),
      .w2         (w2),
      .b1_e1      (b1_e1),
      .activation (activation[k]),
      .delta      (delta_e2[k])
    );
  end

  rxeq_bp_triple #(.HIDDEN(HIDDEN)) u_triple (
    .cclk       (cclk),
    .activation (activation),
    .delta      (delta_e2),
    .x          (x_e2),
    .err        (err_e2),
    .act_err    (act_err),
    .delta_x    (delta_x),
    .delta_sum  (delta)
  );

  // GROUPS AND BURSTS
  rxeq_bp_group #(.HIDDEN(HIDDEN), .ACC_W(ACC_W)) u_group (
    .cclk         (cclk),
    .rst          (local_rst),
    .test_en      (test_en),
    .train_enable (train_enable),
    .upd_groups   (upd_groups),
    .e3_valid     (valid_e[3]),
    .e3_lane      (lane_e[3]),
    .e3_phase     (phase_e[3]),
    .e3_first     (first_e[3]),
    .e3_last      (last_e[3]),
    .act_err      (act_err),
    .delta_x      (delta_x),
    .delta        (delta),
    .err_sum      (err_sum),
    .acc_valid    (acc_valid),
    .acc_param    (acc_param),
    .acc_value    (acc_value),
    .acc_fold     (acc_fold),
    .fold_done    (fold_done),
    .lane_stall   (lane_stall)
  );

endmodule
