// Coefficient banks and the time-shared multiply-accumulate for the front-end corrections.
module cpr_ls_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        boundary,                   // cycle t+9
  input  logic        commit,                     // boundary that takes the shadow bank
  input  logic [87:0] unwrapped,                  // stream s at [22s+21:22s]

  input  logic        coefficient_write,          // cycle t+9
  input  logic [3:0]  coefficient_index,          // {row, column}
  input  logic [11:0] coefficient_value,

  output logic [47:0] fe_phase,
  output logic        fe_valid
);

  localparam int COEFFICIENTS = 16;
  localparam logic [21:0] ROUNDING = 22'd512;

  // SHADOW BANK
  wire [11:0] shadow [COEFFICIENTS];

  for (genvar i = 0; i < COEFFICIENTS; i++) begin : g_shadow
    logic [11:0] coefficient;
    logic        shadow_clk;

    cpr_clock_gate u_gate (
      .clk(clk),
      .enable((coefficient_write && coefficient_index == 4'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        coefficient <= '0;
      end
      else begin
        coefficient <= coefficient_value;
      end
    end

    assign shadow[i] = coefficient;
  end

  // ACTIVE BANK
  logic [11:0] active [COEFFICIENTS];
  logic        active_clk;

  cpr_clock_gate u_active_gate (
    .clk(clk),
    .enable(commit | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int i = 0; i < COEFFICIENTS; i++) begin
      if (!rst_n) begin
        active[i] <= '0;
      end
      else begin
        active[i] <= shadow[i];
      end
    end
  end

  // PHASE CAPTURE
  logic [21:0] captured [4];
  logic        capture_clk;

  cpr_clock_gate u_capture_gate (
    .clk(clk),
    .enable(boundary),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int s = 0; s < 4; s++) begin
      captured[s] <= unwrapped[22*s +: 22];
    end
  end

  // PRODUCT SEQUENCE
  // A boundary can arrive in the cycle of the last step, because boundaries are at least 16
  // words apart, so the sequence restarts from there without a gap.
  logic       busy;
  logic [3:0] step;                               // {row, column}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end
    else begin
      if (boundary) begin
        busy <= 1'b1;
      end
      else if (step == 4'd15) begin
        busy <= 1'b0;
      end
      if (busy) begin
        step <= step + 4'd1;
      end
    end
  end

  // OPERAND SELECT
  logic        operand_valid;
  logic [3:0]  operand_step;
  logic [11:0] operand_coefficient;
  logic [21:0] operand_phase;
  logic        operand_clk;

  cpr_clock_gate u_operand_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_step <= step;
    operand_coefficient <= active[step];
    operand_phase <= captured[step[1:0]];
  end

  // PARTIAL PRODUCTS
  // Split the coefficient into two unsigned parts and a signed top part of four bits each, to
  // keep the multiplier within one cycle. Only the low 22 bits of the sum are kept, so the
  // shifted products are cut to 18 and 14 bits.
  logic        product_valid;
  logic [3:0]  product_step;
  logic [21:0] product_low;
  logic [17:0] product_middle;
  logic [13:0] product_high;
  logic        product_clk;

  cpr_clock_gate u_product_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_step <= operand_step;
    product_low <= operand_phase * {18'd0, operand_coefficient[3:0]};
    product_middle <= operand_phase[17:0] * {14'd0, operand_coefficient[7:4]};
    product_high <= operand_phase[13:0] * {{10{operand_coefficient[11]}}, operand_coefficient[11:8]};
  end

  // ACCUMULATE
  // Each row starts from 512 instead of zero, which is the rounding term of the correction.
  logic        sum_valid;
  logic [3:0]  sum_step;
  logic [21:0] sum;
  logic [21:0] sum_base;
  logic        sum_clk;

  assign sum_base = product_step[1:0] == 2'd0 ? ROUNDING : sum;

  cpr_clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_step <= product_step;
    sum <= sum_base + product_low + {product_middle, 4'd0} + {product_high, 8'd0};
  end

  // ROW RESULTS
  logic [47:0] rows;
  logic        rows_clk;

  cpr_clock_gate u_rows_gate (
    .clk(clk),
    .enable(sum_valid && sum_step[1:0] == 2'd3),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows <= {sum[21:10], rows[47:12]};
  end

  // STAGE VALIDS
  // The strobe waits three cycles after the last row so that fe_valid is high exactly 32
  // cycles after the boundary word was on the west bus.
  logic [2:0] finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      finish <= '0;
    end
    else begin
      operand_valid <= busy;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
      finish <= {finish[1:0], sum_valid && sum_step == 4'd15};
    end
  end

  // NORTH BUS
  logic fe_clk;

  cpr_clock_gate u_fe_gate (
    .clk(clk),
    .enable(finish[2] | fe_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(fe_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
    end
    else begin
      fe_valid <= finish[2];
    end
  end

  always_ff @(posedge fe_clk) begin
    if (!rst_n) begin
      fe_phase <= '0;
    end
    else begin
      fe_phase <= finish[2] ? rows : 48'd0;
    end
  end

endmodule
