module tb_merge_start;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [39:0] MARKER = 40'h9C960F6933;
  localparam int          PERIOD = 2560;       // symbols from one marker to the next
  localparam longint      BASE = 64'd1000000;  // keeps stream indices positive
  localparam int          MARKER_POPS = 4;     // marker pops checked after each start
  localparam int          START_LIMIT = 8000;  // cycles from reset to the start

  // CLOCK AND RESET
  logic cclk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #500 cclk = !cclk;

  always @(posedge cclk) begin
    cycle <= cycle + 1;
  end

  // FAILURES
  int errors = 0;
  int trial = 0;

  function automatic void report(string what);
    if (errors < 20) begin
      $display("merge start: FAIL trial %0d: %s (cycle %0d)", trial, what, cycle);
    end
    errors++;
  endfunction

  // STREAM
  // Every lane carries the same symbols, so the four words of each pop must
  // be equal once the lanes are aligned.
  function automatic logic [1:0] symbol(longint index);
    longint      position;
    logic [63:0] hash;
    position = index % PERIOD;
    if (position < 20) begin
      return MARKER[2*position +: 2];
    end
    hash = 64'(index) * 64'h9E3779B97F4A7C15;
    hash = hash ^ (hash >> 29);
    hash = hash * 64'hBF58476D1CE4E5B9;
    hash = hash ^ (hash >> 32);
    return hash[1:0];
  endfunction

  // LANE SOURCES
  // Each lane delivers its slicer words at its own rate, 17 words in 18
  // cycles less or more its offset, from a phase of its own and after a
  // latency of its own of 0 to 3 cycles. Its skew in symbols puts its word k
  // at stream symbols 20k - skew to 20k - skew + 19.
  real         rate [4];
  real         fill [4];
  int          skew [4];
  int          latency [4];
  longint      next_word [4];
  logic [3:0]  source_valid;
  logic [39:0] source_data [4];
  logic [3:0]  slicer_valid;
  logic [39:0] slicer_data [4];
  logic [3:0]  delayed_valid [4];
  logic [39:0] delayed_data [4][4];

  always @(posedge cclk) begin
    for (int n = 0; n < 4; n++) begin
      delayed_valid[n] <= {delayed_valid[n][2:0], source_valid[n]};
      delayed_data[n] <= '{source_data[n], delayed_data[n][0], delayed_data[n][1], delayed_data[n][2]};
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_source
    assign slicer_valid[n] = latency[n] == 0 ? source_valid[n] : delayed_valid[n][latency[n] - 1] && !rst;
    assign slicer_data[n] = latency[n] == 0 ? source_data[n] : delayed_data[n][latency[n] - 1];
  end

  always @(posedge cclk) begin
    for (int n = 0; n < 4; n++) begin
      if (rst) begin
        source_valid[n] <= 1'b0;
      end else begin
        fill[n] = fill[n] + rate[n];
        if (fill[n] >= 1.0) begin
          logic [39:0] data;
          fill[n] = fill[n] - 1.0;
          for (int i = 0; i < 20; i++) begin
            data[2*i +: 2] = symbol(BASE + 20 * next_word[n] - skew[n] + i);
          end
          next_word[n]++;
          source_valid[n] <= 1'b1;
          source_data[n] <= data;
        end else begin
          source_valid[n] <= 1'b0;
        end
      end
    end
  end

  // DESKEW
  logic [3:0][39:0] dec_data;
  logic [3:0]       dec_valid;
  logic [3:0]       dec_ready;
  logic [3:0][5:0]  dsk_delay;
  logic [3:0][4:0]  dsk_shift;
  logic [3:0]       dsk_load;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    rxeq_dskew u_dskew (
      .cclk      (cclk),
      .rst       (rst),
      .test_en   (1'b0),
      .restart   (1'b0),
      .dsk_delay (dsk_delay[n]),
      .dsk_shift (dsk_shift[n]),
      .dsk_load  (dsk_load[n]),
      .word      (slicer_valid[n]),
      .decision  (slicer_data[n]),
      .dec_data  (dec_data[n]),
      .dec_valid (dec_valid[n])
    );
  end

  always @(posedge cclk) begin
    dec_ready <= rst ? 4'd0 : 4'hF;
  end

  // ALIGNMENT AND MERGE
  // Wired as in rxeq_top: both units take the lanes' decision ports directly.
  logic         merge_run;
  logic         merge_fault;
  logic [3:0]   locked;
  logic [15:0]  restarts;
  logic [159:0] merged_data;
  logic         merged_valid;

  rxeq_align u_align (
    .cclk        (cclk),
    .rst         (rst),
    .lane_rst    ({4{rst}}),
    .enable      (1'b1),
    .restart     (1'b0),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .merge_fault (merge_fault),
    .merge_run   (merge_run),
    .locked      (locked),
    .restarts    (restarts),
    .dsk_delay   (dsk_delay),
    .dsk_shift   (dsk_shift),
    .dsk_load    (dsk_load)
  );

  rxeq_merge u_merge (
    .cclk         (cclk),
    .rst          (rst),
    .lane_rst     ({4{rst}}),
    .test_en      (1'b0),
    .enable       (merge_run),
    .dec_data_in  (dec_data),
    .dec_valid_in (dec_valid),
    .dec_data     (merged_data),
    .dec_valid    (merged_valid),
    .fault        (merge_fault)
  );

  logic [3:0] fifo_run;
  logic [3:0] fifo_opening;

  assign fifo_run = {u_merge.g_lane[3].u_fifo.run, u_merge.g_lane[2].u_fifo.run,
                     u_merge.g_lane[1].u_fifo.run, u_merge.g_lane[0].u_fifo.run};
  assign fifo_opening = {u_merge.g_lane[3].u_fifo.opening, u_merge.g_lane[2].u_fifo.opening,
                         u_merge.g_lane[1].u_fifo.opening, u_merge.g_lane[0].u_fifo.opening};

  // MONITOR
  // Per lane: the last marker word at the FIFO input before the FIFO's run,
  // the valid word after it, and the first marker word from the run on.
  int last_marker [4];
  int after_marker [4];
  int next_marker [4];
  int opened [4];
  int run_cycle [4];
  int start_cycle;
  int pops;
  int marker_pops;
  bit faulted;
  bit awaiting_next [4];

  task automatic clear_monitor();
    for (int n = 0; n < 4; n++) begin
      last_marker[n] = -1;
      after_marker[n] = -1;
      next_marker[n] = -1;
      opened[n] = -1;
      run_cycle[n] = -1;
      awaiting_next[n] = 1'b0;
    end
    start_cycle = -1;
    pops = 0;
    marker_pops = 0;
    faulted = 1'b0;
  endtask

  always @(posedge cclk) begin
    if (!rst) begin
      if (merge_run === 1'b1 && start_cycle < 0) begin
        start_cycle = cycle;
      end
      for (int n = 0; n < 4; n++) begin
        if (fifo_run[n] === 1'b1 && run_cycle[n] < 0) begin
          run_cycle[n] = cycle;
        end
        if (dec_valid[n] === 1'b1) begin
          if (awaiting_next[n]) begin
            after_marker[n] = cycle;
            awaiting_next[n] = 1'b0;
          end
          if (dec_data[n] === MARKER) begin
            if (run_cycle[n] < 0) begin
              last_marker[n] = cycle;
              awaiting_next[n] = 1'b1;
            end else if (next_marker[n] < 0) begin
              next_marker[n] = cycle;
            end
          end
        end
        if (fifo_opening[n] === 1'b1 && opened[n] < 0) begin
          opened[n] = cycle;
        end
      end
      if (merge_fault === 1'b1) begin
        faulted = 1'b1;
      end

      // every pop holds one word of the stream on all four lanes, and every
      // 128th pop the marker
      if (merged_valid === 1'b1) begin
        if (merged_data[39:0] !== merged_data[79:40] || merged_data[39:0] !== merged_data[119:80]
            || merged_data[39:0] !== merged_data[159:120]) begin
          report($sformatf("pop %0d holds different words: %h", pops, merged_data));
        end
        if (pops % 128 == 0) begin
          if (merged_data !== {4{MARKER}}) begin
            report($sformatf("marker pop %0d holds %h", pops / 128, merged_data));
          end
          marker_pops++;
        end else if (merged_data[39:0] === MARKER) begin
          report($sformatf("pop %0d holds the marker", pops));
        end
        pops++;
      end
    end
  end

  // TRIALS
  int offset_seen [4][-3:3];
  int margin_before = 1 << 30;               // FIFO run less the last marker word
  int margin_after = 1 << 30;                // first marker word less the FIFO run
  int lock_to_run_low = 1 << 30;             // FIFO run less the last word after a marker
  int lock_to_run_high = -1;
  int starts = 0;
  int failed_trials = 0;

  task automatic run_trial();
    int errors_before;
    int waited;
    int latest_marker;
    int latest_after;

    for (int n = 0; n < 4; n++) begin
      rate[n] = 17.0 / 18.0 * (1.0 + real'(int'($urandom_range(0, 400)) - 200) * 1.0e-6);
      fill[n] = real'($urandom_range(0, 999)) / 1000.0;
      latency[n] = $urandom_range(0, 3);
      skew[n] = $urandom_range(0, 659 - 20 * latency[n]);
      next_word[n] = 0;
    end
    clear_monitor();
    errors_before = errors;
    rst = 1'b1;
    repeat (4) @(posedge cclk);
    rst <= 1'b0;

    waited = 0;
    while (start_cycle < 0 && waited < START_LIMIT) begin
      @(posedge cclk);
      waited++;
    end
    if (start_cycle < 0) begin
      report($sformatf("no start within %0d cycles, %0d restarts", START_LIMIT, restarts));
      failed_trials++;
      return;
    end
    starts++;

    waited = 0;
    while (marker_pops < MARKER_POPS && !faulted && waited < 200 * MARKER_POPS) begin
      @(posedge cclk);
      waited++;
    end
    // after a fault, wait for every lane's next marker word
    repeat (faulted ? 160 : 4) @(posedge cclk);

    if (faulted || merge_run !== 1'b1 || restarts !== 16'd0) begin
      report($sformatf("the merge restarted (fault %0d, run %0d, restarts %0d)", faulted, merge_run, restarts));
    end
    if (marker_pops < MARKER_POPS) begin
      report($sformatf("%0d marker pops, expected %0d", marker_pops, MARKER_POPS));
    end

    latest_marker = -1;
    latest_after = -1;
    for (int n = 0; n < 4; n++) begin
      if (last_marker[n] > latest_marker) begin
        latest_marker = last_marker[n];
      end
      if (after_marker[n] > latest_after) begin
        latest_after = after_marker[n];
      end
    end
    for (int n = 0; n < 4 && !faulted; n++) begin
      int offset;
      if (last_marker[n] < 0 || next_marker[n] < 0 || run_cycle[n] < 0) begin
        report($sformatf("lane %0d: marker words at %0d and %0d, FIFO run from %0d", n, last_marker[n],
                         next_marker[n], run_cycle[n]));
        continue;
      end
      if (run_cycle[n] != run_cycle[0]) begin
        report($sformatf("lane %0d FIFO runs from cycle %0d, lane 0's from %0d", n, run_cycle[n], run_cycle[0]));
      end
      if (opened[n] != next_marker[n] + 1) begin
        report($sformatf("lane %0d FIFO opened in cycle %0d, its first marker word after the run came in %0d",
                         n, opened[n], next_marker[n]));
      end
      if (next_marker[n] - last_marker[n] < 128) begin
        report($sformatf("lane %0d marker words %0d cycles apart around the start", n,
                         next_marker[n] - last_marker[n]));
      end
      offset = last_marker[n] - last_marker[0];
      if (offset < -3 || offset > 3) begin
        report($sformatf("lane %0d marker word %0d cycles from lane 0's", n, offset));
      end else begin
        offset_seen[n][offset]++;
      end
      if (next_marker[n] - run_cycle[n] < margin_after) begin
        margin_after = next_marker[n] - run_cycle[n];
      end
    end
    begin
      int first_open;
      int last_open;
      first_open = 1 << 30;
      last_open = -1;
      for (int n = 0; n < 4; n++) begin
        first_open = opened[n] >= 0 && opened[n] < first_open ? opened[n] : first_open;
        last_open = opened[n] > last_open ? opened[n] : last_open;
      end
      if (opened[0] < 0 || opened[1] < 0 || opened[2] < 0 || opened[3] < 0 || last_open - first_open > 16) begin
        report($sformatf("the FIFOs opened on different markers, in cycles %0d %0d %0d %0d",
                         opened[0], opened[1], opened[2], opened[3]));
      end
    end
    if (run_cycle[0] - latest_marker < margin_before) begin
      margin_before = run_cycle[0] - latest_marker;
    end
    if (run_cycle[0] - latest_after < lock_to_run_low) begin
      lock_to_run_low = run_cycle[0] - latest_after;
    end
    if (run_cycle[0] - latest_after > lock_to_run_high) begin
      lock_to_run_high = run_cycle[0] - latest_after;
    end
    if (errors != errors_before) begin
      failed_trials++;
    end
  endtask

  int trials = 1500;

  initial begin
    void'($value$plusargs("trials=%d", trials));
    void'($urandom(5));
    for (int n = 0; n < 4; n++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        offset_seen[n][offset] = 0;
      end
    end
    for (trial = 0; trial < trials; trial++) begin
      run_trial();
    end

    // Every lane's marker word must have come a cycle before, with and a
    // cycle after lane 0's, and some lane's two cycles before and after.
    for (int offset = -2; offset <= 2; offset++) begin
      int lanes_seen;
      lanes_seen = 0;
      for (int n = 1; n < 4; n++) begin
        lanes_seen += offset_seen[n][offset] != 0;
      end
      if (lanes_seen < (offset >= -1 && offset <= 1 ? 3 : 1)) begin
        report($sformatf("marker words %0d cycles from lane 0's on %0d lanes only", offset, lanes_seen));
      end
    end
    for (int n = 1; n < 4; n++) begin
      $display("merge start: lane %0d marker word from lane 0's, -3 to +3 cycles: %0d %0d %0d %0d %0d %0d %0d", n,
               offset_seen[n][-3], offset_seen[n][-2], offset_seen[n][-1], offset_seen[n][0],
               offset_seen[n][1], offset_seen[n][2], offset_seen[n][3]);
    end
    $display("merge start: %0d trials, %0d starts, %0d restarted or split, FIFO run %0d to %0d cycles after the last lane's word after its marker",
             trials, starts, failed_trials, lock_to_run_low, lock_to_run_high);
    $display("merge start: FIFO run at least %0d cycles after the last marker word and %0d before the next",
             margin_before, margin_after);
    if (errors != 0) begin
      $error("merge start: %0d errors", errors);
    end else begin
      $display("merge start: PASS");
    end
    $finish;
  end

endmodule
