// Shift testbench for the placed or routed netlist of rxeq_lane or rxeq_top.
`timescale 1ns/1ps

module tb_scan;

`ifdef TOP_LEVEL
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 6;
`endif

  // CONTROLS
  // Shift mode: scan_en and test_mode high, every clock at 100 MHz and in
  // phase, every reset port held high so that no synchronizer clears a flop.
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic cclk;
  logic rgclk;
  logic crst_n = 1'b1;
  logic rgrst_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire  [7:0] ring_out_data;
  wire  ring_out_valid;

  assign cclk = clock;
  assign rgclk = clock;

`ifdef TOP_LEVEL
  logic rclk0, rclk1, rclk2, rclk3;
  logic rrst0_n = 1'b1, rrst1_n = 1'b1, rrst2_n = 1'b1, rrst3_n = 1'b1;
  logic [239:0] lane0_data = '0, lane1_data = '0, lane2_data = '0, lane3_data = '0;
  wire  [159:0] dec_data;
  wire  dec_valid;

  assign {rclk0, rclk1, rclk2, rclk3} = {4{clock}};

  rxeq_top dut (.*);
`else
  logic rclk;
  logic rrst_n = 1'b1;
  logic [239:0] lane_data = '0;
  wire  [39:0] dec_data;
  wire  dec_valid, dec_ready;
  wire  [63:0] cap_data;
  wire  cap_valid, cap_last;
  logic wt_valid = 1'b0, wt_commit = 1'b0, dsk_load = 1'b0;
  logic [3:0] wt_addr = '0, wt_set = '0;
  logic [7:0] wt_data = '0;
  logic [5:0] dsk_delay = '0;
  logic [4:0] dsk_shift = '0;
  logic [2:0] node_id = '0;

  assign rclk = clock;

  rxeq_lane dut (.*);
`endif

  // SHIFT
  // Each cycle drives a random bit into every chain, samples every scan
  // output just before the rising edge and writes both to the trace.
  int cycles;
  int seed = 1;
  string trace;
  int handle;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace)) begin
      $fatal(1, "tb_scan: +cycles=N and +trace=FILE are required");
    end
    void'($value$plusargs("seed=%d", seed));
    handle = $fopen(trace, "w");
    if (handle == 0) begin
      $fatal(1, "tb_scan: cannot write %s", trace);
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1 scan_in = CHAINS'($urandom);
      #3 $fwrite(handle, "%b %b\n", scan_in, scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(handle);
    $display("tb_scan: %0d cycles", cycles);
    $finish;
  end

endmodule
