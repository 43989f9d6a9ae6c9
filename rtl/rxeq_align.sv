// Alignment unit: finds the marker on every lane and sets each lane's deskew.
module rxeq_align (
  input  logic             cclk,
  input  logic             rst,
  input  logic [3:0]       lane_rst,
  input  logic             enable,
  input  logic             restart,
  input  logic [3:0][39:0] dec_data,
  input  logic [3:0]       dec_valid,
  input  logic [3:0]       dec_ready,
  input  logic             merge_fault,
  output logic             merge_run,
  output logic [3:0]       locked,
  output logic [15:0]      restarts,
  output logic [3:0][5:0]  dsk_delay,
  output logic [3:0][4:0]  dsk_shift,
  output logic [3:0]       dsk_load
);

  // LANE DETECTORS
  // Each detector sits above its own lane. Its status reaches the sequence
  // through a register at this end, so the sequence sees all four lanes one
  // cycle late and in step.
  logic            load_shift;
  logic            load_delay;
  logic [3:0][5:0] lead;
  logic [3:0]      ready;
  logic [3:0]      lane_locked;
  logic [3:0]      offset_zero;
  logic [3:0][6:0] phase;
  logic [3:0]      lead_over;
  logic [3:0]      marker;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic       detect_ready;
    logic       detect_offset_zero;
    logic [6:0] detect_phase;
    logic       detect_marker;

    rxeq_align_detect u_detect (
      .cclk        (cclk),
      .rst         (lane_rst[n]),
      .dec_data    (dec_data[n]),
      .dec_valid   (dec_valid[n]),
      .dec_ready   (dec_ready[n]),
      .load_shift  (load_shift),
      .load_delay  (load_delay),
      .delay_value (lead[n]),
      .ready       (detect_ready),
      .locked      (locked[n]),
      .offset_zero (detect_offset_zero),
      .phase       (detect_phase),
      .marker      (detect_marker),
      .dsk_delay   (dsk_delay[n]),
      .dsk_shift   (dsk_shift[n]),
      .dsk_load    (dsk_load[n])
    );

    always_ff @(posedge cclk) begin
      if (rst) begin
        ready[n] <= 1'b0;
        lane_locked[n] <= 1'b0;
        offset_zero[n] <= 1'b1;
        phase[n] <= 7'd0;
        lead_over[n] <= 1'b0;
        marker[n] <= 1'b0;
      end else begin
        ready[n] <= detect_ready;
        lane_locked[n] <= locked[n];
        offset_zero[n] <= detect_offset_zero;
        phase[n] <= detect_phase;
        lead_over[n] <= detect_phase > 7'd33;
        marker[n] <= detect_marker;
      end
    end
  end

  // CONTROL INPUTS
  logic enabled;
  logic restart_request;
  logic merge_failed;

  always_ff @(posedge cclk) begin
    if (rst) begin
      enabled <= 1'b0;
      restart_request <= 1'b0;
      merge_failed <= 1'b0;
    end else begin
      enabled <= enable;
      restart_request <= restart;
      merge_failed <= merge_fault;
    end
  end

  // LANE SUMMARY
  logic       all_ready;
  logic       all_locked;
  logic       nonzero_offset;
  logic [3:0] seen;
  logic       all_seen;

  assign all_ready = &ready;
  assign all_locked = &lane_locked;
  assign all_seen = &(seen | marker);
  assign nonzero_offset = |(lane_locked & ~offset_zero);

  // SETTLING
  // A load takes one cycle to reach the lanes, one to clear their detectors
  // and one to come back, so the lane status is stale for three cycles after
  // each load.
  logic [1:0] settle;
  logic       settled;

  assign settled = settle == 2'd0;

  always_ff @(posedge cclk) begin
    if (rst) begin
      settle <= 2'd0;
    end else if (load_shift || load_delay) begin
      settle <= 2'd2;
    end else if (!settled) begin
      settle <= settle - 2'd1;
    end
  end

  // SEQUENCE
  typedef enum logic [2:0] {
    WAIT_LOCK,
    SHIFT,
    ARM,
    MEASURE,
    DELAY,
    RUN
  } state_t;

  state_t state;
  logic   steady;
  logic   fail;

  assign steady = settled && !load_shift && !load_delay;

  always_comb begin
    fail = 1'b0;
    case (state)
      SHIFT: fail = !all_ready || (steady && all_locked && nonzero_offset);
      DELAY: fail = !all_ready;
      ARM: fail = !all_ready || !all_locked;
      MEASURE: fail = !all_ready || !all_locked || (all_seen && |lead_over);
      RUN: fail = !all_ready || !all_locked || merge_failed;
      default: fail = 1'b0;
    endcase
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      state <= WAIT_LOCK;
      seen <= '0;
      load_shift <= 1'b0;
      load_delay <= 1'b0;
      merge_run <= 1'b0;
    end else begin
      load_shift <= 1'b0;
      load_delay <= 1'b0;
      if (!enabled || restart_request || fail) begin
        state <= WAIT_LOCK;
        merge_run <= 1'b0;
      end else begin
        case (state)
          WAIT_LOCK: begin
            if (steady && all_ready && all_locked) begin
              load_shift <= 1'b1;
              state <= SHIFT;
            end
          end
          SHIFT: begin
            if (steady && all_locked) begin
              state <= ARM;
            end
          end
          // Arming half a period after lane 0's marker puts every lane within 32
          // words of lane 0 on the same marker, so a lead never wraps a period.
          // A marker is seen one word after its marker word, so phase 63 is the
          // 64th word after it.
          ARM: begin
            seen <= '0;
            if (phase[0] == 7'd63) begin
              state <= MEASURE;
            end
          end
          MEASURE: begin
            seen <= seen | marker;
            if (all_seen) begin
              load_delay <= 1'b1;
              state <= DELAY;
            end
          end
          DELAY: begin
            if (steady && all_locked) begin
              merge_run <= 1'b1;
              state <= RUN;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Lanes deliver their words at different phases, so a measured lead can be
  // one word over the true lead. A lead of 33 is loaded as 32, and the merge
  // FIFO takes up the word.
  always_ff @(posedge cclk) begin
    for (int n = 0; n < 4; n++) begin
      if (state == MEASURE && all_seen) begin
        lead[n] <= phase[n] == 7'd33 ? 6'd32 : phase[n][5:0];
      end
    end
  end

  // RESTART COUNT
  // A failure always returns the sequence to WAIT_LOCK, which cannot fail, so
  // failures are at least two cycles apart. The saturating increment is
  // therefore prepared a cycle ahead, and a failure only loads it.
  logic        failed;
  logic [15:0] restarts_next;

  always_ff @(posedge cclk) begin
    restarts_next <= &restarts ? restarts : restarts + 16'd1;
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      failed <= 1'b0;
      restarts <= 16'd0;
    end else begin
      failed <= enabled && !restart_request && fail;
      if (failed) begin
        restarts <= restarts_next;
      end
    end
  end

endmodule
