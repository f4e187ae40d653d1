// Behavioural model of the two-port fakeregfile_32x46 register file.
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] mem [32];

  // STUCK CELL
  // For MBIST tests. A memory that a bench lists by instance path in hpt_tb_pkg::stuck_cell reads one
  // cell as the listed value from the next stuck_cells_changed, and counts itself in stuck_cells_held.
  localparam logic [4:0] STUCK_WORD = 5'd19;
  localparam int STUCK_BIT = 33;

  string path;
  bit    stuck = 1'b0;
  logic  stuck_value;

  initial begin
    path = $sformatf("%m");
  end

  always @(hpt_tb_pkg::stuck_cells_changed) begin
    stuck = 1'b0;
    foreach (hpt_tb_pkg::stuck_cell[listed]) begin
      if (hpt_tb_pkg::names_memory(path, listed)) begin
        stuck = 1'b1;
        stuck_value = hpt_tb_pkg::stuck_cell[listed];
      end
    end
    if (stuck) begin
      hpt_tb_pkg::stuck_cells_held++;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written in the same cycle returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (stuck && raddr_in == STUCK_WORD) begin
        rdata_out[STUCK_BIT] <= stuck_value;
      end
    end
  end

endmodule
