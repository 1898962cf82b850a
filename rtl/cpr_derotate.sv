// Derotation of the delayed symbol by the selected quadrant and test phase.
module cpr_derotate #(
  parameter int NUM_PHASES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       valid,
  input  logic [1:0] quadrant,
  input  logic [3:0] index,
  input  logic [9:0] in_i,
  input  logic [9:0] in_q,
  output logic [9:0] out_i,
  output logic [9:0] out_q
);

  // TEST PHASE CONSTANTS

  // Cosines from k = N down to k = 0
  function automatic int cosine(input int phases, input int k);
    logic [13*11-1:0] row;
    row = '0;
    case (phases)
      6:  row[76:0] = {11'd0, 11'd265, 11'd512, 11'd724, 11'd887, 11'd989, 11'd1024};
      7:  row[87:0] = {11'd0, 11'd228, 11'd444, 11'd638, 11'd801, 11'd923, 11'd998, 11'd1024};
      8:  row[98:0] = {11'd0, 11'd200, 11'd392, 11'd569, 11'd724, 11'd851, 11'd946, 11'd1004, 11'd1024};
      9:  row[109:0] = {11'd0, 11'd178, 11'd350, 11'd512, 11'd658, 11'd784, 11'd887, 11'd962, 11'd1008, 11'd1024};
      10: row[120:0] = {11'd0, 11'd160, 11'd316, 11'd465, 11'd602, 11'd724, 11'd828, 11'd912, 11'd974, 11'd1011, 11'd1024};
      11: row[131:0] = {11'd0, 11'd146, 11'd288, 11'd425, 11'd554, 11'd671, 11'd774, 11'd861, 11'd931, 11'd983, 11'd1014, 11'd1024};
      12: row[142:0] = {11'd0, 11'd134, 11'd265, 11'd392, 11'd512, 11'd623, 11'd724, 11'd812, 11'd887, 11'd946, 11'd989, 11'd1015, 11'd1024};
    endcase
    cosine = int'(row[11 * k +: 11]);
  endfunction

  // Tables by test phase
  logic [10:0] cosine_table [16];
  logic [10:0] sine_table [16];
  logic [12:0] cosine_triple_table [16];
  logic [12:0] sine_triple_table [16];

  for (genvar k = 0; k < 16; k++) begin : g_table
    if (k < NUM_PHASES) begin : g_phase
      assign cosine_table[k] = 11'(cosine(NUM_PHASES, k));
      assign sine_table[k] = 11'(cosine(NUM_PHASES, NUM_PHASES - k));
      assign cosine_triple_table[k] = 13'(3 * cosine(NUM_PHASES, k));
      assign sine_triple_table[k] = 13'(3 * cosine(NUM_PHASES, NUM_PHASES - k));
    end
    else begin : g_pad
      assign cosine_table[k] = '0;
      assign sine_table[k] = '0;
      assign cosine_triple_table[k] = '0;
      assign sine_triple_table[k] = '0;
    end
  end

  // VALID PIPELINE

  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end
    else begin
      product_valid <= valid;
      sum_valid <= product_valid;
    end
  end

  // QUADRANT TURN AND TABLE LOOKUP

  logic signed [10:0] i_wide;
  logic signed [10:0] q_wide;
  logic signed [10:0] i_turned_next;
  logic signed [10:0] q_turned_next;

  assign i_wide = 11'($signed(in_i));
  assign q_wide = 11'($signed(in_q));

  // Turn by -q quarter turns
  always_comb begin
    case (quadrant)
      2'd0: begin
        i_turned_next = i_wide;
        q_turned_next = q_wide;
      end
      2'd1: begin
        i_turned_next = q_wide;
        q_turned_next = -i_wide;
      end
      2'd2: begin
        i_turned_next = -i_wide;
        q_turned_next = -q_wide;
      end
      default: begin
        i_turned_next = -q_wide;
        q_turned_next = i_wide;
      end
    endcase
  end

  // Turned symbol and constants
  logic               turn_clk;
  logic signed [10:0] i_turned;
  logic signed [10:0] q_turned;
  logic        [10:0] c;
  logic        [10:0] s;
  logic        [12:0] c_triple;
  logic        [12:0] s_triple;

  cpr_clock_gate u_gate_turn (
    .clk(clk),
    .enable(valid),
    .test_enable(scan_en),
    .gated_clk(turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    i_turned <= i_turned_next;
    q_turned <= q_turned_next;
    c <= cosine_table[index];
    s <= sine_table[index];
    c_triple <= cosine_triple_table[index];
    s_triple <= sine_triple_table[index];
  end

  // PRODUCTS

  // Radix-4 product of a turned coordinate and a constant m, with 3m taken from the table. The
  // coordinate is taken in offset binary (u = v + 1024), so each digit selects 0, m, 2m or 3m and
  // one row of -1024 m removes the offset.
  function automatic logic [20:0] product(input logic [10:0] value, input logic [10:0] m, input logic [12:0] m_triple);
    logic [11:0] u;
    logic [12:0] row;
    logic [21:0] sum;
    u = {1'b0, ~value[10], value[9:0]};
    sum = -(22'(m) << 10);
    for (int j = 0; j < 6; j++) begin
      case (u[2*j +: 2])
        2'd0:    row = '0;
        2'd1:    row = 13'(m);
        2'd2:    row = 13'(m) << 1;
        default: row = m_triple;
      endcase
      sum = sum + (22'(row) << (2 * j));
    end
    product = 21'(sum);
  endfunction

  logic               product_clk;
  logic signed [20:0] i_cos;
  logic signed [20:0] q_sin;
  logic signed [20:0] q_cos;
  logic signed [20:0] i_sin;

  cpr_clock_gate u_gate_product (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    i_cos <= product(i_turned, c, c_triple);
    q_sin <= product(q_turned, s, s_triple);
    q_cos <= product(q_turned, c, c_triple);
    i_sin <= product(i_turned, s, s_triple);
  end

  // SUMS AND SATURATION

  // Limit to 10 bits
  function automatic logic [9:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd511)
      saturate = 10'h1ff;
    else if (value < -22'sd512)
      saturate = 10'h200;
    else
      saturate = value[9:0];
  endfunction

  // Rounded sums
  logic signed [21:0] i_sum;
  logic signed [21:0] q_sum;

  assign i_sum = (22'(i_cos) + 22'(q_sin) + 22'sd512) >>> 10;
  assign q_sum = (22'(q_cos) - 22'(i_sin) + 22'sd512) >>> 10;

  // Output register
  logic sum_clk;

  cpr_clock_gate u_gate_sum (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    out_i <= saturate(i_sum);
    out_q <= saturate(q_sum);
  end

endmodule
