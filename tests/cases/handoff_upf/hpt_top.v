module hpt_top (core_clk,
    test_mode,
    iso_next,
    switch_next,
    hp_power_good,
    hp_switch_en,
    cpl_valid,
    cpl_ready,
    mwr_addr,
    sts_idle);
 input core_clk;
 input test_mode;
 input iso_next;
 input switch_next;
 input hp_power_good;
 output hp_switch_en;
 input [1:0] cpl_valid;
 output [1:0] cpl_ready;
 output [3:0] mwr_addr;
 output [1:0] sts_idle;

 wire iso_qn;
 wire switch_qn;
 wire _0101_;
 wire iso_on;
 wire net17;
 wire [1:0] slice_ready;
 wire [3:0] slice_addr;
 wire [1:0] slice_idle;

 DFFHQNx1_ASAP7_75t_R \u_supply_seq.iso_q$_DFF_P_  (.CLK(core_clk),
    .D(iso_next),
    .QN(iso_qn));
 DFFHQNx1_ASAP7_75t_R \u_supply_seq.switch_q$_DFF_P_  (.CLK(core_clk),
    .D(switch_next),
    .QN(switch_qn));
 INVx1_ASAP7_75t_R _0200_ (.A(switch_qn),
    .Y(hp_switch_en));
 OR2x2_ASAP7_75t_R _0201_ (.A(iso_qn),
    .B(test_mode),
    .Y(_0101_));
 INVx2_ASAP7_75t_R rebuffer1 (.A(_0101_),
    .Y(iso_on));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(_0101_),
    .Y(net17));
 hpt_slice u_slice_0 (.core_clk(core_clk),
    .cpl_valid(cpl_valid[0]),
    .cpl_ready(slice_ready[0]),
    .mwr_addr({slice_addr[1],
    slice_addr[0]}),
    .sts_idle(slice_idle[0]));
 hpt_slice u_slice_1 (.core_clk(core_clk),
    .cpl_valid(cpl_valid[1]),
    .cpl_ready(slice_ready[1]),
    .mwr_addr({slice_addr[3],
    slice_addr[2]}),
    .sts_idle(slice_idle[1]));
 AND2x2_ASAP7_75t_R \u_clamp_channel_0.g_bit[0].g_low.u_clamp_bit  (.A(slice_ready[0]),
    .B(net17),
    .Y(cpl_ready[0]));
 AND2x2_ASAP7_75t_R \u_clamp_channel_0.g_bit[1].g_low.u_clamp_bit  (.A(slice_addr[0]),
    .B(net17),
    .Y(mwr_addr[0]));
 AND2x4_ASAP7_75t_R \u_clamp_channel_0.g_bit[2].g_low.u_clamp_bit  (.A(slice_addr[1]),
    .B(net17),
    .Y(mwr_addr[1]));
 AND2x2_ASAP7_75t_R \u_clamp_channel_1.g_bit[0].g_low.u_clamp_bit  (.A(slice_ready[1]),
    .B(net17),
    .Y(cpl_ready[1]));
 AND2x2_ASAP7_75t_R \u_clamp_channel_1.g_bit[1].g_low.u_clamp_bit  (.A(slice_addr[2]),
    .B(net17),
    .Y(mwr_addr[2]));
 AND2x2_ASAP7_75t_R \u_clamp_channel_1.g_bit[2].g_low.u_clamp_bit  (.A(slice_addr[3]),
    .B(net17),
    .Y(mwr_addr[3]));
 OR2x2_ASAP7_75t_R \u_clamp_status_0.g_bit[0].g_high.u_clamp_bit  (.A(slice_idle[0]),
    .B(iso_on),
    .Y(sts_idle[0]));
 OR2x2_ASAP7_75t_R \u_clamp_status_1.g_bit[0].g_high.u_clamp_bit  (.A(slice_idle[1]),
    .B(iso_on),
    .Y(sts_idle[1]));
endmodule
