// =============================================================================
// trace_tb.sv
// Testbench wrapper that writes every output in every cycle
// =============================================================================

`timescale 1ns/1ps

module trace_tb;

  tb_clarinet_srs bench ();

  // Outputs are written at the falling edge of their clock, valid or not, so
  // that two designs can be compared cycle by cycle.
  integer trace;
  string  trace_file;

  initial begin
    if (!$value$plusargs("trace_file=%s", trace_file)) begin
      $display("TRACE FAIL no trace file given");
      $error("no trace file");
      $finish;
    end
    trace = $fopen(trace_file, "w");
  end

  always @(negedge bench.clk) begin
    $fwrite(trace, "c %h %h %h %h %h\n", bench.dut.s_axis_tready, bench.dut.m_axis_tvalid,
            bench.dut.m_axis_tlast, bench.dut.m_axis_tdata, bench.dut.scan_out);
  end

  always @(negedge bench.ring_clk) begin
    $fwrite(trace, "r %h %h\n", bench.dut.ring_out_valid, bench.dut.ring_out_data);
  end

  final begin
    $fclose(trace);
  end

endmodule
