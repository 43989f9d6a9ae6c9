// Port trace around the top bench. Runs the bench unchanged (instance tb)
// and writes every value of the top's outputs at each rising edge of cclk
// and rgclk to the file named by +trace=, so that two runs of the same test
// can be compared cycle for cycle.
module survivors_tb;

  rxeq_tb tb ();

  integer trace = 0;
  string  trace_name;

  initial begin
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
      if (trace == 0) begin
        $display("survivors: cannot open %s", trace_name);
        $finish;
      end
    end
  end

  always @(posedge tb.dut.cclk) begin
    if (trace != 0) begin
      $fwrite(trace, "c %0d %b %h %h\n", $time, tb.dut.dec_valid, tb.dut.dec_data, tb.dut.scan_out);
    end
  end

  always @(posedge tb.dut.rgclk) begin
    if (trace != 0) begin
      $fwrite(trace, "g %0d %b %h\n", $time, tb.dut.ring_out_valid, tb.dut.ring_out_data);
    end
  end

  final begin
    if (trace != 0) begin
      $fclose(trace);
    end
  end

endmodule
