// Alignment-pattern detector and deskew settings of one lane.
module rxeq_align_detect (
  input  logic        cclk,
  input  logic        rst,
  input  logic [39:0] dec_data,
  input  logic        dec_valid,
  input  logic        dec_ready,
  input  logic        load_shift,       // step 2: shift the marker to symbol 0, delay 0
  input  logic        load_delay,       // step 4: delay by delay_value
  input  logic [5:0]  delay_value,
  output logic        ready,
  output logic        locked,
  output logic        offset_zero,      // locked or candidate offset is 0
  output logic [6:0]  phase,            // valid words since the last marker was seen
  output logic        marker,           // marker seen at its expected place
  output logic [5:0]  dsk_delay,
  output logic [4:0]  dsk_shift,
  output logic        dsk_load
);

  // COMMAND REGISTER
  // The sequence commands come from one unit for all four lanes, so each lane
  // takes its own copy before the commands fan out to its detector.
  logic       shift_command;
  logic       delay_command;
  logic [5:0] delay_target;
  logic       clear;

  always_ff @(posedge cclk) begin
    if (rst) begin
      shift_command <= 1'b0;
      delay_command <= 1'b0;
    end else begin
      shift_command <= load_shift;
      delay_command <= load_delay;
    end
  end

  always_ff @(posedge cclk) begin
    delay_target <= delay_value;
  end

  assign clear = shift_command || delay_command;

  // INPUT REGISTER
  logic [39:0] word;
  logic [39:0] previous;
  logic        word_valid;
  logic        previous_valid;

  always_ff @(posedge cclk) begin
    word <= dec_data;
    if (word_valid) begin
      previous <= word;
    end
  end

  always_ff @(posedge cclk) begin
    if (rst) begin
      word_valid <= 1'b0;
      previous_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      word_valid <= dec_valid;
      ready <= dec_ready;
      if (clear) begin
        previous_valid <= 1'b0;
      end else if (word_valid) begin
        previous_valid <= 1'b1;
      end
    end
  end

  // MARKER AT EVERY OFFSET
  // A marker at offset s starts at symbol s of the older word of the pair, and
  // it is seen when the newer word arrives. The error count of each half of the
  // window is registered before the two are added, to keep the twenty matchers
  // within one cycle.
  logic [77:0]      pair;
  logic [19:0][2:0] low_errors;
  logic [19:0][2:0] high_errors;
  logic [19:0][2:0] low_errors_q;
  logic [19:0][2:0] high_errors_q;
  logic             pair_counted;
  logic             pair_checked;
  logic [19:0]      match;
  logic [19:0]      hits;
  logic             hits_valid;

  assign pair = {word[37:0], previous};

  for (genvar s = 0; s < 20; s++) begin : g_offset
    rxeq_marker_match #(
      .FIRST   (0),
      .SYMBOLS (10)
    ) u_low (
      .window (pair[2*s +: 20]),
      .errors (low_errors[s])
    );

    rxeq_marker_match #(
      .FIRST   (10),
      .SYMBOLS (10)
    ) u_high (
      .window (pair[2*s+20 +: 20]),
      .errors (high_errors[s])
    );

    assign match[s] = !(low_errors_q[s][2] || high_errors_q[s][2] ||
                        (low_errors_q[s][1] && high_errors_q[s][0]) ||
                        (low_errors_q[s][0] && high_errors_q[s][1]));
  end

  always_ff @(posedge cclk) begin
    low_errors_q <= low_errors;
    high_errors_q <= high_errors;
  end

  always_ff @(posedge cclk) begin
    if (rst || clear) begin
      pair_counted <= 1'b0;
      pair_checked <= 1'b0;
      hits <= '0;
      hits_valid <= 1'b0;
    end else begin
      pair_counted <= word_valid;
      pair_checked <= word_valid && previous_valid;
      hits <= pair_checked ? match : '0;
      hits_valid <= pair_counted;
    end
  end

  // OFFSET ENCODER
  logic [4:0] hit_offset;
  logic       hit;

  assign hit = |hits;

  always_comb begin
    hit_offset = 5'd0;
    for (int s = 19; s >= 0; s--) begin
      if (hits[s]) begin
        hit_offset = 5'(s);
      end
    end
  end

  // LOCK RULE
  logic [4:0] offset;
  logic       candidate;
  logic [1:0] misses;
  logic       expected;
  logic       expected_hit;

  assign expected = hits_valid && phase == 7'd127;
  assign expected_hit = |(hits & (20'd1 << offset));

  always_ff @(posedge cclk) begin
    if (rst || clear) begin
      candidate <= 1'b0;
      locked <= 1'b0;
      misses <= 2'd0;
      offset <= 5'd0;
      offset_zero <= 1'b1;
      phase <= 7'd0;
      marker <= 1'b0;
    end else begin
      marker <= (locked || candidate) && expected && expected_hit;
      if (locked) begin
        if (hits_valid) begin
          phase <= phase + 7'd1;
        end
        if (expected && expected_hit) begin
          misses <= 2'd0;
        end else if (expected && misses == 2'd2) begin
          locked <= 1'b0;
          candidate <= 1'b0;
          misses <= 2'd0;
        end else if (expected) begin
          misses <= misses + 2'd1;
        end
      end else if (hit) begin
        phase <= 7'd0;
        offset <= hit_offset;
        offset_zero <= hit_offset == 5'd0;
        candidate <= 1'b1;
        locked <= candidate && expected && hit_offset == offset;
      end else if (hits_valid) begin
        phase <= phase + 7'd1;
        if (expected) begin
          candidate <= 1'b0;
        end
      end
    end
  end

  // DESKEW SETTINGS
  logic [4:0] shift_target;

  assign shift_target = dsk_shift >= offset ? dsk_shift - offset : dsk_shift + 5'd20 - offset;

  always_ff @(posedge cclk) begin
    if (rst) begin
      dsk_shift <= 5'd0;
      dsk_delay <= 6'd0;
      dsk_load <= 1'b0;
    end else begin
      dsk_load <= clear;
      if (shift_command) begin
        dsk_shift <= shift_target;
        dsk_delay <= 6'd0;
      end else if (delay_command) begin
        dsk_delay <= delay_target;
      end
    end
  end

endmodule
