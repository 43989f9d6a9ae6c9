module weight_copy_tb #(
  parameter int NPARAM = 15
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LATENCY = 2;               // cycles from the commit's cycle to the new weights
  localparam int SETS = 1500;
  localparam int RESETS = 4;
  localparam int GAP_MAX = 5;

  // CLOCK AND RESET
  logic cclk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #500 cclk = !cclk;

  always @(posedge cclk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic                test_en = 1'b0;
  logic                wt_valid = 1'b0;
  logic [7:0]          wt_data = '0;
  logic                wt_commit = 1'b0;
  logic [NPARAM*8-1:0] weights;

  rxeq_weight_copy #(.NPARAM(NPARAM)) dut (
    .cclk      (cclk),
    .rst       (rst),
    .test_en   (test_en),
    .wt_valid  (wt_valid),
    .wt_data   (wt_data),
    .wt_commit (wt_commit),
    .weights   (weights)
  );

  // FAILURES
  int errors = 0;

  function automatic void report(string what);
    if (errors < 20) begin
      $display("weight copy: FAIL %s (cycle %0d)", what, cycle);
    end
    errors++;
  endfunction

  // STIMULUS
  // Data is random in idle cycles too, so a set that picks up a byte without
  // wt_valid differs from the one sent.
  task automatic drive(logic valid, logic commit);
    wt_valid <= valid;
    wt_commit <= commit;
    wt_data <= 8'($urandom);
    @(posedge cclk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 1'b0);
  endtask

  task automatic send_writes(int count, int gap);
    for (int p = 0; p < count; p++) begin
      if (p > 0) begin
        idle($urandom_range(0, gap));
      end
      drive(1'b1, 1'b0);
    end
  endtask

  task automatic reset(int cycles);
    rst <= 1'b1;
    idle(cycles);
    rst <= 1'b0;
  endtask

  // SCOREBOARD
  // The sets are rebuilt from the ports in mid-cycle, independently of the
  // stimulus. From a reset until the first commit after it takes effect the
  // output must read 0, as the status registers do after reset.
  typedef logic [NPARAM*8-1:0] set_t;

  logic [7:0] written [$];
  set_t       expected;
  bit         known = 1'b0;
  set_t       pending_set [$];
  int         pending_due [$];
  int         checks = 0;

  set_t       latency_set;
  int         latency_from = -1;
  int         latency_min = 1 << 30;
  int         latency_max = -1;
  int         latencies = 0;
  int         latencies_cut = 0;

  int         commits = 0;
  int         last_write = -1;
  int         last_commit = -1;
  int         gap_zero = 0;
  int         gap_longest = 0;
  int         commit_next = 0;
  int         commit_with_write = 0;
  int         back_to_back = 0;
  int         resets_mid_set = 0;
  int         zero_checks = 0;
  int         resets_seen = 0;
  int         resets_checked = 0;
  bit         in_reset = 1'b0;
  bit         after_reset = 1'b0;

  always @(negedge cclk) begin
    if (rst) begin
      if (written.size() > 0 && written.size() < NPARAM) begin
        resets_mid_set++;
      end
      written.delete();
      pending_set.delete();
      pending_due.delete();
      expected = '0;
      known = 1'b1;
      if (!in_reset) begin
        resets_seen++;
      end
      in_reset = 1'b1;
      if (latency_from >= 0) begin
        latencies_cut++;
      end
      latency_from = -1;
      last_write = -1;
      last_commit = -1;
    end else begin
      if (in_reset) begin
        after_reset = 1'b1;
        resets_checked++;
      end
      in_reset = 1'b0;

      if (wt_valid === 1'b1) begin
        if (written.size() == 0 && last_commit >= 0 && cycle == last_commit + 1) begin
          back_to_back++;
        end
        if (written.size() > 0 && cycle == last_write + 1) begin
          gap_zero++;
        end
        if (written.size() > 0 && cycle == last_write + GAP_MAX + 1) begin
          gap_longest++;
        end
        written.push_back(wt_data);
        last_write = cycle;
      end

      if (wt_commit === 1'b1) begin
        set_t set;
        if (written.size() != NPARAM) begin
          $fatal(1, "weight copy: the bench committed after %0d writes (cycle %0d)", written.size(), cycle);
        end
        for (int p = 0; p < NPARAM; p++) begin
          set[8*p +: 8] = written[p];
        end
        if (cycle == last_write + 1) begin
          commit_next++;
        end
        if (wt_valid === 1'b1) begin
          commit_with_write++;
        end
        written.delete();
        pending_set.push_back(set);
        pending_due.push_back(cycle + LATENCY);
        if (weights !== set) begin
          latency_set = set;
          latency_from = cycle;
        end
        last_commit = cycle;
        commits++;
      end

      // committed set in force this cycle
      while (pending_due.size() > 0 && pending_due[0] <= cycle) begin
        expected = pending_set.pop_front();
        void'(pending_due.pop_front());
        known = 1'b1;
        after_reset = 1'b0;
      end

      if (known) begin
        checks++;
        if (after_reset) begin
          zero_checks++;
          if (weights !== expected) begin
            report($sformatf("weights %h before the first commit after reset, expected 0", weights));
          end
        end else if (weights !== expected) begin
          report($sformatf("weights %h, expected %h", weights, expected));
        end
      end

      // observed latency
      if (latency_from >= 0 && weights === latency_set) begin
        latency_min = (cycle - latency_from < latency_min) ? cycle - latency_from : latency_min;
        latency_max = (cycle - latency_from > latency_max) ? cycle - latency_from : latency_max;
        latencies++;
        latency_from = -1;
      end
    end
  end

  // RUN
  int seed = 1;
  int reset_at [$];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int r = 0; r < RESETS; r++) begin
      reset_at.push_back((r + 1) * SETS / (RESETS + 1) + $urandom_range(0, 20));
    end

    repeat (4) @(posedge cclk);
    rst <= 1'b0;
    idle($urandom_range(0, 3));

    for (int set = 0; set < SETS; set++) begin
      int gap;
      gap = ($urandom_range(0, 3) == 0) ? 0 : GAP_MAX;

      // reset in mid-set, then a full set
      // The first reset comes in the cycle after a write, while the write is
      // still in the input register.
      if (reset_at.size() > 0 && set == reset_at[0]) begin
        send_writes($urandom_range(1, NPARAM - 1), gap);
        idle((RESETS - reset_at.size()) % 3);
        void'(reset_at.pop_front());
        reset($urandom_range(1, 3));
        idle($urandom_range(0, 3));
      end

      // A quarter of the sets commit in the cycle of their last write.
      if ($urandom_range(0, 3) == 0) begin
        send_writes(NPARAM - 1, gap);
        idle($urandom_range(0, gap));
        drive(1'b1, 1'b1);
      end else begin
        send_writes(NPARAM, gap);
        idle($urandom_range(0, GAP_MAX));
        drive(1'b0, 1'b1);
      end
      if ($urandom_range(0, 2) != 0) begin
        idle($urandom_range(1, GAP_MAX));
      end
    end
    idle(LATENCY + 4);

    // COVERAGE AND RESULT
    if (commits != SETS || latencies + latencies_cut != SETS) begin
      report($sformatf("%0d commits and %0d new sets seen, expected %0d", commits, latencies + latencies_cut, SETS));
    end
    if (latencies > 0 && (latency_min != LATENCY || latency_max != LATENCY)) begin
      report($sformatf("latency %0d to %0d cycles, expected %0d", latency_min, latency_max, LATENCY));
    end
    if (resets_seen != RESETS + 1 || resets_checked != RESETS + 1 || zero_checks < (RESETS + 1) * NPARAM) begin
      report($sformatf("%0d resets, %0d of them checked, %0d cycles checked at 0 after a reset", resets_seen,
                       resets_checked, zero_checks));
    end
    if (resets_mid_set != RESETS || back_to_back < 10 || commit_next < 10 || commit_with_write < 10 || gap_zero < 10
        || gap_longest < 10) begin
      report($sformatf("too few cases: %0d resets mid-set, %0d back to back, %0d commits next cycle, %0d with a write, %0d and %0d gaps of 0 and %0d",
                       resets_mid_set, back_to_back, commit_next, commit_with_write, gap_zero, gap_longest, GAP_MAX));
    end

    $display("weight copy: NPARAM %0d seed %0d, %0d sets committed, %0d resets mid-set, %0d cycles checked",
             NPARAM, seed, commits, resets_mid_set, checks);
    $display("weight copy: %0d sets back to back, %0d commits in the cycle after the last write, %0d with it",
             back_to_back, commit_next, commit_with_write);
    $display("weight copy: %0d cycles read 0 between %0d resets and the first commit after each", zero_checks,
             resets_checked);
    if (latencies > 0) begin
      $display("weight copy: latency %0d to %0d cycles over %0d new sets", latency_min, latency_max, latencies);
    end
    if (errors != 0) begin
      $error("weight copy: %0d errors", errors);
    end else begin
      $display("WEIGHT COPY PASS");
    end
    $finish;
  end

endmodule

module weight_copy_tb_8;

  weight_copy_tb #(.NPARAM(8)) bench ();

endmodule
