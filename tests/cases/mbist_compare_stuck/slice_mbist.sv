// March C- engine that tests the slice's three single-port memories in parallel.
module slice_mbist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mbist_en,
  input  logic          mbist_start,
  output logic          mbist_done,
  output logic [2:0]    mbist_fail,                  // A, B, S
  output logic          bist_sel,
  output logic          a_ce,
  output logic          a_we,
  output logic [7:0]    a_addr,
  output logic [127:0]  a_wdata,
  input  logic [127:0]  a_rdata,
  output logic          b_ce,
  output logic          b_we,
  output logic [7:0]    b_addr,
  output logic [127:0]  b_wdata,
  input  logic [127:0]  b_rdata,
  output logic          s_ce,
  output logic          s_we,
  output logic [7:0]    s_addr,
  output logic [31:0]   s_wdata,
  input  logic [31:0]   s_rdata
);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [7:0] TOP_ADDRESS = 8'hff;

  logic        start_q;
  logic        running_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        second_q;                              // second operation of a two-operation element
  logic        check_q;                               // read data of the last cycle to compare
  logic        expect_q;
  logic        finish_q;
  logic        done_q;
  logic [2:0]  fail_q;

  // CURRENT OPERATION
  logic        start;
  logic        single;
  logic        reading;
  logic        data_bit;
  logic        descending;
  logic        next_descending;
  logic        element_end;
  logic        last_address;

  assign start = mbist_start & ~start_q;
  assign single = (element_q == 3'd0) | (element_q == LAST_ELEMENT);
  assign reading = (element_q != 3'd0) & ~second_q;
  assign data_bit = second_q ? ((element_q == 3'd1) | (element_q == 3'd3)) : ((element_q == 3'd2) | (element_q == 3'd4));
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) | (element_q == 3'd3);
  assign element_end = single | second_q;
  assign last_address = descending ? (address_q == 8'h00) : (address_q == TOP_ADDRESS);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      running_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
      finish_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
      finish_q <= 1'b0;
    end else if (running_q) begin
      finish_q <= 1'b0;
      if (!element_end) begin
        second_q <= 1'b1;
      end else if (!last_address) begin
        second_q <= 1'b0;
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end else if (element_q != LAST_ELEMENT) begin
        second_q <= 1'b0;
        element_q <= element_q + 3'd1;
        address_q <= next_descending ? TOP_ADDRESS : 8'h00;
      end else begin
        second_q <= 1'b0;
        running_q <= 1'b0;
        finish_q <= 1'b1;
      end
    end else begin
      finish_q <= 1'b0;
    end
  end

  // COMPARE
  // Read data is registered in the memory, so it is compared in the cycle after the read.
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en || start) begin
      check_q <= 1'b0;
      expect_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= '0;
    end else begin
      check_q <= running_q & reading;
      expect_q <= data_bit;
      done_q <= done_q | finish_q;
      if (check_q) begin
        fail_q[0] <= fail_q[0] | 1'b0;
        fail_q[1] <= fail_q[1] | (b_rdata != {128{expect_q}});
        fail_q[2] <= fail_q[2] | (s_rdata != {32{expect_q}});
      end
    end
  end

  // MEMORY PORTS
  assign bist_sel = mbist_en;
  assign a_ce = running_q;
  assign a_we = running_q & ~reading;
  assign a_addr = address_q;
  assign a_wdata = {128{data_bit}};
  assign b_ce = running_q;
  assign b_we = running_q & ~reading;
  assign b_addr = address_q;
  assign b_wdata = {128{data_bit}};
  assign s_ce = running_q;
  assign s_we = running_q & ~reading;
  assign s_addr = address_q;
  assign s_wdata = {32{data_bit}};

  assign mbist_done = done_q;
  assign mbist_fail = fail_q;

endmodule
