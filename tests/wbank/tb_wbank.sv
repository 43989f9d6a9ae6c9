module tb_wbank;
  localparam int NPARAM = 15;
  localparam int ACC_W = 28;
  localparam logic [NPARAM*8-1:0] DEFAULTS = {8'sd0, 8'sd0, -8'sd32, 8'sd0, 8'sd0, 8'sd32, 8'sd0, 8'sd0, 8'sd0, 8'sd0, -8'sd16, 8'sd0, 8'sd0, 8'sd16, 8'sd0};

  logic cclk = 0, rst = 1;
  logic ready, acc_valid = 0, fold_valid = 0;
  logic [3:0] acc_param = 0, fold_param = 0;
  logic [ACC_W-1:0] acc_value = 0;
  logic [5:0] step_shift = 14;
  logic master_valid;
  logic [3:0] master_param;
  logic [63:15] master_value;

  logic test_en = 0;
  logic [ACC_W-1:0] value_pipe0, value_pipe1;
  rxeq_wbank #(.NPARAM(NPARAM), .ACC_W(ACC_W), .DEFAULTS(DEFAULTS)) dut (.*);

  always #5 cclk = !cclk;

  // golden words and history (index = cycle), ops applied at their port cycle
  longint golden [64];
  longint hist [0:63][64];
  int     pend_cycle [$];
  int     pend_word [$];
  longint pend_sub [$];
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int results = 0;
  int expect_param = 0;
  int hold_until = 0;
  int burst_left = 0;
  int fold_at [$];

  function automatic longint sext(logic [ACC_W-1:0] v);
    return longint'(signed'(v));
  endfunction

  initial begin
    for (int w = 0; w < 64; w++) golden[w] = 0;
    for (int p = 0; p < NPARAM; p++) golden[32+p] = longint'(signed'(DEFAULTS[8*p +: 8])) <<< 16;
    repeat (3) @(posedge cclk);
    rst <= 0;
  end

  // stimulus and golden
  int fold_p = -1;
  int fold_start = 0;
  always @(posedge cclk) if (!rst) begin
    cycle <= cycle + 1;
    acc_valid <= 0;
    value_pipe1 <= value_pipe0;
    acc_value <= value_pipe1;
    value_pipe0 <= 'x;
    fold_valid <= 0;
    // scheduled master updates of earlier folds take effect in the golden model now
    while (pend_cycle.size() > 0 && pend_cycle[0] == cycle) begin
      golden[pend_word[0]] = golden[pend_word[0]] - pend_sub[0];
      void'(pend_cycle.pop_front()); void'(pend_word.pop_front()); void'(pend_sub.pop_front());
    end
    if (ready) begin
      if (fold_p >= 0) begin
        // folds at even offsets, port otherwise idle
        if (((cycle - fold_start) % 4) == 0) begin
          fold_valid <= 1;
          fold_param <= fold_p;
          pend_cycle.push_back(cycle + 5);
          pend_word.push_back(32 + fold_p);
          pend_sub.push_back(golden[fold_p] >>> step_shift);
          golden[fold_p] = 0;
          if (fold_p == NPARAM - 1) begin
            fold_p = -1;
            hold_until = cycle + 1 + 6;
          end else fold_p++;
        end
      end else if (cycle + 1 >= hold_until) begin
        if ($urandom_range(0, 199) == 0 && cycle > 100 && cycle + 1 >= hold_until + 4) begin
          fold_p = 0;
          fold_start = cycle + 1;   // first fold may follow an accumulate back to back
          step_shift <= 6'($urandom_range(0, 63));
          if ($urandom_range(0, 2) == 0) step_shift <= 14;
        end
        if ($urandom_range(0, 9) < 8) begin
          logic [3:0] p;
          logic [ACC_W-1:0] v;
          p = ($urandom_range(0, 1) == 0) ? acc_param : 4'($urandom_range(0, NPARAM - 1));
          case ($urandom_range(0, 3))
            0: v = ACC_W'($urandom);
            1: v = {1'b0, {(ACC_W-1){1'b1}}};
            2: v = {1'b1, {(ACC_W-1){1'b0}}};
            default: v = ACC_W'($urandom_range(0, 7)) - ACC_W'(4);
          endcase
          acc_valid <= 1;
          acc_param <= p;
          value_pipe0 <= v;
          golden[p] = golden[p] + sext(v);
        end
      end
    end
    for (int w = 0; w < 64; w++) hist[(cycle + 1) % 64][w] = golden[w];
  end

  // the bank must equal the golden state of six cycles before, in every cycle
  always @(negedge cclk) if (!rst && ready && cycle > 8) begin
    for (int w = 0; w < 64; w++) begin
      if (w < NPARAM || (w >= 32 && w < 32 + NPARAM)) begin
        checks++;
        if (dut.u_sram.u_macro.mem[w] !== 64'(hist[(cycle - 6 + 64) % 64][w])) begin
          if (errors < 10) $display("cycle %0d word %0d bank %h golden %h", cycle, w, dut.u_sram.u_macro.mem[w], 64'(hist[(cycle - 6 + 64) % 64][w]));
          errors++;
        end
      end
    end
    if (master_valid) begin
      results++;
      if (master_param != 4'(expect_param)) begin
        $display("master order: got %0d expected %0d", master_param, expect_param);
        errors++;
      end
      if (master_value !== hist[(cycle - 5 + 64) % 64][32 + master_param][63:15]) begin
        $display("master value %0d: got %h expected %h", master_param, master_value, hist[(cycle - 5 + 64) % 64][32 + master_param][63:15]);
        errors++;
      end
      expect_param = (expect_param + 1) % NPARAM;
    end
  end

  initial begin
    #400000;
    $display("checks %0d results %0d errors %0d", checks, results, errors);
    if (errors != 0 || results < 15 * 10) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end
endmodule
