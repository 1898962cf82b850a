// Minimum of the window sums, quadrant unwrap and turn count of one stream.
module cpr_select_unwrap #(
  parameter int NUM_PHASES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       valid,
  input  logic [22*NUM_PHASES-1:0]   sums,
  output logic [11:0]                phase,
  output logic [3:0]                 index,
  output logic [21:0]                unwrapped
);

  localparam int GROUPS = (NUM_PHASES + 3) / 4;
  localparam logic [21:0] EMPTY = '1;  // above any sum, 63 * 65535 < 2^22 - 1

  // Phase of each test, round(1024 k / N).
  function automatic logic [9:0] test_phase(input int phases, input int k);
    logic [12*10-1:0] row;
    row = '0;
    case (phases)
      6:  row[59:0]  = {10'd853, 10'd683, 10'd512, 10'd341, 10'd171, 10'd0};
      7:  row[69:0]  = {10'd878, 10'd731, 10'd585, 10'd439, 10'd293, 10'd146, 10'd0};
      8:  row[79:0]  = {10'd896, 10'd768, 10'd640, 10'd512, 10'd384, 10'd256, 10'd128, 10'd0};
      9:  row[89:0]  = {10'd910, 10'd796, 10'd683, 10'd569, 10'd455, 10'd341, 10'd228, 10'd114, 10'd0};
      10: row[99:0]  = {10'd922, 10'd819, 10'd717, 10'd614, 10'd512, 10'd410, 10'd307, 10'd205, 10'd102, 10'd0};
      11: row[109:0] = {10'd931, 10'd838, 10'd745, 10'd652, 10'd559, 10'd465, 10'd372, 10'd279, 10'd186, 10'd93, 10'd0};
      12: row[119:0] = {10'd939, 10'd853, 10'd768, 10'd683, 10'd597, 10'd512, 10'd427, 10'd341, 10'd256, 10'd171, 10'd85, 10'd0};
      default: row = '0;
    endcase
    test_phase = row[10 * k +: 10];
  endfunction

  // VALID PIPELINE

  logic valid_group;
  logic valid_select;
  logic valid_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_group <= 1'b0;
      valid_select <= 1'b0;
      valid_phase <= 1'b0;
    end else begin
      valid_group <= valid;
      valid_select <= valid_group;
      valid_phase <= valid_select;
    end
  end

  // FIRST TREE STAGE

  // Each group of four is reduced by a two-level tree. The left operand wins on equal sums, so
  // the smallest index among equal minima is kept.
  logic [21:0] leaf_sum [4*GROUPS];
  logic [21:0] group_sum [GROUPS];
  logic [3:0]  group_index [GROUPS];

  always_comb begin
    for (int k = 0; k < 4 * GROUPS; k++)
      leaf_sum[k] = k < NUM_PHASES ? sums[22*k +: 22] : EMPTY;
  end

  logic group_clk;

  cpr_clock_gate u_gate_group (
    .clk(clk),
    .enable(valid),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        low_pick;
    logic        high_pick;
    logic [21:0] low_sum;
    logic [21:0] high_sum;
    logic        final_pick;

    assign low_pick = leaf_sum[4*g+1] < leaf_sum[4*g];
    assign high_pick = leaf_sum[4*g+3] < leaf_sum[4*g+2];
    assign low_sum = low_pick ? leaf_sum[4*g+1] : leaf_sum[4*g];
    assign high_sum = high_pick ? leaf_sum[4*g+3] : leaf_sum[4*g+2];
    assign final_pick = high_sum < low_sum;

    always_ff @(posedge group_clk) begin
      group_sum[g] <= final_pick ? high_sum : low_sum;
      group_index[g] <= final_pick ? 4'(4*g + 2 + int'(high_pick)) : 4'(4*g + int'(low_pick));
    end
  end

  // SECOND TREE STAGE

  logic [21:0] pair_sum;
  logic [3:0]  pair_index;
  logic [3:0]  best_index;
  logic [9:0]  best_phase;

  always_comb begin
    pair_sum = group_sum[0];
    pair_index = group_index[0];
    if (GROUPS > 1 && group_sum[GROUPS > 1 ? 1 : 0] < group_sum[0]) begin
      pair_sum = group_sum[GROUPS > 1 ? 1 : 0];
      pair_index = group_index[GROUPS > 1 ? 1 : 0];
    end
    best_index = pair_index;
    if (GROUPS > 2 && group_sum[GROUPS > 2 ? 2 : 0] < pair_sum)
      best_index = group_index[GROUPS > 2 ? 2 : 0];
  end

  assign best_phase = test_phase(NUM_PHASES, int'(best_index));

  logic       select_clk;
  logic [3:0] selected_index;
  logic [9:0] selected_phase;

  cpr_clock_gate u_gate_select (
    .clk(clk),
    .enable(valid_group),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected_index <= best_index;
    selected_phase <= best_phase;
  end

  // UNWRAP LOOP

  // One cycle per symbol: the remainder of the new phase is the selected test phase, and the
  // quadrant steps by one when that is more than half a quarter turn away. Exactly half a
  // quarter turn keeps the quadrant.
  logic signed [10:0] delta;
  logic [1:0]         quadrant;
  logic               carry;
  logic               borrow;
  logic               phase_clk;

  assign delta = $signed({1'b0, selected_phase}) - $signed({1'b0, phase[9:0]});

  always_comb begin
    quadrant = phase[11:10];
    if (delta > 11'sd512)
      quadrant = phase[11:10] - 2'd1;
    else if (delta < -11'sd512)
      quadrant = phase[11:10] + 2'd1;
  end

  assign carry = phase[11:10] == 2'd3 && quadrant == 2'd0;
  assign borrow = phase[11:10] == 2'd0 && quadrant == 2'd3;

  cpr_clock_gate u_gate_phase (
    .clk(clk),
    .enable(valid_select | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  logic phase_carry;
  logic phase_borrow;

  always_ff @(posedge phase_clk) begin
    if (!rst_n) begin
      phase <= '0;
      index <= '0;
      phase_carry <= 1'b0;
      phase_borrow <= 1'b0;
    end else begin
      phase <= {quadrant, selected_phase};
      index <= selected_index;
      phase_carry <= carry;
      phase_borrow <= borrow;
    end
  end

  // TURN COUNT

  logic       turn_clk;
  logic [9:0] turns;
  logic [11:0] phase_delayed;

  cpr_clock_gate u_gate_turn (
    .clk(clk),
    .enable(valid_phase | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    if (!rst_n) begin
      turns <= '0;
      phase_delayed <= '0;
    end else begin
      turns <= turns + 10'(phase_carry) - 10'(phase_borrow);
      phase_delayed <= phase;
    end
  end

  assign unwrapped = {turns, phase_delayed};

endmodule
