// Blind phase search carrier recovery for four symbol streams.
module cpr #(
  parameter int NUM_PHASES = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [79:0] eq_data,
  input  logic        eq_type,
  input  logic        eq_valid,

  output logic [79:0] dm_data,
  output logic        dm_type,
  output logic        dm_valid,

  output logic [47:0] fe_phase,
  output logic        fe_valid,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,                    // chains are stitched in the layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // WEST BUS
  logic        unit_rst_n;
  logic        symbol_valid;
  logic [79:0] symbol_data;
  logic [5:0]  symbol_number;

  logic        control_valid;
  logic [3:0]  control_modulation;
  logic        control_restart;
  logic        control_subtract;
  logic [5:0]  control_write_address;
  logic [5:0]  control_read_address;
  logic [5:0]  control_delay_address;
  logic        control_deliver;
  logic        control_boundary;
  logic        control_commit;

  logic        packet_valid;
  logic [49:0] packet_status;
  logic        packet_coefficient_write;
  logic [3:0]  packet_coefficient_index;
  logic [11:0] packet_coefficient_value;

  cpr_input_stage u_input_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .eq_data(eq_data),
    .eq_type(eq_type),
    .eq_valid(eq_valid),
    .unit_rst_n(unit_rst_n),
    .symbol_valid(symbol_valid),
    .symbol_data(symbol_data),
    .symbol_number(symbol_number),
    .control_valid(control_valid),
    .control_modulation(control_modulation),
    .control_restart(control_restart),
    .control_subtract(control_subtract),
    .control_write_address(control_write_address),
    .control_read_address(control_read_address),
    .control_delay_address(control_delay_address),
    .control_deliver(control_deliver),
    .control_boundary(control_boundary),
    .control_commit(control_commit),
    .packet_valid(packet_valid),
    .packet_status(packet_status),
    .packet_coefficient_write(packet_coefficient_write),
    .packet_coefficient_index(packet_coefficient_index),
    .packet_coefficient_value(packet_coefficient_value)
  );

  // SLOT FLAGS
  // Bit k of each pipe is the flag in cycle t+k.
  logic [5:3]  valid_pipe;
  logic [11:3] deliver_pipe;
  logic [9:3]  boundary_pipe;
  logic [9:3]  commit_pipe;
  logic [11:3] packet_pipe;
  logic [9:3]  coefficient_write_pipe;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      valid_pipe <= '0;
      deliver_pipe <= '0;
      boundary_pipe <= '0;
      commit_pipe <= '0;
      packet_pipe <= '0;
      coefficient_write_pipe <= '0;
    end
    else begin
      valid_pipe <= {valid_pipe[4:3], control_valid};
      deliver_pipe <= {deliver_pipe[10:3], control_deliver};
      boundary_pipe <= {boundary_pipe[8:3], control_boundary};
      commit_pipe <= {commit_pipe[8:3], control_commit};
      packet_pipe <= {packet_pipe[10:3], packet_valid};
      coefficient_write_pipe <= {coefficient_write_pipe[8:3], packet_coefficient_write};
    end
  end

  // WINDOW CONTROL
  logic       restart_t3;
  logic [5:0] write_address_t3;
  logic [5:0] delay_address_t3;
  logic       window_clk_t3;

  cpr_clock_gate u_window_gate_t3 (
    .clk(clk),
    .enable(control_valid),
    .test_enable(scan_en),
    .gated_clk(window_clk_t3)
  );

  always_ff @(posedge window_clk_t3) begin
    restart_t3 <= control_restart;
    write_address_t3 <= control_write_address;
    delay_address_t3 <= control_delay_address;
  end

  logic       restart_t4;
  logic [5:0] write_address_t4;
  logic [5:0] delay_address_t4;
  logic       window_clk_t4;

  cpr_clock_gate u_window_gate_t4 (
    .clk(clk),
    .enable(valid_pipe[3]),
    .test_enable(scan_en),
    .gated_clk(window_clk_t4)
  );

  always_ff @(posedge window_clk_t4) begin
    restart_t4 <= restart_t3;
    write_address_t4 <= write_address_t3;
    delay_address_t4 <= delay_address_t3;
  end

  // DELAY-LINE READ ADDRESS
  logic [5:0] delay_address_t5;
  logic [5:0] delay_address_t6;
  logic [5:0] delay_address_t7;

  always_ff @(posedge clk) begin
    delay_address_t5 <= delay_address_t4;
    delay_address_t6 <= delay_address_t5;
    delay_address_t7 <= delay_address_t6;
  end

  // PACKET SLOT
  // Shift the whole packet pipe while any packet is in flight. Packets are rare, and one gate
  // for the pipe is cheaper than one per stage.
  logic [49:0] status_pipe [3:11];
  logic [15:0] coefficient_pipe [3:9];            // {row, column, value}
  logic        status_clk;
  logic        coefficient_clk;

  cpr_clock_gate u_status_gate (
    .clk(clk),
    .enable(packet_valid | (|packet_pipe[10:3])),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_pipe[3] <= packet_status;
    for (int k = 4; k <= 11; k++) begin
      status_pipe[k] <= status_pipe[k-1];
    end
  end

  cpr_clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(packet_coefficient_write | (|coefficient_write_pipe[8:3])),
    .test_enable(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient_pipe[3] <= {packet_coefficient_index, packet_coefficient_value};
    for (int k = 4; k <= 9; k++) begin
      coefficient_pipe[k] <= coefficient_pipe[k-1];
    end
  end

  // SYMBOL DELAY LINE
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] delay_data_01;
  logic [63:0] delay_data_23;
  // verilator lint_on UNUSEDSIGNAL
  logic [79:0] delayed_word;                      // cycle t+8

  cpr_sram_64x64 u_delay_01 (
    .clk(clk),
    .read_enable(deliver_pipe[7]),
    .read_address(delay_address_t7),
    .read_data(delay_data_01),
    .write_enable(symbol_valid),
    .write_address(symbol_number),
    .write_data({24'd0, symbol_data[39:0]})
  );

  cpr_sram_64x64 u_delay_23 (
    .clk(clk),
    .read_enable(deliver_pipe[7]),
    .read_address(delay_address_t7),
    .read_data(delay_data_23),
    .write_enable(symbol_valid),
    .write_address(symbol_number),
    .write_data({24'd0, symbol_data[79:40]})
  );

  assign delayed_word = {delay_data_23[39:0], delay_data_01[39:0]};

  // STREAMS
  wire [87:0] unwrapped;                          // cycle t+9
  wire [79:0] derotated;                          // cycle t+11

  for (genvar s = 0; s < 4; s++) begin : g_stream
    wire  [16*NUM_PHASES-1:0] distance;
    logic [22*NUM_PHASES-1:0] sums;
    // verilator lint_off UNUSEDSIGNAL
    logic [11:0]              phase;
    // verilator lint_on UNUSEDSIGNAL
    logic [3:0]               index;

    for (genvar k = 0; k < NUM_PHASES; k++) begin : g_lane
      cpr_phase_lane #(
        .NUM_PHASES(NUM_PHASES),
        .PHASE(k)
      ) u_lane (
        .clk(clk),
        .rst_n(unit_rst_n),
        .scan_en(scan_en),
        .in_valid(symbol_valid),
        .in_i(symbol_data[20*s +: 10]),
        .in_q(symbol_data[20*s+10 +: 10]),
        .qam(control_modulation[s]),
        .distance(distance[16*k +: 16])
      );
    end

    cpr_window_sum #(
      .NUM_PHASES(NUM_PHASES)
    ) u_window_sum (
      .clk(clk),
      .rst_n(unit_rst_n),
      .scan_en(scan_en),
      .read_valid(control_valid & control_subtract),
      .read_address(control_read_address),
      .load_valid(valid_pipe[3]),
      .valid(valid_pipe[4]),
      .write_address(write_address_t4),
      .restart(restart_t4),
      .distance(distance),
      .sums(sums)
    );

    cpr_select_unwrap #(
      .NUM_PHASES(NUM_PHASES)
    ) u_select_unwrap (
      .clk(clk),
      .rst_n(unit_rst_n),
      .scan_en(scan_en),
      .valid(valid_pipe[5]),
      .sums(sums),
      .phase(phase),
      .index(index),
      .unwrapped(unwrapped[22*s +: 22])
    );

    cpr_derotate #(
      .NUM_PHASES(NUM_PHASES)
    ) u_derotate (
      .clk(clk),
      .rst_n(unit_rst_n),
      .scan_en(scan_en),
      .valid(deliver_pipe[8]),
      .quadrant(phase[11:10]),
      .index(index),
      .in_i(delayed_word[20*s +: 10]),
      .in_q(delayed_word[20*s+10 +: 10]),
      .out_i(derotated[20*s +: 10]),
      .out_q(derotated[20*s+10 +: 10])
    );
  end

  // FRONT-END CORRECTIONS
  cpr_ls_mapper u_ls_mapper (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .boundary(boundary_pipe[9]),
    .commit(commit_pipe[9]),
    .unwrapped(unwrapped),
    .coefficient_write(coefficient_write_pipe[9]),
    .coefficient_index(coefficient_pipe[9][15:12]),
    .coefficient_value(coefficient_pipe[9][11:0]),
    .fe_phase(fe_phase),
    .fe_valid(fe_valid)
  );

  // EAST BUS
  cpr_output_stage u_output_stage (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .symbol_valid(deliver_pipe[11]),
    .symbol_data(derotated),
    .status_valid(packet_pipe[11]),
    .status_word(status_pipe[11]),
    .dm_data(dm_data),
    .dm_type(dm_type),
    .dm_valid(dm_valid)
  );

endmodule
