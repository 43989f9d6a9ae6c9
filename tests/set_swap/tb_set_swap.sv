module tb_set_swap;

  timeunit 1ps;
  timeprecision 1ps;

  import rxeq_ref_pkg::*;

  localparam int ACC_W = 28;
  localparam int LANES = 2;
  localparam int RECORDS = 64;
  localparam int GROUPS = 3;                // closed groups on each lane
  localparam int TRIGGER = 20;              // record whose read starts the stream
  localparam int BEAT_GAP = 4;              // cycles from one weight write to the next
  localparam int LANE0_DELAY = 3;           // puts lane 0's commit on a record's last beat

  // CLOCK AND RESET
  logic cclk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #500 cclk = !cclk;

  always @(posedge cclk) begin
    cycle <= cycle + 1;
  end

  // CAPTURE WRITERS
  logic [1:0]        bank_ready;
  logic [1:0]        bank_done;
  logic [1:0]        rd_en;
  logic [1:0][7:0]   rd_addr;
  logic [1:0][63:0]  rd_data;
  logic [63:0]       cap_data [LANES];
  logic              cap_valid [LANES];
  logic              cap_last [LANES];
  logic [15:0]       dropped [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_capwr
    rxeq_capwr u_capwr (
      .cclk       (cclk),
      .rst        (rst),
      .cap_data   (cap_data[n]),
      .cap_valid  (cap_valid[n]),
      .cap_last   (cap_last[n]),
      .bank_ready (bank_ready[n]),
      .bank_done  (bank_done[n]),
      .rd_en      (rd_en[n]),
      .rd_addr    (rd_addr[n]),
      .rd_data    (rd_data[n]),
      .dropped    (dropped[n])
    );
  end

  // ENGINE
  logic [1:0]               wt_valid = '0;
  logic [1:0][7:0]          wt_data = '0;
  logic [1:0]               wt_commit = '0;
  logic [1:0][3:0]          wt_set = '0;
  logic [1:0]               acc_valid;
  logic [1:0][3:0]          acc_param;
  logic [1:0][ACC_W-1:0]    acc_value;
  logic [1:0]               acc_fold;
  logic [1:0][15:0]         stale_count;

  // Training stays disabled, so groups leave as bursts and no fold is asked for.
  rxeq_bp #(.HIDDEN(HIDDEN), .ACC_W(ACC_W)) dut (
    .cclk         (cclk),
    .rst          (rst),
    .test_en      (1'b0),
    .bank_ready   (bank_ready),
    .bank_done    (bank_done),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .train_enable (1'b0),
    .upd_groups   (8'd12),
    .wt_valid     (wt_valid),
    .wt_data      (wt_data),
    .wt_commit    (wt_commit),
    .wt_set       (wt_set),
    .acc_valid    (acc_valid),
    .acc_param    (acc_param),
    .acc_value    (acc_value),
    .acc_fold     (acc_fold),
    .fold_done    (2'd0),
    .stale_count  (stale_count)
  );

  // FAILURES
  int errors = 0;

  function automatic void report(string what);
    if (errors < 20) begin
      $display("set swap: FAIL %s (cycle %0d)", what, cycle);
    end
    errors++;
  endfunction

  // WEIGHT SETS
  // With +reset_sets the bench plants a set of its own in the engine's current
  // and previous registers before the reset, streams and commits the default
  // set 0, and sends a bank of set 0 records. After that commit both set
  // numbers are 0 and the previous register holds the planted current set.
  weights_t set_weights [LANES][16];
  weights_t planted [LANES];
  bit       reset_sets;

  function automatic weights_t random_weights();
    weights_t w;
    for (int p = 0; p < NPARAM; p++) begin
      w[8*p +: 8] = 8'($urandom_range(0, 48)) - 8'd24;
    end
    return w;
  endfunction

  // Sets 0 and 1 are committed before any record arrives.
  task automatic commit_set(int lane, int set, weights_t w);
    for (int p = 0; p < NPARAM; p++) begin
      @(posedge cclk);
      wt_valid[lane] <= 1'b1;
      wt_data[lane] <= w[8*p +: 8];
    end
    @(posedge cclk);
    wt_valid[lane] <= 1'b0;
    wt_commit[lane] <= 1'b1;
    wt_set[lane] <= 4'(set);
    @(posedge cclk);
    wt_commit[lane] <= 1'b0;
    set_weights[lane][set] = w;
    repeat (20) @(posedge cclk);
  endtask

  // Set 2 streams while the bank is read, one write every four cycles as the
  // update sends a fold's results. Lane 0 commits in the cycle after the last
  // write, and lane 1 sends its last write with the commit. The set number
  // stays on wt_set after the commit, as the update keeps it.
  int first_write [LANES] = '{-1, -1};
  int commit_cycle [LANES] = '{-1, -1};

  task automatic stream_set(int lane, int set, weights_t w, bit last_with_commit);
    for (int p = 0; p < NPARAM; p++) begin
      @(posedge cclk);
      if (p == 0) begin
        first_write[lane] = cycle;
      end
      wt_valid[lane] <= 1'b1;
      wt_data[lane] <= w[8*p +: 8];
      if (p == NPARAM - 1 && last_with_commit) begin
        wt_commit[lane] <= 1'b1;
        wt_set[lane] <= 4'(set);
        commit_cycle[lane] = cycle;
      end
      if (p != NPARAM - 1) begin
        @(posedge cclk);
        wt_valid[lane] <= 1'b0;
        repeat (BEAT_GAP - 2) @(posedge cclk);
      end
    end
    @(posedge cclk);
    wt_valid[lane] <= 1'b0;
    if (last_with_commit) begin
      wt_commit[lane] <= 1'b0;
    end else begin
      wt_commit[lane] <= 1'b1;
      wt_set[lane] <= 4'(set);
      commit_cycle[lane] = cycle;
      @(posedge cclk);
      wt_commit[lane] <= 1'b0;
    end
  endtask

  // RECORDS
  // Before the trigger the records name sets 0 and 1. The trigger record and
  // the three after its neighbour name set 1, which is fresh before and after
  // the commit. The record after the trigger names set 0 and is read while
  // set 2 streams into set 0's place, so it must be stale. After that, sets 1
  // and 2 mix, and one record of set 0 follows the commit, where it is stale
  // as neither the current nor the previous set.
  localparam int IN_STREAM = TRIGGER + 1;   // set 0 while set 2 streams
  localparam int FIRST_NEW = TRIGGER + 5;   // first record of set 2
  localparam int AFTER_COMMIT = 40;         // set 0 after the commit

  logic [255:0] records [LANES][RECORDS];
  int           record_set [LANES][RECORDS];
  int           record_gap [RECORDS];

  function automatic bit is_stale(int r, int set);
    return !reset_sets && set == 0 && r > TRIGGER;
  endfunction

  function automatic void make_records();
    for (int n = 0; n < LANES; n++) begin
      for (int r = 0; r < RECORDS; r++) begin
        logic [143:0] window;
        logic [99:0]  err;
        int           set;
        for (int j = 0; j < 24; j++) begin
          window[6*j +: 6] = 6'($urandom_range(0, 63));
        end
        for (int k = 0; k < 20; k++) begin
          err[5*k +: 5] = 5'($urandom_range(0, 31));
        end
        if (reset_sets) begin
          set = 0;
        end else if (r < TRIGGER) begin
          set = $urandom_range(0, 1);
        end else if (r == IN_STREAM || r == AFTER_COMMIT) begin
          set = 0;
        end else if (r < FIRST_NEW) begin
          set = 1;
        end else begin
          set = $urandom_range(1, 2);
        end
        record_set[n][r] = set;
        records[n][r] = pack_record(window, err, 4'(set), 8'(r));
      end
    end
    for (int r = 0; r < RECORDS; r++) begin
      record_gap[r] = $urandom_range(0, 6);
    end
  endfunction

  // Both lanes take the same gaps, so their banks fill in the same cycle and
  // are handed over together.
  task automatic send_records(int lane);
    for (int r = 0; r < RECORDS; r++) begin
      for (int b = 0; b < 4; b++) begin
        @(posedge cclk);
        cap_valid[lane] <= 1'b1;
        cap_last[lane] <= b == 3;
        cap_data[lane] <= records[lane][r][64*b +: 64];
      end
      @(posedge cclk);
      cap_valid[lane] <= 1'b0;
      cap_last[lane] <= 1'b0;
      repeat (record_gap[r]) @(posedge cclk);
    end
  endtask

  // EXPECTED GROUP SUMS
  // Each group sums the gradients of 16 fresh records of its lane, each taken
  // with the weights of the set that the record names.
  longint expect_sum [LANES][GROUPS][NPARAM];
  longint with_stale [LANES][GROUPS][NPARAM];
  int     stale_expected [LANES];
  int     groups_expected [LANES];
  int     stale_group [LANES];

  function automatic void expected_sums();
    for (int n = 0; n < LANES; n++) begin
      int fresh;
      fresh = 0;
      stale_expected[n] = 0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = 0; p < NPARAM; p++) begin
          expect_sum[n][g][p] = 0;
          with_stale[n][g][p] = 0;
        end
      end
      for (int r = 0; r < RECORDS; r++) begin
        grad_t g;
        int    group;
        group = fresh / 16;
        if (is_stale(r, record_set[n][r])) begin
          stale_expected[n]++;
          if (r == IN_STREAM) begin
            stale_group[n] = group;
            // taken, it would have used set 0 at best
            gradient(records[n][r][143:0], records[n][r][243:144], set_weights[n][0], 1'b0, g);
            for (int p = 0; p < NPARAM; p++) begin
              with_stale[n][group][p] += g[p];
            end
          end
          continue;
        end
        if (group < GROUPS) begin
          gradient(records[n][r][143:0], records[n][r][243:144], set_weights[n][record_set[n][r]], 1'b0, g);
          for (int p = 0; p < NPARAM; p++) begin
            expect_sum[n][group][p] += g[p];
            if (!reset_sets) begin
              with_stale[n][group][p] += g[p];
            end
          end
          if (reset_sets) begin
            gradient(records[n][r][143:0], records[n][r][243:144], planted[n], 1'b0, g);
            for (int p = 0; p < NPARAM; p++) begin
              with_stale[n][group][p] += g[p];
            end
          end
        end
        fresh++;
      end
      groups_expected[n] = fresh / 16;
    end
  endfunction

  // BURST MONITOR
  // Each value follows its accumulate by two cycles.
  int bursts [LANES];
  int issue_param [LANES];
  int value_param [LANES];
  int value_due [LANES][$];
  bit differs [LANES][GROUPS];
  int wrong [LANES][GROUPS];

  always @(posedge cclk) begin
    if (!rst) begin
      for (int n = 0; n < LANES; n++) begin
        if (acc_fold[n] === 1'b1) begin
          report($sformatf("lane %0d asked for a fold with training disabled", n));
        end

        // value of an earlier accumulate
        if (value_due[n].size() != 0 && value_due[n][0] == cycle) begin
          void'(value_due[n].pop_front());
          if (bursts[n] < GROUPS) begin
            longint want;
            want = expect_sum[n][bursts[n]][value_param[n]];
            if (acc_value[n] !== ACC_W'(want)) begin
              wrong[n][bursts[n]]++;
              report($sformatf("lane %0d group %0d parameter %0d sums to %0d, expected %0d",
                               n, bursts[n], value_param[n], longint'(signed'(acc_value[n])), want));
            end
            if (ACC_W'(want) != ACC_W'(with_stale[n][bursts[n]][value_param[n]])) begin
              differs[n][bursts[n]] = 1'b1;
            end
          end
          if (value_param[n] == NPARAM - 1) begin
            value_param[n] = 0;
            bursts[n]++;
          end else begin
            value_param[n]++;
          end
        end

        // accumulates in parameter order
        if (acc_valid[n] === 1'b1) begin
          value_due[n].push_back(cycle + 2);
          if (acc_param[n] !== 4'(issue_param[n])) begin
            report($sformatf("lane %0d accumulate for parameter %0d, expected %0d", n, acc_param[n],
                             issue_param[n]));
          end
          issue_param[n] = (issue_param[n] + 1) % NPARAM;
        end
      end
    end
  end

  // READ MONITOR
  // The first read of a record starts its lane's stream of set 2 when it is the
  // trigger record, and the read cycles of the records around the stream are
  // kept to check that the stream and the commit fall where the bench needs them.
  int  read_cycle [LANES][RECORDS];
  bit  start_stream [LANES];

  always @(posedge cclk) begin
    if (!rst) begin
      for (int n = 0; n < LANES; n++) begin
        if (rd_en[n] === 1'b1 && rd_addr[n][1:0] == 2'd0) begin
          read_cycle[n][rd_addr[n][7:2]] = cycle;
          if (rd_addr[n][7:2] == 6'(TRIGGER)) begin
            start_stream[n] = 1'b1;
          end
        end
      end
    end
  end

  // The commit of set 2 on lane 0 is brought onto a record's last beat, so it
  // waits a cycle. Lane 1's must not wait, or its last write would no longer
  // come in the commit's own cycle.
  int late_commits [LANES];

  always @(posedge cclk) begin
    if (!rst) begin
      if (first_write[0] >= 0 && dut.u_fetch.g_set[0].commit_late === 1'b1) begin
        late_commits[0]++;
      end
      if (first_write[1] >= 0 && dut.u_fetch.g_set[1].commit_late === 1'b1) begin
        late_commits[1]++;
      end
    end
  end

  task automatic stream_on_trigger(int lane, int delay);
    wait (start_stream[lane]);
    repeat (delay) @(posedge cclk);
    stream_set(lane, 2, set_weights[lane][2], lane == 1);
  endtask

  // RUN
  int done_cycle [LANES] = '{-1, -1};
  int done_pulses [LANES];

  always @(posedge cclk) begin
    if (!rst) begin
      for (int n = 0; n < LANES; n++) begin
        if (bank_done[n] === 1'b1) begin
          done_pulses[n]++;
          if (done_cycle[n] < 0) begin
            done_cycle[n] = cycle;
          end
        end
      end
    end
  end

  localparam int USED_W = 7 * HIDDEN * 8;   // the engine keeps no output bias

  weights_t planted_previous [LANES];

  // The registers have no reset, so the planted sets stay through it.
  task automatic plant_sets();
    for (int n = 0; n < LANES; n++) begin
      planted[n] = random_weights();
      planted_previous[n] = random_weights();
    end
    force dut.u_fetch.g_set[0].current = planted[0][USED_W-1:0];
    force dut.u_fetch.g_set[0].previous = planted_previous[0][USED_W-1:0];
    force dut.u_fetch.g_set[1].current = planted[1][USED_W-1:0];
    force dut.u_fetch.g_set[1].previous = planted_previous[1][USED_W-1:0];
    @(posedge cclk);
    release dut.u_fetch.g_set[0].current;
    release dut.u_fetch.g_set[0].previous;
    release dut.u_fetch.g_set[1].current;
    release dut.u_fetch.g_set[1].previous;
  endtask

  function automatic void check_planted(int n, string when, logic [USED_W-1:0] current,
                                        logic [USED_W-1:0] previous, logic [USED_W-1:0] want_current,
                                        logic [USED_W-1:0] want_previous);
    if (current !== want_current || previous !== want_previous) begin
      report($sformatf("lane %0d %s: current set %h, previous %h, expected %h and %h", n, when, current,
                       previous, want_current, want_previous));
    end
  endfunction

  initial begin
    reset_sets = $test$plusargs("reset_sets");
    void'($urandom(11));
    for (int n = 0; n < LANES; n++) begin
      cap_valid[n] = 1'b0;
      cap_last[n] = 1'b0;
      cap_data[n] = '0;
    end
    // The sets are planted once the reset has cleared the stream controls.
    if (reset_sets) begin
      repeat (2) @(posedge cclk);
      plant_sets();
      repeat (3) @(posedge cclk);
    end else begin
      repeat (6) @(posedge cclk);
    end
    rst <= 1'b0;
    repeat (8) @(posedge cclk);

    if (reset_sets) begin
      weights_t standard;
      standard = default_weights();
      check_planted(0, "after the reset", dut.u_fetch.g_set[0].current, dut.u_fetch.g_set[0].previous,
                    planted[0][USED_W-1:0], planted_previous[0][USED_W-1:0]);
      check_planted(1, "after the reset", dut.u_fetch.g_set[1].current, dut.u_fetch.g_set[1].previous,
                    planted[1][USED_W-1:0], planted_previous[1][USED_W-1:0]);
      for (int n = 0; n < LANES; n++) begin
        commit_set(n, 0, standard);
      end
      check_planted(0, "after the commit", dut.u_fetch.g_set[0].current, dut.u_fetch.g_set[0].previous,
                    standard[USED_W-1:0], planted[0][USED_W-1:0]);
      check_planted(1, "after the commit", dut.u_fetch.g_set[1].current, dut.u_fetch.g_set[1].previous,
                    standard[USED_W-1:0], planted[1][USED_W-1:0]);
      for (int n = 0; n < LANES; n++) begin
        if (dut.u_fetch.cur_set[n] !== 4'd0 || dut.u_fetch.prev_set[n] !== 4'd0) begin
          report($sformatf("lane %0d set numbers %0d and %0d after the commit, expected 0 and 0", n,
                           dut.u_fetch.cur_set[n], dut.u_fetch.prev_set[n]));
        end
      end
    end else begin
      for (int n = 0; n < LANES; n++) begin
        commit_set(n, 0, default_weights());
        commit_set(n, 1, random_weights());
        set_weights[n][2] = random_weights();
      end
    end
    make_records();
    expected_sums();

    if (reset_sets) begin
      fork
        send_records(0);
        send_records(1);
      join
    end else begin
      fork
        send_records(0);
        send_records(1);
        stream_on_trigger(0, LANE0_DELAY);
        stream_on_trigger(1, 0);
      join
    end
    begin
      int waited;
      waited = 0;
      while (!(done_cycle[0] >= 0 && done_cycle[1] >= 0) && waited < 3000) begin
        @(posedge cclk);
        waited++;
      end
      if (!(done_cycle[0] >= 0 && done_cycle[1] >= 0)) begin
        report("the engine did not free both banks");
      end
    end
    repeat (100) @(posedge cclk);

    for (int n = 0; n < LANES && !reset_sets; n++) begin
      // where the stream fell
      if (!(read_cycle[n][IN_STREAM] > first_write[n] && read_cycle[n][IN_STREAM] + 16 < commit_cycle[n])) begin
        report($sformatf("lane %0d: record %0d read in cycle %0d, not inside the stream (%0d to %0d)",
                         n, IN_STREAM, read_cycle[n][IN_STREAM], first_write[n], commit_cycle[n]));
      end
      if (read_cycle[n][FIRST_NEW] <= commit_cycle[n]) begin
        report($sformatf("lane %0d: first record of set 2 read in cycle %0d, before the commit in cycle %0d",
                         n, read_cycle[n][FIRST_NEW], commit_cycle[n]));
      end
      if (!differs[n][stale_group[n]]) begin
        report($sformatf("lane %0d group %0d: the stale record's gradient would not change the sums",
                         n, stale_group[n]));
      end
    end
    if (!reset_sets && (late_commits[0] == 0 || late_commits[1] != 0)) begin
      report($sformatf("commits that waited a cycle: %0d on lane 0, %0d on lane 1, expected 1 and 0",
                       late_commits[0], late_commits[1]));
    end

    // every checked group of the reset case would change with the planted set
    for (int n = 0; n < LANES && reset_sets; n++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!differs[n][g]) begin
          report($sformatf("lane %0d group %0d: the planted set would not change the sums", n, g));
        end
      end
    end

    for (int n = 0; n < LANES; n++) begin
      // stale counts and bursts
      if (stale_count[n] !== 16'(stale_expected[n])) begin
        report($sformatf("lane %0d stale count %0d, expected %0d", n, stale_count[n], stale_expected[n]));
      end
      if (bursts[n] != groups_expected[n] || value_due[n].size() != 0) begin
        report($sformatf("lane %0d sent %0d group bursts, expected %0d", n, bursts[n], groups_expected[n]));
      end
      if (dropped[n] !== 16'd0) begin
        report($sformatf("lane %0d capture writer dropped %0d records", n, dropped[n]));
      end
      if (done_pulses[n] != 1) begin
        report($sformatf("lane %0d bank freed %0d times", n, done_pulses[n]));
      end
    end

    $display("set swap: stale counts %0d %0d (expected %0d %0d), group bursts %0d %0d (expected %0d %0d)",
             stale_count[0], stale_count[1], stale_expected[0], stale_expected[1], bursts[0], bursts[1],
             groups_expected[0], groups_expected[1]);
    $display("set swap: wrong parameters in groups 0 to 2, lane 0: %0d %0d %0d, lane 1: %0d %0d %0d",
             wrong[0][0], wrong[0][1], wrong[0][2], wrong[1][0], wrong[1][1], wrong[1][2]);
    for (int n = 0; n < LANES && !reset_sets; n++) begin
      $display("set swap: lane %0d set 2 from cycle %0d, commit in cycle %0d, record %0d read in cycle %0d, record %0d in cycle %0d",
               n, first_write[n], commit_cycle[n], IN_STREAM, read_cycle[n][IN_STREAM], FIRST_NEW,
               read_cycle[n][FIRST_NEW]);
    end
    if (errors != 0) begin
      $error("set swap: %0d errors", errors);
    end else begin
      $display("set swap: PASS");
    end
    $finish;
  end

  initial begin
    #(20000 * 1000);
    $error("set swap: FAIL watchdog, the records were not all processed");
    $finish;
  end

endmodule
