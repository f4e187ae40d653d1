module tiny (clk_a, clk_b, d, q);
  input clk_a;
  input clk_b;
  input d;
  output q;

  wire launch_q;
  wire first_q;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_a), .D(d), .QN(launch_q));
  DFFHQNx1_ASAP7_75t_R first_stage (.CLK(clk_b), .D(launch_q), .QN(first_q));
  DFFHQNx1_ASAP7_75t_R second_stage (.CLK(clk_b), .D(first_q), .QN(q));
endmodule
