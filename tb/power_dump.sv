`timescale 1ns/1ps

module power_dump;

  vsync_tb bench ();

  string dump_file;
  real   dump_from_ns;
  real   dump_to_ns;

  // the window ends the run, so a dumped run gives no bench verdict
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns)) begin
        dump_from_ns = 0.0;
      end
      if (!$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        dump_to_ns = 1.0e12;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $display("power_dump: %s from %0.1f ns to %0.1f ns", dump_file, dump_from_ns, dump_to_ns);
      $finish;
    end
  end

endmodule
