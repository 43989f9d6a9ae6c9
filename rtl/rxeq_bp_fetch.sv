// Capture-bank reads of the engine: lane choice, record assembly, stale check and the working window.
module rxeq_bp_fetch #(
  parameter  int HIDDEN = 2,
  localparam int NPARAM = 7*HIDDEN+1
) (
  input  logic                         cclk,
  input  logic                         rst,
  input  logic                         test_en,
  input  logic [3:0]                   bank_ready,
  output logic [3:0]                   bank_done,
  input  logic [3:0]                   lane_stall,    // closed group waits behind a fold
  output logic [3:0]                   rd_en,
  output logic [3:0][7:0]              rd_addr,
  input  logic [3:0][63:0]             rd_data,
  input  logic [3:0][3:0]              cur_set,
  input  logic [3:0][3:0]              prev_set,
  input  logic [3:0][NPARAM*8-1:0]     cur_weights,
  input  logic [3:0][NPARAM*8-1:0]     prev_weights,
  output logic [3:0][15:0]             stale_count,
  output logic                         view_valid,
  output logic [1:0]                   view_lane,
  output logic [1:0]                   view_phase,
  output logic                         view_first,    // record opens its lane's group
  output logic                         view_last,     // record closes its lane's group
  output logic [7:0][5:0]              view_x,        // x[6*phase+j-2]
  output logic [7:0][4:0]              view_err,      // err[6*phase+j-2]
  output logic [HIDDEN-1:0][2:0][7:0]  w1,
  output logic [HIDDEN-1:0][7:0]       b1,
  output logic [HIDDEN-1:0][2:0][7:0]  w2
);

  localparam int USED_W = 7*HIDDEN*8;

  // HAND-OVER
  // After a done pulse the lane's ready input is ignored for three cycles, while the
  // writer's ready still shows the bank that was just freed.
  logic [3:0] ready_q;
  logic [3:0] lane_busy;                  // bank held with records left to read
  logic [3:0] lane_drain;                 // last record read, data still on its way
  logic [3:0] done_event;
  logic [1:0] guard [4];
  logic [5:0] record [4];
  logic [1:0] beat;
  logic       pick_valid;
  logic [1:0] pick_lane;
  logic [1:0] last_lane;

  always_ff @(posedge cclk) begin
    if (rst) begin
      ready_q <= 4'd0;
      beat <= 2'd0;
    end else begin
      ready_q <= bank_ready;
      beat <= beat + 2'd1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic pick;

    assign pick = beat == 2'd3 && pick_valid && pick_lane == lane;

    always_ff @(posedge cclk) begin
      if (rst) begin
        lane_busy[lane] <= 1'b0;
        lane_drain[lane] <= 1'b0;
        guard[lane] <= 2'd0;
        record[lane] <= 6'd0;
      end else begin
        if (ready_q[lane] && !lane_busy[lane] && !lane_drain[lane] && guard[lane] == 2'd0) begin
          lane_busy[lane] <= 1'b1;
          record[lane] <= 6'd0;
        end else if (pick) begin
          record[lane] <= record[lane] + 6'd1;
          if (record[lane] == 6'd63) begin
            lane_busy[lane] <= 1'b0;
            lane_drain[lane] <= 1'b1;
          end
        end
        if (done_event[lane]) begin
          lane_drain[lane] <= 1'b0;
          guard[lane] <= 2'd3;
        end else if (guard[lane] != 2'd0) begin
          guard[lane] <= guard[lane] - 2'd1;
        end
      end
    end
  end

  // LANE CHOICE
  // Round robin over lanes with records left, one record in every four cycles.
  logic [3:0] eligible;

  assign eligible = lane_busy & ~lane_stall;

  always_comb begin
    pick_valid = 1'b0;
    pick_lane = last_lane;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[last_lane + 2'(step)]) begin
        pick_valid = 1'b1;
        pick_lane = last_lane + 2'(step);
      end
    end
  end

  logic       slot_valid;
  logic [1:0] slot_lane;
  logic [5:0] slot_record;
  logic       slot_final;

  always_ff @(posedge cclk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      last_lane <= 2'd3;
    end else if (beat == 2'd3) begin
      slot_valid <= pick_valid;
      if (pick_valid) begin
        last_lane <= pick_lane;
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (beat == 2'd3) begin
      slot_lane <= pick_lane;
      slot_record <= record[pick_lane];
      slot_final <= record[pick_lane] == 6'd63;
    end
  end

  // READ REQUESTS
  always_ff @(posedge cclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        rd_en[lane] <= 1'b0;
      end else begin
        rd_en[lane] <= slot_valid && slot_lane == 2'(lane);
      end
      rd_addr[lane] <= {slot_record, beat};
    end
  end

  // RETURN TAGS
  // Read data reaches the port three cycles after the request register, then one more
  // register, so each tag waits five cycles. The beat is recovered from the free-running count.
  logic [5:1] tag_valid;
  logic [5:1] tag_final;
  logic [1:0] tag_lane [5:1];
  logic [1:0] return_beat;
  logic [63:0] data_q;

  always_ff @(posedge cclk) begin
    if (rst) begin
      tag_valid <= 5'd0;
    end else begin
      tag_valid <= {tag_valid[4:1], slot_valid};
    end
  end

  always_ff @(posedge cclk) begin
    tag_final <= {tag_final[4:1], slot_final};
    tag_lane[1] <= slot_lane;
    for (int stage = 2; stage <= 5; stage++) begin
      tag_lane[stage] <= tag_lane[stage-1];
    end
    data_q <= rd_data[tag_lane[4]];
  end

  assign return_beat = beat + 2'd3;

  for (genvar lane = 0; lane < 4; lane++) begin : g_done
    assign done_event[lane] = tag_valid[5] && tag_final[5] && return_beat == 2'd3 && tag_lane[5] == lane;
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      bank_done <= 4'd0;
    end else begin
      bank_done <= done_event;
    end
  end

  // ASSEMBLY
  logic [63:0] beat_data [3];

  for (genvar b = 0; b < 3; b++) begin : g_beat
    logic        beat_clk;
    logic [63:0] stored;

    rxeq_icg u_icg (
      .clk     (cclk),
      .en      (tag_valid[5] && return_beat == 2'(b)),
      .test_en (test_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored <= data_q;
    end

    assign beat_data[b] = stored;
  end

  // STALE CHECK AND WEIGHT CHOICE
  logic [1:0]          record_lane;
  logic [3:0]          record_set;
  logic                match_cur;
  logic                match_prev;
  logic                fresh;
  logic                load;
  logic [USED_W-1:0]   chosen;
  logic [3:0]          group_count [4];

  assign record_lane = tag_lane[5];
  assign record_set = data_q[55:52];
  assign match_cur = record_set == cur_set[record_lane];
  assign match_prev = record_set == prev_set[record_lane];
  assign fresh = match_cur || match_prev;
  assign load = tag_valid[5] && return_beat == 2'd3;
  assign chosen = match_cur ? cur_weights[record_lane][USED_W-1:0] : prev_weights[record_lane][USED_W-1:0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_count
    always_ff @(posedge cclk) begin
      if (rst) begin
        stale_count[lane] <= 16'd0;
        group_count[lane] <= 4'd0;
      end else if (load && record_lane == lane) begin
        if (!fresh && stale_count[lane] != 16'hFFFF) begin
          stale_count[lane] <= stale_count[lane] + 16'd1;
        end
        if (fresh) begin
          group_count[lane] <= group_count[lane] + 4'd1;
        end
      end
    end
  end

  // WORKING RECORD
  // The window and the errors move down by six positions a phase, with zeros behind them.
  // The error line starts with two zeros for err[-2] and err[-1].
  logic [143:0]      window;
  logic [109:0]      errors;
  logic [USED_W-1:0] weights;
  logic              weights_clk;

  always_ff @(posedge cclk) begin
    if (load) begin
      window <= {beat_data[2][15:0], beat_data[1], beat_data[0]};
      errors <= {data_q[51:0], beat_data[2][63:16], 10'd0};
    end else begin
      window <= {36'd0, window[143:36]};
      errors <= {30'd0, errors[109:30]};
    end
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      view_valid <= 1'b0;
    end else if (return_beat == 2'd3) begin
      view_valid <= load && fresh;
    end
  end

  always_ff @(posedge cclk) begin
    if (load) begin
      view_lane <= record_lane;
      view_first <= group_count[record_lane] == 4'd0;
      view_last <= group_count[record_lane] == 4'd15;
    end
  end

  rxeq_icg u_weights_icg (
    .clk     (cclk),
    .en      (load),
    .test_en (test_en),
    .gclk    (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    weights <= chosen;
  end

  assign view_phase = return_beat;
  assign view_x = window[47:0];
  assign view_err = errors[39:0];

  for (genvar h = 0; h < HIDDEN; h++) begin : g_weight
    for (genvar t = 0; t < 3; t++) begin : g_tap
      assign w1[h][t] = weights[8*(3*h+t) +: 8];
      assign w2[h][t] = weights[8*(4*HIDDEN+3*h+t) +: 8];
    end
    assign b1[h] = weights[8*(3*HIDDEN+h) +: 8];
  end

endmodule
