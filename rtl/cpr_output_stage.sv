// East bus register for symbol slots and status answers.
module cpr_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        symbol_valid,               // cycle t+11
  input  logic [79:0] symbol_data,
  input  logic        status_valid,
  input  logic [49:0] status_word,

  output logic [79:0] dm_data,
  output logic        dm_type,
  output logic        dm_valid
);

  // SLOT FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
      dm_type <= 1'b0;
    end
    else begin
      dm_valid <= symbol_valid | status_valid;
      dm_type <= status_valid;
    end
  end

  // SLOT DATA
  // The gate also opens in the cycle after a full slot so that the bus returns to zero. An empty
  // slot always holds zero, so no other cycle needs the clock.
  logic data_clk;

  cpr_clock_gate u_data_gate (
    .clk(clk),
    .enable(symbol_valid | status_valid | dm_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      dm_data <= '0;
    end
    else if (symbol_valid) begin
      dm_data <= symbol_data;
    end
    else if (status_valid) begin
      dm_data <= {30'd0, status_word};
    end
    else begin
      dm_data <= '0;
    end
  end

endmodule
