// Migration engine port: starts heap drains and returns their entries through a registered output.
module top_mig
  import hpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // MIGRATION ENGINE
  input  logic                 mig_req_valid,
  output logic                 mig_req_ready,
  output logic                 mig_rsp_valid,
  input  logic                 mig_rsp_ready,
  output logic [PAGE_W-1:0]    mig_rsp_page,
  output logic [COUNT_W-1:0]   mig_rsp_count,
  output logic                 mig_rsp_last,

  // HEAP
  output logic                 drain_start,
  input  logic                 drain_busy,
  input  logic                 epoch_tick,
  input  logic                 forward_busy,     // a candidate in a slice's forward queue, the spine or the insert queue
  input  logic                 clear_busy,
  input  logic                 rsp_valid,
  output logic                 rsp_ready,
  input  logic [PAGE_W-1:0]    rsp_page,
  input  logic [COUNT_W-1:0]   rsp_count,
  input  logic                 rsp_last
);

  localparam int BEAT_W = PAGE_W + COUNT_W + 1;

  // REQUEST
  // A drain stays open from its request until the engine takes its end marker, and no
  // request is accepted meanwhile.
  localparam int TICK_HOLD_CYCLES = 16;

  logic                    ready_q;
  logic [4:0]              tick_hold;
  logic                    forward_wait;
  logic                    request_take;
  logic                    end_take;
  logic                    drain_open;
  logic                    drain_open_next;

  // Ready also falls in the cycle whose edge applies the synchronous reset, since a
  // request taken at that edge would be lost, and in the first cycle of a clear
  assign mig_req_ready = ready_q && rst_n && !clear_busy;
  assign request_take = mig_req_valid && mig_req_ready;
  assign end_take = mig_rsp_valid && mig_rsp_ready && mig_rsp_last;
  assign drain_open_next = (drain_open || request_take) && !end_take;

  // FORWARD WAIT
  // The heap takes no candidate while a drain runs. No drain starts while candidates are on
  // their way to the heap, or in the cycles after an epoch tick before the slices present the
  // pages that it releases, so the candidates that waited during one drain are in the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_hold <= '0;
      forward_wait <= 1'b0;
    end else begin
      if (epoch_tick) begin
        tick_hold <= 5'(TICK_HOLD_CYCLES);
      end else if (tick_hold != '0) begin
        tick_hold <= tick_hold - 5'd1;
      end
      forward_wait <= forward_busy || epoch_tick || (tick_hold != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      drain_start <= 1'b0;
      drain_open <= 1'b0;
    end else begin
      ready_q <= !drain_open_next && !drain_busy && !forward_wait;
      drain_start <= request_take;
      drain_open <= drain_open_next;
    end
  end

  // RESPONSE SKID BUFFER
  // The head register drives the port; the spare takes the beat that arrives in the
  // cycle the engine stops, so the heap sees a ready taken from a flop.
  logic                    head_valid;
  logic [BEAT_W-1:0]       head_beat;
  logic                    spare_valid;
  logic [BEAT_W-1:0]       spare_beat;
  logic                    push;
  logic                    pop;

  assign rsp_ready = !spare_valid;
  assign push = rsp_valid && rsp_ready;
  assign pop = head_valid && mig_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_beat <= '0;
      spare_valid <= 1'b0;
      spare_beat <= '0;
    end else begin
      if (pop) begin
        head_valid <= spare_valid || push;
        spare_valid <= 1'b0;
        if (spare_valid) begin
          head_beat <= spare_beat;
        end else if (push) begin
          head_beat <= {rsp_page, rsp_count, rsp_last};
        end
      end else if (push && !head_valid) begin
        head_valid <= 1'b1;
        head_beat <= {rsp_page, rsp_count, rsp_last};
      end else if (push) begin
        spare_valid <= 1'b1;
        spare_beat <= {rsp_page, rsp_count, rsp_last};
      end
    end
  end

  assign mig_rsp_valid = head_valid;
  assign mig_rsp_page = head_beat[BEAT_W-1:COUNT_W+1];
  assign mig_rsp_count = head_beat[COUNT_W:1];
  assign mig_rsp_last = head_beat[0];

endmodule
