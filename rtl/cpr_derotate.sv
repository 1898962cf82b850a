// Derotation of one stream's delayed symbol by the selected phase.
module cpr_derotate #(
  parameter int NUM_PHASES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [1:0]  quadrant,
  input  logic [3:0]  index,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  output logic [9:0]  out_i,
  output logic [9:0]  out_q
);

  // Cosines round(1024 cos(k pi / 2N)) for k = N down to 0; the sine of k is the cosine of N - k.
  function automatic logic [10:0] cosine(input int phases, input int k);
    logic [13*11-1:0] row;
    row = '0;
    case (phases)
      6:  row[76:0]  = {11'd0, 11'd265, 11'd512, 11'd724, 11'd887, 11'd989, 11'd1024};
      7:  row[87:0]  = {11'd0, 11'd228, 11'd444, 11'd638, 11'd801, 11'd923, 11'd998, 11'd1024};
      8:  row[98:0]  = {11'd0, 11'd200, 11'd392, 11'd569, 11'd724, 11'd851, 11'd946, 11'd1004, 11'd1024};
      9:  row[109:0] = {11'd0, 11'd178, 11'd350, 11'd512, 11'd658, 11'd784, 11'd887, 11'd962, 11'd1008, 11'd1024};
      10: row[120:0] = {11'd0, 11'd160, 11'd316, 11'd465, 11'd602, 11'd724, 11'd828, 11'd912, 11'd974, 11'd1011, 11'd1024};
      11: row[131:0] = {11'd0, 11'd146, 11'd288, 11'd425, 11'd554, 11'd671, 11'd774, 11'd861, 11'd931, 11'd983, 11'd1014, 11'd1024};
      12: row[142:0] = {11'd0, 11'd134, 11'd265, 11'd392, 11'd512, 11'd623, 11'd724, 11'd812, 11'd887, 11'd946, 11'd989, 11'd1015, 11'd1024};
      default: row = '0;
    endcase
    cosine = row[11 * k +: 11];
  endfunction

  // VALID PIPELINE

  logic valid_swap;
  logic valid_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_swap <= 1'b0;
      valid_product <= 1'b0;
    end else begin
      valid_swap <= valid;
      valid_product <= valid_swap;
    end
  end

  // QUADRANT SWAP AND CONSTANTS

  logic signed [10:0] wide_i;
  logic signed [10:0] wide_q;
  logic signed [10:0] turned_i;
  logic signed [10:0] turned_q;
  logic        [10:0] cos_value;
  logic        [10:0] sin_value;

  assign wide_i = 11'($signed(in_i));
  assign wide_q = 11'($signed(in_q));

  always_comb begin
    case (quadrant)
      2'd0: begin
        turned_i = wide_i;
        turned_q = wide_q;
      end
      2'd1: begin
        turned_i = wide_q;
        turned_q = -wide_i;
      end
      2'd2: begin
        turned_i = -wide_i;
        turned_q = -wide_q;
      end
      default: begin
        turned_i = -wide_q;
        turned_q = wide_i;
      end
    endcase
  end

  always_comb begin
    cos_value = '0;
    sin_value = '0;
    for (int k = 0; k < NUM_PHASES; k++) begin
      if (index == 4'(k)) begin
        cos_value = cosine(NUM_PHASES, k);
        sin_value = cosine(NUM_PHASES, NUM_PHASES - k);
      end
    end
  end

  logic               swap_clk;
  logic signed [10:0] swap_i;
  logic signed [10:0] swap_q;
  logic        [10:0] swap_cos;
  logic        [10:0] swap_sin;

  cpr_clock_gate u_gate_swap (
    .clk(clk),
    .enable(valid),
    .test_enable(scan_en),
    .gated_clk(swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    swap_i <= turned_i;
    swap_q <= turned_q;
    swap_cos <= cos_value;
    swap_sin <= sin_value;
  end

  // PRODUCTS

  logic               product_clk;
  logic signed [21:0] i_cos;
  logic signed [21:0] q_sin;
  logic signed [21:0] q_cos;
  logic signed [21:0] i_sin;

  cpr_clock_gate u_gate_product (
    .clk(clk),
    .enable(valid_swap),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    i_cos <= 22'(swap_i * $signed({1'b0, swap_cos}));
    q_sin <= 22'(swap_q * $signed({1'b0, swap_sin}));
    q_cos <= 22'(swap_q * $signed({1'b0, swap_cos}));
    i_sin <= 22'(swap_i * $signed({1'b0, swap_sin}));
  end

  // ROUNDING AND SATURATION

  function automatic logic [9:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd511)
      saturate = 10'd511;
    else if (value < -13'sd512)
      saturate = 10'h200;
    else
      saturate = value[9:0];
  endfunction

  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic signed [12:0] rounded_i;
  logic signed [12:0] rounded_q;

  assign sum_i = 23'(i_cos) + 23'(q_sin) + 23'sd512;
  assign sum_q = 23'(q_cos) - 23'(i_sin) + 23'sd512;
  assign rounded_i = sum_i[22:10];
  assign rounded_q = sum_q[22:10];

  logic output_clk;

  cpr_clock_gate u_gate_output (
    .clk(clk),
    .enable(valid_product),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_i <= saturate(rounded_i);
    out_q <= saturate(rounded_q);
  end

endmodule
