// Top of the power runs: the testbench as it stands, with an activity dump over the window it measures.
`timescale 1ns/1ps
module power_harness;

  ipc_tb bench ();

  // ACTIVITY DUMP
  // The dump ends one picosecond after the window, once the testbench has
  // printed its end, because a later time stamp would lengthen the window.
  initial begin
    string dump;
    real start_ns;
    real end_ns;
    if ($value$plusargs("dump=%s", dump) && $value$plusargs("window_start_ns=%f", start_ns) &&
        $value$plusargs("window_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(dump);
      $dumpvars(0, bench.dut);
      $display("HARNESS dump from %0.3f ns", $realtime);
      #(end_ns - start_ns);
      #0.001;
      $dumpflush;
      $display("HARNESS dump to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
