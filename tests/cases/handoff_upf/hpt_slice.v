module hpt_slice (core_clk,
    cpl_valid,
    cpl_ready,
    mwr_addr,
    sts_idle);
 input core_clk;
 input cpl_valid;
 output cpl_ready;
 output [1:0] mwr_addr;
 output sts_idle;

endmodule
