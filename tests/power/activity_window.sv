// Activity dump of a power window

// POWER_SCOPE names the instance to dump and POWER_DEPTH how deep. The timing tool reads
// activity by cell pin, so a flat netlist is dumped two levels down, to its cells' ports.
module activity_window;

  string dump_file;
  realtime start_ns;
  realtime stop_ns;
  bit tap_seen;

  // Report the stream's marks
  always @(posedge aerial_engine_tb.clk) begin
    if (!tap_seen && aerial_engine_tb.dut.u_tile0.tap_valid === 1'b1) begin
      tap_seen = 1'b1;
      $display("power-window first-tap %0.3f ns", $realtime);
    end
    if (aerial_engine_tb.m_axis_tvalid === 1'b1 && aerial_engine_tb.m_axis_tready === 1'b1
        && aerial_engine_tb.m_axis_tlast === 1'b1)
      $display("power-window tlast %0.3f ns", $realtime);
  end

  // Dump from the start time to the stop time
  initial begin
    if (!$value$plusargs("power_vcd=%s", dump_file)) begin
      $display("power-window: no +power_vcd given");
      $fatal(1);
    end
    if (!$value$plusargs("power_start=%f", start_ns))
      start_ns = 0.0;
    if (!$value$plusargs("power_stop=%f", stop_ns))
      stop_ns = 0.0;
    #(start_ns);
    $dumpfile(dump_file);
    $dumpvars(`POWER_DEPTH, `POWER_SCOPE);
    $display("power-window dump from %0.3f ns", $realtime);
    if (stop_ns > 0.0) begin
      #(stop_ns - start_ns);
      $dumpflush;
      $display("power-window dump until %0.3f ns", $realtime);
      $finish;
    end
  end

  final
    $display("power-window end %0.3f ns", $realtime);

endmodule

bind aerial_engine_tb activity_window power_window ();
