module tb_signal_flicker;

  timeunit 1ps;
  timeprecision 1fs;

  localparam real CCLK_PS = 711.111;
  localparam real RCLK_PS = 1505.882;
  localparam real RGCLK_PS = 5000.0;
  localparam real INPUT_DELAY = 150.0;
  localparam int  FILE_WORDS = 4096;         // rclk words in a lane file, 64 marker periods
  localparam int  PERIOD_RCLK = 64;          // rclk cycles in a marker period
  localparam int  NODE_TOP = 4;
  localparam int  UPD_GROUPS = 12;
  localparam int  STEP_SHIFT = 7;
  localparam int  START_LIMIT = 5000;        // cycles from crst_n to the first merge start
  localparam int  RECOVER_CYCLES = 2000;     // from the signal's last return to the merge running
  localparam int  UPDATE_LIMIT = 8000;       // cycles from the merge running to the lane's next update
  localparam int  HOLD_CYCLES = 2000;        // running after that update

  // TOP REGISTERS
  localparam int REG_CTRL = 8'h01;
  localparam int REG_UPD_GROUPS = 8'h03;
  localparam int REG_STEP_SHIFT = 8'h04;
  localparam int REG_ALIGN_STATUS = 8'h08;
  localparam int REG_RESTARTS = 8'h09;
  localparam int REG_DROPPED = 8'h0A;
  localparam int REG_STALE = 8'h0E;
  localparam int REG_WSET = 8'h12;
  localparam int REG_WEIGHT = 8'h20;
  localparam int ALL_RUNNING = 16'h001F;     // four lanes locked, merge running

  // PORTS
  logic [239:0] lane_data [4];
  logic         rclk [4];
  logic         rrst_n [4];
  logic         cclk = 1'b0;
  logic         crst_n;
  logic         rgclk = 1'b0;
  logic         rgrst_n;
  logic [159:0] dec_data;
  logic         dec_valid;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [8:0]   scan_out;

  rxeq_top dut (
    .lane0_data     (lane_data[0]),
    .lane1_data     (lane_data[1]),
    .lane2_data     (lane_data[2]),
    .lane3_data     (lane_data[3]),
    .rclk0          (rclk[0]),
    .rclk1          (rclk[1]),
    .rclk2          (rclk[2]),
    .rclk3          (rclk[3]),
    .rrst0_n        (rrst_n[0]),
    .rrst1_n        (rrst_n[1]),
    .rrst2_n        (rrst_n[2]),
    .rrst3_n        (rrst_n[3]),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .cclk           (cclk),
    .crst_n         (crst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .rgclk          (rgclk),
    .rgrst_n        (rgrst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  int cycle = 0;

  function automatic void fail(string why);
    $error("signal flicker: FAIL %s (cclk cycle %0d, %0.3f ns)", why, cycle, $realtime / 1000.0);
    $finish;
  endfunction

  // CLOCKS
  bit  clocks_on;
  real rclk_start_ps [4];

  initial begin
    wait (clocks_on);
    forever #(CCLK_PS / 2.0) cclk = !cclk;
  end

  initial begin
    wait (clocks_on);
    #(1377.0);
    forever #(RGCLK_PS / 2.0) rgclk = !rgclk;
  end

  for (genvar n = 0; n < 4; n++) begin : g_rclk
    initial begin
      rclk[n] = 1'b0;
      wait (clocks_on);
      #(rclk_start_ps[n]);
      forever #(RCLK_PS / 2.0) rclk[n] = !rclk[n];
    end
  end

  always @(posedge cclk) begin
    cycle <= cycle + 1;
  end

  // LANE STREAMS
  // Each lane replays its file, a whole number of marker periods, so the
  // markers stay on their grid. While the flicker runs, the chosen lane drives
  // every sample as 0 for off_rclk cycles and its stream for on_rclk cycles,
  // in turn, and keeps its clock. Its stream stays after the flicker.
  logic [239:0] words [4][FILE_WORDS];
  int           word_count [4];
  bit           flicker [4];
  int           off_rclk;
  int           on_rclk;
  int           flicker_rclk;
  int           flicker_words;
  int           off_words;
  int           losses;
  bit           flicker_done;
  bit           was_off;
  int           back_cycle;

  for (genvar n = 0; n < 4; n++) begin : g_drive
    always @(posedge rclk[n]) begin
      logic [239:0] word;
      bit off;
      off = 1'b0;
      if (flicker[n] && !flicker_done) begin
        off = flicker_words % (off_rclk + on_rclk) < off_rclk;
        flicker_words++;
        flicker_done = flicker_words >= flicker_rclk;
      end
      if (flicker[n]) begin
        if (off && !was_off) begin
          losses++;
        end
        if (!off && was_off) begin
          back_cycle = cycle;
        end
        off_words += off;
        was_off = off;
      end
      word = off ? '0 : words[n][word_count[n] % FILE_WORDS];
      word_count[n]++;
      #(INPUT_DELAY);
      lane_data[n] = word;
    end
  end

  // RING
  logic [7:0] rx_bytes [$];

  always @(negedge rgclk) begin
    if (ring_out_valid === 1'b1) begin
      rx_bytes.push_back(ring_out_data);
    end
  end

  task automatic ring_access(input bit write, input int node, input int addr, input int data, output int value);
    logic [7:0] packet [4];
    int waited;
    packet[0] = {write, 3'(node), 4'b0000};
    packet[1] = 8'(addr);
    packet[2] = 8'(data >> 8);
    packet[3] = 8'(data);
    rx_bytes.delete();
    for (int b = 0; b < 4; b++) begin
      @(posedge rgclk);
      #(INPUT_DELAY);
      ring_in_valid = 1'b1;
      ring_in_data = packet[b];
    end
    @(posedge rgclk);
    #(INPUT_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    waited = 0;
    while (rx_bytes.size() < 4 && waited < 40) begin
      @(posedge rgclk);
      waited++;
    end
    if (rx_bytes.size() != 4 || rx_bytes[0] !== {write, 3'(node), 1'b1, 3'b000} || rx_bytes[1] !== 8'(addr)
        || $isunknown({rx_bytes[2], rx_bytes[3]})) begin
      fail($sformatf("ring access of node %0d address %h was not answered", node, addr));
    end
    value = {rx_bytes[2], rx_bytes[3]};
  endtask

  task automatic ring_write(input int node, input int addr, input int data);
    int value;
    ring_access(1'b1, node, addr, data, value);
  endtask

  task automatic ring_read(input int node, input int addr, output int value);
    ring_access(1'b0, node, addr, 0, value);
  endtask

  task automatic read_updates(input int n, output int updates);
    int value;
    ring_read(NODE_TOP, REG_WSET + n, value);
    updates = (value >> 8) & 255;
  endtask

  // Reads ALIGN_STATUS until it shows four lanes locked and the merge
  // running, and fails if that takes longer than limit cycles from start.
  task automatic wait_running(input int start, input int limit, input string after, output int waited);
    int status;
    status = 0;
    while (status != ALL_RUNNING && cycle - start < limit) begin
      ring_read(NODE_TOP, REG_ALIGN_STATUS, status);
    end
    waited = cycle - start;
    if (status != ALL_RUNNING) begin
      fail($sformatf("ALIGN_STATUS reads %h %0d cycles after %s, expected %h", status, waited, after, ALL_RUNNING));
    end
  endtask

  // MAIN
  initial begin
    int seed;
    int lane;
    int delay;
    int recover_limit;
    int waited;
    int status;
    int value;
    int reads_locked;
    int reads_unlocked;
    int updates_before;
    int updates_flicker;
    int updates_back;
    int restarts;
    int biases;
    int bias_out;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("lane=%d", lane)) begin
      lane = $urandom_range(0, 3);
    end
    if (!$value$plusargs("off_rclk=%d", off_rclk)) begin
      off_rclk = 224;
    end
    if (!$value$plusargs("on_rclk=%d", on_rclk)) begin
      on_rclk = 141;
    end
    if (!$value$plusargs("flicker_rclk=%d", flicker_rclk)) begin
      flicker_rclk = 20000;
    end
    if (!$value$plusargs("recover=%d", recover_limit)) begin
      recover_limit = RECOVER_CYCLES;
    end
    delay = $urandom_range(0, 2 * PERIOD_RCLK - 1);
    for (int n = 0; n < 4; n++) begin
      rclk_start_ps[n] = 100.0 + 211.0 * n + $urandom_range(0, 300);
      lane_data[n] = '0;
      rrst_n[n] = 1'b0;
      $readmemh($sformatf("tests/cases/lane%0d_in.hex", n), words[n]);
      if ($isunknown(words[n][FILE_WORDS - 1])) begin
        fail($sformatf("tests/cases/lane%0d_in.hex holds fewer than %0d words", n, FILE_WORDS));
      end
    end
    crst_n = 1'b0;
    rgrst_n = 1'b0;
    $display("signal flicker: seed %0d, lane %0d off %0d and on %0d rclk cycles for %0d, after %0d rclk cycles",
             seed, lane, off_rclk, on_rclk, flicker_rclk, delay);

    // START-UP
    clocks_on = 1'b1;
    #(30000.0);
    rgrst_n = 1'b1;
    #(20000.0);
    ring_write(NODE_TOP, REG_UPD_GROUPS, UPD_GROUPS);
    ring_write(NODE_TOP, REG_STEP_SHIFT, STEP_SHIFT);
    for (int n = 0; n < 4; n++) begin
      rrst_n[n] = 1'b1;
      #(500.0);
    end
    crst_n = 1'b1;
    wait_running(cycle, START_LIMIT, "crst_n", waited);
    $display("signal flicker: merge running %0d cycles after crst_n", waited);

    // FLICKER
    // ALIGN_STATUS is read throughout, to see the lane both locked and
    // unlocked, so that the flicker is known to reach the detector.
    read_updates(lane, updates_before);
    repeat (delay) @(posedge rclk[lane]);
    flicker[lane] = 1'b1;
    reads_locked = 0;
    reads_unlocked = 0;
    while (!flicker_done) begin
      ring_read(NODE_TOP, REG_ALIGN_STATUS, status);
      if (((status >> lane) & 1) != 0) begin
        reads_locked++;
      end else begin
        reads_unlocked++;
      end
    end
    read_updates(lane, updates_flicker);
    ring_read(NODE_TOP, REG_WEIGHT + 8 * lane + 3, biases);
    ring_read(NODE_TOP, REG_WEIGHT + 8 * lane + 7, bias_out);
    $display("signal flicker: %0d losses of %0d rclk cycles in all, signal back for good in cycle %0d",
             losses, off_words, back_cycle);
    $display("signal flicker: lane %0d read locked %0d and unlocked %0d times, updates %0d before and %0d after, b1 %0d %0d, b2 %0d",
             lane, reads_locked, reads_unlocked, updates_before, updates_flicker,
             $signed(8'(biases)), $signed(8'(biases >> 8)), $signed(8'(bias_out)));
    if (reads_locked == 0 || reads_unlocked == 0) begin
      fail($sformatf("lane %0d read locked %0d and unlocked %0d times, the flicker did not reach its detector",
                     lane, reads_locked, reads_unlocked));
    end

    // RECOVERY
    wait_running(back_cycle, recover_limit, "the signal returned", waited);
    $display("signal flicker: four lanes locked and the merge running %0d cycles after the signal returned", waited);

    // TRAINING AGAIN
    begin
      int start;
      start = cycle;
      updates_back = updates_flicker;
      while (updates_back == updates_flicker && cycle - start < UPDATE_LIMIT) begin
        ring_read(NODE_TOP, REG_ALIGN_STATUS, status);
        if (status != ALL_RUNNING) begin
          fail($sformatf("ALIGN_STATUS reads %h %0d cycles after the recovery", status, cycle - start));
        end
        read_updates(lane, updates_back);
      end
      if (updates_back == updates_flicker) begin
        fail($sformatf("lane %0d made no update in the %0d cycles after the recovery", lane, cycle - start));
      end
      $display("signal flicker: lane %0d update %0d read %0d cycles after the recovery", lane, updates_back,
               cycle - start);
      start = cycle;
      while (cycle - start < HOLD_CYCLES) begin
        ring_read(NODE_TOP, REG_ALIGN_STATUS, status);
        if (status != ALL_RUNNING) begin
          fail($sformatf("ALIGN_STATUS reads %h %0d cycles after lane %0d's update", status, cycle - start, lane));
        end
      end
    end

    // STATUS
    ring_read(NODE_TOP, REG_CTRL, value);
    if (value != 3) begin
      fail($sformatf("CTRL reads %h, expected alignment and training enabled", value));
    end
    ring_read(NODE_TOP, REG_RESTARTS, restarts);
    if (restarts < 1) begin
      fail("RESTARTS reads 0, the flicker restarted no alignment");
    end
    for (int n = 0; n < 4; n++) begin
      ring_read(NODE_TOP, REG_DROPPED + n, value);
      if (value != 0) begin
        fail($sformatf("DROPPED_%0d reads %0d", n, value));
      end
      ring_read(NODE_TOP, REG_STALE + n, value);
      if (value != 0) begin
        fail($sformatf("STALE_%0d reads %0d", n, value));
      end
    end
    ring_read(NODE_TOP, REG_WEIGHT + 8 * lane + 3, biases);
    ring_read(NODE_TOP, REG_WEIGHT + 8 * lane + 7, bias_out);
    $display("signal flicker: %0d restarts, lane %0d at update %0d in cycle %0d, b1 %0d %0d, b2 %0d", restarts, lane,
             updates_back, cycle, $signed(8'(biases)), $signed(8'(biases >> 8)), $signed(8'(bias_out)));
    $display("signal flicker: PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200.0e6);
    fail("watchdog: 200 us");
  end

endmodule
