// The top-level testbench with an activity dump beside it, for the power estimate
`timescale 1ns/1ps

module dfr_power_tb;

  dfr_tb bench ();

  dfr_activity_dump dump ();

endmodule
