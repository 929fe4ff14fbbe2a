// ======================================================================
// activity_tb.sv   bench run with a dump of the block's nets
// ======================================================================

`timescale 1ns/1ps

module activity_tb;

  hortensia_itp_tb bench ();

  // Only the nets of the flat netlist are dumped, one level deep, since
  // the power tool reads net activity and the cell models' inner wires
  // would only add size.
  initial begin
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file))
      $fatal(1, "no +dump=FILE given");
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
  end

  // measured window of the workload run
  initial begin
    @(posedge bench.window_on);
    $display("WINDOW workload_start_ns %0.3f", $realtime);
    @(negedge bench.window_on);
    $display("WINDOW workload_end_ns %0.3f", $realtime);
  end

endmodule
