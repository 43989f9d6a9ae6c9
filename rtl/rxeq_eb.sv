// Elastic buffer that carries lane samples from the recovered clock into the core clock.
module rxeq_eb #(
  parameter int COPIES = 2
) (
  input  logic         rclk,
  input  logic         r_rst,
  input  logic [239:0] lane_data,
  input  logic         cclk,
  input  logic         c_rst,
  input  logic         test_en,
  output logic         held,               // read side in its hold sequence
  output logic         word,               // stage 2: a half read two cycles ago completes a word
  output logic [COPIES-1:0][143:0] window, // stage 3: x[-2..21] of that word, one copy a channel
  output logic         overflow,           // one pulse per overflow, in cclk
  output logic         underflow           // one pulse per underflow
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] code);
    logic [3:0] value;
    value[3] = code[3];
    value[2] = code[2] ^ value[3];
    value[1] = code[1] ^ value[2];
    value[0] = code[0] ^ value[1];
    return value;
  endfunction

  // WRITE SIDE
  logic [239:0] in_word;
  logic         in_valid;
  logic         held_rclk;
  logic         write_hold;
  logic         write;
  logic [3:0]   wptr;
  logic [3:0]   wgray;
  logic [3:0]   rgray;
  logic [3:0]   rgray_rclk;
  logic [3:0]   fill_rclk;
  logic         overflow_toggle;
  logic         write_reset;

  always_ff @(posedge rclk) begin
    in_word <= lane_data;
  end

  assign write_hold = r_rst || held_rclk;
  assign write = in_valid && !write_hold;

  always_ff @(posedge rclk) begin
    if (write_hold) begin
      in_valid <= 1'b0;
      wptr <= 4'd0;
      wgray <= 4'd0;
    end else begin
      in_valid <= 1'b1;
      if (write) begin
        wptr <= wptr + 4'd1;
        wgray <= to_gray(wptr + 4'd1);
      end
    end
  end

  // OVERFLOW DETECT
  assign fill_rclk = wptr - from_gray(rgray_rclk);

  always_ff @(posedge rclk) begin
    if (r_rst) begin
      overflow_toggle <= 1'b0;
    end else if (write && fill_rclk == 4'd8) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  always_ff @(posedge rclk) begin
    write_reset <= r_rst;
  end

  rxeq_sync #(.WIDTH(4)) u_rptr_sync (
    .clk (rclk),
    .d   (rgray),
    .q   (rgray_rclk)
  );

  rxeq_sync #(.WIDTH(1)) u_held_sync (
    .clk (rclk),
    .d   (held),
    .q   (held_rclk)
  );

  // ENTRIES
  logic [239:0] entry [8];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         gclk;
    logic [239:0] data;

    rxeq_icg u_icg (
      .clk     (rclk),
      .en      (write && wptr[2:0] == 3'(i)),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= in_word;
    end

    assign entry[i] = data;
  end

  // READ SIDE
  logic [3:0] wgray_cclk;
  logic [3:0] wptr_cclk;
  logic       write_reset_cclk;
  logic [3:0] rptr;
  logic       upper;
  logic       primed;                      // the window holds a previous half
  logic [3:0] fill;
  logic       too_full;
  logic       too_full_before;
  logic       restart;
  logic       read;
  logic [3:0] hold_count;
  logic       zero_before;
  logic       zero_now;

  rxeq_sync #(.WIDTH(4)) u_wptr_sync (
    .clk (cclk),
    .d   (wgray),
    .q   (wgray_cclk)
  );

  rxeq_sync #(.WIDTH(1)) u_reset_sync (
    .clk (cclk),
    .d   (write_reset),
    .q   (write_reset_cclk)
  );

  // Decoding the synchronized pointer gets a register of its own, so the fill
  // compare starts at a flop.
  always_ff @(posedge cclk) begin
    wptr_cclk <= from_gray(wgray_cclk);
  end

  assign fill = wptr_cclk - rptr;

  // A write-side reset clears wptr in one step, which is not a Gray step, and
  // the cleared pointer can arrive a cycle ahead of the reset flag. An
  // underflow therefore counts only when seen in two successive cycles.
  assign too_full = fill > 4'd8;
  assign restart = write_reset_cclk || (!held && too_full && too_full_before);
  assign read = !held && !write_reset_cclk && !too_full && fill != 4'd0;
  assign zero_now = wgray_cclk == 4'd0;

  always_ff @(posedge cclk) begin
    if (c_rst) begin
      zero_before <= 1'b0;
      too_full_before <= 1'b0;
    end else begin
      zero_before <= zero_now;
      too_full_before <= too_full;
    end
  end

  // HOLD SEQUENCE
  always_ff @(posedge cclk) begin
    if (c_rst || restart) begin
      held <= 1'b1;
      hold_count <= 4'd0;
      rptr <= 4'd0;
      rgray <= 4'd0;
      upper <= 1'b0;
      primed <= 1'b0;
    end else if (held) begin
      if (hold_count != 4'd15) begin
        hold_count <= hold_count + 4'd1;
      end else if (zero_now && zero_before) begin
        held <= 1'b0;
      end
    end else if (read) begin
      upper <= !upper;
      primed <= 1'b1;
      if (upper) begin
        rptr <= rptr + 4'd1;
        rgray <= to_gray(rptr + 4'd1);
      end
    end
  end

  // HALF ENTRY READ
  logic [2:0]   read_entry [2];
  logic         read_upper [2];
  logic [2:0]   read_valid;
  logic         word_1;
  logic [239:0] read_data;
  logic [COPIES-1:0][119:0] half;
  logic [COPIES-1:0][23:0]  tail;

  always_ff @(posedge cclk) begin
    read_entry[0] <= rptr[2:0];
    read_upper[0] <= upper;
    read_entry[1] <= read_entry[0];
    read_upper[1] <= read_upper[0];
  end

  always_ff @(posedge cclk) begin
    if (c_rst) begin
      read_valid <= '0;
      word_1 <= 1'b0;
      word <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], read};
      word_1 <= read && primed;
      word <= word_1;
    end
  end

  // The entry stays unchanged here because the write side cannot reuse it
  // before the stepped read pointer has crossed back to rclk, two rclk
  // synchronizer stages and an rclk edge later.
  assign read_data = entry[read_entry[1]];

  // Each channel of layer 1 gets its own copy of the window, which halves the
  // load on every sample bit.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_ff @(posedge cclk) begin
      half[c] <= read_upper[1] ? read_data[239:120] : read_data[119:0];
    end

    always_ff @(posedge cclk) begin
      if (read_valid[2]) begin
        tail[c] <= half[c][119:96];
      end
    end

    assign window[c] = {half[c], tail[c]};
  end

  // EVENTS
  logic overflow_cclk;
  logic overflow_late;
  logic overflow_seen;

  rxeq_sync #(.WIDTH(1)) u_overflow_sync (
    .clk (cclk),
    .d   (overflow_toggle),
    .q   (overflow_cclk)
  );

  // The toggle clears with the write side's reset, so its change is delayed
  // one cycle to land behind the reset flag and is never counted.
  always_ff @(posedge cclk) begin
    overflow_late <= overflow_cclk;
    overflow_seen <= overflow_late;
  end

  always_ff @(posedge cclk) begin
    if (c_rst) begin
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      overflow <= overflow_late != overflow_seen && !held && !write_reset_cclk;
      underflow <= !held && too_full && too_full_before && !write_reset_cclk;
    end
  end

endmodule
