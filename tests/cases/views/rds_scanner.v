module rds_scanner (core_clk,
    refresh_ready,
    refresh_valid,
    ring_clk,
    ring_out_data);
 input core_clk;
 input refresh_ready;
 output refresh_valid;
 input ring_clk;
 output [1:0] ring_out_data;

endmodule
