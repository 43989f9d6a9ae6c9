module rxeq_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import rxeq_ref_pkg::*;

  // STREAM AND BENCH CONSTANTS
  localparam int PERIOD_SAMPLES = 163840;   // one pass of a lane file, 64 marker periods
  localparam int PERIOD_WORDS = 8192;
  localparam int FILE_RCLK_WORDS = 4096;
  localparam int EDGE_SLOTS = 1 << 17;
  localparam int OPEN = 32'h7FFFFFFF;
  localparam int LATENCY_BOUND = 18;        // 16 cycles plus 2 for the pointer synchronizer
  localparam int RESTART_GAP = 64;
  localparam int CANDIDATE_WORDS = 400;     // slicer words a capture enable can take to reach the lane
  localparam int STATUS_AGE_WORDS = 400;    // slicer words in a status round of 200 ns, the buffer and margin
  localparam int NODE_TOP = 4;
  localparam real INPUT_DELAY = 150.0;      // inputs change clear of the clock edge

  // TOP REGISTERS
  localparam int REG_ID = 8'h00;
  localparam int REG_CTRL = 8'h01;
  localparam int REG_RESTART = 8'h02;
  localparam int REG_UPD_GROUPS = 8'h03;
  localparam int REG_STEP_SHIFT = 8'h04;
  localparam int REG_ALIGN_STATUS = 8'h08;
  localparam int REG_RESTARTS = 8'h09;
  localparam int REG_DROPPED = 8'h0A;
  localparam int REG_STALE = 8'h0E;
  localparam int REG_WSET = 8'h12;
  localparam int REG_WEIGHT = 8'h20;

  // LANE REGISTERS
  localparam int REG_LANE_CTRL = 8'h01;
  localparam int REG_STATUS = 8'h08;
  localparam int REG_OVERFLOWS = 8'h09;
  localparam int REG_UNDERFLOWS = 8'h0A;
  localparam int REG_CAP_SEQ = 8'h0B;

  // PORTS
  logic [239:0] lane_data [4];
  logic         rclk [4];
  logic         rrst_n [4];
  logic         cclk;
  logic         crst_n;
  logic         rgclk;
  logic         rgrst_n;
  logic [159:0] dec_data;
  logic         dec_valid;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int    seed;
  bit    failed;
  real   cclk_ps;
  real   rclk_ps;
  real   rgclk_ps;
  real   rclk_ppm [4];
  real   wander_ppm [4];
  real   wander_period_ps [4];
  real   wander_angle [4];
  real   rclk_start_ps [4];
  bit    rclk_stall [4];
  bit    cclk_stall;
  bit    clocks_on;
  int    skew [4];                          // samples by which each lane's stream is late
  int    cycle;                             // rising cclk edges so far

  function automatic void fail(string why);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cclk cycle %0d, %0.3f ns)", test_name, why, cycle, $realtime / 1000.0);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int fdiv(int a, int b);
    return (a >= 0) ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic int fmod(int a, int b);
    return a - b * fdiv(a, b);
  endfunction

  // CLOCKS
  initial begin
    cclk = 1'b0;
    wait (clocks_on);
    forever begin
      #(cclk_ps / 2.0);
      cclk = ~cclk;
      while (cclk_stall && !cclk) begin
        #(100.0);
      end
    end
  end

  initial begin
    rgclk = 1'b0;
    wait (clocks_on);
    #(1377.0);
    forever begin
      #(rgclk_ps / 2.0);
      rgclk = ~rgclk;
    end
  end

  function automatic real rclk_period(int n);
    real ppm;
    ppm = rclk_ppm[n] + wander_ppm[n] * $sin(6.283185307179586 * $realtime / wander_period_ps[n] + wander_angle[n]);
    return rclk_ps / (1.0 + ppm * 1.0e-6);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_rclk
    initial begin
      real period;
      rclk[n] = 1'b0;
      wait (clocks_on);
      #(rclk_start_ps[n]);
      forever begin
        while (rclk_stall[n]) begin
          #(100.0);
        end
        period = rclk_period(n);
        #(period / 2.0);
        rclk[n] = 1'b1;
        #(period / 2.0);
        rclk[n] = 1'b0;
      end
    end
  end

  // LANE STREAMS
  // Each lane replays its file cyclically. The file is a whole number of
  // marker periods, so the replay stays on the pattern grid.
  logic signed [5:0] samples [4][PERIOD_SAMPLES];
  int  word_count [4];                      // rclk words driven so far
  real word_edge [4][EDGE_SLOTS];           // time of the edge that drove word j

  // Hidden markers are replaced by data from half a period later, so the
  // detector sees a miss at its expected place. Only the driven stream
  // changes, so runs that hide markers keep the merge off. The pattern of
  // periods 0, 1 and 3 in five never misses three in a row and never has two
  // markers in a row.
  bit hide_on;
  bit hide_three;                           // hide every marker, not two in three
  int hide_from;                            // first marker period with a hidden marker

  function automatic bit marker_hidden(int u);
    int period;
    period = fdiv(u, 2560);
    return hide_on && fmod(u, 2560) < 20 && period >= hide_from
           && (hide_three || (period - hide_from) % 5 inside {0, 1, 3});
  endfunction

  // Damaged markers have symbols 0 and 1, and with three errors symbol 4 as
  // well, driven at a clean level of another symbol. The default set passes a
  // sample through as y = 64 x, so each of those decisions differs from the
  // marker.
  int marker_errors;

  function automatic bit marker_damaged(int u);
    int q;
    q = fmod(u, 2560);
    return (marker_errors >= 2 && q < 2) || (marker_errors >= 3 && q == 4);
  endfunction

  function automatic logic [5:0] damaged_sample(int u);
    return (MARKER[2 * fmod(u, 2560) +: 2] >= 2'd2) ? -6'sd24 : 6'sd24;
  endfunction

  function automatic logic [239:0] stream_word(int n, int j);
    logic [239:0] word;
    for (int i = 0; i < 40; i++) begin
      int u;
      u = 40 * j + i - skew[n];
      if (marker_hidden(u)) begin
        u = u + 1280;
      end
      word[6*i +: 6] = marker_damaged(u) ? damaged_sample(u) : samples[n][fmod(u, PERIOD_SAMPLES)];
    end
    return word;
  endfunction

  function automatic logic [143:0] word_window(int n, int k);
    logic [143:0] window;
    for (int j = 0; j < 24; j++) begin
      window[6*j +: 6] = samples[n][fmod(20 * k - 4 + j - skew[n], PERIOD_SAMPLES)];
    end
    return window;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_drive
    always @(posedge rclk[n]) begin
      logic [239:0] word;
      word = stream_word(n, word_count[n]);
      word_edge[n][word_count[n] % EDGE_SLOTS] = $realtime;
      word_count[n] = word_count[n] + 1;
      #(INPUT_DELAY);
      lane_data[n] = word;
    end
  end

  // CORE CLOCK MONITOR
  typedef struct {
    int           cycle;
    logic [159:0] data;
  } out_word_t;

  real       cclk_edge [EDGE_SLOTS];
  out_word_t out_queue [$];
  int        valid_count;
  int        ignore_until;                  // words still leaving as crst_n asserts
  int        last_seen_valid;

  always @(posedge cclk) begin
    cclk_edge[cycle % EDGE_SLOTS] = $realtime;
    if (dec_valid === 1'b1 && cycle - 1 <= ignore_until) begin
      valid_count = valid_count + 1;
    end else if (dec_valid === 1'b1) begin
      out_queue.push_back('{cycle - 1, dec_data});
      valid_count = valid_count + 1;
      last_seen_valid = cycle - 1;
    end else if (dec_valid !== 1'b0 && crst_n === 1'b1 && cycle > 64) begin
      fail("dec_valid is unknown");
    end
    cycle = cycle + 1;
  end

  always @(negedge crst_n) begin
    ignore_until = cycle + 1;
  end

  function automatic int first_edge_after(real t);
    int low;
    int high;
    low = (cycle > EDGE_SLOTS) ? cycle - EDGE_SLOTS : 0;
    high = cycle - 1;
    if (cclk_edge[high % EDGE_SLOTS] <= t) begin
      return cycle;
    end
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (cclk_edge[middle % EDGE_SLOTS] > t) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  // Earliest cycle in which the half entry that completes file word m of
  // lane n can leave the elastic buffer: the rclk edge that writes it, then
  // two synchronizer edges.
  function automatic int earliest_read_word(int n, int k);
    int j;
    j = fdiv(k, 2);
    if (j + 2 >= word_count[n]) begin
      return cycle;
    end
    return first_edge_after(word_edge[n][(j + 2) % EDGE_SLOTS]) + 1 + (k & 1);
  endfunction

  function automatic int earliest_read(int n, int m);
    return earliest_read_word(n, fdiv(20 * m + 21 + skew[n], 20));
  endfunction

  // A word leaves the deskew line when the lane's word D later enters it, so
  // the latency is taken from the latest of those reads over the lanes. D is
  // estimated at each merge start as the words a lane reads ahead of the
  // lane that delivers last.
  int deskew_estimate [4];

  function automatic int deskew_read(int n, int m);
    return earliest_read_word(n, fdiv(20 * m + 21 + skew[n], 20) + deskew_estimate[n]);
  endfunction

  function automatic void estimate_deskew(int m);
    int latest;
    latest = 0;
    for (int n = 0; n < 4; n++) begin
      latest = (earliest_read(n, m) > latest) ? earliest_read(n, m) : latest;
    end
    for (int n = 0; n < 4; n++) begin
      int k;
      k = fdiv(20 * m + 21 + skew[n], 20);
      deskew_estimate[n] = 0;
      while (deskew_estimate[n] < 40 && fdiv(k + deskew_estimate[n] + 1, 2) + 2 < word_count[n]
             && earliest_read_word(n, k + deskew_estimate[n] + 1) <= latest) begin
        deskew_estimate[n]++;
      end
    end
  endfunction

  // WEIGHT SETS SEEN BY THE SCOREBOARD
  weights_t    set_weights [4][16];
  bit          set_known [4][16];
  logic [39:0] dec_cache [4][16][PERIOD_WORDS];
  bit          dec_cached [4][16][PERIOD_WORDS];

  function automatic void clear_cache(int n, int s);
    for (int k = 0; k < PERIOD_WORDS; k++) begin
      dec_cached[n][s][k] = 1'b0;
    end
  endfunction

  function automatic logic [39:0] dec_word(int n, int s, int k);
    int index;
    logic [39:0] dec;
    logic [99:0] err;
    index = fmod(k, PERIOD_WORDS);
    if (!dec_cached[n][s][index]) begin
      forward(word_window(n, k), set_weights[n][s], dec, err);
      dec_cache[n][s][index] = dec;
      dec_cached[n][s][index] = 1'b1;
    end
    return dec_cache[n][s][index];
  endfunction

  // File word m of lane n, where slicer words below k_switch use set a and
  // the rest set b.
  function automatic logic [39:0] expect_word(int n, int m, int a, int b, int k_switch);
    logic [39:0] word;
    logic [39:0] dec;
    for (int q = 0; q < 20; q++) begin
      int u;
      int k;
      int position;
      u = 20 * m + q + skew[n];
      k = fdiv(u + 2, 20);
      position = u + 2 - 20 * k;
      dec = dec_word(n, (k < k_switch) ? a : b, k);
      word[2*q +: 2] = dec[2*position +: 2];
    end
    return word;
  endfunction

  function automatic void reset_sets(int n);
    for (int s = 0; s < 16; s++) begin
      set_known[n][s] = 1'b0;
      clear_cache(n, s);
    end
    set_weights[n][0] = default_weights();
    set_known[n][0] = 1'b1;
  endfunction

  // SCOREBOARD
  localparam int SB_FIRST = 0;
  localparam int SB_SECOND = 1;
  localparam int SB_TRACK = 2;

  int        sb_state;
  int        sb_m;
  out_word_t sb_first;
  bit        restart_allowed;
  int        last_valid_cycle;
  int        alignments;                    // merge starts seen at the port
  int        words_checked;
  bit        sb_waiting;                    // a word waits for a weight set not read yet
  int        latency_max;
  int        latency_min;
  bit        sets_polled;                   // new weight sets can arrive from the poller
  int        base_set [4];
  bit        pending [4];
  int        switch_lo [4];
  int        switch_hi [4];
  int        switch_excluded [4][$];
  int        switch_floor [4];
  int        found_lo [4][16];
  int        found_hi [4][16];
  bit        found [4][16];
  int        poll_low [4][16];              // switch bounds from the WSET reads
  int        poll_high [4][16];
  int        status_floor [4];
  int        history_m [$];
  logic [159:0] history_data [$];

  function automatic void sb_reset_all();
    for (int n = 0; n < 4; n++) begin
      reset_sets(n);
      base_set[n] = 0;
      pending[n] = 1'b0;
      for (int s = 0; s < 16; s++) begin
        found[n][s] = 1'b0;
      end
      switch_excluded[n].delete();
      switch_floor[n] = 0;
    end
    history_m.delete();
    history_data.delete();
    sb_state = SB_FIRST;
  endfunction

  function automatic int slicer_of(int n, int i);
    return fdiv(i + skew[n] + 2, 20);
  endfunction

  // Applies one word to lane n's switch window; returns 0 when no switch
  // point fits it.
  function automatic bit switch_update(int n, int m, logic [39:0] got, bit commit);
    int  a;
    int  b;
    int  k_a;
    int  k_b;
    int  lo;
    int  hi;
    int  room;
    bit  ok_old;
    bit  ok_new;
    bit  ok_mix;
    a = base_set[n];
    b = (a + 1) % 16;
    k_a = slicer_of(n, 20 * m);
    k_b = slicer_of(n, 20 * m + 19);
    ok_old = got == expect_word(n, m, a, a, 0);
    ok_new = got == expect_word(n, m, b, b, 0);
    ok_mix = (k_a != k_b) && got == expect_word(n, m, a, b, k_b);
    lo = switch_lo[n];
    hi = switch_hi[n];
    if (!ok_old && k_b < hi) begin
      hi = k_b;
    end
    if (!ok_new && k_a + 1 > lo) begin
      lo = k_a + 1;
    end
    if (hi == OPEN) begin
      room = 1;
    end else begin
      room = hi - lo + 1;
      foreach (switch_excluded[n][x]) begin
        if (switch_excluded[n][x] >= lo && switch_excluded[n][x] <= hi) begin
          room--;
        end
      end
      if (k_a != k_b && !ok_mix && k_b >= lo && k_b <= hi) begin
        room--;
        foreach (switch_excluded[n][x]) begin
          if (switch_excluded[n][x] == k_b) begin
            room++;
          end
        end
      end
    end
    if (room <= 0) begin
      return 1'b0;
    end
    if (commit) begin
      switch_lo[n] = lo;
      switch_hi[n] = hi;
      if (k_a != k_b && !ok_mix) begin
        switch_excluded[n].push_back(k_b);
      end
    end
    return 1'b1;
  endfunction

  function automatic void promote(int n);
    int b;
    b = (base_set[n] + 1) % 16;
    found_lo[n][b] = switch_lo[n];
    found_hi[n][b] = switch_hi[n];
    found[n][b] = 1'b1;
    switch_floor[n] = switch_hi[n] + 1;
    base_set[n] = b;
    pending[n] = 1'b0;
    switch_excluded[n].delete();
  endfunction

  // Opens the switch window of lane n once its next set is known, and
  // narrows it with the words already seen since its base set began. The
  // WSET reads bound it, so that a set whose decisions match the old one's
  // still closes its window.
  function automatic void open_switch(int n);
    int b;
    b = (base_set[n] + 1) % 16;
    if (pending[n] || !set_known[n][b]) begin
      return;
    end
    pending[n] = 1'b1;
    switch_lo[n] = (poll_low[n][b] > switch_floor[n]) ? poll_low[n][b] : switch_floor[n];
    switch_hi[n] = poll_high[n][b];
    switch_excluded[n].delete();
    foreach (history_m[x]) begin
      if (slicer_of(n, 20 * history_m[x]) >= switch_floor[n]) begin
        void'(switch_update(n, history_m[x], history_data[x][40*n +: 40], 1'b1));
      end
    end
  endfunction

  // Slicer words where set s of lane n can have taken effect.
  function automatic void switch_window(input int n, input int s, output int low, output int high);
    low = poll_low[n][s];
    high = poll_high[n][s];
    if (found[n][s]) begin
      low = (found_lo[n][s] > low) ? found_lo[n][s] : low;
      high = (found_hi[n][s] < high) ? found_hi[n][s] : high;
    end else if (pending[n] && (base_set[n] + 1) % 16 == s) begin
      low = (switch_lo[n] > low) ? switch_lo[n] : low;
      high = (switch_hi[n] < high) ? switch_hi[n] : high;
    end
  endfunction

  function automatic bit lane_matches(int n, int m, logic [39:0] got, bit commit);
    if (pending[n] && switch_hi[n] != OPEN && slicer_of(n, 20 * m) > switch_hi[n]) begin
      if (!commit) begin
        return got == expect_word(n, m, (base_set[n] + 1) % 16, (base_set[n] + 1) % 16, 0);
      end
      promote(n);
      open_switch(n);
    end
    if (!pending[n]) begin
      return got == expect_word(n, m, base_set[n], base_set[n], 0);
    end
    return switch_update(n, m, got, commit);
  endfunction

  task automatic check_lane(int n, int m, logic [39:0] got, int at_cycle);
    int waited;
    open_switch(n);
    if (lane_matches(n, m, got, 1'b1)) begin
      return;
    end

    // wait for the next weight set
    waited = 0;
    sb_waiting = 1'b1;
    while (!pending[n] && sets_polled && waited < 2500) begin
      @(posedge cclk);
      waited++;
      open_switch(n);
    end
    sb_waiting = 1'b0;
    if (pending[n] && lane_matches(n, m, got, 1'b1)) begin
      return;
    end
    fail($sformatf("lane %0d word %0d out in cycle %0d is %h, expected %h with set %0d%s", n, m, at_cycle,
                   got, expect_word(n, m, base_set[n], base_set[n], 0), base_set[n],
                   pending[n] ? $sformatf(" or %h with set %0d", expect_word(n, m, (base_set[n] + 1) % 16,
                   (base_set[n] + 1) % 16, 0), (base_set[n] + 1) % 16) : ""));
  endtask

  task automatic check_word(out_word_t w, int m);
    int latest;
    int latency;
    for (int n = 0; n < 4; n++) begin
      check_lane(n, m, w.data[40*n +: 40], w.cycle);
    end
    latest = 0;
    for (int n = 0; n < 4; n++) begin
      int read_cycle;
      read_cycle = deskew_read(n, m);
      if (read_cycle > latest) begin
        latest = read_cycle;
      end
    end
    latency = w.cycle - latest;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > LATENCY_BOUND) begin
      fail($sformatf("word %0d left in cycle %0d, %0d cycles after its last lane's earliest buffer read (bound %0d)",
                     m, w.cycle, latency, LATENCY_BOUND));
    end
    if (latency < 0) begin
      fail($sformatf("word %0d left in cycle %0d before its samples could be read", m, w.cycle));
    end
    history_m.push_back(m);
    history_data.push_back(w.data);
    if (history_m.size() > 4096) begin
      void'(history_m.pop_front());
      void'(history_data.pop_front());
    end
    words_checked++;
  endtask

  // First two words after a merge start: each lane's FIFO begins with a
  // marker word, so the start is searched on marker words only.
  task automatic start_track(out_word_t first, out_word_t second);
    int m_now;
    int found;
    int start;
    m_now = fdiv(40 * word_count[0] - skew[0], 20);
    found = 0;
    start = 0;
    for (int m = 128 * fdiv(m_now - 400, 128); m <= m_now; m += 128) begin
      bit ok;
      ok = 1'b1;
      for (int n = 0; n < 4; n++) begin
        open_switch(n);
        ok &= lane_matches(n, m, first.data[40*n +: 40], 1'b0);
        ok &= lane_matches(n, m + 1, second.data[40*n +: 40], 1'b0);
      end
      if (ok) begin
        found++;
        start = m;
      end
    end
    if (found != 1) begin
      fail($sformatf("merge start in cycle %0d: the first words (%h, then %h) match %0d marker periods of the streams",
                     first.cycle, first.data, second.data, found));
      return;
    end
    history_m.delete();
    history_data.delete();
    estimate_deskew(start);
    check_word(first, start);
    check_word(second, start + 1);
    sb_m = start + 2;
    sb_state = SB_TRACK;
    alignments++;
    $display("bench: merge start %0d in cycle %0d on word %0d, deskew about %0d %0d %0d %0d words", alignments,
             first.cycle, start, deskew_estimate[0], deskew_estimate[1], deskew_estimate[2], deskew_estimate[3]);
  endtask

  initial begin : scoreboard
    out_word_t w;
    forever begin
      wait (out_queue.size() != 0);
      w = out_queue.pop_front();
      if (sb_state != SB_FIRST && w.cycle - last_valid_cycle > RESTART_GAP) begin
        if (!restart_allowed) begin
          fail($sformatf("no word from cycle %0d to cycle %0d: the merge restarted without cause",
                         last_valid_cycle, w.cycle));
        end
        sb_state = SB_FIRST;
      end
      last_valid_cycle = w.cycle;
      case (sb_state)
        SB_FIRST: begin
          sb_first = w;
          sb_state = SB_SECOND;
        end
        SB_SECOND: begin
          start_track(sb_first, w);
        end
        default: begin
          check_word(w, sb_m);
          sb_m++;
        end
      endcase
    end
  end

  // REGISTER RING
  typedef struct {
    bit write;
    int node;
    int addr;
    int data;
  } ring_req_t;

  logic [7:0]  rx_bytes [$];
  logic [31:0] rx_packets [$];
  int          rx_fragments;
  int          ring_ticket;
  int          ring_serving;

  bit ring_trace;

  // The ring outputs are undefined until rgrst_n has been low at two rising
  // edges of rgclk. A reset held low from time zero gives the synchronizer's
  // clear no falling edge, so its power-up state lasts until the first edge.
  int ring_reset_edges = 0;

  always @(posedge rgclk) begin
    if (rgrst_n === 1'b0 && ring_reset_edges < 2) begin
      ring_reset_edges++;
    end
  end

  // Ring outputs are sampled mid-cycle, clear of the clock edge.
  always @(negedge rgclk) begin
    if (ring_reset_edges >= 2) begin
      if (ring_trace && (ring_in_valid || ring_out_valid)) begin
        $display("ring: in %b %h out %b %h at %0.1f ns", ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
                 $realtime / 1000.0);
      end
      if (ring_out_valid === 1'b1) begin
        rx_bytes.push_back(ring_out_data);
      end else if (rx_bytes.size() != 0) begin
        if (rx_bytes.size() == 4) begin
          rx_packets.push_back({rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]});
        end else begin
          rx_fragments++;
        end
        rx_bytes.delete();
      end
    end
  end

  task automatic ring_send(ring_req_t r);
    logic [7:0] packet [4];
    packet[0] = {r.write, 3'(r.node), 4'b0000};
    packet[1] = 8'(r.addr);
    packet[2] = 8'(r.data >> 8);
    packet[3] = 8'(r.data);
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
  endtask

  // Sends the packets back to back and returns the data bytes of each.
  task automatic ring_run(input ring_req_t reqs [$], output int values [$]);
    int ticket;
    int waited;
    ticket = ring_ticket;
    ring_ticket++;
    while (ring_serving != ticket) begin
      @(posedge rgclk);
    end
    rx_packets.delete();
    values.delete();
    foreach (reqs[x]) begin
      ring_send(reqs[x]);
    end
    waited = 0;
    while (rx_packets.size() < reqs.size() && waited < 120) begin
      @(posedge rgclk);
      waited++;
    end
    if (rx_packets.size() != reqs.size()) begin
      fail($sformatf("%0d ring packets sent, %0d came back", reqs.size(), rx_packets.size()));
    end
    foreach (rx_packets[x]) begin
      logic [31:0] p;
      p = rx_packets[x];
      if (p[31:24] !== {reqs[x].write, 3'(reqs[x].node), reqs[x].node <= NODE_TOP, 3'b000}
          || p[23:16] !== 8'(reqs[x].addr)) begin
        fail($sformatf("ring packet %0d came back as %h for node %0d address %h", x, p, reqs[x].node,
                       reqs[x].addr));
      end
      if ($isunknown(p[15:0])) begin
        fail($sformatf("ring read of node %0d address %h returned unknown data", reqs[x].node, reqs[x].addr));
      end
      values.push_back(int'(p[15:0]));
    end
    ring_serving++;
  endtask

  task automatic ring_read(input int node, input int addr, output int value);
    ring_req_t reqs [$];
    int values [$];
    reqs.push_back('{1'b0, node, addr, 0});
    ring_run(reqs, values);
    value = values[0];
  endtask

  task automatic ring_write(input int node, input int addr, input int value);
    ring_req_t reqs [$];
    int values [$];
    reqs.push_back('{1'b1, node, addr, value});
    ring_run(reqs, values);
  endtask

  task automatic expect_reg(input int node, input int addr, input int value, input string what);
    int got;
    ring_read(node, addr, got);
    if (got != value) begin
      fail($sformatf("%s: node %0d register %h reads %h, expected %h", what, node, addr, got, value));
    end
  endtask

  // Reads a list of registers in one burst and compares each.
  task automatic expect_regs(input ring_req_t reqs [$], input int want [$], input string what);
    int values [$];
    ring_run(reqs, values);
    foreach (reqs[x]) begin
      if (values[x] != want[x]) begin
        fail($sformatf("%s: node %0d register %h reads %h, expected %h", what, reqs[x].node, reqs[x].addr,
                       values[x], want[x]));
      end
    end
  endtask

  // Waits for one full handshake round, so status reads are current.
  task automatic settle_status();
    repeat (44) @(posedge rgclk);
  endtask

  // CONFIGURATION KNOWN TO THE BENCH
  int  cfg_upd_groups;
  int  cfg_step_shift;
  bit  predict_ok [4];                      // every record since the capture enable is trained
  int  predict_k_low [4];
  int  checked_updates [4];

  // TRAINING PREDICTION
  // Only the records of a locked lane are trained, so updates are predicted
  // from a capture enable written while the merge runs. The word on which it
  // takes effect is not seen at the ports, so every start in a window is
  // tried. Each start that fits every update so far is kept with a range for
  // each master. Where the decisions leave open on which word a set took
  // effect, every record split in that window is tried, and the range covers
  // the masters of the splits that give the weights read.
  int     cand_start [4][$];
  longint cand_low [4][$];                  // NPARAM masters a start
  longint cand_high [4][$];

  // Sums over records 16 words apart: index i holds the gradient of word
  // low - 16 + i plus the sum at index i - 16.
  task automatic gradient_prefix(input int n, input int set, input int low, input int count,
                                 input bit [15:0] used, ref longint prefix []);
    grad_t g;
    prefix = new[count * NPARAM];
    for (int i = 0; i < count; i++) begin
      if (!used[fmod(low + i, 16)]) begin
        continue;
      end
      gradient(word_window(n, low - 16 + i), '0, set_weights[n][set], 1'b1, g);
      for (int p = 0; p < NPARAM; p++) begin
        prefix[i * NPARAM + p] = g[p] + ((i >= 16) ? prefix[(i - 16) * NPARAM + p] : 0);
      end
    end
  endtask

  task automatic check_update(int n, int u, weights_t regs);
    int     records;
    int     old_set;
    int     new_set;
    bit     same;
    int     switch_low;
    int     switch_high;
    int     low;
    int     high;
    int     tried;
    int     hits;
    longint widest;
    longint lower [NPARAM];
    longint upper [NPARAM];
    longint prefix_old [];
    longint prefix_new [];
    bit [15:0] used;                        // start words modulo 16
    int     next_start [$];
    longint next_low [$];
    longint next_high [$];
    records = 16 * ((cfg_upd_groups < 12) ? 12 : cfg_upd_groups);
    old_set = (u < 2) ? 0 : (u - 2) % 16;
    new_set = (u - 1) % 16;
    same = set_weights[n][old_set] == set_weights[n][new_set];
    if (u == 1) begin
      cand_start[n].delete();
      cand_low[n].delete();
      cand_high[n].delete();
      for (int c = 0; c < CANDIDATE_WORDS; c++) begin
        cand_start[n].push_back(predict_k_low[n] + c);
        for (int p = 0; p < NPARAM; p++) begin
          cand_low[n].push_back(default_master(p));
          cand_high[n].push_back(default_master(p));
        end
      end
    end
    if (cand_start[n].size() == 0) begin
      fail($sformatf("lane %0d update %0d seen with no record start left from the updates before", n, u));
      return;
    end
    switch_window(n, new_set, switch_low, switch_high);

    // masters that round to the weights read
    for (int p = 0; p < NPARAM; p++) begin
      int w;
      w = param(regs, p);
      lower[p] = (w == -128) ? -(longint'(1) <<< 62) : (longint'(w) <<< 16) - 32768;
      upper[p] = (w == 127) ? (longint'(1) <<< 62) : (longint'(w) <<< 16) + 32767;
    end

    low = cand_start[n][0] + records * 16 * (u - 1);
    high = cand_start[n][cand_start[n].size() - 1] + 16 * (records * u - 1);
    used = '0;
    foreach (cand_start[n][c]) begin
      used[fmod(cand_start[n][c], 16)] = 1'b1;
    end
    gradient_prefix(n, old_set, low, high - low + 17, used, prefix_old);
    if (same) begin
      prefix_new = prefix_old;
    end else begin
      gradient_prefix(n, new_set, low, high - low + 17, used, prefix_new);
    end

    tried = 0;
    hits = 0;
    widest = 0;
    foreach (cand_start[n][c]) begin
      int     first;
      int     base;
      bit     any;
      longint box_low [NPARAM];
      longint box_high [NPARAM];
      first = cand_start[n][c] + records * 16 * (u - 1);
      base = first - low;
      any = 1'b0;
      for (int split = 0; split <= records; split++) begin
        int     k_split;
        bit     fits;
        longint try_low [NPARAM];
        longint try_high [NPARAM];
        k_split = first + 16 * split;
        if (same && split > 0) begin
          break;
        end
        if (!same && ((split > 0 && k_split - 16 >= switch_high) || (split < records && k_split < switch_low))) begin
          continue;
        end
        tried++;
        fits = 1'b1;
        for (int p = 0; p < NPARAM; p++) begin
          longint sum;
          longint step;
          sum = prefix_old[(base + 16 * split) * NPARAM + p] - prefix_old[base * NPARAM + p]
                + prefix_new[(base + 16 * records) * NPARAM + p] - prefix_new[(base + 16 * split) * NPARAM + p];
          step = sum >>> cfg_step_shift;
          try_low[p] = cand_low[n][c * NPARAM + p] - step;
          try_high[p] = cand_high[n][c * NPARAM + p] - step;
          try_low[p] = (try_low[p] > lower[p]) ? try_low[p] : lower[p];
          try_high[p] = (try_high[p] < upper[p]) ? try_high[p] : upper[p];
          fits &= try_low[p] <= try_high[p];
        end
        if (!fits) begin
          continue;
        end
        hits++;
        for (int p = 0; p < NPARAM; p++) begin
          box_low[p] = (!any || try_low[p] < box_low[p]) ? try_low[p] : box_low[p];
          box_high[p] = (!any || try_high[p] > box_high[p]) ? try_high[p] : box_high[p];
        end
        any = 1'b1;
      end
      if (any) begin
        next_start.push_back(cand_start[n][c]);
        for (int p = 0; p < NPARAM; p++) begin
          next_low.push_back(box_low[p]);
          next_high.push_back(box_high[p]);
          widest = (box_high[p] - box_low[p] > widest) ? box_high[p] - box_low[p] : widest;
        end
      end
    end
    if (next_start.size() == 0) begin
      fail($sformatf("lane %0d weights after update %0d are %h, which none of %0d record runs from %0d starts gives",
                     n, u, regs, tried, cand_start[n].size()));
    end
    $display("bench: lane %0d update %0d %h fits %0d of %0d record runs from %0d of %0d starts, masters within %0.3f of a step",
             n, u, regs, hits, tried, next_start.size(), cand_start[n].size(), real'(widest) / 65536.0);
    cand_start[n] = next_start;
    cand_low[n] = next_low;
    cand_high[n] = next_high;
  endtask

  // WEIGHT SET POLLER
  bit poll_on;
  bit poll_pause;
  bit poll_busy;
  int seen_set [4];
  int seen_updates [4];
  int updates_seen [4];
  int flow_mark [4][16];                    // words checked when the set was read
  int flow_cycle [4][16];

  function automatic void poller_reset();
    for (int n = 0; n < 4; n++) begin
      seen_set[n] = 0;
      seen_updates[n] = 0;
      status_floor[n] = 0;
    end
  endfunction

  task automatic poll_sets();
    ring_req_t reqs [$];
    int        values [$];
    int        again [$];
    int        issued [4];
    int        returned [4];
    for (int n = 0; n < 4; n++) begin
      reqs.push_back('{1'b0, NODE_TOP, REG_WSET + n, 0});
      issued[n] = word_count[n];
    end
    ring_run(reqs, values);
    for (int n = 0; n < 4; n++) begin
      returned[n] = word_count[n];
    end
    if (poll_pause) begin
      return;
    end
    for (int n = 0; n < 4; n++) begin
      int s;
      int u;
      s = values[n] & 15;
      u = (values[n] >> 8) & 255;
      if (s == seen_set[n] && u == seen_updates[n]) begin
        status_floor[n] = 2 * issued[n] - STATUS_AGE_WORDS;
        continue;
      end
      if (s != (seen_set[n] + 1) % 16 || u != (seen_updates[n] + 1) % 256) begin
        fail($sformatf("lane %0d went from set %0d after %0d updates to set %0d after %0d", n, seen_set[n],
                       seen_updates[n], s, u));
      end
      begin
        weights_t w;
        reqs.delete();
        for (int k = 0; k < 8; k++) begin
          reqs.push_back('{1'b0, NODE_TOP, REG_WEIGHT + 8 * n + k, 0});
        end
        reqs.push_back('{1'b0, NODE_TOP, REG_WSET + n, 0});
        ring_run(reqs, again);
        if (poll_pause || again[8] != values[n]) begin
          continue;
        end
        w = '0;
        for (int p = 0; p < NPARAM; p++) begin
          w[8*p +: 8] = 8'(again[p / 2] >> (8 * (p % 2)));
        end
        if (NPARAM % 2 == 1 && ((again[NPARAM / 2] >> 8) & 255) != 0) begin
          fail($sformatf("lane %0d WEIGHT register of parameter %0d reads %h", n, NPARAM,
                         (again[NPARAM / 2] >> 8) & 255));
        end
        clear_cache(n, s);
        set_weights[n][s] = w;
        set_known[n][s] = 1'b1;
        poll_low[n][s] = status_floor[n];
        poll_high[n][s] = 2 * returned[n];
        seen_set[n] = s;
        seen_updates[n] = u;
        updates_seen[n]++;
        flow_mark[n][s] = words_checked;
        flow_cycle[n][s] = cycle;
        $display("bench: lane %0d set %0d (update %0d) weights %h in cycle %0d, switch within slicer words %0d to %0d",
                 n, s, u, w, cycle, poll_low[n][s], poll_high[n][s]);
        if (predict_ok[n] && checked_updates[n] == u - 1) begin
          check_update(n, u, w);
          checked_updates[n] = u;
        end
      end
    end
  endtask

  // Stops the poller and waits until the ring is free.
  task automatic quiet_ring();
    poll_pause = 1'b1;
    wait (!poll_busy);
  endtask

  initial begin : poller
    wait (poll_on);
    forever begin
      if (!poll_pause) begin
        poll_busy = 1'b1;
        poll_sets();
        poll_busy = 1'b0;
      end
      repeat (120) @(posedge rgclk);
    end
  end

  // RESET AND START-UP
  task automatic all_resets_low();
    crst_n = 1'b0;
    rgrst_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      rrst_n[n] = 1'b0;
    end
  endtask

  // The lanes lock and unlock during alignment, so the records trained after
  // crst_n are not known until capture is enabled again.
  function automatic void crst_released();
    for (int n = 0; n < 4; n++) begin
      predict_ok[n] = 1'b0;
      checked_updates[n] = 0;
    end
  endfunction

  task automatic power_up();
    all_resets_low();
    clocks_on = 1'b1;
    #(40000.0);
    rgrst_n = 1'b1;
    #(3000.0);
    for (int n = 0; n < 4; n++) begin
      rrst_n[n] = 1'b1;
      #(777.0);
    end
    crst_n = 1'b1;
    crst_released();
    repeat (4) @(posedge rgclk);
  endtask

  task automatic wait_aligned(input int target, input int timeout);
    int waited;
    waited = 0;
    while ((alignments < target || sb_state != SB_TRACK) && waited < timeout) begin
      @(posedge cclk);
      waited++;
    end
    if (alignments < target || sb_state != SB_TRACK) begin
      fail($sformatf("no aligned output within %0d cycles (merge starts seen %0d, wanted %0d)", timeout,
                     alignments, target));
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge cclk);
  endtask

  task automatic pulse_crst(real width);
    poll_pause = 1'b1;
    restart_allowed = 1'b1;
    crst_n = 1'b0;
    sb_reset_all();
    out_queue.delete();
    #(width);
    crst_n = 1'b1;
    crst_released();
    poller_reset();
  endtask

  task automatic resume_poller();
    settle_status();
    poller_reset();
    poll_pause = 1'b0;
  endtask

  function automatic int weight_reg(weights_t w, int k);
    int low;
    int high;
    low = (2 * k < NPARAM) ? int'(w[16*k +: 8]) : 0;
    high = (2 * k + 1 < NPARAM) ? int'(w[16*k+8 +: 8]) : 0;
    return (high << 8) | low;
  endfunction

  // STATUS CHECKS
  task automatic expect_buffers_clean(string what);
    ring_req_t reqs [$];
    int        values [$];
    for (int n = 0; n < 4; n++) begin
      reqs.push_back('{1'b0, n, REG_OVERFLOWS, 0});
      reqs.push_back('{1'b0, n, REG_UNDERFLOWS, 0});
      reqs.push_back('{1'b0, n, REG_STATUS, 0});
    end
    ring_run(reqs, values);
    for (int n = 0; n < 4; n++) begin
      if (values[3*n] != 0 || values[3*n+1] != 0) begin
        fail($sformatf("%s: lane %0d counts %0d elastic-buffer overflows and %0d underflows", what, n,
                       values[3*n], values[3*n+1]));
      end
      if ((values[3*n+2] & 1) != 1) begin
        fail($sformatf("%s: lane %0d STATUS %h shows dec_ready low", what, n, values[3*n+2]));
      end
    end
  endtask

  task automatic expect_training_clean(string what);
    ring_req_t reqs [$];
    int        values [$];
    for (int n = 0; n < 4; n++) begin
      reqs.push_back('{1'b0, NODE_TOP, REG_DROPPED + n, 0});
      reqs.push_back('{1'b0, NODE_TOP, REG_STALE + n, 0});
    end
    ring_run(reqs, values);
    for (int n = 0; n < 4; n++) begin
      if (values[2*n] != 0 || values[2*n+1] != 0) begin
        fail($sformatf("%s: lane %0d dropped %0d records and discarded %0d stale ones", what, n,
                       values[2*n], values[2*n+1]));
      end
    end
  endtask

  task automatic read_restarts(output int value);
    ring_read(NODE_TOP, REG_RESTARTS, value);
  endtask

  task automatic expect_running(string what);
    expect_reg(NODE_TOP, REG_ALIGN_STATUS, 16'h001F, what);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int start_cycle;
    int start_valid;
    int start_words;
    int window;
    int valid;
    int restarts;
    real idle;
    power_up();
    poll_on = 1'b1;
    sets_polled = 1'b1;
    wait_aligned(1, 5000);
    run(300);
    start_cycle = cycle;
    start_valid = valid_count;
    start_words = words_checked;
    run(3500);
    window = cycle - start_cycle;
    valid = valid_count - start_valid;
    idle = 100.0 * (window - valid) / window;
    if (words_checked - start_words < valid - 4) begin
      fail($sformatf("%0d words checked of %0d valid cycles", words_checked - start_words, valid));
    end
    $display("FIGURE symbols_per_valid_cycle %0d", 20 * 4 * (words_checked - start_words) / (4 * valid));
    $display("FIGURE idle_cycle_pct %0.3f", idle);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (idle < 5.2 || idle > 5.9) begin
      fail($sformatf("%0.3f%% idle cycles at nominal rates, expected 5.56%%", idle));
    end
    expect_running("workload");
    read_restarts(restarts);
    if (restarts != 0) begin
      fail($sformatf("RESTARTS reads %0d after one clean start", restarts));
    end
    expect_buffers_clean("workload");
    expect_training_clean("workload");
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_reset_c();
    int restarts;
    int value;
    power_up();
    poll_on = 1'b1;
    sets_polled = 1'b1;
    ring_write(NODE_TOP, REG_UPD_GROUPS, 20);
    cfg_upd_groups = 20;
    wait_aligned(1, 5000);
    run(700 + $urandom_range(0, 63));
    pulse_crst(5000.0);

    // ring packet in the first rgclk cycle after the reset
    expect_reg(NODE_TOP, REG_UPD_GROUPS, 20, "ring register across crst_n");
    resume_poller();
    wait_aligned(2, 5000);
    restart_allowed = 1'b0;
    run(1500);
    read_restarts(restarts);
    if (restarts != 0) begin
      fail($sformatf("RESTARTS reads %0d after crst_n and one clean start", restarts));
    end
    ring_read(NODE_TOP, REG_WSET, value);
    if (value != 0) begin
      fail($sformatf("WSET_0 reads %h after crst_n, expected set 0 and no update", value));
    end
    expect_running("after crst_n");
    expect_buffers_clean("after crst_n");
    expect_training_clean("after crst_n");
  endtask

  // TEST: LANE RESETS ALONE
  task automatic test_reset_r();
    int restarts_before;
    int restarts_after;
    int value;
    power_up();
    poll_on = 1'b1;
    sets_polled = 1'b1;
    wait_aligned(1, 5000);
    for (int n = 0; n < 4; n++) begin
      run(100 + $urandom_range(0, 63));
      read_restarts(restarts_before);
      restart_allowed = 1'b1;
      predict_ok[n] = 1'b0;
      @(posedge rclk[n]);
      #(300.0 + $urandom_range(0, 700));
      rrst_n[n] = 1'b0;
      #(10000.0);
      rrst_n[n] = 1'b1;

      // ring packet to the lane in the first rgclk cycle after the reset
      ring_read(n, REG_ID, value);
      if (value != 16'h4C00 + n) begin
        fail($sformatf("lane %0d ID reads %h right after rrst_n", n, value));
      end
      wait_aligned(n + 2, 6000);
      restart_allowed = 1'b0;
      run(100);
      settle_status();
      read_restarts(restarts_after);
      if (restarts_after < restarts_before + 1) begin
        fail($sformatf("RESTARTS went from %0d to %0d over a reset of lane %0d", restarts_before, restarts_after, n));
      end
      expect_buffers_clean($sformatf("after rrst%0d_n", n));
      expect_running($sformatf("after rrst%0d_n", n));
    end
    expect_training_clean("after lane resets");
  endtask

  // TEST: RING RESET ALONE
  // After another test the merge is already running, so the start-up is
  // skipped.
  task automatic test_reset_rg(bit running);
    int restarts_before;
    int restarts_after;
    int seq_before;
    int seq_after;
    int value;
    int values [$];
    ring_req_t reqs [$];
    if (!running) begin
      power_up();
      poll_on = 1'b1;
      sets_polled = 1'b1;
      wait_aligned(1, 5000);
    end

    // non-default controls
    for (int n = 0; n < 4; n++) begin
      predict_ok[n] = 1'b0;
    end
    ring_write(2, REG_LANE_CTRL, 0);
    ring_write(NODE_TOP, REG_UPD_GROUPS, 40);
    ring_write(NODE_TOP, REG_STEP_SHIFT, 20);
    predict_ok[2] = 1'b0;
    settle_status();
    read_restarts(restarts_before);
    ring_read(2, REG_CAP_SEQ, seq_before);
    run(600);
    settle_status();
    ring_read(2, REG_CAP_SEQ, value);
    if (value != seq_before) begin
      fail($sformatf("lane 2 CAP_SEQ moved from %0d to %0d with capture disabled", seq_before, value));
    end

    // ring reset in traffic
    quiet_ring();
    @(posedge rgclk);
    #(1100.0);
    rgrst_n = 1'b0;
    #(25000.0);
    rgrst_n = 1'b1;
    cfg_upd_groups = 16;
    cfg_step_shift = 14;

    // a write in the first rgclk cycle after the reset ends is taken
    repeat (2) @(posedge rgclk);
    reqs.push_back('{1'b1, NODE_TOP, REG_UPD_GROUPS, 16'h0023});
    ring_run(reqs, values);
    expect_reg(NODE_TOP, REG_UPD_GROUPS, 16'h0023, "UPD_GROUPS written in the first cycle after rgrst_n");
    ring_write(NODE_TOP, REG_UPD_GROUPS, 16);
    if (rx_fragments != 0) begin
      fail($sformatf("%0d ring packets came back cut short", rx_fragments));
    end
    expect_reg(NODE_TOP, REG_CTRL, 3, "CTRL after rgrst_n");
    expect_reg(NODE_TOP, REG_STEP_SHIFT, 14, "STEP_SHIFT after rgrst_n");
    expect_reg(2, REG_LANE_CTRL, 1, "lane 2 CTRL after rgrst_n");
    settle_status();
    ring_read(2, REG_CAP_SEQ, seq_after);
    run(800);
    settle_status();
    ring_read(2, REG_CAP_SEQ, value);
    if (value == seq_after) begin
      fail("lane 2 capture did not resume once the default control crossed after rgrst_n");
    end
    if ((seq_after - seq_before + 256) % 256 >= 128) begin
      fail($sformatf("lane 2 CAP_SEQ went back from %0d to %0d over rgrst_n", seq_before, seq_after));
    end
    read_restarts(restarts_after);
    if (restarts_after != restarts_before) begin
      fail($sformatf("RESTARTS went from %0d to %0d over rgrst_n", restarts_before, restarts_after));
    end
    poll_pause = 1'b0;
    expect_running("after rgrst_n");
    expect_buffers_clean("after rgrst_n");
    run(500);
  endtask

  // TEST: MINIMUM RESETS
  localparam real CRST_MIN = 2900.0;
  localparam real RRST_MIN = 6100.0;
  localparam real RGRST_MIN = 20000.0;

  task automatic all_min_resets();
    fork
      begin
        crst_n = 1'b0;
        #(CRST_MIN);
        crst_n = 1'b1;
      end
      begin
        rgrst_n = 1'b0;
        #(RGRST_MIN);
        rgrst_n = 1'b1;
      end
      begin
        for (int n = 0; n < 4; n++) begin
          rrst_n[n] = 1'b0;
        end
        #(RRST_MIN);
        for (int n = 0; n < 4; n++) begin
          rrst_n[n] = 1'b1;
        end
      end
    join
  endtask

  // Sends one packet and reports whether it came back within 60 cycles.
  task automatic ring_try(input ring_req_t r, output bit answered);
    rx_packets.delete();
    ring_send(r);
    repeat (60) @(posedge rgclk);
    answered = rx_packets.size() != 0;
  endtask

  // In func mode the ring nodes leave reset at the third rgclk edge after
  // rgrst_n rises, so a packet whose first byte is sampled at the second edge
  // is dropped. With test_mode high the synchronizers pass the port, and the
  // same packet is taken. scan_en stays low so that no chain shifts.
  task automatic ring_reset_modes();
    bit answered;
    ring_write(NODE_TOP, REG_UPD_GROUPS, 16'h0031);
    quiet_ring();
    @(posedge rgclk);
    #(INPUT_DELAY);
    rgrst_n = 1'b0;
    #(RGRST_MIN);
    @(posedge rgclk);
    #(INPUT_DELAY);
    rgrst_n = 1'b1;
    ring_try('{1'b1, NODE_TOP, REG_UPD_GROUPS, 16'h0044}, answered);
    if (answered) begin
      fail("a packet that reached the ring in the second rgclk cycle after rgrst_n rose was not dropped");
    end
    expect_reg(NODE_TOP, REG_UPD_GROUPS, 16, "UPD_GROUPS after a packet dropped in reset");

    // test-mode bypass
    ring_write(NODE_TOP, REG_UPD_GROUPS, 16'h0031);
    @(posedge rgclk);
    #(INPUT_DELAY);
    test_mode = 1'b1;
    rgrst_n = 1'b0;
    #(RGRST_MIN);
    @(posedge rgclk);
    #(INPUT_DELAY);
    rgrst_n = 1'b1;
    ring_try('{1'b0, NODE_TOP, REG_UPD_GROUPS, 0}, answered);
    if (!answered) begin
      fail("with test_mode high a packet right after rgrst_n rose was dropped");
    end
    if (rx_packets[0][15:0] !== 16'd16) begin
      fail($sformatf("with test_mode high UPD_GROUPS reads %h after rgrst_n, expected 0010", rx_packets[0][15:0]));
    end
    test_mode = 1'b0;
    repeat (4) @(posedge rgclk);
  endtask

  task automatic test_reset_min();
    int lane;
    int target;
    int value;
    clocks_on = 1'b1;
    crst_n = 1'b1;
    rgrst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      rrst_n[n] = 1'b1;
    end
    lane = $urandom_range(0, 3);

    // all together from the start-up state
    #(8000.0 + $urandom_range(0, 3000));
    restart_allowed = 1'b1;
    sb_reset_all();
    all_min_resets();
    crst_released();
    repeat (4) @(posedge rgclk);
    poll_on = 1'b1;
    sets_polled = 1'b1;
    poll_pause = 1'b0;
    poller_reset();
    wait_aligned(1, 6000);
    run(300);
    expect_buffers_clean("after the minimum resets together");

    // lane reset swept over the pointer transfer
    target = alignments + 1;
    for (int phase = 0; phase < 6; phase++) begin
      @(posedge rclk[lane]);
      #(phase * cclk_ps / 2.0);
      rrst_n[lane] = 1'b0;
      #(RRST_MIN);
      rrst_n[lane] = 1'b1;
      run(150);
    end
    wait_aligned(target, 6000);
    run(300);
    expect_buffers_clean($sformatf("after minimum resets of lane %0d", lane));

    // core reset swept over the pointer transfer
    for (int phase = 0; phase < 6; phase++) begin
      @(posedge rclk[lane]);
      #(phase * cclk_ps / 2.0);
      pulse_crst(CRST_MIN);
      run(150);
    end
    resume_poller();
    wait_aligned(alignments + 1, 6000);
    run(300);
    expect_buffers_clean("after minimum core resets");
    expect_running("after minimum core resets");

    // ring reset swept over the handshake
    restart_allowed = 1'b0;
    quiet_ring();
    for (int phase = 0; phase < 6; phase++) begin
      @(posedge cclk);
      #(phase * rgclk_ps / 6.0);
      rgrst_n = 1'b0;
      #(RGRST_MIN);
      rgrst_n = 1'b1;
      repeat (2) @(posedge rgclk);
      ring_read(lane, REG_ID, value);
      if (value != 16'h4C00 + lane) begin
        fail($sformatf("lane %0d ID reads %h after a minimum ring reset", lane, value));
      end
      repeat (20) @(posedge rgclk);
    end
    poll_pause = 1'b0;
    run(300);

    // all together in traffic
    restart_allowed = 1'b1;
    quiet_ring();
    @(posedge rclk[lane]);
    #($urandom_range(0, 1500) * 1.0);
    sb_reset_all();
    out_queue.delete();
    all_min_resets();
    crst_released();
    repeat (2) @(posedge rgclk);
    ring_read(NODE_TOP, REG_ID, value);
    if (value != 16'h5245) begin
      fail($sformatf("top ID reads %h after the minimum resets together", value));
    end
    resume_poller();
    wait_aligned(alignments + 1, 6000);
    restart_allowed = 1'b0;
    run(400);
    expect_buffers_clean("after minimum resets together in traffic");
    expect_running("after minimum resets together in traffic");

    // ring resets in func and test mode, with the core and lanes in reset
    restart_allowed = 1'b1;
    quiet_ring();
    crst_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      rrst_n[n] = 1'b0;
    end
    ring_reset_modes();
  endtask

  // TEST: SKEW
  task automatic restart_with_skews(int s0, int s1, int s2, int s3);
    poll_pause = 1'b1;
    restart_allowed = 1'b1;
    crst_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      rrst_n[n] = 1'b0;
    end
    #(20000.0);
    skew[0] = s0;
    skew[1] = s1;
    skew[2] = s2;
    skew[3] = s3;
    sb_reset_all();
    out_queue.delete();
    #(20000.0);
    for (int n = 0; n < 4; n++) begin
      rrst_n[n] = 1'b1;
    end
    #(3000.0);
    crst_n = 1'b1;
    crst_released();
    resume_poller();
  endtask

  function automatic int marker_word(int s);
    return fdiv(s + 2 + 19, 20);
  endfunction

  task automatic test_skew();
    int s [4];
    int lead;
    int restarts;
    int value;

    // deskew 32 on lane 0, 0 on lane 1
    skew[0] = 5;
    skew[1] = 645;
    skew[2] = 233;
    skew[3] = 418;
    power_up();
    poll_on = 1'b1;
    sets_polled = 1'b1;
    wait_aligned(1, 6000);
    run(800);
    $display("bench: skews 5, 645, 233, 418 samples give latency %0d to %0d", latency_min, latency_max);
    expect_buffers_clean("skew set 1");

    // RESTART realigns with lane 0's old delay of 32 still loaded
    restart_allowed = 1'b1;
    ring_write(NODE_TOP, REG_RESTART, 1);
    wait_aligned(2, 6000);
    restart_allowed = 1'b0;
    run(800);
    if (alignments != 2) begin
      fail($sformatf("%0d merge starts after one RESTART, expected 2", alignments));
    end
    $display("bench: realigned after RESTART with lane 0 leading, latency %0d to %0d", latency_min, latency_max);

    // random symbol offsets, word skews within 32
    lead = 99;
    while (lead > 32) begin
      int low;
      int high;
      for (int n = 0; n < 4; n++) begin
        s[n] = $urandom_range(0, 658);
      end
      s[$urandom_range(0, 3)] = $urandom_range(0, 19);
      low = 99;
      high = 0;
      for (int n = 0; n < 4; n++) begin
        low = (marker_word(s[n]) < low) ? marker_word(s[n]) : low;
        high = (marker_word(s[n]) > high) ? marker_word(s[n]) : high;
      end
      lead = high - low;
    end
    latency_max = 0;
    latency_min = OPEN;
    restart_with_skews(s[0], s[1], s[2], s[3]);
    wait_aligned(3, 6000);
    restart_allowed = 1'b0;
    run(800);
    $display("bench: skews %0d, %0d, %0d, %0d samples (lead %0d) give latency %0d to %0d", s[0], s[1], s[2],
             s[3], lead, latency_min, latency_max);
    expect_buffers_clean("skew set 2");
    read_restarts(restarts);
    if (restarts != 0) begin
      fail($sformatf("RESTARTS reads %0d after clean starts", restarts));
    end

    // a lead of 40 words fails every attempt
    restart_with_skews(0, 800, 100, 300);
    run(2500);
    if (alignments != 3) begin
      fail("the merge started with a lead of 40 words");
    end
    settle_status();
    read_restarts(restarts);
    if (restarts < 1) begin
      fail("no failed alignment attempt counted with a lead of 40 words");
    end
    ring_read(NODE_TOP, REG_ALIGN_STATUS, value);
    if ((value & 16'h10) != 0) begin
      fail($sformatf("ALIGN_STATUS reads %h with a lead of 40 words", value));
    end

    // symbol shifts 14, 1, 7 and 10, which no other run loads
    restart_with_skews(4, 117, 231, 348);
    wait_aligned(4, 6000);
    restart_allowed = 1'b0;
    run(300);
    expect_buffers_clean("shifts 14, 1, 7 and 10");
  endtask

  // A lane sends one record every 16 words, two words an rclk period. Each
  // read is up to one handshake round old (40 rgclk cycles), so the count
  // between two reads may be off by the records of one round.
  task automatic check_record_rate(int n, int first, int last, real elapsed_ps);
    real expected;
    real slack;
    int  counted;
    expected = elapsed_ps * 2.0 / (16.0 * rclk_ps);
    slack = 40.0 * rgclk_ps * 2.0 / (16.0 * rclk_ps) + 1.0;
    counted = (last - first + 256) % 256;
    $display("bench: lane %0d sent %0d records in %0.0f ns, %0.1f expected", n, counted, elapsed_ps / 1000.0, expected);
    if (counted < expected - slack || counted > expected + slack) begin
      fail($sformatf("lane %0d CAP_SEQ went from %0d to %0d in %0.0f ns, about %0.0f records expected", n, first,
                     last, elapsed_ps / 1000.0, expected));
    end
  endtask

  // TEST: RING
  task automatic test_ring();
    ring_req_t reqs [$];
    int        values [$];
    int        seq [4];
    real       seq_time [4];
    int        value;
    int        unused_top [7];
    unused_top = '{8'h05, 8'h06, 8'h07, 8'h16, 8'h1F, 8'h40, 8'hFF};
    power_up();
    poll_on = 1'b1;
    sets_polled = 1'b1;
    wait_aligned(1, 5000);
    poll_pause = 1'b1;
    settle_status();

    // every register, then unused addresses
    begin
      ring_req_t reqs_all [$];
      int        want [$];
      reqs_all.push_back('{1'b0, NODE_TOP, REG_ID, 0});
      want.push_back(16'h5245);
      reqs_all.push_back('{1'b0, NODE_TOP, REG_CTRL, 0});
      want.push_back(3);
      reqs_all.push_back('{1'b0, NODE_TOP, REG_UPD_GROUPS, 0});
      want.push_back(16);
      reqs_all.push_back('{1'b0, NODE_TOP, REG_STEP_SHIFT, 0});
      want.push_back(14);
      reqs_all.push_back('{1'b0, NODE_TOP, REG_ALIGN_STATUS, 0});
      want.push_back(16'h1F);
      reqs_all.push_back('{1'b0, NODE_TOP, REG_RESTARTS, 0});
      want.push_back(0);
      for (int n = 0; n < 4; n++) begin
        reqs_all.push_back('{1'b0, NODE_TOP, REG_DROPPED + n, 0});
        want.push_back(0);
        reqs_all.push_back('{1'b0, NODE_TOP, REG_STALE + n, 0});
        want.push_back(0);
        reqs_all.push_back('{1'b0, NODE_TOP, REG_WSET + n, 0});
        want.push_back(0);
        for (int k = 0; k < 8; k++) begin
          reqs_all.push_back('{1'b0, NODE_TOP, REG_WEIGHT + 8 * n + k, 0});
          want.push_back(weight_reg(default_weights(), k));
        end
      end
      foreach (unused_top[x]) begin
        reqs_all.push_back('{1'b0, NODE_TOP, unused_top[x], 0});
        want.push_back(0);
      end
      for (int n = 0; n < 4; n++) begin
        reqs_all.push_back('{1'b0, n, REG_ID, 0});
        want.push_back(16'h4C00 + n);
        reqs_all.push_back('{1'b0, n, REG_LANE_CTRL, 0});
        want.push_back(1);
        reqs_all.push_back('{1'b0, n, REG_STATUS, 0});
        want.push_back(1);
        reqs_all.push_back('{1'b0, n, REG_OVERFLOWS, 0});
        want.push_back(0);
        reqs_all.push_back('{1'b0, n, REG_UNDERFLOWS, 0});
        want.push_back(0);
        reqs_all.push_back('{1'b0, n, 8'h02, 0});
        want.push_back(0);
        reqs_all.push_back('{1'b0, n, 8'h0C, 0});
        want.push_back(0);
        reqs_all.push_back('{1'b0, n, 8'h80, 0});
        want.push_back(0);
      end
      expect_regs(reqs_all, want, "register defaults in traffic");
    end

    // writes to read-only and unused addresses change nothing
    ring_write(NODE_TOP, REG_ID, 16'h1234);
    ring_write(NODE_TOP, REG_ALIGN_STATUS, 0);
    ring_write(NODE_TOP, REG_WEIGHT + 1, 16'hFFFF);
    ring_write(NODE_TOP, 8'h05, 16'hFFFF);
    ring_write(1, REG_ID, 16'h0000);
    ring_write(1, REG_OVERFLOWS, 16'h0055);
    ring_write(1, 8'h0C, 16'hFFFF);

    // every other lane address, with bit 0 clear, leaves the lane's CTRL alone
    begin
      ring_req_t writes [$];
      ring_req_t reads [$];
      int        want [$];
      int        lane_addr [9];
      lane_addr = '{8'h00, 8'h02, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h40, 8'hFF};
      for (int n = 0; n < 4; n++) begin
        foreach (lane_addr[x]) begin
          writes.push_back('{1'b1, n, lane_addr[x], 16'hFFFE});
        end
        reads.push_back('{1'b0, n, REG_LANE_CTRL, 0});
        want.push_back(1);
      end
      ring_run(writes, values);
      expect_regs(reads, want, "lane CTRL after writes to its other addresses");
    end
    expect_reg(NODE_TOP, REG_ID, 16'h5245, "top ID after a write");
    expect_reg(NODE_TOP, 8'h05, 0, "unused top address after a write");
    expect_reg(NODE_TOP, REG_WEIGHT + 1, weight_reg(default_weights(), 1), "WEIGHT_0_1 after a write");
    expect_reg(1, REG_ID, 16'h4C01, "lane 1 ID after a write");
    expect_reg(1, REG_OVERFLOWS, 0, "lane 1 OVERFLOWS after a write");
    expect_reg(1, 8'h0C, 0, "unused lane address after a write");
    settle_status();
    expect_reg(NODE_TOP, REG_ALIGN_STATUS, 16'h1F, "ALIGN_STATUS after a write");

    // a packet for no node comes back unanswered
    reqs.push_back('{1'b0, 6, REG_ID, 16'hA5C3});
    ring_run(reqs, values);
    if (values[0] != 16'hA5C3) begin
      fail($sformatf("a packet for node 6 came back with data %h", values[0]));
    end

    poll_pause = 1'b0;

    // read-write registers
    for (int n = 0; n < 4; n++) begin
      predict_ok[n] = 1'b0;
    end
    ring_write(NODE_TOP, REG_UPD_GROUPS, 16'h00A7);
    ring_write(NODE_TOP, REG_STEP_SHIFT, 16'hFFC5);
    expect_reg(NODE_TOP, REG_UPD_GROUPS, 16'h00A7, "UPD_GROUPS write");
    expect_reg(NODE_TOP, REG_STEP_SHIFT, 16'h0005, "STEP_SHIFT write");
    ring_write(NODE_TOP, REG_UPD_GROUPS, 16);
    ring_write(NODE_TOP, REG_STEP_SHIFT, 14);

    // capture enable crosses to cclk in traffic
    ring_write(1, REG_LANE_CTRL, 0);
    expect_reg(1, REG_LANE_CTRL, 0, "lane 1 CTRL write");
    settle_status();
    for (int n = 0; n < 4; n++) begin
      ring_read(n, REG_CAP_SEQ, seq[n]);
      seq_time[n] = $realtime;
    end
    run(400);
    settle_status();
    for (int n = 0; n < 4; n++) begin
      ring_read(n, REG_CAP_SEQ, value);
      if ((n == 1) != (value == seq[n])) begin
        fail($sformatf("lane %0d CAP_SEQ went from %0d to %0d with capture %s", n, seq[n], value,
                       (n == 1) ? "disabled" : "enabled"));
      end
      if (n != 1) begin
        check_record_rate(n, seq[n], value, $realtime - seq_time[n]);
      end
    end
    ring_write(1, REG_LANE_CTRL, 1);
    settle_status();
    ring_read(1, REG_CAP_SEQ, seq[1]);
    run(400);
    settle_status();
    ring_read(1, REG_CAP_SEQ, value);
    if (value == seq[1]) begin
      fail("lane 1 capture did not resume");
    end

    // alignment enable and restart
    restart_allowed = 1'b1;
    ring_write(NODE_TOP, REG_CTRL, 2);
    settle_status();
    value = valid_count;
    run(800);
    if (valid_count != value) begin
      fail("dec_valid rose with alignment disabled");
    end
    ring_read(NODE_TOP, REG_ALIGN_STATUS, value);
    if ((value & 16'h10) != 0) begin
      fail($sformatf("ALIGN_STATUS reads %h with alignment disabled", value));
    end
    ring_write(NODE_TOP, REG_CTRL, 3);
    wait_aligned(2, 6000);
    run(200);
    ring_write(NODE_TOP, REG_RESTART, 0);
    wait_aligned(3, 6000);
    restart_allowed = 1'b0;
    run(300);
    expect_buffers_clean("after ring writes");
    if (rx_fragments != 0) begin
      fail($sformatf("%0d ring packets came back cut short", rx_fragments));
    end
  endtask

  // TEST: TRAINING
  localparam int FLOW_WORDS = 512;          // four marker periods, past a lock loss
  localparam int FLOW_CYCLES = 1500;

  int train_step_shift;
  int train_updates;                        // updates to wait for on every lane

  // Every weight switch seen so far must be followed by FLOW_WORDS checked
  // words within FLOW_CYCLES. A merge that stops for good shows no gap at the
  // scoreboard, so the restart check alone misses it. The specification gives
  // lock through training from STEP_SHIFT 7 at UPD_GROUPS 12, and a lost lock
  // for larger steps, so runs at smaller shifts, which reach large weights for
  // the datapath, are not held to it.
  localparam int LOCK_STEP_SHIFT = 7;

  task automatic check_flow(bit to_end);
    if (train_step_shift < LOCK_STEP_SHIFT) begin
      return;
    end
    for (int n = 0; n < 4; n++) begin
      for (int u = 1; u <= updates_seen[n]; u++) begin
        int s;
        int words;
        s = u % 16;
        words = words_checked - flow_mark[n][s];
        if (words < FLOW_WORDS && (to_end || cycle - flow_cycle[n][s] >= FLOW_CYCLES)) begin
          fail($sformatf("lane %0d: %0d words left the merge in the %0d cycles after set %0d was read in cycle %0d",
                         n, words, cycle - flow_cycle[n][s], s, flow_cycle[n][s]));
        end
      end
    end
  endtask

  // Turns capture on in every lane while the merge runs, with all four
  // lanes locked, so that every record from then on is trained. Each lane's
  // first record is searched from the word driven when its write starts.
  task automatic enable_capture();
    quiet_ring();
    for (int n = 0; n < 4; n++) begin
      predict_ok[n] = 1'b1;
      checked_updates[n] = 0;
      predict_k_low[n] = 2 * word_count[n] - 8;
      ring_write(n, REG_LANE_CTRL, 1);
    end
    poll_pause = 1'b0;
  endtask

  // The first sets at smaller shifts lose lock. Records of an unlocked lane
  // are not trained, and those captured after the bank that completed the
  // first update, while the engine drained it and until the lock was lost,
  // are far fewer than an update's 192. So no lane may update again while
  // every read shows it unlocked. The wait is an update interval (3,253
  // cycles) and the poller's period.
  localparam int UNLOCK_CYCLES = 3000;
  localparam int STOPPED_CYCLES = 4000;

  task automatic expect_training_stopped();
    int status;
    int start;
    bit relocked [4];
    for (int n = 0; n < 4; n++) begin
      predict_ok[n] = 1'b0;
      relocked[n] = 1'b0;
    end
    start = cycle;
    status = 16'h000F;
    while ((status & 16'h000F) != 0 && cycle - start < UNLOCK_CYCLES) begin
      ring_read(NODE_TOP, REG_ALIGN_STATUS, status);
    end
    if ((status & 16'h000F) != 0) begin
      fail($sformatf("ALIGN_STATUS reads %h %0d cycles after the first sets", status, cycle - start));
    end
    start = cycle;
    while (cycle - start < STOPPED_CYCLES) begin
      ring_read(NODE_TOP, REG_ALIGN_STATUS, status);
      for (int n = 0; n < 4; n++) begin
        relocked[n] |= ((status >> n) & 1) != 0;
        if (!relocked[n] && updates_seen[n] > 1) begin
          fail($sformatf("lane %0d made update %0d with its lock lost", n, updates_seen[n]));
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      $display("bench: lane %0d %s and made %0d updates", n, relocked[n] ? "locked again" : "stayed unlocked",
               updates_seen[n]);
    end
  endtask

  task automatic test_train();
    int first_updates;                      // updates checked against the model
    all_resets_low();
    clocks_on = 1'b1;
    #(30000.0);
    rgrst_n = 1'b1;
    #(20000.0);
    ring_write(NODE_TOP, REG_UPD_GROUPS, 12);
    ring_write(NODE_TOP, REG_STEP_SHIFT, train_step_shift);
    cfg_upd_groups = 12;
    cfg_step_shift = train_step_shift;
    for (int n = 0; n < 4; n++) begin
      ring_write(n, REG_LANE_CTRL, 0);
    end
    for (int n = 0; n < 4; n++) begin
      rrst_n[n] = 1'b1;
      #(500.0);
    end
    crst_n = 1'b1;
    crst_released();
    poll_on = 1'b1;
    sets_polled = 1'b1;
    wait_aligned(1, 5000);
    enable_capture();
    first_updates = (train_step_shift < LOCK_STEP_SHIFT) ? 1 : train_updates;
    begin
      int waited;
      waited = 0;
      while (waited < 6000 * train_updates && (updates_seen[0] < first_updates || updates_seen[1] < first_updates
             || updates_seen[2] < first_updates || updates_seen[3] < first_updates)) begin
        run(100);
        waited += 100;
        check_flow(1'b0);
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (updates_seen[n] < first_updates) begin
        fail($sformatf("lane %0d made %0d weight updates", n, updates_seen[n]));
      end
      if (checked_updates[n] < first_updates) begin
        fail($sformatf("lane %0d: %0d of its updates were checked against the model", n, checked_updates[n]));
      end
    end
    if (train_step_shift < LOCK_STEP_SHIFT) begin
      expect_training_stopped();
    end

    // Training stops here, so that no set arrives which the run would
    // have to wait for.
    ring_write(NODE_TOP, REG_CTRL, 1);

    // flow after the last switches
    begin
      int  last;
      bit  done;
      last = 0;
      for (int n = 0; n < 4; n++) begin
        last = (flow_cycle[n][seen_set[n]] > last) ? flow_cycle[n][seen_set[n]] : last;
      end
      done = 1'b0;
      while (!done && cycle < last + FLOW_CYCLES) begin
        run(100);
        check_flow(1'b0);
        done = 1'b1;
        for (int n = 0; n < 4; n++) begin
          done &= words_checked - flow_mark[n][seen_set[n]] >= FLOW_WORDS && base_set[n] == seen_set[n];
        end
      end
      check_flow(1'b1);
    end

    // decisions past every switch, or where lock is lost past the first
    // lane's first switch, which stops the merge before the later lanes'
    begin
      bit switched;
      switched = 1'b0;
      for (int n = 0; n < 4; n++) begin
        if (train_step_shift >= LOCK_STEP_SHIFT && (base_set[n] != seen_set[n] || pending[n])) begin
          fail($sformatf("lane %0d: decisions were checked up to set %0d of %0d", n, base_set[n], seen_set[n]));
        end
        switched |= base_set[n] >= 1;
        for (int s = 1; s <= base_set[n]; s++) begin
          $display("bench: lane %0d set %0d took effect at slicer word %0d to %0d", n, s, found_lo[n][s],
                   found_hi[n][s]);
        end
      end
      if (train_step_shift < LOCK_STEP_SHIFT && !switched) begin
        fail("no lane's decisions were checked past its first switch");
      end
    end
    run(300);
    expect_training_clean("training");
    expect_buffers_clean("training");
  endtask

  // TEST: MERGE OVERFLOW
  task automatic test_overflow();
    int lane;
    int restarts_before;
    int restarts_after;
    power_up();
    poll_on = 1'b1;
    sets_polled = 1'b1;
    wait_aligned(1, 5000);
    run(500);
    lane = $urandom_range(0, 3);
    read_restarts(restarts_before);
    restart_allowed = 1'b1;
    @(negedge rclk[lane]);
    rclk_stall[lane] = 1'b1;
    #(14.0 * rclk_ps);
    rclk_stall[lane] = 1'b0;
    wait_aligned(2, 6000);
    restart_allowed = 1'b0;
    run(500);
    settle_status();
    read_restarts(restarts_after);
    if (restarts_after < restarts_before + 1) begin
      fail($sformatf("RESTARTS went from %0d to %0d over a merge overflow", restarts_before, restarts_after));
    end
    expect_buffers_clean("after a merge overflow");
    expect_running("after a merge overflow");

    // cclk stopped for 12 rclk periods overfills every elastic buffer
    restart_allowed = 1'b1;
    @(negedge cclk);
    cclk_stall = 1'b1;
    #(12.0 * rclk_ps);
    cclk_stall = 1'b0;
    wait_aligned(3, 6000);
    restart_allowed = 1'b0;
    settle_status();
    begin
      ring_req_t reqs [$];
      int        values [$];
      for (int n = 0; n < 4; n++) begin
        reqs.push_back('{1'b0, n, REG_OVERFLOWS, 0});
        reqs.push_back('{1'b0, n, REG_UNDERFLOWS, 0});
      end
      ring_run(reqs, values);
      for (int n = 0; n < 4; n++) begin
        $display("bench: lane %0d counts %0d overflows and %0d underflows after cclk stopped", n, values[2*n],
                 values[2*n+1]);
        if (values[2*n] < 1 || values[2*n+1] < 1) begin
          fail($sformatf("lane %0d counts %0d overflows and %0d underflows after cclk stopped for 12 rclk periods",
                         n, values[2*n], values[2*n+1]));
        end
      end
    end

    // lock kept through markers missing three times in every five periods
    lock_through_misses();
    marker_tolerance();
  endtask

  task automatic lock_through_misses();
    int value;
    quiet_ring();
    restart_allowed = 1'b1;
    ring_write(NODE_TOP, REG_CTRL, 16'h0002);
    settle_status();
    expect_reg(NODE_TOP, REG_ALIGN_STATUS, 16'h000F, "lanes locked with alignment disabled");
    hide_from = fdiv(40 * word_count[0], 2560) + 2;
    hide_on = 1'b1;
    run(12 * 136);
    settle_status();
    expect_reg(NODE_TOP, REG_ALIGN_STATUS, 16'h000F, "lanes locked after markers missing up to twice in a row");

    // three misses in a row unlock every lane
    hide_on = 1'b0;
    hide_from = fdiv(40 * word_count[0], 2560) + 2;
    hide_three = 1'b1;
    hide_on = 1'b1;
    run(7 * 136);
    settle_status();
    ring_read(NODE_TOP, REG_ALIGN_STATUS, value);
    if ((value & 16'hF) != 0) begin
      fail($sformatf("ALIGN_STATUS reads %h after three markers missing in a row", value));
    end
    hide_on = 1'b0;
    hide_three = 1'b0;
  endtask

  // Alignment stays disabled, so the skews of 0, 7, 2 and 13 samples keep the
  // markers at offsets 2, 9, 4 and 15 of the detectors.
  task automatic marker_tolerance();
    int value;
    marker_errors = 3;
    restart_with_skews(0, 7, 2, 13);
    run(5 * 136);
    settle_status();
    ring_read(NODE_TOP, REG_ALIGN_STATUS, value);
    if ((value & 16'hF) != 0) begin
      fail($sformatf("ALIGN_STATUS reads %h with three symbols of every marker wrong", value));
    end

    // two symbols wrong still match
    marker_errors = 2;
    run(4 * 136);
    settle_status();
    expect_reg(NODE_TOP, REG_ALIGN_STATUS, 16'h000F, "lanes locked with two symbols of every marker wrong");
    marker_errors = 0;
  endtask

  // TEST: MODEL AGAINST GOLDEN FILES
  task automatic test_model();
    logic [39:0]  dec_file [];
    logic [99:0]  err_file [];
    logic [255:0] records [];
    logic [63:0]  expect_file [];
    longint       master [NPARAM];
    longint       group [NPARAM];
    longint       total [NPARAM];
    int           mismatches;
    for (int n = 0; n < 4; n++) begin
      dec_file = new[PERIOD_WORDS];
      err_file = new[PERIOD_WORDS];
      read_hex40($sformatf("tests/cases/lane%0d_dec_set0.hex", n), dec_file);
      read_hex100($sformatf("tests/cases/lane%0d_err_set0.hex", n), err_file);
      mismatches = 0;
      for (int k = 0; k < PERIOD_WORDS; k++) begin
        logic [143:0] window;
        logic [39:0]  dec;
        logic [99:0]  err;
        window = file_window(n, k);
        forward(window, default_weights(), dec, err);
        if (dec !== dec_file[k] || err !== err_file[k]) begin
          if (mismatches < 4) begin
            $display("bench: lane %0d word %0d: %h %h, file %h %h", n, k, dec, err, dec_file[k], err_file[k]);
          end
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("lane %0d: %0d of %0d words differ from the golden decisions and errors", n,
                       mismatches, PERIOD_WORDS));
      end
    end

    // records, group sums and folds
    records = new[512];
    expect_file = new[540];
    read_hex256("tests/cases/train_records.hex", records);
    read_hex64("tests/cases/train_expect.hex", expect_file);
    for (int p = 0; p < NPARAM; p++) begin
      master[p] = default_master(p);
      group[p] = 0;
      total[p] = 0;
    end
    for (int r = 0; r < 512; r++) begin
      grad_t        g;
      logic [39:0]  dec;
      logic [99:0]  err;
      logic [143:0] window;
      window = file_window(0, 16 * r);
      forward(window, default_weights(), dec, err);
      if (records[r] !== pack_record(window, err, 4'd0, 8'(r))) begin
        fail($sformatf("record %0d differs from the bench's record of lane 0 word %0d", r, 16 * r));
      end
      gradient(records[r][143:0], records[r][243:144], default_weights(), 1'b0, g);
      for (int p = 0; p < NPARAM; p++) begin
        group[p] += g[p];
      end
      if (r % 16 != 15) begin
        continue;
      end

      // group sums
      for (int p = 0; p < NPARAM; p++) begin
        if (group[p] != longint'(expect_file[(r / 16) * NPARAM + p])) begin
          fail($sformatf("group %0d parameter %0d sums to %0d, file %0d", r / 16, p, group[p],
                         longint'(expect_file[(r / 16) * NPARAM + p])));
        end
        total[p] += group[p];
        group[p] = 0;
      end
      if (r % 256 != 255) begin
        continue;
      end

      // fold of 16 groups
      begin
        int base;
        weights_t w;
        base = 32 * NPARAM + (r / 256) * 2 * NPARAM;
        for (int p = 0; p < NPARAM; p++) begin
          master[p] -= total[p] >>> 14;
          total[p] = 0;
        end
        w = weights_of(master);
        for (int p = 0; p < NPARAM; p++) begin
          if (master[p] != longint'(expect_file[base + p])
              || param(w, p) != int'(longint'(expect_file[base + NPARAM + p]))) begin
            fail($sformatf("fold %0d parameter %0d: master %0d weight %0d, file %0d and %0d", r / 256, p,
                           master[p], param(w, p), longint'(expect_file[base + p]),
                           longint'(expect_file[base + NPARAM + p])));
          end
        end
      end
    end
    $display("bench: scoreboard model agrees with %0d golden words and %0d records", 4 * PERIOD_WORDS, 512);
  endtask

  // Window of file word k as the golden files take it: samples before the
  // stream are zero.
  function automatic logic [143:0] file_window(int n, int k);
    logic [143:0] window;
    for (int j = 0; j < 24; j++) begin
      int t;
      t = 20 * k - 4 + j;
      window[6*j +: 6] = (t < 0) ? 6'd0 : samples[n][t];
    end
    return window;
  endfunction

  // PPM RUNS
  int lag_cycle_early;
  int lag_cycle_late;
  int lag_sum [4];
  int lag_words;
  bit lag_on;

  task automatic test_ppm(bit drift);
    int  restarts;
    int  cycles_total;
    int  early [4];
    int  late [4];
    real ppm;
    real offsets [4];
    offsets = '{200.0, 70.0, -70.0, -200.0};
    cycles_total = 39000;
    if (!$value$plusargs("ppm=%f", ppm)) begin
      ppm = 0.0;
    end
    for (int n = 0; n < 4; n++) begin
      rclk_ppm[n] = drift ? offsets[n] : ppm;
      wander_ppm[n] = drift ? 20.0 : 60.0;
      wander_period_ps[n] = 7.0e6 + 2.0e6 * n;
      wander_angle[n] = 1.3 * n;
    end
    skew[0] = 0;
    skew[1] = 47;
    skew[2] = 213;
    skew[3] = 96;
    power_up();
    poll_on = 1'b1;
    sets_polled = 1'b1;
    wait_aligned(1, 6000);
    run(200);
    sample_lag(early);
    while (cycle < cycles_total - 800) begin
      run((cycles_total - 800 - cycle < 4000) ? cycles_total - 800 - cycle : 4000);
      expect_buffers_clean($sformatf("ppm run in cycle %0d", cycle));
    end
    sample_lag(late);
    read_restarts(restarts);
    if (restarts != 0) begin
      fail($sformatf("RESTARTS reads %0d", restarts));
    end
    expect_running("end of the ppm run");
    for (int n = 0; n < 4; n++) begin
      $display("bench: lane %0d at %0.0f ppm waits %0d cycles at the start, %0d at the end", n, rclk_ppm[n],
               early[n], late[n]);
    end
    if (drift) begin
      real expected;
      // One word a cycle of the slowest lane's pops, so a word of fill is a cycle of wait
      expected = (lag_cycle_late - lag_cycle_early) * 400.0e-6;
      if ((late[0] - early[0]) < 0.7 * expected || (late[0] - early[0]) > 1.3 * expected + 3) begin
        fail($sformatf("the fastest lane's wait grew by %0d cycles, expected about %0.1f", late[0] - early[0],
                       expected));
      end
      if ((late[3] - early[3]) > 4 || (late[3] - early[3]) < -4) begin
        fail($sformatf("the slowest lane's wait moved by %0d cycles", late[3] - early[3]));
      end
    end
    if (cycle >= 40000) begin
      fail($sformatf("the ppm run took %0d cycles", cycle));
    end
  endtask

  // Mean cycles from each lane's earliest buffer read to the port, over the
  // next 256 words.
  task automatic sample_lag(output int lag [4]);
    for (int n = 0; n < 4; n++) begin
      lag_sum[n] = 0;
    end
    lag_words = 0;
    lag_on = 1'b1;
    if (lag_cycle_early == 0) begin
      lag_cycle_early = cycle;
    end else begin
      lag_cycle_late = cycle;
    end
    wait (lag_words >= 256);
    lag_on = 1'b0;
    for (int n = 0; n < 4; n++) begin
      lag[n] = lag_sum[n] / lag_words;
    end
  endtask

  always @(posedge cclk) begin
    if (lag_on && sb_state == SB_TRACK && out_queue.size() == 0 && history_m.size() != 0
        && last_valid_cycle == cycle - 2) begin
      for (int n = 0; n < 4; n++) begin
        lag_sum[n] += last_valid_cycle - earliest_read(n, history_m[$]);
      end
      lag_words++;
    end
  end

  // FILE READING
  task automatic open_or_fail(string name, output int fd);
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", name));
    end
  endtask

  task automatic read_hex40(string name, ref logic [39:0] data []);
    int fd;
    int count;
    open_or_fail(name, fd);
    count = 0;
    while (count < data.size() && $fscanf(fd, "%h", data[count]) == 1) begin
      count++;
    end
    $fclose(fd);
    if (count != data.size()) begin
      fail($sformatf("%s holds %0d lines, expected %0d", name, count, data.size()));
    end
  endtask

  task automatic read_hex64(string name, ref logic [63:0] data []);
    int fd;
    int count;
    open_or_fail(name, fd);
    count = 0;
    while (count < data.size() && $fscanf(fd, "%h", data[count]) == 1) begin
      count++;
    end
    $fclose(fd);
    if (count != data.size()) begin
      fail($sformatf("%s holds %0d lines, expected %0d", name, count, data.size()));
    end
  endtask

  task automatic read_hex100(string name, ref logic [99:0] data []);
    int fd;
    int count;
    open_or_fail(name, fd);
    count = 0;
    while (count < data.size() && $fscanf(fd, "%h", data[count]) == 1) begin
      count++;
    end
    $fclose(fd);
    if (count != data.size()) begin
      fail($sformatf("%s holds %0d lines, expected %0d", name, count, data.size()));
    end
  endtask

  task automatic read_hex256(string name, ref logic [255:0] data []);
    int fd;
    int count;
    open_or_fail(name, fd);
    count = 0;
    while (count < data.size() && $fscanf(fd, "%h", data[count]) == 1) begin
      count++;
    end
    $fclose(fd);
    if (count != data.size()) begin
      fail($sformatf("%s holds %0d lines, expected %0d", name, count, data.size()));
    end
  endtask

  task automatic load_streams();
    logic [239:0] words [];
    words = new[FILE_RCLK_WORDS];
    for (int n = 0; n < 4; n++) begin
      int fd;
      int count;
      open_or_fail($sformatf("tests/cases/lane%0d_in.hex", n), fd);
      count = 0;
      while (count < FILE_RCLK_WORDS && $fscanf(fd, "%h", words[count]) == 1) begin
        count++;
      end
      $fclose(fd);
      if (count != FILE_RCLK_WORDS) begin
        fail($sformatf("lane %0d stream holds %0d words, expected %0d", n, count, FILE_RCLK_WORDS));
      end
      for (int j = 0; j < FILE_RCLK_WORDS; j++) begin
        for (int i = 0; i < 40; i++) begin
          samples[n][40*j + i] = words[j][6*i +: 6];
        end
      end
    end
  endtask

  // WATCHDOG
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_us=%f", limit_ns)) begin
      limit_ns = 80.0;
    end
    #(limit_ns * 1.0e6);
    fail($sformatf("watchdog: the run did not finish within %0.0f us", limit_ns));
  end

  // MAIN
  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("step_shift=%d", train_step_shift)) begin
      train_step_shift = 7;
    end
    if (!$value$plusargs("updates=%d", train_updates)) begin
      train_updates = 4;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      cclk_ps = period_ns * 1000.0;
    end else begin
      cclk_ps = 711.111;
    end
    void'($urandom(seed));
    ring_trace = $test$plusargs("ring_trace");
    rclk_ps = 1505.882;
    rgclk_ps = 5000.0;
    cfg_upd_groups = 16;
    cfg_step_shift = 14;
    latency_min = OPEN;
    for (int n = 0; n < 4; n++) begin
      rclk_ppm[n] = 0.0;
      wander_ppm[n] = 0.0;
      wander_period_ps[n] = 1.0e7;
      wander_angle[n] = 0.0;
      rclk_start_ps[n] = 100.0 + 211.0 * n + $urandom_range(0, 300);
      skew[n] = 0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    for (int n = 0; n < 4; n++) begin
      lane_data[n] = '0;
    end
    all_resets_low();
    load_streams();
    sb_reset_all();
    $display("bench: test %s, seed %0d, cclk %0.3f ps", test_name, seed, cclk_ps);

    case (test_name)
      "workload": begin
        // the model's own check takes no simulated time, so it runs here too
        test_model();
        test_workload();
      end
      "reset_c": test_reset_c();
      "reset_r": test_reset_r();
      "reset_rg": test_reset_rg(1'b0);
      "reset_c_rg": begin
        test_reset_c();
        test_reset_rg(1'b1);
      end
      "reset_min": test_reset_min();
      "skew": test_skew();
      "ring": test_ring();
      "train": test_train();
      "overflow": test_overflow();
      "model": test_model();
      "ppm": test_ppm(1'b0);
      "drift": test_ppm(1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (sb_waiting || out_queue.size() > 4) begin
      fail($sformatf("the scoreboard is %0d words behind the port, waiting on word %0d", out_queue.size(), sb_m));
    end
    if (!failed) begin
      $display("bench: %0d words checked, latency %0d to %0d cycles, %0d cycles", words_checked,
               (latency_min == OPEN) ? 0 : latency_min, latency_max, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
