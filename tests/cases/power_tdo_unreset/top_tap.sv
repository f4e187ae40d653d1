// IEEE 1149.1 test access port with the memory BIST control and status registers.
module top_tap
  import hpt_pkg::*;
(
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tck_rst_n,        // trst_n synchronized into TCK
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // MEMORY BIST
  output logic                   mbist_run,
  input  logic                   mbist_done,       // synchronized into TCK
  input  logic                   mbist_accepted,   // synchronized into TCK
  input  logic [SRAM_COUNT-1:0]  mbist_fail        // stable while done is high
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam logic [31:0] IDCODE_VALUE = 32'h1485_0001;

  // Standard state codes, so Test-Logic-Reset is 4'hF
  typedef enum logic [3:0] {
    TAP_EXIT2_DR = 4'h0,
    TAP_EXIT1_DR = 4'h1,
    TAP_SHIFT_DR = 4'h2,
    TAP_PAUSE_DR = 4'h3,
    TAP_SELECT_IR = 4'h4,
    TAP_UPDATE_DR = 4'h5,
    TAP_CAPTURE_DR = 4'h6,
    TAP_SELECT_DR = 4'h7,
    TAP_EXIT2_IR = 4'h8,
    TAP_EXIT1_IR = 4'h9,
    TAP_SHIFT_IR = 4'hA,
    TAP_PAUSE_IR = 4'hB,
    TAP_IDLE = 4'hC,
    TAP_UPDATE_IR = 4'hD,
    TAP_CAPTURE_IR = 4'hE,
    TAP_RESET = 4'hF
  } tap_state_t;

  tap_state_t    tap_state;
  tap_state_t    tap_state_next;
  logic          run_blocked;
  logic [3:0]    ir_shift;
  logic [3:0]    ir;
  logic [31:0]   dr_shift;
  logic          ctrl_run;
  logic          tdo_q;
  logic          shift_out;

  // CONTROLLER
  always_comb begin
    case (tap_state)
      TAP_RESET: tap_state_next = tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: tap_state_next = tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: tap_state_next = tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: tap_state_next = tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: tap_state_next = tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: tap_state_next = tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: tap_state_next = tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: tap_state_next = tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: tap_state_next = tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: tap_state_next = tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: tap_state_next = tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: tap_state_next = tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: tap_state_next = tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: tap_state_next = tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: tap_state_next = tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      TAP_UPDATE_IR: tap_state_next = tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  end

  // The run gate is a flop of its own because a decode of the state code can glitch
  // between states. It rises in Test-Logic-Reset and falls only once the run bit has
  // cleared, so trst_n stops MBIST even while TCK is stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
      run_blocked <= 1'b1;
    end else begin
      tap_state <= tap_state_next;
      run_blocked <= (tap_state_next == TAP_RESET) || (run_blocked && ctrl_run);
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (tap_state == TAP_CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (tap_state == TAP_SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (tap_state == TAP_RESET) begin
      ir <= IR_IDCODE;
    end else if (tap_state == TAP_UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register; its length follows the instruction.
  always_ff @(posedge tck) begin
    if (tap_state == TAP_CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL: dr_shift <= {31'd0, ctrl_run};
        IR_MBIST_STATUS: dr_shift <= {mbist_done ? mbist_fail : {SRAM_COUNT{1'b0}}, mbist_accepted, mbist_done};
        default: dr_shift <= '0;
      endcase
    end else if (tap_state == TAP_SHIFT_DR) begin
      case (ir)
        IR_IDCODE,
        IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_CTRL: dr_shift[1:0] <= {tdi, dr_shift[1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST_CTRL bit 1 is reserved: it shifts through and is not stored. The run bit resets with the TAP
  // state on trst_n, so it reads zero after a reset that came while TCK was stopped.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl_run <= 1'b0;
    end else if (tap_state == TAP_RESET) begin
      ctrl_run <= 1'b0;
    end else if (tap_state == TAP_UPDATE_DR && ir == IR_MBIST_CTRL) begin
      ctrl_run <= dr_shift[0];
    end
  end

  assign mbist_run = ctrl_run && !run_blocked;

  // TDO ON THE FALLING EDGE
  always_comb begin
    case (tap_state)
      TAP_SHIFT_IR: shift_out = ir_shift[0];
      TAP_SHIFT_DR: shift_out = dr_shift[0];
      default: shift_out = 1'b0;
    endcase
  end

  always_ff @(negedge tck) begin
    if (!tck_rst_n) begin
      tdo_q <= 1'b0;
    end else begin
      tdo_q <= shift_out;
    end
  end

  assign tdo = tdo_q;

endmodule
