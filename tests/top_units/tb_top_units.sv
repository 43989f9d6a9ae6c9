// Top run with forced weight ports and capture records, checked per lane against the reference package.
module rxeq_top_units_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rxeq_ref_pkg::*;

  localparam int DIGITS = 4;                // radix-4 digits of an 8-bit weight
  localparam int SEARCH = 2;                // later sets that a word may already use
  localparam int MIN_WORDS = 1500;          // per lane
  localparam int MIN_RECORDS = 90;          // per lane
  localparam int ACC_W = 28;                // engine accumulate width
  localparam int BANK_RECORDS = 64;
  localparam int GROUPS = 4;                // groups of 16 records in a bank

  // CLOCKS AND RESETS
  real  cclk_ps = 711.111;
  real  rclk_ps = 1505.882;
  real  rgclk_ps = 5000.0;
  logic cclk = 1'b0;
  logic rgclk = 1'b0;
  logic [3:0] rclk = '0;
  logic crst_n = 1'b0;
  logic rgrst_n = 1'b0;
  logic [3:0] rrst_n = '0;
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
    #(1377.0);
    forever begin
      #(rgclk_ps / 2.0);
      rgclk = !rgclk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rclk
    initial begin
      wait (clocks_on);
      #(313.0 + 211.0 * n);
      forever begin
        #(rclk_ps / 2.0);
        rclk[n] = !rclk[n];
      end
    end
  end

  always @(posedge cclk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic [3:0][239:0] lane_data = '0;
  logic [159:0]      dec_data;
  logic              dec_valid;
  logic [7:0]        ring_out_data;
  logic              ring_out_valid;
  logic [8:0]        scan_out;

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
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .rgclk          (rgclk),
    .rgrst_n        (rgrst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // FAILURES
  string test = "weights";
  int    seed = 1;
  bit    failed = 1'b0;

  function automatic void fail(string why);
    if (!failed) begin
      $display("BENCH FAIL top units %s seed %0d: %s (cclk cycle %0d, %0.3f ns)", test, seed, why, cycle,
               $realtime / 1000.0);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // FORCED NETS
  // Each run takes over one interface of the lanes at the top and leaves the
  // rest of the top as it is. The lane blocks below write the values.
  // These are variables, not nets. A forced value that comes through a
  // continuous assignment from a generate block is not followed by Verilator.
  logic [3:0]       wt_valid_drive = '0;
  logic [3:0][3:0]  wt_addr_drive = '0;
  logic [3:0][7:0]  wt_data_drive = '0;
  logic [3:0]       wt_commit_drive = '0;
  logic [3:0][3:0]  wt_set_drive = '0;
  logic [3:0]       cap_valid_drive = '0;
  logic [3:0]       cap_last_drive = '0;
  logic [3:0][63:0] cap_data_drive = '0;

  task automatic force_weight_ports();
    force dut.wt_valid = wt_valid_drive;
    force dut.wt_addr = wt_addr_drive;
    force dut.wt_data = wt_data_drive;
    force dut.wt_commit = wt_commit_drive;
    force dut.wt_set = wt_set_drive;
  endtask

  // The engine takes each set's weights from the update unit's stream, so the
  // stream is forced where it leaves the training subsystem.
  task automatic force_update_stream();
    force dut.u_train.wt_valid = wt_valid_drive;
    force dut.u_train.wt_addr = wt_addr_drive;
    force dut.u_train.wt_data = wt_data_drive;
    force dut.u_train.wt_commit = wt_commit_drive;
    force dut.u_train.wt_set = wt_set_drive;
  endtask

  // Random lane data never carries the marker, so no lane locks and the
  // deskew keeps its reset values. The load is held off all the same, so a
  // chance lock cannot move the words under the scoreboard.
  task automatic hold_deskew();
    force dut.dsk_load = 4'b0000;
  endtask

  // With the bank release held, both banks stay full once written and the
  // engine reads no record twice.
  task automatic force_capture(bit hold_banks);
    force dut.locked = 4'b1111;
    if (hold_banks) begin
      force dut.bank_done = 4'b0000;
    end
    force dut.cap_valid = cap_valid_drive;
    force dut.cap_last = cap_last_drive;
    force dut.cap_data = cap_data_drive;
  endtask

  // START AND END
  bit       samples_go = 1'b0;
  bit       weights_go = 1'b0;
  bit       window_go = 1'b0;
  bit       gradients_go = 1'b0;
  bit [3:0] lane_done = '0;
  int       set_count = 24;
  int       words_total = 0;
  int       records_total = 0;

  localparam logic [7:0] EXTREMES [16] = '{8'h80, 8'h7f, 8'hff, 8'h00, 8'h01, 8'h81, 8'h55, 8'haa,
                                           8'h33, 8'hcc, 8'h66, 8'h99, 8'h60, 8'h9f, 8'h40, 8'hc0};

  function automatic int digit_of(logic [7:0] weight, int k);
    logic [8:0] bits;
    bits = {weight, 1'b0};
    return -2 * int'(bits[2*k+2]) + int'(bits[2*k+1]) + int'(bits[2*k]);
  endfunction

  // Window with no sample at the inner level (-7 to 7), with one sample at
  // position hit set to value when hit is 0 to 23.
  function automatic logic [143:0] quiet_window(int hit, int value);
    logic [143:0] window;
    for (int j = 0; j < 24; j++) begin
      window[6*j +: 6] = 6'($urandom_range(0, 14) - 7);
    end
    if (hit >= 0) begin
      window[6*hit +: 6] = 6'(value);
    end
    return window;
  endfunction

  // LANES
  for (genvar n = 0; n < 4; n++) begin : g_lane

    // LANE SAMPLES
    // Every sample sent is kept, because the write side drops an unknown
    // number of them after reset. The first record's window places the words.
    logic [5:0] stream [$];
    // Each process draws from a generator of its own, so each takes the seed.
    bit seeded = 1'b0;

    always @(posedge rclk[n]) begin
      if (!seeded) begin
        void'($urandom(seed * 16 + n));
        seeded = 1'b1;
      end
      if (samples_go) begin
        logic [239:0] word;
        for (int i = 0; i < 40; i++) begin
          word[6*i +: 6] = 6'($urandom);
          stream.push_back(word[6*i +: 6]);
        end
        lane_data[n] <= word;
      end
    end

    // WEIGHT PORT
    weights_t sets [$];                     // in commit order, set number = index mod 16
    weights_t shadow;
    bit       covered [NPARAM][DIGITS][-2:2];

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
      wt_valid_drive[n] <= 1'b0;
      wt_commit_drive[n] <= 1'b0;
      wt_addr_drive[n] <= 4'($urandom_range(0, NPARAM - 1));
      wt_data_drive[n] <= 8'($urandom);
      wt_set_drive[n] <= 4'($urandom);
      @(posedge cclk);
    endtask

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
        wt_valid_drive[n] <= 1'b1;
        wt_addr_drive[n] <= 4'(p);
        wt_data_drive[n] <= target[8*p +: 8];
        wt_commit_drive[n] <= 1'b0;
        wt_set_drive[n] <= 4'($urandom);
        if (!(together && i == chosen.size() - 1)) begin
          @(posedge cclk);
        end
      end
      if (!together) begin
        repeat ($urandom_range(0, 3)) weight_idle();
        wt_valid_drive[n] <= 1'b0;
        wt_addr_drive[n] <= 4'($urandom_range(0, NPARAM - 1));
        wt_data_drive[n] <= 8'($urandom);
      end

      wt_commit_drive[n] <= 1'b1;
      wt_set_drive[n] <= 4'(sets.size());
      sets.push_back(shadow);
      mark_digits(shadow);
      @(posedge cclk);
      wt_valid_drive[n] <= 1'b0;
      wt_commit_drive[n] <= 1'b0;
    endtask

    // CAPTURE RECORDS
    logic [255:0] records [$];
    logic [255:0] beats;
    int           beat = 0;

    always @(negedge cclk) begin
      if (weights_go) begin
        if (dut.cap_valid[n]) begin
          beats[64*beat +: 64] = dut.cap_data[n];
          if (dut.cap_last[n] != (beat == 3)) begin
            fail($sformatf("lane %0d: cap_last is %0d on beat %0d", n, dut.cap_last[n], beat));
          end
          if (beat == 3) begin
            records.push_back(beats);
            beat = 0;
          end else begin
            beat++;
          end
        end else if (beat != 0) begin
          fail($sformatf("lane %0d: cap_valid fell after %0d beats", n, beat));
        end
      end
    end

    // DECISIONS
    logic [39:0] decisions [$];

    always @(negedge cclk) begin
      if (weights_go && dut.lane_dec_valid[n]) begin
        decisions.push_back(dut.lane_dec_data[n]);
      end
    end

    // SCOREBOARD
    // Word k is the k-th valid word since reset, and its window starts 20 k
    // samples after the first record's window. A word belongs to the set of
    // the word before it or to one of the next two. Every sixteenth word is a
    // record, which names its set.
    int anchor = -1;
    int checked = 0;
    int records_checked = 0;
    int active = 0;
    int set_changes = 0;

    function automatic logic [143:0] window_of(int k);
      logic [143:0] window;
      int start = anchor + 20 * k;
      if (start + 24 > stream.size()) begin
        fail($sformatf("lane %0d: word %0d lies beyond the %0d samples sent", n, k, stream.size()));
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
      fail($sformatf("lane %0d: the first record's window %h is not in the samples sent", n, first));
    endfunction

    function automatic void check_record(int k, logic [143:0] window, logic [39:0] decision);
      logic [255:0] record = records[k / 16];
      int           number = int'(record[247:244]);
      int           set = -1;
      logic [39:0]  dec;
      logic [99:0]  err;
      if (record[143:0] !== window) begin
        fail($sformatf("lane %0d: record %0d holds window %h, word %0d has %h", n, k / 16, record[143:0], k,
                       window));
      end
      if (record[255:248] !== 8'(k / 16)) begin
        fail($sformatf("lane %0d: record %0d carries sequence %0d", n, k / 16, record[255:248]));
      end
      for (int i = active; i < sets.size() && i <= active + SEARCH; i++) begin
        if (i % 16 == number) begin
          set = i;
          break;
        end
      end
      if (set < 0) begin
        fail($sformatf("lane %0d: record %0d names set %0d, and word %0d was of set %0d", n, k / 16, number,
                       k - 1, active));
        return;
      end
      forward(window, sets[set], dec, err);
      if (record[243:144] !== err) begin
        fail($sformatf("lane %0d: record %0d (set %0d, weights %h) has err %h, expected %h", n, k / 16, set,
                       sets[set], record[243:144], err));
      end
      if (decision !== dec) begin
        fail($sformatf("lane %0d: word %0d (record %0d, set %0d, weights %h) has decisions %h, expected %h", n,
                       k, k / 16, set, sets[set], decision, dec));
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
      fail($sformatf("lane %0d: word %0d has decisions %h, set %0d (weights %h) gives %h and no later set matches",
                     n, k, decisions[k], active, sets[active], dec));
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

    // WEIGHT SEQUENCE
    // The first set writes the whole shadow, which holds no value after reset.
    // Most sets then stay for a few hundred cycles, and one in six is replaced
    // after the 16 cycles that commits must keep apart.
    initial begin
      wait (weights_go);
      void'($urandom(seed * 16 + 4 + n));
      repeat (40 + 7 * n) weight_idle();

      shadow = random_set(3);
      for (int p = 0; p < NPARAM; p++) begin
        wt_valid_drive[n] <= 1'b1;
        wt_addr_drive[n] <= 4'(p);
        wt_data_drive[n] <= shadow[8*p +: 8];
        @(posedge cclk);
      end
      wt_valid_drive[n] <= 1'b0;
      wt_commit_drive[n] <= 1'b1;
      wt_set_drive[n] <= 4'd0;
      sets.push_back(shadow);
      mark_digits(shadow);
      @(posedge cclk);
      wt_commit_drive[n] <= 1'b0;

      for (int s = 1; s < set_count; s++) begin
        automatic int hold = ($urandom_range(0, 5) == 0) ? 0 : $urandom_range(100, 300);
        repeat (16 + hold) weight_idle();
        send_set(random_set(s % 2 == 0 ? 3 : $urandom_range(0, 2)));
      end
      repeat (300) weight_idle();

      if (checked < MIN_WORDS || records_checked < MIN_RECORDS) begin
        fail($sformatf("lane %0d: only %0d words and %0d records were checked", n, checked, records_checked));
      end
      if (decisions.size() - checked > 40) begin
        fail($sformatf("lane %0d: %0d words are still unchecked", n, decisions.size() - checked));
      end
      if (active < sets.size() - 1) begin
        fail($sformatf("lane %0d: the last words were of set %0d of %0d", n, active, sets.size()));
      end
      if (missing_digits() != 0) begin
        fail($sformatf("lane %0d: %0d weight digit values were never loaded", n, missing_digits()));
      end
      $display("bench: lane %0d: %0d words and %0d records checked, %0d sets, %0d set changes seen", n, checked,
               records_checked, sets.size(), set_changes);
      words_total += checked;
      records_total += records_checked;
      lane_done[n] = 1'b1;
    end

    // WINDOW GATE
    // Records go to the capture writer on forced nets, and the writer's
    // record counter must step only for the records whose window reaches the
    // inner level. The last beat carries random err, set and sequence bits,
    // which the gate must not read.
    int written = 0;
    int sent = 0;

    function automatic logic [255:0] random_record(logic [143:0] window);
      logic [255:0] record = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      record[143:0] = window;
      return record;
    endfunction

    task automatic send_record(logic [255:0] record, int gap);
      for (int b = 0; b < 4; b++) begin
        cap_valid_drive[n] <= 1'b1;
        cap_last_drive[n] <= b == 3;
        cap_data_drive[n] <= record[64*b +: 64];
        @(posedge cclk);
      end
      cap_valid_drive[n] <= 1'b0;
      cap_last_drive[n] <= 1'b0;
      cap_data_drive[n] <= 64'($urandom);
      sent++;
      repeat (gap) @(posedge cclk);
    endtask

    function automatic bit has_signal(logic [143:0] window);
      for (int j = 0; j < 24; j++) begin
        if ($signed(window[6*j +: 6]) >= 8 || $signed(window[6*j +: 6]) <= -8) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    task automatic check_written(string what);
      @(negedge cclk);
      if (dut.g_lane[n].u_capwr.record !== 6'(written)) begin
        fail($sformatf("lane %0d: after %s (record %0d sent) the writer counts %0d records, expected %0d mod 64",
                       n, what, sent, dut.g_lane[n].u_capwr.record, written));
      end
    endtask

    // Each position gets a quiet record with a sample at +7 or -7 there, and
    // records with +8, -8 and a larger value there. Every record is checked
    // on its own, and then a burst of random records goes back to back.
    initial begin
      wait (window_go);
      void'($urandom(seed * 16 + 8 + n));
      repeat (5 + 3 * n) @(posedge cclk);
      for (int j = 0; j < 24; j++) begin
        int values [4];
        values[0] = $urandom_range(0, 1) ? 7 : -7;
        values[1] = 8;
        values[2] = -8;
        values[3] = $urandom_range(9, 31);
        if ($urandom_range(0, 1)) begin
          values[3] = -1 - values[3];
        end
        values.shuffle();
        foreach (values[v]) begin
          automatic logic [143:0] window = quiet_window(j, values[v]);
          if (has_signal(window)) begin
            written++;
          end
          send_record(random_record(window), 2);
          check_written($sformatf("position %0d value %0d", j, values[v]));
        end
      end

      for (int r = 0; r < 24; r++) begin
        logic [143:0] window;
        case ($urandom_range(0, 2))
          0: window = quiet_window(-1, 0);
          1: window = quiet_window($urandom_range(0, 23), $urandom_range(0, 1) ? 8 : -8);
          default: window = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
        endcase
        if (has_signal(window)) begin
          written++;
        end
        send_record(random_record(window), $urandom_range(0, 3) == 0 ? 1 : 0);
      end
      repeat (2) @(posedge cclk);
      check_written("the burst");
      $display("bench: lane %0d: %0d records sent, %0d written", n, sent, written);
      records_total += sent;
      lane_done[n] = 1'b1;
    end

    // GRADIENTS
    // The lane commits the default set as set 0 and then random weights as
    // set 1, and one bank of records of both sets goes through the engine. The default
    // weights are multiples of 16 in layer 1, which hides the low product
    // bits, so three records in four name set 1. Each group of 16 records leaves as a
    // burst of one accumulate per parameter, and each value follows its
    // accumulate by two cycles. Every value must equal the sum of the group's
    // reference gradients, taken with the record's own errors.
    longint expect_sum [GROUPS][NPARAM];
    int     bursts = 0;
    int     issue_param = 0;
    int     value_param = 0;
    int     value_due [$];

    always @(negedge cclk) begin
      if (gradients_go) begin
        if (value_due.size() != 0 && value_due[0] == cycle) begin
          void'(value_due.pop_front());
          if (bursts >= GROUPS) begin
            fail($sformatf("lane %0d: a burst beyond the %0d groups of the bank", n, GROUPS));
          end else if (dut.u_train.acc_value[n] !== ACC_W'(expect_sum[bursts][value_param])) begin
            fail($sformatf("lane %0d: group %0d parameter %0d sums to %0d, expected %0d", n, bursts, value_param,
                           longint'(signed'(dut.u_train.acc_value[n])), expect_sum[bursts][value_param]));
          end
          if (value_param == NPARAM - 1) begin
            value_param = 0;
            bursts++;
          end else begin
            value_param++;
          end
        end
        if (dut.u_train.acc_valid[n] === 1'b1) begin
          value_due.push_back(cycle + 2);
          if (dut.u_train.acc_param[n] !== 4'(issue_param)) begin
            fail($sformatf("lane %0d: accumulate for parameter %0d, expected %0d", n, dut.u_train.acc_param[n],
                           issue_param));
          end
          issue_param = (issue_param + 1) % NPARAM;
        end
      end
    end

    initial begin
      int       waited = 0;
      weights_t set_weights [2];
      wait (gradients_go);
      void'($urandom(seed * 16 + 12 + n));
      repeat (5 + 3 * n) @(posedge cclk);

      // The forced stream also hides the update unit's own commit of the
      // default set after reset, so the bench sends both sets, each as every
      // parameter in order followed by the commit.
      set_weights[0] = default_weights();
      for (int p = 0; p < NPARAM; p++) begin
        set_weights[1][8*p +: 8] = 8'($urandom_range(0, 63)) - 8'd32;
      end
      for (int set = 0; set < 2; set++) begin
        for (int p = 0; p < NPARAM; p++) begin
          wt_valid_drive[n] <= 1'b1;
          wt_addr_drive[n] <= 4'(p);
          wt_data_drive[n] <= set_weights[set][8*p +: 8];
          @(posedge cclk);
        end
        wt_valid_drive[n] <= 1'b0;
        wt_commit_drive[n] <= 1'b1;
        wt_set_drive[n] <= 4'(set);
        @(posedge cclk);
        wt_commit_drive[n] <= 1'b0;
        repeat (20) @(posedge cclk);
      end

      for (int r = 0; r < BANK_RECORDS; r++) begin
        logic [143:0] window;
        logic [99:0]  err;
        grad_t        g;
        int           set = r % 4 == 1 ? 0 : 1;
        for (int j = 0; j < 24; j++) begin
          window[6*j +: 6] = 6'($urandom);
        end
        if (!has_signal(window)) begin
          window[6*$urandom_range(0, 23) +: 6] = 6'(8);
        end
        for (int k = 0; k < 20; k++) begin
          err[5*k +: 5] = 5'($urandom);
        end
        gradient(window, err, set_weights[set], 1'b0, g);
        for (int p = 0; p < NPARAM; p++) begin
          expect_sum[r / 16][p] += g[p];
        end
        send_record(pack_record(window, err, 4'(set), 8'(r)), $urandom_range(0, 3));
      end

      while ((bursts < GROUPS || value_due.size() != 0) && waited < 4000) begin
        @(posedge cclk);
        waited++;
      end
      repeat (50) @(posedge cclk);
      if (bursts != GROUPS) begin
        fail($sformatf("lane %0d: %0d group bursts checked, expected %0d", n, bursts, GROUPS));
      end
      if (dut.u_train.stale_count[n] !== 16'd0) begin
        fail($sformatf("lane %0d: %0d records of sets 0 and 1 were taken as stale", n, dut.u_train.stale_count[n]));
      end
      if (dut.dropped[n] !== 16'd0) begin
        fail($sformatf("lane %0d: the capture writer dropped %0d records", n, dut.dropped[n]));
      end
      $display("bench: lane %0d: %0d records sent, %0d group bursts checked", n, sent, bursts);
      records_total += sent;
      lane_done[n] = 1'b1;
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
    if (!$value$plusargs("test=%s", test)) begin
      test = "weights";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("sets=%d", set_count));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      cclk_ps = period_ns * 1000.0;
    end
    void'($urandom(seed));
    $display("bench: top units, test %s, seed %0d, cclk %0.3f ps", test, seed, cclk_ps);

    case (test)
      "weights": begin
        force_weight_ports();
        hold_deskew();
      end
      "window": force_capture(1'b1);
      "gradients": begin
        force_capture(1'b0);
        force_update_stream();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    // reset, with every clock running
    clocks_on = 1'b1;
    #(30000.0);
    rgrst_n = 1'b1;
    rrst_n = '1;
    samples_go = test == "weights";
    @(posedge cclk);
    crst_n = 1'b1;
    weights_go = test == "weights";
    repeat (5) @(posedge cclk);
    window_go = test == "window";
    gradients_go = test == "gradients";
    wait (lane_done == 4'b1111);
    if (test == "weights") begin
      $display("bench: %0d words and %0d records checked on four lanes, %0d cycles", words_total, records_total,
               cycle);
    end else begin
      $display("bench: %0d records sent on four lanes, %0d cycles", records_total, cycle);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
