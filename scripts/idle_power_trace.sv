// Activity dump for the power runs

`timescale 1ns / 1ps

module idle_power_trace;

  string file;
  real stop_ns;

  // Dump every net, and stop the run early when asked
  // The SAIF writer counts from time 0 whatever the dump start, so a window is taken as the difference of two runs.
  initial begin
    if ($value$plusargs("power_saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, xbar_tb.dut);
    end
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("idle_power_trace: stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule

bind xbar_tb idle_power_trace u_idle_power_trace();
