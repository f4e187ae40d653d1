// Behavioural model of the single-port fakeram7_256x32 memory.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] mem [256];

  // STUCK CELL
  // For MBIST tests. A memory that a bench lists by instance path in hpt_tb_pkg::stuck_cell reads one
  // cell as the listed value from the next stuck_cells_changed, and counts itself in stuck_cells_held.
  localparam logic [7:0] STUCK_WORD = 8'd60;
  localparam int STUCK_BIT = 19;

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

  // Read data is undefined after an edge without chip enable, as in the kit's model
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && addr_in == STUCK_WORD) begin
        rd_out[STUCK_BIT] <= stuck_value;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
