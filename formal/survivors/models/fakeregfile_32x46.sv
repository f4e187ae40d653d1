// Two-port register file whose read data is free, for the miters.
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

  // Any word on every read, paired across the two copies by the miter
  logic [63:0] free_value;
  logic [45:0] read_word;

  free_word u_free (
    .value (free_value)
  );

  assign read_word = free_value[45:0];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

endmodule
