module block (clk, in, out);
  input clk;
  input in;
  output out;
  wire clk_buf;
  wire in_buf;
  wire first_q;
  wire middle;
  BUF u_clk_buf (.A(clk), .Y(clk_buf));
  BUF u_in_buf (.A(in), .Y(in_buf));
  DFF u_first (.CK(clk_buf), .D(in_buf), .Q(first_q));
  BUF u_middle (.A(first_q), .Y(middle));
  DFF u_second (.CK(clk_buf), .D(middle), .Q(out));
endmodule
