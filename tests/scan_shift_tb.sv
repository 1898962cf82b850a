`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 4096;
  localparam realtime PERIOD = 10.0;              // 100 MHz shift clock

  logic        clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [79:0] dm_data;
  logic        dm_type;
  logic        dm_valid;
  logic [47:0] fe_phase;
  logic        fe_valid;

  cpr dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .eq_data  (80'd0),
    .eq_type  (1'b0),
    .eq_valid (1'b0),
    .dm_data  (dm_data),
    .dm_type  (dm_type),
    .dm_valid (dm_valid),
    .fe_phase (fe_phase),
    .fe_valid (fe_valid),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic [15:0] pattern [MAX_CYCLES];
  string       pattern_file;
  string       result_file;
  int          cycles;
  int          result;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("results=%s", result_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: needs +patterns, +results and +cycles up to %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    result = $fopen(result_file, "w");

    // Drive at the falling edge, sample just before the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD / 2 - 0.1);
      $fdisplay(result, "%b", scan_out);
      #0.1 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    $fdisplay(result, "end");
    $fclose(result);
    $finish;
  end

endmodule
