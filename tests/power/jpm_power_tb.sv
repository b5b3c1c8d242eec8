// ---------------------------------------------------------------------
// jpm_power_tb.sv    activity dump around the sign-off testbench
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_power_tb;

  jpm_tb bench ();

  // ===================================================================
  // Activity dump
  // ===================================================================

  // +saif=FILE dumps from +dump_from_ns and ends the run at +dump_to_ns.
  // Toggle counts of a window are the difference of two such runs that
  // start their dump at the same time, which also cancels the count of
  // the first sample.
  string saif_file;
  real   dump_from;
  real   dump_to;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from) || !$value$plusargs("dump_to_ns=%f", dump_to) || dump_to <= dump_from) begin
        $display("POWER ERROR dump window not given");
        $finish;
      end
      #(dump_from);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      $display("POWER DUMP from %0.3f ns", $realtime);
      #(dump_to - dump_from);
      $display("POWER DUMP to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
