module wcb_power_trace;

  string path;

  initial begin
    if ($value$plusargs("power_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, wcb_tb.dut);
    end
  end

endmodule

bind wcb_tb wcb_power_trace u_power_trace ();
