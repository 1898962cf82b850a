// Behavioural model of the 64x64 register-file macro with the pins of its library view.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The macro has no write-through, so a read of the word written at the same edge returns X
  // on the written bits. This assumes that both clocks are driven by one clock.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
