// Top run at the ports on quiet lanes with markers, checking that no weight update follows.
module rxeq_quiet_records_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [39:0] MARKER = 40'h9C960F6933;
  localparam int  PERIOD_SYMBOLS = 2560;    // 128 words of 20 symbols
  localparam int  NODE_TOP = 4;
  localparam int  REG_ALIGN_STATUS = 8'h08;
  localparam int  REG_WSET = 8'h12;
  localparam int  REG_CAP_SEQ = 8'h0B;
  localparam real INPUT_DELAY = 150.0;      // ring inputs change clear of the clock edge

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
  logic [7:0]        ring_in_data = 8'h00;
  logic              ring_in_valid = 1'b0;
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

  // FAILURES
  int seed = 1;
  bit failed = 1'b0;

  function automatic void fail(string why);
    if (!failed) begin
      $display("BENCH FAIL quiet records seed %0d: %s (cclk cycle %0d, %0.3f ns)", seed, why, cycle,
               $realtime / 1000.0);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // LANE SAMPLES
  // Every lane carries the marker at symbols 2560 j to 2560 j + 19 at clean
  // levels, and between markers random samples from -7 to 7, which never
  // reach the inner level. Only the records whose window touches a marker
  // carry signal.
  bit samples_go = 1'b0;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    int position = 0;
    bit seeded = 1'b0;

    always @(posedge rclk[n]) begin
      if (!seeded) begin
        void'($urandom(seed * 16 + n));
        seeded = 1'b1;
      end
      if (samples_go) begin
        logic [239:0] word;
        for (int i = 0; i < 40; i++) begin
          automatic int symbol = (position + i) % PERIOD_SYMBOLS;
          if (symbol < 20) begin
            word[6*i +: 6] = 6'(8 * (2 * int'(MARKER[2*symbol +: 2]) - 3));
          end else begin
            word[6*i +: 6] = 6'($urandom_range(0, 14) - 7);
          end
        end
        position += 40;
        lane_data[n] <= word;
      end
    end
  end

  // RING
  logic [7:0]  rx_bytes [$];
  logic [31:0] rx_packets [$];

  always @(negedge rgclk) begin
    if (rgrst_n === 1'b1) begin
      if (ring_out_valid === 1'b1) begin
        rx_bytes.push_back(ring_out_data);
      end else if (rx_bytes.size() != 0) begin
        if (rx_bytes.size() != 4) begin
          fail($sformatf("a ring packet of %0d bytes came back", rx_bytes.size()));
        end
        rx_packets.push_back({rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]});
        rx_bytes.delete();
      end
    end
  end

  task automatic ring_read(input int node, input int address, output logic [15:0] value);
    logic [7:0] packet [4];
    int waited = 0;
    packet = '{{1'b0, 3'(node), 4'b0000}, 8'(address), 8'h00, 8'h00};
    rx_packets.delete();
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
    while (rx_packets.size() == 0 && waited < 120) begin
      @(posedge rgclk);
      waited++;
    end
    if (rx_packets.size() == 0) begin
      fail($sformatf("no answer to the ring read of node %0d, address %02h", node, address));
    end
    if (rx_packets[0][31:16] !== {1'b0, 3'(node), 1'b1, 3'b000, 8'(address)}) begin
      fail($sformatf("the read of node %0d, address %02h came back as %h", node, address, rx_packets[0]));
    end
    if ($isunknown(rx_packets[0][15:0])) begin
      fail($sformatf("node %0d, address %02h reads unknown (%h)", node, address, rx_packets[0][15:0]));
    end
    value = rx_packets[0][15:0];
  endtask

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
  // All four lanes must lock on the markers. Without the record gate every
  // record would reach training, and 256 records of a lane (16 groups) would
  // take about 3 us and cause an update. With the gate at most two records
  // in each marker period are written, so no lane may show an update.
  initial begin
    real         period_ns;
    real         run_us;
    logic [15:0] value;
    int          locked_at;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("run_us=%f", run_us)) begin
      run_us = 6.0;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      cclk_ps = period_ns * 1000.0;
    end
    void'($urandom(seed));
    locked_at = -1;
    $display("bench: quiet records, seed %0d, cclk %0.3f ps", seed, cclk_ps);

    clocks_on = 1'b1;
    #(30000.0);
    rgrst_n = 1'b1;
    rrst_n = '1;
    samples_go = 1'b1;
    @(posedge cclk);
    crst_n = 1'b1;
    repeat (100) @(posedge rgclk);

    while ($realtime < run_us * 1.0e6) begin
      ring_read(NODE_TOP, REG_ALIGN_STATUS, value);
      if (value[3:0] == 4'hf && locked_at < 0) begin
        locked_at = cycle;
      end
    end
    if (locked_at < 0) begin
      fail("the lanes never all locked");
    end

    for (int n = 0; n < 4; n++) begin
      logic [15:0] sequence_number;
      ring_read(NODE_TOP, REG_WSET + n, value);
      ring_read(n, REG_CAP_SEQ, sequence_number);
      $display("bench: lane %0d: WSET %04h, CAP_SEQ %0d", n, value, sequence_number);
      if (value[15:8] != 8'd0) begin
        fail($sformatf("lane %0d made %0d weight updates from records without signal", n, value[15:8]));
      end
    end
    $display("bench: all lanes locked by cclk cycle %0d, %0d cycles", locked_at, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
