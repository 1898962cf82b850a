// Selection of the test phase with the smallest window sum and unwrapping of the stream phase.
module cpr_select_unwrap #(
  parameter int NUM_PHASES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     valid,
  input  logic [22*NUM_PHASES-1:0] sums,
  output logic [11:0]              phase,
  output logic [3:0]               index,
  output logic [21:0]              unwrapped
);

  // VALID PIPELINE

  logic tree_valid;
  logic loop_valid;
  logic turn_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      loop_valid <= 1'b0;
      turn_valid <= 1'b0;
    end
    else begin
      tree_valid <= valid;
      loop_valid <= tree_valid;
      turn_valid <= loop_valid;
    end
  end

  // FIRST COMPARE STAGE

  // All pairs of a group are compared at once to keep one comparator on the path. A later sum
  // knocks out an earlier one only if it is strictly smaller, so only the leftmost minimum is left.
  function automatic logic [3:0] leftmost_minimum(input logic [4*22-1:0] group);
    leftmost_minimum = '1;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (group[22*j +: 22] < group[22*i +: 22])
          leftmost_minimum[i] = 1'b0;
        else
          leftmost_minimum[j] = 1'b0;
      end
    end
  endfunction

  // Unused leaves hold the largest 22-bit value, which is above every window sum, so they never win.
  logic [16*22-1:0] leaves;

  always_comb begin
    leaves = '1;
    leaves[22*NUM_PHASES-1:0] = sums;
  end

  // Group winners
  logic [3:0]  group_winner [4];
  logic [21:0] group_sum [4];
  logic [3:0]  group_index [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_winner[g] = leftmost_minimum(leaves[88*g +: 88]);
      group_sum[g] = '0;
      group_index[g] = '0;
      for (int n = 0; n < 4; n++) begin
        group_sum[g] = group_sum[g] | ({22{group_winner[g][n]}} & leaves[88*g+22*n +: 22]);
        group_index[g] = group_index[g] | ({4{group_winner[g][n]}} & 4'(4*g+n));
      end
    end
  end

  // Candidate register
  logic             tree_clk;
  logic [4*22-1:0]  candidate_sum;
  logic [3:0]       candidate_index [4];

  cpr_clock_gate u_gate_tree (
    .clk(clk),
    .enable(valid),
    .test_enable(scan_en),
    .gated_clk(tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    for (int g = 0; g < 4; g++) begin
      candidate_sum[22*g +: 22] <= group_sum[g];
      candidate_index[g] <= group_index[g];
    end
  end

  // SECOND COMPARE STAGE

  logic [3:0] candidate_winner;
  logic [3:0] best_index;
  logic [3:0] selected;

  always_comb begin
    candidate_winner = leftmost_minimum(candidate_sum);
    best_index = '0;
    for (int g = 0; g < 4; g++)
      best_index = best_index | ({4{candidate_winner[g]}} & candidate_index[g]);
  end

  // Selected index register
  always_ff @(posedge clk) begin
    selected <= best_index;
  end

  // UNWRAP LOOP

  // Test phases, round(1024 k / N)
  logic [9:0] test_phase [16];

  for (genvar k = 0; k < 16; k++) begin : g_test_phase
    if (k < NUM_PHASES) begin : g_phase
      assign test_phase[k] = 10'((2048 * k + NUM_PHASES) / (2 * NUM_PHASES));
    end
    else begin : g_pad
      assign test_phase[k] = '0;
    end
  end

  // Nearest quadrant
  logic [1:0]         quadrant;
  logic [9:0]         a;
  logic signed [10:0] delta;
  logic               step_down;
  logic               step_up;
  logic [1:0]         quadrant_next;

  assign quadrant = phase[11:10];
  assign a = test_phase[selected];
  assign delta = $signed({1'b0, a}) - $signed({1'b0, phase[9:0]});
  assign step_down = delta > 11'sd512;
  assign step_up = delta < -11'sd512;

  always_comb begin
    quadrant_next = quadrant;
    if (step_down)
      quadrant_next = quadrant - 2'd1;
    else if (step_up)
      quadrant_next = quadrant + 2'd1;
  end

  // Loop register
  logic loop_clk;
  logic turn_up;
  logic turn_down;

  cpr_clock_gate u_gate_loop (
    .clk(clk),
    .enable(loop_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    index <= selected;
    turn_up <= step_up && quadrant == 2'd3;
    turn_down <= step_down && quadrant == 2'd0;
    if (!rst_n)
      phase <= '0;
    else
      phase <= {quadrant_next, a};
  end

  // TURN COUNT

  logic        turn_clk;
  logic [9:0]  turns;
  logic [11:0] phase_delayed;

  cpr_clock_gate u_gate_turn (
    .clk(clk),
    .enable(turn_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    phase_delayed <= phase;
    if (!rst_n)
      turns <= '0;
    else if (turn_up)
      turns <= turns + 10'd1;
    else if (turn_down)
      turns <= turns - 10'd1;
  end

  assign unwrapped = {turns, phase_delayed};

endmodule
