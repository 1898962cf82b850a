// Sliding-window sums of the distances of every test phase, with the distance history.
module cpr_window_sum #(
  parameter int NUM_PHASES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     read_valid,
  input  logic [5:0]               read_address,
  input  logic                     load_valid,
  input  logic                     valid,
  input  logic [5:0]               write_address,
  input  logic                     restart,
  input  logic [16*NUM_PHASES-1:0] distance,
  output logic [22*NUM_PHASES-1:0] sums
);

  localparam int MEMORIES = (NUM_PHASES + 3) / 4;

  // HISTORY MEMORIES

  logic [64*MEMORIES-1:0] history_write;

  // The last memory is only partly used when NUM_PHASES is not a multiple of 4.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64*MEMORIES-1:0] history_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write data, phase k at bits 16k
  always_comb begin
    history_write = '0;
    history_write[16*NUM_PHASES-1:0] = distance;
  end

  for (genvar b = 0; b < MEMORIES; b++) begin : g_history
    cpr_sram_64x64 u_history (
      .clk(clk),
      .read_enable(read_valid),
      .read_address(read_address),
      .read_data(history_read[64*b +: 64]),
      .write_enable(valid),
      .write_address(write_address),
      .write_data(history_write[64*b +: 64])
    );
  end

  // OLD DISTANCES
  // The history is read one cycle ahead and its data registered here, so that the 240 ps read
  // of the macro does not sit in front of the 22-bit sum. The register loads with every symbol
  // and holds zero where the symbol subtracts nothing, so the sum needs no select of its own.
  logic                     old_valid;
  logic                     old_clk;
  logic [16*NUM_PHASES-1:0] old_distance;

  always_ff @(posedge clk) begin
    if (!rst_n)
      old_valid <= 1'b0;
    else
      old_valid <= read_valid;
  end

  cpr_clock_gate u_gate_old (
    .clk(clk),
    .enable(load_valid),
    .test_enable(scan_en),
    .gated_clk(old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_distance <= old_valid ? history_read[16*NUM_PHASES-1:0] : '0;
  end

  // RESTART AFTER RESET

  // The first symbol after a reset starts the sums from zero, so the sum registers need no reset.
  logic restart_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      restart_pending <= 1'b1;
    else if (valid)
      restart_pending <= 1'b0;
  end

  // WINDOW SUMS

  logic clear;
  logic sums_clk;

  assign clear = restart || restart_pending;

  cpr_clock_gate u_gate_sums (
    .clk(clk),
    .enable(valid),
    .test_enable(scan_en),
    .gated_clk(sums_clk)
  );

  // The clear selects the finished sum, so that the restart flag, which drives every sum bit of
  // the block through a buffer tree, does not sit in front of the adder.
  logic [22*NUM_PHASES-1:0] steps;

  always_comb begin
    for (int k = 0; k < NUM_PHASES; k++) begin
      steps[22*k +: 22] = 22'(distance[16*k +: 16]) - 22'(old_distance[16*k +: 16]);
    end
  end

  always_ff @(posedge sums_clk) begin
    for (int k = 0; k < NUM_PHASES; k++) begin
      sums[22*k +: 22] <= clear ? steps[22*k +: 22] : sums[22*k +: 22] + steps[22*k +: 22];
    end
  end

endmodule
