// Lane partition run with random weight sets, checked word by word against the reference package.
module rxeq_lane_weights_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rxeq_ref_pkg::*;

  localparam int DIGITS = 4;                // radix-4 digits of an 8-bit weight
  localparam int MIN_WORDS = 5000;
  localparam int MIN_RECORDS = 300;
  localparam int SEARCH = 2;                // later sets that a word may already use

  // CLOCKS AND RESETS
  real  cclk_ps = 711.111;
  real  rclk_ps = 1505.882;
  real  rgclk_ps = 5000.0;
  logic cclk = 1'b0;
  logic rclk = 1'b0;
  logic rgclk = 1'b0;
  logic crst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic rgrst_n = 1'b0;
  bit   clocks_on = 1'b0;
  int   cycle = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(cclk_ps / 2.0);
      cclk = !cclk;
    end
  end

  initial begin
    wait (clocks_on);
    #(313.0);
    forever begin
      #(rclk_ps / 2.0);
      rclk = !rclk;
    end
  end

  initial begin
    wait (clocks_on);
    #(1377.0);
    forever begin
      #(rgclk_ps / 2.0);
      rgclk = !rgclk;
    end
  end

  always @(posedge cclk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic [239:0] lane_data = '0;
  logic [39:0]  dec_data;
  logic         dec_valid;
  logic         dec_ready;
  logic [63:0]  cap_data;
  logic         cap_valid;
  logic         cap_last;
  logic         wt_valid = 1'b0;
  logic [3:0]   wt_addr = '0;
  logic [7:0]   wt_data = '0;
  logic         wt_commit = 1'b0;
  logic [3:0]   wt_set = '0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [5:0]   scan_out;

  rxeq_lane dut (
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .lane_data      (lane_data),
    .cclk           (cclk),
    .crst_n         (crst_n),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_last       (cap_last),
    .wt_valid       (wt_valid),
    .wt_addr        (wt_addr),
    .wt_data        (wt_data),
    .wt_commit      (wt_commit),
    .wt_set         (wt_set),
    .dsk_delay      (6'd0),
    .dsk_shift      (5'd0),
    .dsk_load       (1'b0),
    .node_id        (3'd0),
    .rgclk          (rgclk),
    .rgrst_n        (rgrst_n),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (6'd0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_out       (scan_out)
  );

  // FAILURES
  int  seed = 1;
  bit  failed = 1'b0;

  function automatic void fail(string why);
    if (!failed) begin
      $display("BENCH FAIL lane weights seed %0d: %s (cclk cycle %0d, %0.3f ns)", seed, why, cycle,
               $realtime / 1000.0);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // LANE SAMPLES
  // Every sample sent is kept, because the write side drops an unknown number
  // of them while it is held after reset. The first record's window places the
  // words in the stream.
  logic [5:0] stream [$];
  bit         lane_on = 1'b0;

  always @(posedge rclk) begin
    if (lane_on) begin
      logic [239:0] word;
      for (int i = 0; i < 40; i++) begin
        word[6*i +: 6] = 6'($urandom);
        stream.push_back(word[6*i +: 6]);
      end
      lane_data <= word;
    end
  end

  // WEIGHT SETS
  weights_t sets [$];                       // in commit order, set number = index mod 16
  weights_t shadow;
  bit       covered [NPARAM][DIGITS][-2:2];

  function automatic int digit_of(logic [7:0] weight, int k);
    logic [8:0] bits;
    bits = {weight, 1'b0};
    return -2 * int'(bits[2*k+2]) + int'(bits[2*k+1]) + int'(bits[2*k]);
  endfunction

  function automatic int new_digits(int p, logic [7:0] weight);
    int count = 0;
    for (int k = 0; k < DIGITS; k++) begin
      if (!covered[p][k][digit_of(weight, k)]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void mark_digits(weights_t w);
    for (int p = 0; p < NPARAM; p++) begin
      for (int k = 0; k < DIGITS; k++) begin
        covered[p][k][digit_of(w[8*p +: 8], k)] = 1'b1;
      end
    end
  endfunction

  // Digit 0 has a zero below it, so it is never +2.
  function automatic int missing_digits();
    int count = 0;
    for (int p = 0; p < NPARAM; p++) begin
      for (int k = 0; k < DIGITS; k++) begin
        for (int d = -2; d <= 2; d++) begin
          if (!covered[p][k][d] && !(k == 0 && d == 2)) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  localparam logic [7:0] EXTREMES [16] = '{8'h80, 8'h7f, 8'hff, 8'h00, 8'h01, 8'h81, 8'h55, 8'haa,
                                           8'h33, 8'hcc, 8'h66, 8'h99, 8'h60, 8'h9f, 8'h40, 8'hc0};

  // Kinds: full 8-bit values, values of a random width (small sums that keep
  // y near the decision levels), extremes, and values picked for digits not
  // yet seen.
  function automatic weights_t random_set(int kind);
    weights_t w;
    for (int p = 0; p < NPARAM; p++) begin
      logic [7:0] value;
      case (kind)
        0: value = 8'($urandom);
        1: begin
          int width = $urandom_range(1, 8);
          value = 8'($signed(8'($urandom) << (8 - width)) >>> (8 - width));
        end
        2: value = EXTREMES[$urandom_range(0, 15)];
        default: begin
          value = 8'($urandom);
          for (int attempt = 0; attempt < 64; attempt++) begin
            logic [7:0] other = 8'($urandom);
            if (new_digits(p, other) > new_digits(p, value)) begin
              value = other;
            end
          end
        end
      endcase
      w[8*p +: 8] = value;
    end
    return w;
  endfunction

  task automatic weight_idle();
    wt_valid <= 1'b0;
    wt_commit <= 1'b0;
    wt_addr <= 4'($urandom_range(0, NPARAM - 1));
    wt_data <= 8'($urandom);
    wt_set <= 4'($urandom);
    @(posedge cclk);
  endtask

  // Writes go in a random order with random gaps, and some sets rewrite only
  // part of the shadow. The commit comes with the last write or after it.
  task automatic send_set(weights_t target);
    int chosen [$];
    int order [NPARAM];
    bit partial = $urandom_range(0, 3) == 0;
    bit together = $urandom_range(0, 3) == 0;
    for (int p = 0; p < NPARAM; p++) begin
      order[p] = p;
    end
    order.shuffle();
    foreach (order[i]) begin
      if (!partial || $urandom_range(0, 1) == 0) begin
        chosen.push_back(order[i]);
      end
    end
    if (chosen.size() == 0) begin
      together = 1'b0;
    end

    foreach (chosen[i]) begin
      int p = chosen[i];
      if ($urandom_range(0, 2) == 0) begin
        repeat ($urandom_range(1, 3)) weight_idle();
      end
      shadow[8*p +: 8] = target[8*p +: 8];
      wt_valid <= 1'b1;
      wt_addr <= 4'(p);
      wt_data <= target[8*p +: 8];
      wt_commit <= 1'b0;
      wt_set <= 4'($urandom);
      if (!(together && i == chosen.size() - 1)) begin
        @(posedge cclk);
      end
    end
    if (!together) begin
      repeat ($urandom_range(0, 3)) weight_idle();
      wt_valid <= 1'b0;
      wt_addr <= 4'($urandom_range(0, NPARAM - 1));
      wt_data <= 8'($urandom);
    end

    wt_commit <= 1'b1;
    wt_set <= 4'(sets.size());
    sets.push_back(shadow);
    mark_digits(shadow);
    @(posedge cclk);
    wt_valid <= 1'b0;
    wt_commit <= 1'b0;
  endtask

  // CAPTURE RECORDS
  logic [255:0] records [$];
  logic [255:0] beats;
  int           beat = 0;

  always @(negedge cclk) begin
    if (crst_n && cap_valid) begin
      beats[64*beat +: 64] = cap_data;
      if (cap_last != (beat == 3)) begin
        fail($sformatf("cap_last is %0d on beat %0d", cap_last, beat));
      end
      if (beat == 3) begin
        records.push_back(beats);
        beat = 0;
      end else begin
        beat++;
      end
    end else if (crst_n && beat != 0) begin
      fail($sformatf("cap_valid fell after %0d beats", beat));
    end
  end

  // DECISIONS
  logic [39:0] decisions [$];

  always @(negedge cclk) begin
    if (crst_n && dec_valid) begin
      decisions.push_back(dec_data);
    end
  end

  // SCOREBOARD
  // Word k is the k-th valid word since reset, and its window starts 20 k
  // samples after the first record's window. A word belongs to the set in use
  // for the word before it or to a later one. Every sixteenth word is a record,
  // which names its set, so those words fix the set exactly.
  int anchor = -1;
  int checked = 0;
  int records_checked = 0;
  int active = 0;
  int set_changes = 0;

  function automatic logic [143:0] window_of(int k);
    logic [143:0] window;
    int start = anchor + 20 * k;
    if (start + 24 > stream.size()) begin
      fail($sformatf("word %0d lies beyond the %0d samples sent", k, stream.size()));
    end
    for (int j = 0; j < 24; j++) begin
      window[6*j +: 6] = stream[start + j];
    end
    return window;
  endfunction

  function automatic void find_anchor();
    logic [143:0] first = records[0][143:0];
    for (int start = 0; start + 24 <= stream.size(); start++) begin
      bit same = 1'b1;
      for (int j = 0; j < 24 && same; j++) begin
        same = stream[start + j] == first[6*j +: 6];
      end
      if (same) begin
        anchor = start;
        return;
      end
    end
    fail($sformatf("the first record's window %h is not in the samples sent", first));
  endfunction

  function automatic void check_record(int k, logic [143:0] window, logic [39:0] decision);
    logic [255:0] record = records[k / 16];
    int           number = int'(record[247:244]);
    int           set = -1;
    logic [39:0]  dec;
    logic [99:0]  err;
    if (record[143:0] !== window) begin
      fail($sformatf("record %0d holds window %h, word %0d has %h", k / 16, record[143:0], k, window));
    end
    if (record[255:248] !== 8'(k / 16)) begin
      fail($sformatf("record %0d carries sequence %0d", k / 16, record[255:248]));
    end
    for (int i = active; i < sets.size() && i <= active + SEARCH; i++) begin
      if (i % 16 == number) begin
        set = i;
        break;
      end
    end
    if (set < 0) begin
      fail($sformatf("record %0d names set %0d, and word %0d was of set %0d", k / 16, number, k - 1, active));
      return;
    end
    forward(window, sets[set], dec, err);
    if (record[243:144] !== err) begin
      fail($sformatf("record %0d (set %0d, weights %h) has err %h, expected %h", k / 16, set, sets[set],
                     record[243:144], err));
    end
    if (decision !== dec) begin
      fail($sformatf("word %0d (record %0d, set %0d, weights %h) has decisions %h, expected %h", k, k / 16,
                     set, sets[set], decision, dec));
    end
    if (set != active) begin
      set_changes++;
    end
    active = set;
    records_checked++;
  endfunction

  function automatic void check_word(int k);
    logic [143:0] window = window_of(k);
    logic [39:0]  dec;
    logic [99:0]  err;
    if (k % 16 == 0) begin
      check_record(k, window, decisions[k]);
      return;
    end
    for (int i = active; i < sets.size() && i <= active + SEARCH; i++) begin
      forward(window, sets[i], dec, err);
      if (decisions[k] === dec) begin
        if (i != active) begin
          set_changes++;
        end
        active = i;
        return;
      end
    end
    forward(window, sets[active], dec, err);
    fail($sformatf("word %0d has decisions %h, set %0d (weights %h) gives %h and no later set matches", k,
                   decisions[k], active, sets[active], dec));
  endfunction

  always @(negedge cclk) begin
    if (anchor < 0 && records.size() > 0) begin
      find_anchor();
    end
    while (anchor >= 0 && checked < decisions.size()
           && (checked % 16 != 0 || records.size() > checked / 16)) begin
      check_word(checked);
      checked++;
    end
  end

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 40.0;
    end
    #(limit_us * 1.0e6);
    fail($sformatf("watchdog: the run did not finish within %0.0f us", limit_us));
  end

  // MAIN
  initial begin
    real period_ns;
    int  count;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("sets=%d", count)) begin
      count = 36;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      cclk_ps = period_ns * 1000.0;
    end
    void'($urandom(seed));
    $display("bench: lane weights, seed %0d, %0d sets, cclk %0.3f ps", seed, count, cclk_ps);

    // reset, with every clock running
    clocks_on = 1'b1;
    #(30000.0);
    rgrst_n = 1'b1;
    rrst_n = 1'b1;
    lane_on = 1'b1;
    @(posedge cclk);
    crst_n = 1'b1;
    repeat (40) weight_idle();

    // the shadow holds no value after reset, so the first set writes all of it
    shadow = random_set(3);
    begin
      automatic weights_t first = shadow;
      for (int p = 0; p < NPARAM; p++) begin
        wt_valid <= 1'b1;
        wt_addr <= 4'(p);
        wt_data <= first[8*p +: 8];
        @(posedge cclk);
      end
      wt_valid <= 1'b0;
      wt_commit <= 1'b1;
      wt_set <= 4'd0;
      sets.push_back(shadow);
      mark_digits(shadow);
      @(posedge cclk);
      wt_commit <= 1'b0;
    end

    // weight sets
    // Most sets run for a few hundred cycles. One in six is replaced after
    // the 16 cycles that commits must keep apart, so both pending banks turn
    // over while a set is still in the layers.
    for (int n = 1; n < count; n++) begin
      automatic int hold = ($urandom_range(0, 5) == 0) ? 0 : $urandom_range(100, 400);
      repeat (16 + hold) weight_idle();
      send_set(random_set(n % 4 == 0 ? 3 : $urandom_range(0, 3)));
    end
    repeat (300) weight_idle();

    // verdict
    if (checked < MIN_WORDS || records_checked < MIN_RECORDS) begin
      fail($sformatf("only %0d words and %0d records were checked", checked, records_checked));
    end
    if (decisions.size() - checked > 40) begin
      fail($sformatf("%0d words are still unchecked", decisions.size() - checked));
    end
    if (active < sets.size() - 1) begin
      fail($sformatf("the last words were of set %0d of %0d", active, sets.size()));
    end
    if (missing_digits() != 0) begin
      fail($sformatf("%0d weight digit values were never loaded", missing_digits()));
    end
    $display("bench: %0d words and %0d records checked, %0d sets, %0d set changes seen, %0d cycles", checked,
             records_checked, sets.size(), set_changes, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
