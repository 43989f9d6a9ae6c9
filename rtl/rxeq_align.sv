// Alignment unit: finds the marker on every lane and sets each lane's deskew.
module rxeq_align (
  input  logic             cclk,
  input  logic             rst,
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
  logic [3:0]      ready;
  logic [3:0][4:0] offset;
  logic [3:0][6:0] phase;
  logic [3:0]      marker;
  logic            load_shift;
  logic            load_delay;
  logic [3:0][5:0] lead;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    rxeq_align_detect u_detect (
      .cclk        (cclk),
      .rst         (rst),
      .dec_data    (dec_data[n]),
      .dec_valid   (dec_valid[n]),
      .dec_ready   (dec_ready[n]),
      .load_shift  (load_shift),
      .load_delay  (load_delay),
      .delay_value (lead[n]),
      .ready       (ready[n]),
      .locked      (locked[n]),
      .offset      (offset[n]),
      .phase       (phase[n]),
      .marker      (marker[n]),
      .dsk_delay   (dsk_delay[n]),
      .dsk_shift   (dsk_shift[n]),
      .dsk_load    (dsk_load[n])
    );
  end

  // LANE SUMMARY
  logic       all_ready;
  logic       all_locked;
  logic       nonzero_offset;
  logic       any_lead_over;
  logic [3:0] seen;
  logic       all_seen;

  assign all_ready = &ready;
  assign all_locked = &locked;
  assign all_seen = &(seen | marker);

  always_comb begin
    any_lead_over = 1'b0;
    nonzero_offset = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (phase[n] > 7'd33) begin
        any_lead_over = 1'b1;
      end
      if (locked[n] && offset[n] != 5'd0) begin
        nonzero_offset = 1'b1;
      end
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
  logic   fail;

  always_comb begin
    fail = 1'b0;
    case (state)
      SHIFT: fail = !all_ready || (!load_shift && all_locked && nonzero_offset);
      DELAY: fail = !all_ready;
      ARM: fail = !all_ready || !all_locked;
      MEASURE: fail = !all_ready || !all_locked || (all_seen && any_lead_over);
      RUN: fail = !all_ready || !all_locked || merge_fault;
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
      if (!enable || restart || fail) begin
        state <= WAIT_LOCK;
        merge_run <= 1'b0;
      end else begin
        case (state)
          WAIT_LOCK: begin
            if (all_ready && all_locked) begin
              load_shift <= 1'b1;
              state <= SHIFT;
            end
          end
          SHIFT: begin
            if (!load_shift && all_locked) begin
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
            if (!load_delay && all_locked) begin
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
  always_ff @(posedge cclk) begin
    if (rst) begin
      restarts <= 16'd0;
    end else if (enable && !restart && fail && restarts != 16'hFFFF) begin
      restarts <= restarts + 16'd1;
    end
  end

endmodule
