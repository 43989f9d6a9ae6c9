module tb_stale_pair;

  timeunit 1ps;
  timeprecision 1ps;

  import rxeq_ref_pkg::*;

  localparam int ACC_W = 28;
  localparam int LANES = 2;
  localparam int RECORDS = 64;
  localparam int GROUPS = 3;                // closed groups on each lane
  localparam int SLOT = 8;
  localparam int SLOTS = LANES * RECORDS;
  localparam int DRAIN_LIMIT = SLOTS * SLOT + 60;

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
      $display("stale pair: FAIL %s (cycle %0d)", what, cycle);
    end
    errors++;
  endfunction

  // WEIGHT SETS
  // Lane 0 commits sets 0, 1 and 2, so set 0 is stale there. Lane 1 commits
  // sets 0 and 1, so set 2 is stale there but fresh on lane 0.
  weights_t set_weights [LANES][16];

  function automatic weights_t random_weights();
    weights_t w;
    for (int p = 0; p < NPARAM; p++) begin
      w[8*p +: 8] = 8'($urandom_range(0, 48)) - 8'd24;
    end
    return w;
  endfunction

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

  // RECORDS
  logic [255:0] records [LANES][RECORDS];
  int           record_set [LANES][RECORDS];
  int           record_gap [RECORDS];
  int           sets_lane0 [4] = '{2, 1, 2, 1};
  int           sets_lane1 [4] = '{1, 0, 0, 1};

  function automatic bit is_stale(int lane, int set);
    return (lane == 0) ? !(set inside {1, 2}) : !(set inside {0, 1});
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
        set = (n == 0) ? sets_lane0[r % 4] : sets_lane1[r % 4];
        record_set[n][r] = set;
        records[n][r] = pack_record(window, err, 4'(set), 8'(r));
      end
    end
    for (int r = 0; r < RECORDS; r++) begin
      record_gap[r] = $urandom_range(0, 6);
    end

    // stale records inside the checked groups
    record_set[0][5] = 0;
    record_set[0][20] = 7;
    record_set[0][41] = 0;
    record_set[1][9] = 2;
    for (int n = 0; n < LANES; n++) begin
      for (int r = 0; r < RECORDS; r++) begin
        records[n][r][247:244] = 4'(record_set[n][r]);
      end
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
        if (is_stale(n, record_set[n][r])) begin
          stale_expected[n]++;
          if (group < GROUPS) begin
            // the engine would take the previous set for a record that is not current
            gradient(records[n][r][143:0], records[n][r][243:144], set_weights[n][(n == 0) ? 1 : 0], 1'b0, g);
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
            with_stale[n][group][p] += g[p];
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
              report($sformatf("lane %0d group %0d parameter %0d sums to %0d, expected %0d without the stale records",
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
  // Slots are counted from the first read. A record's four beats must take the
  // first four cycles of its slot, and the lanes must alternate from slot to slot.
  int first_read = -1;
  int slot_reads [SLOTS];
  int slot_lane [SLOTS];
  int lane_reads [LANES];

  always @(posedge cclk) begin
    if (!rst) begin
      if (rd_en === 2'b11) begin
        report("both lanes read in the same cycle");
      end
      for (int n = 0; n < LANES; n++) begin
        if (rd_en[n] === 1'b1) begin
          int offset;
          int slot;
          int position;
          if (first_read < 0) begin
            first_read = cycle;
          end
          offset = cycle - first_read;
          slot = offset / SLOT;
          position = offset % SLOT;
          if (slot >= SLOTS) begin
            report($sformatf("lane %0d read in slot %0d, after the last record", n, slot));
          end else begin
            if (slot_reads[slot] == 0) begin
              slot_lane[slot] = n;
            end else if (slot_lane[slot] != n) begin
              report($sformatf("slot %0d reads from lanes %0d and %0d", slot, slot_lane[slot], n));
            end
            slot_reads[slot]++;
          end
          if (position > 3) begin
            report($sformatf("lane %0d read in cycle %0d of slot %0d", n, position, slot));
          end
          if (rd_addr[n] !== 8'(lane_reads[n])) begin
            report($sformatf("lane %0d read address %0d, expected %0d", n, rd_addr[n], lane_reads[n]));
          end
          lane_reads[n]++;
        end
      end
    end
  end

  // HAND-OVER AND RELEASE
  int ready_cycle [LANES] = '{-1, -1};
  int done_cycle [LANES] = '{-1, -1};
  int done_pulses [LANES];

  always @(posedge cclk) begin
    if (!rst) begin
      for (int n = 0; n < LANES; n++) begin
        if (bank_ready[n] === 1'b1 && ready_cycle[n] < 0) begin
          ready_cycle[n] = cycle;
        end
        if (bank_done[n] === 1'b1) begin
          done_pulses[n]++;
          if (done_cycle[n] < 0) begin
            done_cycle[n] = cycle;
          end
        end
      end
    end
  end

  // RUN
  initial begin
    int drain;

    void'($urandom(7));
    for (int n = 0; n < LANES; n++) begin
      cap_valid[n] = 1'b0;
      cap_last[n] = 1'b0;
      cap_data[n] = '0;
    end
    repeat (6) @(posedge cclk);
    rst <= 1'b0;
    repeat (8) @(posedge cclk);

    // weight sets, as the update units send them
    for (int n = 0; n < LANES; n++) begin
      commit_set(n, 0, default_weights());
      commit_set(n, 1, random_weights());
    end
    commit_set(0, 2, random_weights());
    make_records();
    expected_sums();

    // one bank of records on each lane
    fork
      send_records(0);
      send_records(1);
    join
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

    // stale counts and bursts
    for (int n = 0; n < LANES; n++) begin
      if (stale_count[n] !== 16'(stale_expected[n])) begin
        report($sformatf("lane %0d stale count %0d, expected %0d", n, stale_count[n], stale_expected[n]));
      end
      if (bursts[n] != groups_expected[n] || value_due[n].size() != 0) begin
        report($sformatf("lane %0d sent %0d group bursts, expected %0d", n, bursts[n], groups_expected[n]));
      end
      if (dropped[n] !== 16'd0) begin
        report($sformatf("lane %0d capture writer dropped %0d records", n, dropped[n]));
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (!differs[n][g] && (n == 0 || g == 0)) begin
          report($sformatf("lane %0d group %0d: the stale record's gradient would not change the sums", n, g));
        end
      end
    end

    // hand-over and drain time
    if (ready_cycle[0] != ready_cycle[1]) begin
      report($sformatf("banks handed over in cycles %0d and %0d, not together", ready_cycle[0], ready_cycle[1]));
    end
    drain = (done_cycle[0] > done_cycle[1] ? done_cycle[0] : done_cycle[1]) - ready_cycle[0];
    if (done_cycle[0] >= 0 && done_cycle[1] >= 0 && drain > DRAIN_LIMIT) begin
      report($sformatf("both banks freed %0d cycles after the hand-over, limit %0d", drain, DRAIN_LIMIT));
    end
    for (int n = 0; n < LANES; n++) begin
      if (done_pulses[n] != 1) begin
        report($sformatf("lane %0d bank freed %0d times", n, done_pulses[n]));
      end
      if (lane_reads[n] != 4 * RECORDS) begin
        report($sformatf("lane %0d read %0d beats, expected %0d", n, lane_reads[n], 4 * RECORDS));
      end
    end

    // slot order
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_reads[slot] != 4) begin
        report($sformatf("slot %0d (from cycle %0d) has %0d reads", slot, first_read + SLOT * slot,
                         slot_reads[slot]));
      end else if (slot > 0 && slot_lane[slot] == slot_lane[slot-1]) begin
        report($sformatf("slots %0d and %0d (from cycle %0d) both read lane %0d", slot - 1, slot,
                         first_read + SLOT * (slot - 1), slot_lane[slot]));
      end
    end

    $display("stale pair: stale counts %0d %0d (expected %0d %0d), group bursts %0d %0d (expected %0d %0d)",
             stale_count[0], stale_count[1], stale_expected[0], stale_expected[1], bursts[0], bursts[1],
             groups_expected[0], groups_expected[1]);
    $display("stale pair: banks handed over in cycle %0d, freed in cycles %0d and %0d, %0d cycles (limit %0d)",
             ready_cycle[0], done_cycle[0], done_cycle[1], drain, DRAIN_LIMIT);
    if (errors != 0) begin
      $error("stale pair: %0d errors", errors);
    end else begin
      $display("stale pair: PASS");
    end
    $finish;
  end

  initial begin
    #(20000 * 1000);
    $error("stale pair: FAIL watchdog, the records were not all processed");
    $finish;
  end

endmodule
