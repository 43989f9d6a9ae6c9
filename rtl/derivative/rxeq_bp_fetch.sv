// Capture-bank reads of one engine for two lanes: lane choice, record assembly, stale check and the working window.
module rxeq_bp_fetch #(
  parameter  int HIDDEN = 2,
  localparam int NPARAM = 7*HIDDEN+1
) (
  input  logic                         cclk,
  input  logic                         rst,
  input  logic                         test_en,
  input  logic [1:0]                   bank_ready,
  output logic [1:0]                   bank_done,
  input  logic [1:0]                   lane_stall,    // closed group waits behind a fold
  output logic [1:0]                   rd_en,
  output logic [1:0][7:0]              rd_addr,
  input  logic [1:0][63:0]             rd_data,
  input  logic [1:0]                   wt_valid,      // weight stream of each lane's update
  input  logic [1:0][7:0]              wt_data,
  input  logic [1:0]                   wt_commit,
  input  logic [1:0][3:0]              wt_set,
  output logic [1:0][15:0]             stale_count,
  output logic                         view_valid,
  output logic                         view_lane,
  output logic [2:0]                   view_phase,
  output logic                         view_first,    // record opens its lane's group
  output logic                         view_last,     // record closes its lane's group
  output logic [4:0][5:0]              view_x,        // x[3*phase+j-2]
  output logic [4:0][4:0]              view_err,      // err[3*phase+j-2]
  output logic [HIDDEN-1:0][2:0][7:0]  w1,
  output logic [HIDDEN-1:0][7:0]       b1,
  output logic [HIDDEN-1:0][2:0][7:0]  w2
);

  localparam int USED_W = 7*HIDDEN*8;

  // HAND-OVER
  // After a done pulse the lane's ready input is ignored for three cycles, while the
  // writer's ready still shows the bank that was just freed.
  logic [1:0] ready_q;
  logic [1:0] lane_busy;                  // bank held with records left to read
  logic [1:0] lane_drain;                 // last record read, data still on its way
  logic [1:0] done_event;
  logic [1:0] guard [2];
  logic [5:0] record [2];
  logic [2:0] beat;
  logic       pick_valid;
  logic       pick_lane;
  logic       last_lane;

  always_ff @(posedge cclk) begin
    if (rst) begin
      ready_q <= 2'd0;
      beat <= 3'd0;
    end else begin
      ready_q <= bank_ready;
      beat <= beat + 3'd1;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic pick;

    assign pick = beat == 3'd7 && pick_valid && pick_lane == lane;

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
  // The two lanes take turns while both have records left, one record in every
  // eight cycles. A record's four beats are read in the first half of its slot.
  logic [1:0] eligible;

  assign eligible = lane_busy & ~lane_stall;

  always_comb begin
    if (eligible[!last_lane]) begin
      pick_valid = 1'b1;
      pick_lane = !last_lane;
    end else begin
      pick_valid = eligible[last_lane];
      pick_lane = last_lane;
    end
  end

  logic       slot_valid;
  logic       slot_lane;
  logic [5:0] slot_record;
  logic       slot_final;

  always_ff @(posedge cclk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      last_lane <= 1'b1;
    end else if (beat == 3'd7) begin
      slot_valid <= pick_valid;
      if (pick_valid) begin
        last_lane <= pick_lane;
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (beat == 3'd7) begin
      slot_lane <= pick_lane;
      slot_record <= record[pick_lane];
      slot_final <= record[pick_lane] == 6'd63;
    end
  end

  // READ REQUESTS
  always_ff @(posedge cclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst) begin
        rd_en[lane] <= 1'b0;
      end else begin
        rd_en[lane] <= slot_valid && slot_lane == 1'(lane) && !beat[2];
      end
      rd_addr[lane] <= {slot_record, beat[1:0]};
    end
  end

  // RETURN TAGS
  // Read data reaches the port three cycles after the request register, then one more
  // register, so each tag waits five cycles. The beat is recovered from the free-running
  // count, and only beats 0 to 3 of a slot return data.
  logic [5:1] tag_valid;
  logic [5:1] tag_final;
  logic       tag_lane [5:1];
  logic [2:0] return_beat;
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

  assign return_beat = beat + 3'd3;

  for (genvar lane = 0; lane < 2; lane++) begin : g_done
    assign done_event[lane] = tag_valid[5] && tag_final[5] && return_beat == 3'd3 && tag_lane[5] == lane;
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      bank_done <= 2'd0;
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
      .en      (tag_valid[5] && return_beat == 3'(b)),
      .test_en (test_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored <= data_q;
    end

    assign beat_data[b] = stored;
  end

  // WEIGHT SETS
  // Each lane's update sends its new weights in parameter order and then commits them.
  // The engine keeps its own copy of the current and previous set next to the weight
  // choice, so that only the narrow stream crosses from the lanes, registered at both ends.
  // The previous set is loaded with whatever was current, also at the first commit
  // after reset, but it is never chosen while both set numbers are equal.
  // A commit that arrives with a record's last beat waits one cycle, because the set
  // numbers are matched in that cycle and the weights are taken in the next. The
  // update unit keeps the committed number on its set output, so it is still there.
  logic [1:0][3:0]          cur_set;
  logic [1:0][3:0]          prev_set;
  logic [1:0][USED_W-1:0]   cur_weights;
  logic [1:0][USED_W-1:0]   prev_weights;
  logic [1:0]               refill;             // new set streams into the previous one

  for (genvar lane = 0; lane < 2; lane++) begin : g_set
    logic                stream_valid;
    logic                stream_commit;
    logic                commit_late;
    logic                commit;
    logic                shift;
    logic [3:0]          shifted;             // parameters of the new set taken so far
    logic [7:0]          stream_data;
    logic [3:0]          stream_set;
    logic [USED_W-1:0]   current;             // the output bias is never recomputed
    logic [USED_W-1:0]   previous;
    logic                previous_clk;
    logic                commit_clk;

    assign commit = (stream_commit || commit_late) && return_beat != 3'd3;
    assign shift = stream_valid && shifted != 4'(USED_W/8);

    always_ff @(posedge cclk) begin
      if (rst) begin
        stream_valid <= 1'b0;
        stream_commit <= 1'b0;
        commit_late <= 1'b0;
        shifted <= 4'd0;
        cur_set[lane] <= 4'd0;
        prev_set[lane] <= 4'd0;
      end else begin
        stream_valid <= wt_valid[lane];
        stream_commit <= wt_commit[lane];
        commit_late <= stream_commit && return_beat == 3'd3;
        if (commit) begin
          shifted <= 4'd0;
          cur_set[lane] <= stream_set;
          prev_set[lane] <= cur_set[lane];
        end else if (shift) begin
          shifted <= shifted + 4'd1;
        end
      end
      stream_data <= wt_data[lane];
      stream_set <= wt_set[lane];
    end

    // The new set has no register of its own. It shifts into the previous set, and
    // the commit swaps the two. The previous set has no records left by then: a
    // stream follows a fold, the engine processes at least 172 of the lane's records
    // between a commit and the next fold, and at most 132 records of the older set
    // are waiting at a commit. From the first write to the commit the previous set
    // number matches nothing, so that a record of it, which the ports cannot
    // produce, is counted as stale rather than computed with a partly written set.
    assign refill[lane] = stream_valid || shifted != 4'd0;

    rxeq_icg u_previous_icg (
      .clk     (cclk),
      .en      (shift || commit),
      .test_en (test_en),
      .gclk    (previous_clk)
    );

    rxeq_icg u_commit_icg (
      .clk     (cclk),
      .en      (commit),
      .test_en (test_en),
      .gclk    (commit_clk)
    );

    // Weights shift in from the top, so parameter 0 ends at the bottom. The output
    // bias comes last and is dropped, also when it comes with the commit.
    always_ff @(posedge previous_clk) begin
      if (commit) begin
        previous <= current;
      end else begin
        previous <= {stream_data, previous[USED_W-1:8]};
      end
    end

    always_ff @(posedge commit_clk) begin
      current <= previous;
    end

    assign cur_weights[lane] = current;
    assign prev_weights[lane] = previous;
  end

  // STALE CHECK AND WEIGHT CHOICE
  // The set is matched when the last beat arrives, and the weights are taken from the
  // registered choice in the next cycle, when the working record is also presented.
  logic              record_lane;
  logic [3:0]        record_set;
  logic              match_cur;
  logic              match_prev;
  logic              fresh;
  logic              load;
  logic [3:0]        group_count [2];
  logic              take;
  logic [1:0]        take_cur;
  logic [1:0]        take_prev;
  logic [USED_W-1:0] chosen;

  assign record_lane = tag_lane[5];
  assign record_set = data_q[55:52];
  assign match_cur = record_set == cur_set[record_lane];
  assign match_prev = record_set == prev_set[record_lane] && !refill[record_lane];
  assign fresh = match_cur || match_prev;
  assign load = tag_valid[5] && return_beat == 3'd3;

  // The stale count leaves through a copy, which keeps its wire out of the counting loop.
  for (genvar lane = 0; lane < 2; lane++) begin : g_count
    logic [15:0] stale;

    always_ff @(posedge cclk) begin
      if (rst) begin
        stale <= 16'd0;
        stale_count[lane] <= 16'd0;
        group_count[lane] <= 4'd0;
      end else begin
        if (load && record_lane == lane) begin
          if (!fresh && stale != 16'hFFFF) begin
            stale <= stale + 16'd1;
          end
          if (fresh) begin
            group_count[lane] <= group_count[lane] + 4'd1;
          end
        end
        stale_count[lane] <= stale;
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      take <= 1'b0;
    end else begin
      take <= load;
    end
    for (int lane = 0; lane < 2; lane++) begin
      take_cur[lane] <= record_lane == 1'(lane) && match_cur;
      take_prev[lane] <= record_lane == 1'(lane) && !match_cur;
    end
  end

  always_comb begin
    chosen = '0;
    for (int lane = 0; lane < 2; lane++) begin
      chosen = chosen | (take_cur[lane] ? cur_weights[lane] : '0)
                      | (take_prev[lane] ? prev_weights[lane] : '0);
    end
  end

  // WORKING RECORD
  // The window and the errors move down by three positions a phase, with zeros behind them.
  // The error line starts with two zeros for err[-2] and err[-1].
  logic [143:0]      window;
  logic [109:0]      errors;
  logic              record_valid;
  logic              record_first;
  logic              record_last;
  logic              loaded_lane;
  logic [USED_W-1:0]      weights;
  logic                   weights_clk;

  always_ff @(posedge cclk) begin
    if (load) begin
      window <= {beat_data[2][15:0], beat_data[1], beat_data[0]};
      errors <= {data_q[51:0], beat_data[2][63:16], 10'd0};
    end else begin
      window <= {18'd0, window[143:18]};
      errors <= {15'd0, errors[109:15]};
    end
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (return_beat == 3'd3) begin
      record_valid <= load && fresh;
    end
  end

  always_ff @(posedge cclk) begin
    if (load) begin
      loaded_lane <= record_lane;
      record_first <= group_count[record_lane] == 4'd0;
      record_last <= group_count[record_lane] == 4'd15;
    end
  end

  rxeq_icg u_weights_icg (
    .clk     (cclk),
    .en      (take),
    .test_en (test_en),
    .gclk    (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    weights <= chosen;
  end

  // VIEW
  // One register stage, which waits for the weights. Phase 0 is formed in the
  // cycle after the load, when the return count shows 4.
  always_ff @(posedge cclk) begin
    if (rst) begin
      view_valid <= 1'b0;
    end else begin
      view_valid <= record_valid;
    end
    view_lane <= loaded_lane;
    view_phase <= return_beat + 3'd4;
    view_first <= record_first;
    view_last <= record_last;
    view_x <= window[29:0];
    view_err <= errors[24:0];
  end

  for (genvar h = 0; h < HIDDEN; h++) begin : g_weight
    for (genvar t = 0; t < 3; t++) begin : g_tap
      assign w1[h][t] = weights[8*(3*h+t) +: 8];
      assign w2[h][t] = weights[8*(4*HIDDEN+3*h+t) +: 8];
    end
    assign b1[h] = weights[8*(3*HIDDEN+h) +: 8];
  end

endmodule
