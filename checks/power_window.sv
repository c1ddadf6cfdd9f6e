`timescale 1ns/1ps

module power_window;

  hondara_mtx_tb bench ();

  real   to_ns;
  string file;

  // activity of the design from the start of the bench run to a given time, when the run ends
  initial begin
    if ($value$plusargs("dump_to_ns=%f", to_ns) && $value$plusargs("dump_file=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns);
      $dumpflush;
      $display("DUMP END %0.0f", $realtime);
      $finish;
    end
  end

endmodule
