module tb_status_xfer;

  timeunit 1ps;
  timeprecision 1fs;

  localparam real CCLK_PS = 711.111;
  localparam real RGCLK_PS = 5000.0;
  localparam int  ROUNDS = 300;
  localparam logic [15:0] CTRL_RESET = 16'hFFFF;  // never reached by the ring's count

  logic        rgclk = 1'b0;
  logic        cclk = 1'b0;
  logic        rg_rst = 1'b1;
  logic        c_rst = 1'b1;
  logic [15:0] rg_ctrl = '0;
  logic [15:0] rg_status;
  logic [15:0] c_ctrl;
  logic [15:0] c_status = '0;

  rxeq_cfg_xfer #(
    .CW         (16),
    .SW         (16),
    .CTRL_RESET (CTRL_RESET)
  ) dut (
    .rgclk     (rgclk),
    .rg_rst    (rg_rst),
    .rg_ctrl   (rg_ctrl),
    .rg_status (rg_status),
    .cclk      (cclk),
    .c_rst     (c_rst),
    .c_ctrl    (c_ctrl),
    .c_status  (c_status)
  );

  always #(RGCLK_PS / 2.0) rgclk = !rgclk;

  initial begin
    #(1234.5);
    forever #(CCLK_PS / 2.0) cclk = !cclk;
  end

  // STIMULUS
  // The status changes on every cclk edge and the control on every rgclk
  // edge, so each round carries values of its own in both directions.
  always @(posedge cclk) begin
    c_status <= c_status + 16'd1;
  end

  always @(posedge rgclk) begin
    rg_ctrl <= rg_ctrl + 16'd1;
  end

  int errors = 0;

  function automatic void report(string what);
    if (errors < 10) begin
      $display("status xfer: FAIL %s (%0.3f ns)", what, $realtime / 1000.0);
    end
    errors++;
  endfunction

  // LOAD EDGES
  // A round's load shows as a new c_ctrl. The status that the same edge
  // took is the value c_status had before it.
  logic [15:0] status_at_edge;
  logic [15:0] last_ctrl;
  logic [15:0] round_status;
  realtime     load_time;
  bit          loaded = 1'b0;
  int          loads = 0;

  always @(posedge cclk) begin
    status_at_edge <= c_status;
  end

  always @(negedge cclk) begin
    if (!c_rst && c_ctrl !== last_ctrl) begin
      round_status = status_at_edge;
      load_time = $realtime - CCLK_PS / 2.0;
      loaded = 1'b1;
      loads++;
    end
    last_ctrl = c_ctrl;
  end

  // RING SIDE
  // Every new rg_status must be the status of the latest load.
  logic [15:0] last_status;
  int          rounds = 0;
  realtime     age_min = 1.0e12;
  realtime     age_max = 0.0;

  realtime copy_time;

  always @(negedge rgclk) begin
    copy_time = $realtime - RGCLK_PS / 2.0;
    if (!rg_rst && rg_status !== last_status) begin
      if (!loaded) begin
        report($sformatf("rg_status changed to %h before the first load", rg_status));
      end else if (rg_status !== round_status) begin
        report($sformatf("rg_status %h, expected %h taken at the load %0.3f ns earlier", rg_status, round_status,
                         (copy_time - load_time) / 1000.0));
      end
      if (copy_time - load_time < age_min) age_min = copy_time - load_time;
      if (copy_time - load_time > age_max) age_max = copy_time - load_time;
      rounds++;
    end
    last_status = rg_status;
  end

  // SEQUENCE
  initial begin
    last_ctrl = CTRL_RESET;
    last_status = '0;
    repeat (4) @(posedge rgclk);
    rg_rst = 1'b0;
    repeat (6) @(posedge cclk);
    c_rst = 1'b0;
    wait (rounds == ROUNDS);
    repeat (4) @(posedge rgclk);

    $display("status xfer: %0d rounds, %0d loads, status taken %0.3f to %0.3f ns before the ring side's copy",
             rounds, loads, age_min / 1000.0, age_max / 1000.0);
    if (loads < ROUNDS) begin
      report($sformatf("%0d loads seen for %0d rounds", loads, rounds));
    end
    if (errors != 0) begin
      $error("status xfer: %0d errors", errors);
    end else begin
      $display("status xfer: PASS");
    end
    $finish;
  end

  initial begin
    #(ROUNDS * 40 * RGCLK_PS);
    $error("status xfer: FAIL watchdog, %0d rounds of %0d", rounds, ROUNDS);
    $finish;
  end

endmodule
