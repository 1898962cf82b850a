// One test phase of the phase search, from the symbol to its squared distance.
module cpr_phase_lane #(
  parameter int NUM_PHASES = 8,
  parameter int PHASE      = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic        qam,
  output logic [15:0] distance
);

  // TEST PHASE CONSTANTS

  // Cosines from k = N down to k = 0
  function automatic int cosine(input int phases, input int k);
    logic [13*11-1:0] row;
    row = '0;
    case (phases)
      6:       row[76:0] = {11'd0, 11'd265, 11'd512, 11'd724, 11'd887, 11'd989, 11'd1024};
      7:       row[87:0] = {11'd0, 11'd228, 11'd444, 11'd638, 11'd801, 11'd923, 11'd998, 11'd1024};
      8:       row[98:0] = {11'd0, 11'd200, 11'd392, 11'd569, 11'd724, 11'd851, 11'd946, 11'd1004, 11'd1024};
      9:       row[109:0] = {11'd0, 11'd178, 11'd350, 11'd512, 11'd658, 11'd784, 11'd887, 11'd962, 11'd1008, 11'd1024};
      10:      row[120:0] = {11'd0, 11'd160, 11'd316, 11'd465, 11'd602, 11'd724, 11'd828, 11'd912, 11'd974, 11'd1011, 11'd1024};
      11:      row[131:0] = {11'd0, 11'd146, 11'd288, 11'd425, 11'd554, 11'd671, 11'd774, 11'd861, 11'd931, 11'd983, 11'd1014, 11'd1024};
      12:      row[142:0] = {11'd0, 11'd134, 11'd265, 11'd392, 11'd512, 11'd623, 11'd724, 11'd812, 11'd887, 11'd946, 11'd989, 11'd1015, 11'd1024};
    endcase
    cosine = int'(row[11 * k +: 11]);
  endfunction

  localparam int C = cosine(NUM_PHASES, PHASE);
  localparam int S = cosine(NUM_PHASES, NUM_PHASES - PHASE);

  // Canonical signed digits
  function automatic int digit(input int value, input int position);
    int rest;
    rest = value;
    digit = 0;
    for (int p = 0; p <= position; p++) begin
      digit = rest % 2 == 0 ? 0 : 2 - rest % 4;
      rest = (rest - digit) / 2;
    end
  endfunction

  // Constant terms of the rotation sums
  function automatic int offset(input int value, input int sign);
    offset = 0;
    for (int p = 0; p < 12; p++) begin
      offset = offset - sign * digit(value, p) * (512 << p);
      if (sign * digit(value, p) < 0)
        offset = offset - (1023 << p);
    end
  endfunction

  localparam logic [20:0] X_OFFSET = 21'(256 + offset(C, 1) + offset(S, 1));
  localparam logic [20:0] Y_OFFSET = 21'(256 + offset(C, 1) + offset(S, -1));

  // VALID PIPELINE

  logic rotation_valid;
  logic error_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_valid <= 1'b0;
      error_valid <= 1'b0;
    end
    else begin
      rotation_valid <= in_valid;
      error_valid <= rotation_valid;
    end
  end

  // ROTATION

  // The symbol is taken in offset binary (u = v + 512), so every partial product is a positive
  // shifted copy of u or ~u and no row needs sign extension.
  logic [9:0] u_i;
  logic [9:0] u_q;
  logic [9:0] u_i_complement;
  logic [9:0] u_q_complement;

  assign u_i = {~in_i[9], in_i[8:0]};
  assign u_q = {~in_q[9], in_q[8:0]};
  assign u_i_complement = ~u_i;
  assign u_q_complement = ~u_q;

  // Partial product rows
  logic [20:0] x_sum;
  logic [20:0] y_sum;

  always_comb begin
    x_sum = X_OFFSET;
    y_sum = Y_OFFSET;
    for (int p = 0; p < 12; p++) begin
      if (digit(C, p) > 0) begin
        x_sum = x_sum + (21'(u_i) << p);
        y_sum = y_sum + (21'(u_q) << p);
      end
      if (digit(C, p) < 0) begin
        x_sum = x_sum + (21'(u_i_complement) << p);
        y_sum = y_sum + (21'(u_q_complement) << p);
      end
      if (digit(S, p) > 0) begin
        x_sum = x_sum + (21'(u_q) << p);
        y_sum = y_sum + (21'(u_i_complement) << p);
      end
      if (digit(S, p) < 0) begin
        x_sum = x_sum + (21'(u_q_complement) << p);
        y_sum = y_sum + (21'(u_i) << p);
      end
    end
  end

  // Rotation register
  logic               rotation_clk;
  logic signed [11:0] x;
  logic signed [11:0] y;

  cpr_clock_gate u_gate_rotation (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    x <= x_sum[20:9];
    y <= y_sum[20:9];
  end

  // SLICING AND ERRORS

  // Decision levels
  function automatic logic signed [11:0] level(input logic signed [11:0] value, input logic is_qam);
    if (!is_qam)
      level = value < 0 ? -12'sd256 : 12'sd256;
    else if (value >= 12'sd256)
      level = 12'sd384;
    else if (value >= 12'sd0)
      level = 12'sd128;
    else if (value >= -12'sd256)
      level = -12'sd128;
    else
      level = -12'sd384;
  endfunction

  // Errors and magnitudes
  logic signed [11:0] ex;
  logic signed [11:0] ey;
  logic        [11:0] ex_magnitude;
  logic        [11:0] ey_magnitude;

  assign ex = x - level(x, qam);
  assign ey = y - level(y, qam);
  assign ex_magnitude = ex < 0 ? 12'(-ex) : 12'(ex);
  assign ey_magnitude = ey < 0 ? 12'(-ey) : 12'(ey);

  // Error register with clamp
  logic       error_clk;
  logic [7:0] ex_low;
  logic [7:0] ey_low;
  logic       error_large; // some axis error is 256 or more

  cpr_clock_gate u_gate_error (
    .clk(clk),
    .enable(rotation_valid),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    ex_low <= ex_magnitude[7:0];
    ey_low <= ey_magnitude[7:0];
    error_large <= ex_magnitude[11:8] != 4'd0 || ey_magnitude[11:8] != 4'd0;
  end

  // DISTANCE

  // Folded squarer rows
  function automatic logic [15:0] square_row(input logic [7:0] value, input int i);
    square_row = '0;
    square_row[2 * i] = value[i];
    for (int j = i + 1; j < 8; j++)
      square_row[i + j + 1] = value[i] & value[j];
  endfunction

  logic [16:0] square_sum;

  always_comb begin
    square_sum = '0;
    for (int i = 0; i < 8; i++)
      square_sum = square_sum + 17'(square_row(ex_low, i)) + 17'(square_row(ey_low, i));
  end

  // Saturated distance register
  logic distance_clk;

  cpr_clock_gate u_gate_distance (
    .clk(clk),
    .enable(error_valid),
    .test_enable(scan_en),
    .gated_clk(distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance <= (error_large || square_sum[16]) ? 16'hffff : square_sum[15:0];
  end

endmodule
