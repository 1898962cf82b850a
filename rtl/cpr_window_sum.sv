// Sliding-window distance sums of one stream, with the distance history in SRAM.
module cpr_window_sum #(
  parameter int NUM_PHASES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       read_valid,
  input  logic [5:0]                 read_address,
  input  logic                       valid,
  input  logic [5:0]                 write_address,
  input  logic                       restart,
  input  logic                       subtract,
  input  logic [16*NUM_PHASES-1:0]   distance,
  output logic [22*NUM_PHASES-1:0]   sums
);

  localparam int BANKS = (NUM_PHASES + 3) / 4;

  // HISTORY MEMORIES

  logic [64*BANKS-1:0] history_write_data;
  logic [64*BANKS-1:0] history_read_data;

  always_comb begin
    history_write_data = '0;
    history_write_data[16*NUM_PHASES-1:0] = distance;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_history
    cpr_sram_64x64 u_history (
      .clk(clk),
      .read_enable(read_valid),
      .read_address(read_address),
      .read_data(history_read_data[64*b +: 64]),
      .write_enable(valid),
      .write_address(write_address),
      .write_data(history_write_data[64*b +: 64])
    );
  end

  // RUNNING SUMS

  // The sums are reset as well as restarted, so a first symbol after reset finds them clear
  // whichever way the restart is tagged.
  logic sum_clk;

  cpr_clock_gate u_gate_sum (
    .clk(clk),
    .enable(valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  for (genvar k = 0; k < NUM_PHASES; k++) begin : g_sum
    logic [21:0] kept;
    logic [21:0] old;
    logic [21:0] next;

    assign kept = restart ? 22'd0 : sums[22*k +: 22];
    assign old = subtract ? 22'(history_read_data[16*k +: 16]) : 22'd0;
    assign next = kept + 22'(distance[16*k +: 16]) - old;

    always_ff @(posedge sum_clk) begin
      if (!rst_n)
        sums[22*k +: 22] <= '0;
      else
        sums[22*k +: 22] <= next;
    end
  end

endmodule
