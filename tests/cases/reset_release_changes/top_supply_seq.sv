// Supply sequencer of the switched slice domain.
module top_supply_seq
  import hpt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                power_on_rst_n,   // core reset pin, before its synchronizer
  input  logic                test_mode,

  // REQUESTS FROM THE CONTROL REGISTER
  input  logic                tiering_enable,
  input  logic                test_hold_req,
  input  logic                error_pending,

  // EXTERNAL SWITCH
  output logic                hp_switch_en,
  input  logic                hp_power_good,

  // CHANNEL REQUESTS AND SLICE STATUS AFTER THE CLAMPS, ANDED OVER THE SLICES
  input  logic [SLICES-1:0]   cpl_valid,
  input  logic [SLICES-1:0]   wlk_valid,
  input  logic                sts_idle,
  input  logic                sts_drained,
  input  logic                sts_wlk_idle,
  input  logic                mbist_accepted,
  input  logic                epoch_tick,

  // SLICE CONTROL, COMMON TO ALL SLICES
  output logic                iso_en,
  output logic                slice_rst_n,
  output logic                slice_clk_en,
  output logic                ch_cpl_enable,
  output logic                ch_wlk_enable,
  output logic                cfg_enable,
  output logic                cfg_drain_req,
  output logic                test_hold,

  // STATUS
  output logic [2:0]          state,
  output logic                power_good,
  output logic                power_lost,
  output logic                timeout
);

  // REPORTED STATES
  localparam logic [2:0] REPORT_OFF = 3'd0;
  localparam logic [2:0] REPORT_POWERING_UP = 3'd1;
  localparam logic [2:0] REPORT_TRACKING = 3'd2;
  localparam logic [2:0] REPORT_TEST_HOLD = 3'd3;
  localparam logic [2:0] REPORT_DRAINING = 3'd4;
  localparam logic [2:0] REPORT_POWERING_DOWN = 3'd5;

  // Slice status is read only after the channel has been quiet this long, so it
  // covers the registers between an accepted request and the status that it clears.
  localparam int SETTLE_CYCLES = 8;

  localparam int STEP_COUNT_W = $clog2(POWER_UP_TIMEOUT + 1);

  typedef enum logic [3:0] {
    ST_OFF,
    ST_UP_SWITCH,
    ST_UP_RESET,
    ST_UP_ISOLATE,
    ST_TRACK,
    ST_HOLD,
    ST_HOLD_EXIT,
    ST_HOLD_RESET,
    ST_DRAIN_CPL,
    ST_DRAIN_WAIT,
    ST_DRAIN_WLK,
    ST_DOWN_ISOLATE,
    ST_DOWN_CLOCK,
    ST_DOWN_RESET,
    ST_DOWN_OFF
  } step_t;

  step_t                    step;
  step_t                    step_next;
  logic [STEP_COUNT_W-1:0]   count;
  logic [STEP_COUNT_W-1:0]   count_next;
  logic                     drain_to_hold;
  logic                     drain_to_hold_next;

  logic                     pg_sync;
  logic [SLICES-1:0]        cpl_valid_q;
  logic [SLICES-1:0]        wlk_valid_q;
  logic                     idle_q;
  logic                     drained_q;
  logic                     wlk_idle_q;
  logic                     meant_on;
  logic                     cpl_presented;
  logic                     wlk_presented;
  logic                     lost_next;
  logic                     timeout_next;

  logic                     iso_q;
  logic                     switch_q;
  logic                     slice_rst_q;
  logic                     cpl_enable_q;
  logic                     wlk_enable_q;

  // INPUT REGISTERS
  hpt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_power_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hp_power_good),
    .q     (pg_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= '0;
      wlk_valid_q <= '0;
      idle_q <= 1'b0;
      drained_q <= 1'b0;
      wlk_idle_q <= 1'b0;
    end else begin
      cpl_valid_q <= cpl_valid;
      wlk_valid_q <= wlk_valid;
      idle_q <= sts_idle;
      drained_q <= sts_drained;
      wlk_idle_q <= sts_wlk_idle;
    end
  end

  assign cpl_presented = |cpl_valid_q;
  assign wlk_presented = |wlk_valid_q;

  // Power-good is expected from the moment the power-up has seen it until the power-down starts
  always_comb begin
    case (step)
      ST_UP_RESET,
      ST_UP_ISOLATE,
      ST_TRACK,
      ST_HOLD,
      ST_HOLD_EXIT,
      ST_HOLD_RESET,
      ST_DRAIN_CPL,
      ST_DRAIN_WAIT,
      ST_DRAIN_WLK: meant_on = 1'b1;
      default: meant_on = 1'b0;
    endcase
  end

  // STEP SEQUENCE
  always_comb begin
    step_next = step;
    count_next = count + 1'b1;
    drain_to_hold_next = drain_to_hold;
    lost_next = 1'b0;
    timeout_next = 1'b0;

    if (meant_on && !pg_sync) begin
      step_next = ST_DOWN_ISOLATE;
      count_next = '0;
      lost_next = 1'b1;
    end else begin
      case (step)
        ST_OFF: begin
          count_next = '0;
          if ((tiering_enable || test_hold_req) && !error_pending) begin
            step_next = ST_UP_SWITCH;
          end
        end

        ST_UP_SWITCH: begin
          if (pg_sync) begin
            step_next = ST_UP_RESET;
            count_next = '0;
          end else if (count == STEP_COUNT_W'(POWER_UP_TIMEOUT - 1)) begin
            step_next = ST_DOWN_OFF;
            count_next = '0;
            timeout_next = 1'b1;
          end
        end

        ST_UP_RESET: begin
          if (count == STEP_COUNT_W'(SLICE_RESET_CYCLES - 1)) begin
            step_next = ST_UP_ISOLATE;
            count_next = '0;
          end
        end

        ST_UP_ISOLATE: begin
          if (count == STEP_COUNT_W'(ISO_RELEASE_CYCLES - 1)) begin
            step_next = test_hold_req ? ST_HOLD : ST_TRACK;
            count_next = '0;
          end
        end

        ST_TRACK: begin
          count_next = '0;
          if (test_hold_req || !tiering_enable) begin
            step_next = ST_DRAIN_CPL;
            drain_to_hold_next = test_hold_req;
          end
        end

        ST_HOLD: begin
          count_next = '0;
          if (!test_hold_req) begin
            step_next = ST_HOLD_EXIT;
          end
        end

        // MBIST owns the memories until the TAP drops its run bit
        ST_HOLD_EXIT: begin
          count_next = '0;
          if (!mbist_accepted) begin
            step_next = ST_HOLD_RESET;
          end
        end

        ST_HOLD_RESET: begin
          if (count == STEP_COUNT_W'(SLICE_RESET_CYCLES - 1)) begin
            count_next = '0;
            if (test_hold_req) begin
              step_next = ST_HOLD;
            end else if (tiering_enable) begin
              step_next = ST_TRACK;
            end else begin
              step_next = ST_DOWN_ISOLATE;
            end
          end
        end

        // Completions presented within the stop latency are still taken
        ST_DRAIN_CPL: begin
          if (count >= STEP_COUNT_W'(STOP_LATENCY) && cpl_presented) begin
            count_next = STEP_COUNT_W'(STOP_LATENCY);
          end else if (count == STEP_COUNT_W'(STOP_LATENCY + SETTLE_CYCLES)) begin
            count_next = count;
            if (idle_q) begin
              step_next = ST_DRAIN_WAIT;
              count_next = '0;
            end
          end
        end

        ST_DRAIN_WAIT: begin
          if (!drained_q) begin
            count_next = '0;
          end else if (count == STEP_COUNT_W'(SETTLE_CYCLES - 1)) begin
            step_next = ST_DRAIN_WLK;
            count_next = '0;
          end
        end

        // Lookups presented within the stop latency are still answered. An epoch tick makes the
        // slices forward again, and their drained status falls within 6 cycles of it, so the settle
        // time starts again at a tick and runs only while every slice reads drained. Isolation then
        // finds them idle.
        ST_DRAIN_WLK: begin
          if (count >= STEP_COUNT_W'(STOP_LATENCY) && (wlk_presented || epoch_tick || !drained_q)) begin
            count_next = STEP_COUNT_W'(STOP_LATENCY);
          end else if (count == STEP_COUNT_W'(STOP_LATENCY + SETTLE_CYCLES)) begin
            count_next = count;
            if (wlk_idle_q) begin
              step_next = drain_to_hold ? ST_HOLD : ST_DOWN_ISOLATE;
              count_next = '0;
            end
          end
        end

        ST_DOWN_ISOLATE: begin
          step_next = ST_DOWN_CLOCK;
        end

        ST_DOWN_CLOCK: begin
          step_next = ST_DOWN_RESET;
        end

        ST_DOWN_RESET: begin
          step_next = ST_DOWN_OFF;
          count_next = '0;
        end

        // Off only after power-good has read low for the whole minimum off time
        default: begin
          if (pg_sync) begin
            count_next = '0;
          end else if (count == STEP_COUNT_W'(MIN_OFF_CYCLES - 1)) begin
            step_next = ST_OFF;
            count_next = '0;
          end
        end
      endcase
    end
  end

  // A core reset enters the end of a power-down, so a stale power-good after the
  // reset can never start a power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= ST_DOWN_OFF;
      count <= '0;
      drain_to_hold <= 1'b0;
      power_lost <= 1'b0;
      timeout <= 1'b0;
    end else begin
      step <= step_next;
      count <= count_next;
      drain_to_hold <= drain_to_hold_next;
      power_lost <= lost_next;
      timeout <= timeout_next;
    end
  end

  // REGISTERED CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso_q <= 1'b1;
      slice_rst_q <= 1'b1;
      slice_clk_en <= 1'b0;
      cpl_enable_q <= 1'b0;
      wlk_enable_q <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_drain_req <= 1'b0;
      test_hold <= 1'b0;
      switch_q <= 1'b0;
      state <= REPORT_POWERING_DOWN;
    end else begin
      iso_q <= 1'b1;
      slice_rst_q <= 1'b0;
      slice_clk_en <= 1'b1;
      cpl_enable_q <= 1'b0;
      wlk_enable_q <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_drain_req <= 1'b0;
      test_hold <= 1'b0;
      switch_q <= 1'b1;
      case (step_next)
        ST_OFF: begin
          slice_clk_en <= 1'b0;
          switch_q <= 1'b0;
          state <= REPORT_OFF;
        end
        ST_UP_SWITCH: begin
          slice_clk_en <= 1'b0;
          state <= REPORT_POWERING_UP;
        end
        ST_UP_RESET: begin
          state <= REPORT_POWERING_UP;
        end
        ST_UP_ISOLATE: begin
          slice_rst_q <= 1'b1;
          state <= REPORT_POWERING_UP;
        end
        ST_TRACK: begin
          iso_q <= 1'b0;
          slice_rst_q <= 1'b1;
          cpl_enable_q <= 1'b1;
          wlk_enable_q <= 1'b1;
          cfg_enable <= 1'b1;
          state <= REPORT_TRACKING;
        end
        ST_HOLD: begin
          iso_q <= 1'b0;
          slice_rst_q <= 1'b1;
          test_hold <= 1'b1;
          state <= REPORT_TEST_HOLD;
        end
        ST_HOLD_EXIT: begin
          iso_q <= 1'b0;
          slice_rst_q <= 1'b1;
          state <= REPORT_TEST_HOLD;
        end
        ST_HOLD_RESET: begin
          iso_q <= 1'b0;
          state <= REPORT_TEST_HOLD;
        end
        ST_DRAIN_CPL: begin
          iso_q <= 1'b0;
          slice_rst_q <= 1'b1;
          wlk_enable_q <= 1'b1;
          cfg_enable <= 1'b1;
          state <= REPORT_DRAINING;
        end
        ST_DRAIN_WAIT: begin
          iso_q <= 1'b0;
          slice_rst_q <= 1'b1;
          wlk_enable_q <= 1'b1;
          cfg_enable <= 1'b1;
          cfg_drain_req <= 1'b1;
          state <= REPORT_DRAINING;
        end
        ST_DRAIN_WLK: begin
          iso_q <= 1'b0;
          slice_rst_q <= 1'b1;
          cfg_enable <= 1'b1;
          cfg_drain_req <= 1'b1;
          state <= REPORT_DRAINING;
        end
        ST_DOWN_ISOLATE: begin
          slice_rst_q <= 1'b1;
          state <= REPORT_POWERING_DOWN;
        end
        ST_DOWN_CLOCK: begin
          slice_rst_q <= 1'b1;
          slice_clk_en <= 1'b0;
          state <= REPORT_POWERING_DOWN;
        end
        ST_DOWN_RESET: begin
          slice_clk_en <= 1'b0;
          state <= REPORT_POWERING_DOWN;
        end
        default: begin
          slice_clk_en <= 1'b0;
          switch_q <= 1'b0;
          state <= REPORT_POWERING_DOWN;
        end
      endcase
    end
  end

  // POWER-ON STATE AND TEST MODE OVERRIDES
  // The core reset pin opens the switch, isolates and resets the slices and drops the channel enables at
  // once, because these registers reset only once the synchronizer has passed the reset on a running
  // clock. They still hold their reset values when the pin rises, so the release follows the steps. Scan
  // shift must neither switch the slice rail off nor clamp the slice chains.
  assign hp_switch_en = (switch_q && power_on_rst_n) || test_mode;
  assign iso_en = (iso_q || !power_on_rst_n) && !test_mode;
  assign slice_rst_n = slice_rst_q && power_on_rst_n;
  assign ch_cpl_enable = cpl_enable_q && power_on_rst_n;
  assign ch_wlk_enable = wlk_enable_q && power_on_rst_n;
  assign power_good = pg_sync;

endmodule
