// Top of the power runs: the testbench as it stands, with an activity dump over the window it measures.
`timescale 1ns/1ps
module power_harness;

  ipc_tb bench ();

  // ACTIVITY DUMP
  // The testbench prints its window to 0.1 ns, so the dump runs from 0.06 ns
  // before the printed start to 0.06 ns after the printed end, less than a
  // core clock phase either way. It stops the run there, once the testbench
  // has printed the end, because a later time stamp would lengthen the dump.
  initial begin
    string dump;
    real start_ns;
    real end_ns;
    if ($value$plusargs("dump=%s", dump) && $value$plusargs("window_start_ns=%f", start_ns) &&
        $value$plusargs("window_end_ns=%f", end_ns)) begin
      #(start_ns - 0.06);
      $dumpfile(dump);
      $dumpvars(0, bench.dut);
      $display("HARNESS dump from %0.3f ns", $realtime);
      #(end_ns - start_ns + 0.12);
      $dumpflush;
      $display("HARNESS dump to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
