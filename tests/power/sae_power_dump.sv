// Gate-level workload activity

`timescale 1ns/1ps

module sae_power_dump_top;

  sae_engine_tb tb ();

  string path;

  initial begin
    if (!$value$plusargs("power_dump=%s", path)) path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, tb.dut);
  end

endmodule
