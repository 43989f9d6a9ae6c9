// Four-state start-up check: no unknown control output after the resets.
`timescale 1ps/1ps

module fourstate_tb;

  localparam real CCLK_PS = 711.111;
  localparam real RCLK_PS = 1505.882;
  localparam real RGCLK_PS = 5000.0;
  localparam real INPUT_DELAY = 150.0;

  // Minimum reset lengths of the interface specification, counted from the
  // start of the clocks
  localparam real CRST_MIN = 2900.0;
  localparam real RRST_MIN = 6100.0;
  localparam real RGRST_MIN = 20000.0;

  localparam int IDLE_CYCLES = 200;
  localparam int NODE_TOP = 4;

  // DUT PORTS
  logic [3:0][239:0] lane_data;
  logic [3:0]        rclk;
  logic [3:0]        rrst_n;
  logic [159:0]      dec_data;
  logic              dec_valid;
  logic              cclk;
  logic              crst_n;
  logic [7:0]        ring_in_data;
  logic              ring_in_valid;
  logic [7:0]        ring_out_data;
  logic              ring_out_valid;
  logic              rgclk;
  logic              rgrst_n;
  logic              scan_en;
  logic              test_mode;
  logic [8:0]        scan_in;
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FAILURE LOG
  int failures;
  int checks;

  function automatic void fail(string what);
    failures++;
    if (failures <= 20) begin
      $display("fourstate: FAIL %s at %0.3f ns", what, $realtime / 1000.0);
    end
  endfunction

  // CLOCKS
  // Every clock runs from time 0, so that each reset sees its clock while low.
  // The lanes start at unlike phases, as recovered clocks do.
  initial begin
    cclk = 1'b0;
    forever begin
      #(CCLK_PS / 2.0);
      cclk = ~cclk;
    end
  end

  initial begin
    rgclk = 1'b0;
    forever begin
      #(RGCLK_PS / 2.0);
      rgclk = ~rgclk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rclk
    initial begin
      rclk[n] = 1'b0;
      #(n * 311.0);
      forever begin
        #(RCLK_PS / 2.0);
        rclk[n] = ~rclk[n];
      end
    end
  end

  // RESETS
  initial begin
    crst_n = 1'b0;
    rrst_n = '0;
    rgrst_n = 1'b0;
    fork
      #(CRST_MIN) crst_n = 1'b1;
      #(RRST_MIN) rrst_n = '1;
      #(RGRST_MIN) rgrst_n = 1'b1;
    join
  end

  // A reset ends at the third rising edge of its clock after its port rises.
  // Each domain's outputs are checked from the next edge on.
  logic [3:0] rclk_live;
  logic       cclk_live;
  logic       rgclk_live;

  initial begin
    cclk_live = 1'b0;
    wait (crst_n === 1'b1);
    repeat (3) @(posedge cclk);
    cclk_live = 1'b1;
  end

  initial begin
    rgclk_live = 1'b0;
    wait (rgrst_n === 1'b1);
    repeat (3) @(posedge rgclk);
    rgclk_live = 1'b1;
  end

  for (genvar n = 0; n < 4; n++) begin : g_live
    initial begin
      rclk_live[n] = 1'b0;
      wait (rrst_n[n] === 1'b1);
      repeat (3) @(posedge rclk[n]);
      rclk_live[n] = 1'b1;
    end
  end

  // IDLE LANES
  // Lanes carry a quiet line: every sample 0 on every edge.
  initial begin
    lane_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
  end

  // OUTPUT CHECKS
  // Outputs are sampled mid-cycle, clear of the clock edge.
  int cclk_samples;
  int rgclk_samples;
  int valid_words;

  always @(negedge cclk) begin
    if (cclk_live) begin
      cclk_samples++;
      checks++;
      if ($isunknown(dec_valid)) begin
        fail($sformatf("dec_valid is %b", dec_valid));
      end else if (dec_valid) begin
        valid_words++;
        if ($isunknown(dec_data)) begin
          fail($sformatf("dec_data is %h while dec_valid", dec_data));
        end
      end
      if (rgclk_live && &rclk_live && $isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b in func mode", scan_out));
      end
    end
  end

  logic [7:0] rx_bytes [$];
  logic [31:0] rx_packets [$];

  always @(negedge rgclk) begin
    if (rgclk_live) begin
      rgclk_samples++;
      checks++;
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out_data)) begin
          fail($sformatf("ring_out_data is %h while ring_out_valid", ring_out_data));
        end
        rx_bytes.push_back(ring_out_data);
      end else if (rx_bytes.size() != 0) begin
        if (rx_bytes.size() == 4) begin
          rx_packets.push_back({rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3]});
        end else begin
          fail($sformatf("a ring packet of %0d bytes came out", rx_bytes.size()));
        end
        rx_bytes.delete();
      end
    end
  end

  // RING TRANSACTIONS
  // One packet at a time: four bytes in, then wait until it comes back.
  task automatic ring_access(input bit write, input int node, input int addr, input int data,
                             output logic [15:0] value);
    logic [7:0] packet [4];
    int waited;
    packet[0] = {write, 3'(node), 4'b0000};
    packet[1] = 8'(addr);
    packet[2] = 8'(data >> 8);
    packet[3] = 8'(data);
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
    waited = 0;
    while (rx_packets.size() == 0 && waited < 60) begin
      @(posedge rgclk);
      waited++;
    end
    value = 'x;
    if (rx_packets.size() == 0) begin
      fail($sformatf("no packet came back for node %0d address %02h", node, 8'(addr)));
    end else if (rx_packets[0][31:16] !== {write, 3'(node), 1'b1, 3'b000, 8'(addr)}) begin
      fail($sformatf("packet for node %0d address %02h came back as %h", node, 8'(addr), rx_packets[0]));
    end else begin
      value = rx_packets[0][15:0];
      checks++;
      if ($isunknown(value)) begin
        fail($sformatf("node %0d register %02h reads %h", node, 8'(addr), value));
      end
    end
  endtask

  task automatic expect_value(input int node, input int addr, input logic [15:0] want);
    logic [15:0] value;
    ring_access(1'b0, node, addr, 0, value);
    if (!$isunknown(value) && value !== want) begin
      fail($sformatf("node %0d register %02h reads %h, expected %h", node, 8'(addr), value, want));
    end
  endtask

  task automatic expect_known(input int node, input int addr);
    logic [15:0] value;
    ring_access(1'b0, node, addr, 0, value);
  endtask

  // Every register that the specification gives a reset value, on every node
  task automatic read_all_registers();
    int top_regs [] = '{'h01, 'h03, 'h04, 'h08, 'h09};
    int lane_regs [] = '{'h01, 'h08, 'h09, 'h0A, 'h0B};
    expect_value(NODE_TOP, 'h00, 16'h5245);
    foreach (top_regs[i]) begin
      expect_known(NODE_TOP, top_regs[i]);
    end
    for (int n = 0; n < 4; n++) begin
      expect_known(NODE_TOP, 'h0A + n);
      expect_known(NODE_TOP, 'h0E + n);
      expect_known(NODE_TOP, 'h12 + n);
      for (int k = 0; k < 8; k++) begin
        expect_known(NODE_TOP, 'h20 + 8 * n + k);
      end
    end
    for (int n = 0; n < 4; n++) begin
      expect_value(n, 'h00, 16'h4C00 + 16'(n));
      foreach (lane_regs[i]) begin
        expect_known(n, lane_regs[i]);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [15:0] value;
    wait (cclk_live && rgclk_live);
    repeat (IDLE_CYCLES) @(posedge cclk);

    read_all_registers();

    // A write to each kind of node, read back
    ring_access(1'b1, NODE_TOP, 'h03, 'h0020, value);
    expect_value(NODE_TOP, 'h03, 16'h0020);
    ring_access(1'b1, 2, 'h01, 'h0000, value);
    expect_value(2, 'h01, 16'h0000);

    repeat (IDLE_CYCLES) @(posedge cclk);

    if (cclk_samples < 2 * IDLE_CYCLES || rgclk_samples < 100 || checks < 200) begin
      fail($sformatf("too few samples: %0d cclk, %0d rgclk, %0d checks", cclk_samples, rgclk_samples, checks));
    end
    $display("fourstate: %0d cclk and %0d rgclk samples, %0d checks, %0d valid words, %0d failures",
             cclk_samples, rgclk_samples, checks, valid_words, failures);
    if (failures != 0) begin
      $error("fourstate: unknown outputs after reset");
    end else begin
      $display("fourstate: PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200_000_000.0);
    $error("fourstate: watchdog expired");
    $finish;
  end

endmodule
