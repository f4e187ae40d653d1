module hpt_slice (core_clk,
    cpl_valid,
    cfg_threshold,
    cpl_ready,
    mwr_addr);
 input core_clk;
 input cpl_valid;
 input [2:0] cfg_threshold;
 output cpl_ready;
 output [1:0] mwr_addr;

 BUFx2_ASAP7_75t_R output1 (.A(cpl_valid),
    .Y(cpl_ready));
endmodule
