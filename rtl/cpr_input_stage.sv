// West bus capture, settings and the control that travels with each accepted word.
module cpr_input_stage (
  input  logic        clk,
  input  logic        rst_n,                      // block port, not yet registered
  input  logic        scan_en,
  input  logic [79:0] eq_data,
  input  logic        eq_type,
  input  logic        eq_valid,

  output logic        unit_rst_n,

  output logic        symbol_valid,               // cycle t+1
  output logic [79:0] symbol_data,
  output logic [5:0]  symbol_number,

  output logic        control_valid,              // cycle t+2
  output logic [3:0]  control_modulation,
  output logic        control_restart,
  output logic        control_subtract,
  output logic [5:0]  control_write_address,
  output logic [5:0]  control_read_address,
  output logic [5:0]  control_delay_address,
  output logic        control_deliver,
  output logic        control_boundary,
  output logic        control_commit,

  output logic        packet_valid,               // cycle t+2
  output logic [49:0] packet_status,
  output logic        packet_coefficient_write,
  output logic [3:0]  packet_coefficient_index,   // {row, column}
  output logic [11:0] packet_coefficient_value
);

  // CONSTANTS
  localparam logic [3:0] OP_MODULATION = 4'd1;
  localparam logic [3:0] OP_WINDOW = 4'd2;
  localparam logic [3:0] OP_DECIMATION = 4'd3;
  localparam logic [3:0] OP_COEFFICIENT = 4'd4;
  localparam logic [3:0] OP_COMMIT = 4'd5;

  localparam logic [1:0] RESULT_ACCEPTED = 2'd0;
  localparam logic [1:0] RESULT_RANGE = 2'd1;
  localparam logic [1:0] RESULT_UNKNOWN = 2'd2;

  localparam logic [6:0] WINDOW_MIN = 7'd8;
  localparam logic [6:0] WINDOW_MAX = 7'd63;
  localparam logic [10:0] DECIMATION_MIN = 11'd16;
  localparam logic [10:0] DECIMATION_MAX = 11'd1023;

  localparam logic [6:0] WINDOW_DEFAULT = 7'd32;
  localparam logic [4:0] CENTRE_DEFAULT = 5'd15;
  localparam logic [9:0] DECIMATION_DEFAULT = 10'd64;
  localparam logic [5:0] FILL_LIMIT = 6'd63;

  // WEST BUS REGISTERS
  logic [79:0] data_q;
  logic        type_q;
  logic        valid_q;
  logic        reset_q;

  always_ff @(posedge clk) begin
    data_q <= eq_data;
    type_q <= eq_type;
    valid_q <= eq_valid;
    reset_q <= rst_n;
    unit_rst_n <= reset_q;
  end

  // WORD DECODE
  logic accepted;
  logic packet_accept;

  assign accepted = valid_q & reset_q & unit_rst_n;
  assign symbol_valid = accepted & ~type_q;
  assign packet_accept = accepted & type_q;
  assign symbol_data = data_q;

  // SETTINGS AND COUNTERS
  logic [3:0] modulation;
  logic [6:0] window_length;                      // L
  logic [4:0] centre;                             // C
  logic [9:0] decimation;                         // D
  logic [5:0] symbol_count;                       // symbol number mod 64
  logic [5:0] fill_count;                         // symbols since restart, saturating
  logic [4:0] pending_count;                      // P, never above C between words
  logic [9:0] decimation_count;
  logic       restart_pending;
  logic       commit_pending;

  assign symbol_number = symbol_count;

  // REQUEST DECODE
  logic [3:0]  opcode;
  logic [6:0]  window_operand;
  logic [10:0] decimation_operand;
  logic [4:0]  centre_operand;
  logic        window_in_range;
  logic        decimation_in_range;
  logic        set_modulation;
  logic        set_window;
  logic        set_decimation;
  logic        set_commit;
  logic [1:0]  result;

  assign opcode = data_q[3:0];
  assign window_operand = data_q[14:8];
  assign decimation_operand = data_q[18:8];
  assign centre_operand = 5'((window_operand - 7'd1) >> 1);

  assign window_in_range = window_operand >= WINDOW_MIN && window_operand <= WINDOW_MAX;
  assign decimation_in_range = decimation_operand >= DECIMATION_MIN && decimation_operand <= DECIMATION_MAX;

  assign set_modulation = packet_accept && opcode == OP_MODULATION;
  assign set_window = packet_accept && opcode == OP_WINDOW && window_in_range;
  assign set_decimation = packet_accept && opcode == OP_DECIMATION && decimation_in_range;
  assign set_commit = packet_accept && opcode == OP_COMMIT;

  always_comb begin
    if (opcode > OP_COMMIT) begin
      result = RESULT_UNKNOWN;
    end
    else if (opcode == OP_WINDOW && !window_in_range) begin
      result = RESULT_RANGE;
    end
    else if (opcode == OP_DECIMATION && !decimation_in_range) begin
      result = RESULT_RANGE;
    end
    else begin
      result = RESULT_ACCEPTED;
    end
  end

  // SETTINGS AFTER THE REQUEST
  logic [3:0] modulation_next;
  logic [6:0] window_next;
  logic [4:0] centre_next;
  logic [9:0] decimation_next;
  logic       commit_next;
  logic       trim;
  logic [4:0] pending_next;
  logic [4:0] dropped;

  assign modulation_next = set_modulation ? data_q[11:8] : modulation;
  assign window_next = set_window ? window_operand : window_length;
  assign centre_next = set_window ? centre_operand : centre;
  assign decimation_next = set_decimation ? decimation_operand[9:0] : decimation;
  assign commit_next = commit_pending | set_commit;

  assign trim = set_window && pending_count > centre_operand;
  assign pending_next = trim ? centre_operand : pending_count;
  assign dropped = trim ? pending_count - centre_operand : 5'd0;

  // STATUS ANSWER
  logic [49:0] status;

  assign status = {
    commit_next,
    decimation_next,
    window_next,
    modulation_next,
    {1'b0, dropped},
    {1'b0, centre_next},
    {1'b0, pending_next},
    result,
    data_q[7:4],
    opcode
  };

  // SYMBOL CONTROL
  logic       subtract;
  logic       deliver;
  logic       boundary;
  logic [9:0] decimation_last;
  logic [5:0] read_address;
  logic [5:0] delay_address;

  assign subtract = {1'b0, fill_count} >= window_length;
  assign deliver = pending_count >= centre;
  assign decimation_last = decimation - 10'd1;
  assign boundary = decimation_count == decimation_last;
  assign read_address = symbol_count - window_length[5:0];
  assign delay_address = symbol_count - {1'b0, centre};

  // CLOCK GATES
  logic settings_clk;
  logic counter_clk;
  logic control_clk;
  logic packet_clk;

  cpr_clock_gate u_settings_gate (
    .clk(clk),
    .enable(packet_accept | ~unit_rst_n),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  cpr_clock_gate u_counter_gate (
    .clk(clk),
    .enable(accepted | ~unit_rst_n),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  cpr_clock_gate u_control_gate (
    .clk(clk),
    .enable(symbol_valid),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  cpr_clock_gate u_packet_gate (
    .clk(clk),
    .enable(packet_accept),
    .test_enable(scan_en),
    .gated_clk(packet_clk)
  );

  // SETTINGS UPDATE
  always_ff @(posedge settings_clk) begin
    if (!unit_rst_n) begin
      modulation <= '0;
      window_length <= WINDOW_DEFAULT;
      centre <= CENTRE_DEFAULT;
      decimation <= DECIMATION_DEFAULT;
    end
    else begin
      modulation <= modulation_next;
      window_length <= window_next;
      centre <= centre_next;
      decimation <= decimation_next;
    end
  end

  // COUNTER UPDATE
  always_ff @(posedge counter_clk) begin
    if (!unit_rst_n) begin
      symbol_count <= '0;
      fill_count <= '0;
      pending_count <= '0;
      decimation_count <= '0;
    end
    else if (symbol_valid) begin
      symbol_count <= symbol_count + 6'd1;
      if (fill_count != FILL_LIMIT) begin
        fill_count <= fill_count + 6'd1;
      end
      pending_count <= deliver ? centre : pending_count + 5'd1;
      decimation_count <= boundary ? 10'd0 : decimation_count + 10'd1;
    end
    else begin
      pending_count <= pending_next;
      if (set_window) begin
        fill_count <= '0;
      end
      if (set_decimation) begin
        decimation_count <= '0;
      end
    end
  end

  // RESTART AND COMMIT FLAGS
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      restart_pending <= 1'b1;
      commit_pending <= 1'b0;
    end
    else if (symbol_valid) begin
      restart_pending <= 1'b0;
      commit_pending <= commit_pending & ~boundary;
    end
    else if (packet_accept) begin
      restart_pending <= restart_pending | set_window;
      commit_pending <= commit_next;
    end
  end

  // CONTROL FOR CYCLE T+2
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      control_valid <= 1'b0;
      control_deliver <= 1'b0;
      control_boundary <= 1'b0;
      control_commit <= 1'b0;
      packet_valid <= 1'b0;
      packet_coefficient_write <= 1'b0;
    end
    else begin
      control_valid <= symbol_valid;
      control_deliver <= symbol_valid & deliver;
      control_boundary <= symbol_valid & boundary;
      control_commit <= symbol_valid & boundary & commit_pending;
      packet_valid <= packet_accept;
      packet_coefficient_write <= packet_accept && opcode == OP_COEFFICIENT;
    end
  end

  always_ff @(posedge control_clk) begin
    control_modulation <= modulation;
    control_restart <= restart_pending;
    control_subtract <= subtract;
    control_write_address <= symbol_count;
    control_read_address <= read_address;
    control_delay_address <= delay_address;
  end

  always_ff @(posedge packet_clk) begin
    packet_status <= status;
    packet_coefficient_index <= {data_q[9:8], data_q[11:10]};
    packet_coefficient_value <= data_q[27:16];
  end

endmodule
