`timescale 1ns/1ps
module idle_power_dump;

  rds_scanner_tb bench ();

  // WINDOW
  // The unchanged bench runs below this top, which dumps the DUT from the window start and stops the run at
  // the window end. Without the window plusargs the bench runs to its own end. Verilator ignores the scope of
  // $dumpvars and dumps the whole hierarchy, so the power session reads only the DUT's scope. The window
  // times are automatic, so they stay out of the dump: the VCD reader of OpenSTA stops on a real variable.
  task automatic dump_window();
    real start_ns;
    real end_ns;
    string file;
    if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns))
      return;
    if (!$value$plusargs("dump_file=%s", file))
      file = "window.vcd";
    #(start_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    $display("DUMP START %0.3f ns", $realtime);
    #(end_ns - start_ns);
    $display("DUMP END %0.3f ns", $realtime);
    $finish;
  endtask

  initial
    dump_window();

endmodule
