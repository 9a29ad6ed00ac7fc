// Pixel lane: curve, interpolation and exposure

module milksnake_lane #(
  parameter bit TABLE_READ = 1'b1
) (
  input  logic        clk,
  input  logic        table_rst_n,
  input  logic        window_valid,
  input  logic [7:0]  tone,
  input  logic [7:0]  coverage,
  input  logic [1:0]  screen,
  input  logic [1:0]  exposure_class,
  input  logic [1:0]  justification_hint,
  input  logic        table_request,
  input  logic        table_write,
  input  logic        table_curve,
  input  logic [10:0] table_index,
  input  logic [15:0] table_write_data,
  input  logic [1:0]  table_write_strobe,
  output logic [15:0] table_read_data,
  output logic [5:0]  residual_base,
  output logic [9:0]  width_no_carry,
  output logic [9:0]  width_carry,
  output logic        saturated_no_carry,
  output logic        saturated_carry,
  output logic        width_zero,
  output logic [1:0]  hint
);

  // Class and hint travel with the pixel from edge 5 to edge 13
  localparam int CARRY_STAGES = 9;

  logic [4:0]  tone_node;
  logic [2:0]  tone_fraction;
  logic [3:0]  coverage_node;
  logic [3:0]  coverage_fraction;

  logic [1:0]  screen_q;
  logic [3:0]  tone_address_even_q;
  logic [3:0]  tone_address_odd_q;
  logic [2:0]  coverage_address_even_q;
  logic [2:0]  coverage_address_odd_q;
  logic [3:0]  tone_weight_even_q [3];
  logic [3:0]  tone_weight_odd_q [3];
  logic [4:0]  coverage_weight_even_q [3];
  logic [4:0]  coverage_weight_odd_q [3];
  logic [1:0]  class_q [CARRY_STAGES];
  logic [1:0]  hint_q [CARRY_STAGES];
  logic [5:0]  valid_q;

  logic        table_access;
  logic [8:0]  table_node_address;
  logic [15:0] table_mask;
  logic        table_bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0]       bank_enable;
  logic [3:0][8:0]  bank_pin_address;
  logic [3:0][15:0] bank_read;
  logic [3:0][15:0] node_q;

  logic [11:0] corrected;
  logic [5:0]  step_q;
  logic [5:0]  tone_step_q [4];
  logic        exposure_enable;
  logic [5:0]  exposure_address;
  logic [63:0] exposure_mask;
  logic [63:0] exposure_read;
  logic [63:0] word_q;
  logic [63:0] transport_q;

  logic [15:0] field;
  logic [11:0] product;
  logic [16:0] exposure;
  logic [10:0] exposure_high;
  logic [10:0] exposure_high_plus;

  // Find the curve cell and its fractions
  assign tone_node = tone[7:3];
  assign tone_fraction = (tone_node == 5'd31) ? 3'd0 : tone[2:0];
  assign coverage_node = coverage[7:4];
  assign coverage_fraction = (coverage_node == 4'd15) ? 4'd0 : coverage[3:0];

  // Address the four corners and weigh each bank parity
  // The even-parity address runs past the last node in the last cell, where its weight is 0.
  always_ff @(posedge clk) begin
    screen_q <= screen;
    tone_address_even_q <= tone_node[4:1] + {3'd0, tone_node[0]};
    tone_address_odd_q <= tone_node[4:1];
    coverage_address_even_q <= coverage_node[3:1] + {2'd0, coverage_node[0]};
    coverage_address_odd_q <= coverage_node[3:1];
    tone_weight_even_q[0] <= tone_node[0] ? {1'b0, tone_fraction} : 4'd8 - {1'b0, tone_fraction};
    tone_weight_odd_q[0] <= tone_node[0] ? 4'd8 - {1'b0, tone_fraction} : {1'b0, tone_fraction};
    coverage_weight_even_q[0] <= coverage_node[0] ? {1'b0, coverage_fraction} : 5'd16 - {1'b0, coverage_fraction};
    coverage_weight_odd_q[0] <= coverage_node[0] ? 5'd16 - {1'b0, coverage_fraction} : {1'b0, coverage_fraction};
    for (int stage = 1; stage < 3; stage++) begin
      tone_weight_even_q[stage] <= tone_weight_even_q[stage-1];
      tone_weight_odd_q[stage] <= tone_weight_odd_q[stage-1];
      coverage_weight_even_q[stage] <= coverage_weight_even_q[stage-1];
      coverage_weight_odd_q[stage] <= coverage_weight_odd_q[stage-1];
    end
  end

  assign bank_address[0] = {screen_q, tone_address_even_q, coverage_address_even_q};
  assign bank_address[1] = {screen_q, tone_address_even_q, coverage_address_odd_q};
  assign bank_address[2] = {screen_q, tone_address_odd_q, coverage_address_even_q};
  assign bank_address[3] = {screen_q, tone_address_odd_q, coverage_address_odd_q};

  // Carry class, hint and valid
  always_ff @(posedge clk) begin
    class_q[0] <= exposure_class;
    hint_q[0] <= justification_hint;
    for (int stage = 1; stage < CARRY_STAGES; stage++) begin
      class_q[stage] <= class_q[stage-1];
      hint_q[stage] <= hint_q[stage-1];
    end
  end

  // The valid bits enable the macros, so they take the table reset, which acts at an edge.
  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      valid_q <= 6'd0;
    end else begin
      valid_q <= {valid_q[4:0], window_valid};
    end
  end

  // Let the table port take the macros for one cycle
  assign table_access = table_request & (table_write | TABLE_READ);
  assign table_node_address = {table_index[10:9], table_index[8:5], table_index[3:1]};
  assign table_mask = {{8{table_write_strobe[1]}}, {8{table_write_strobe[0]}}};
  assign table_bank_write = table_request & table_write;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_pins
    assign bank_enable[bank] = table_request ? (table_access & table_curve & (table_index[4] == bank[1]) & (table_index[0] == bank[0])) : valid_q[0];
    assign bank_pin_address[bank] = table_request ? table_node_address : bank_address[bank];
  end

  // Curve banks, named by tone parity and coverage parity
  milksnake_sram_512x16 u_bank_00 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (table_bank_write),
    .address    (bank_pin_address[0]),
    .write_data (table_write_data),
    .write_mask (table_mask),
    .read_data  (bank_read[0])
  );

  milksnake_sram_512x16 u_bank_01 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (table_bank_write),
    .address    (bank_pin_address[1]),
    .write_data (table_write_data),
    .write_mask (table_mask),
    .read_data  (bank_read[1])
  );

  milksnake_sram_512x16 u_bank_10 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (table_bank_write),
    .address    (bank_pin_address[2]),
    .write_data (table_write_data),
    .write_mask (table_mask),
    .read_data  (bank_read[2])
  );

  milksnake_sram_512x16 u_bank_11 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (table_bank_write),
    .address    (bank_pin_address[3]),
    .write_data (table_write_data),
    .write_mask (table_mask),
    .read_data  (bank_read[3])
  );

  // Capture the nodes at the pins
  always_ff @(posedge clk) begin
    node_q <= bank_read;
  end

  milksnake_interpolator u_interpolator (
    .clk                  (clk),
    .node                 (node_q),
    .tone_weight_even     (tone_weight_even_q[2]),
    .tone_weight_odd      (tone_weight_odd_q[2]),
    .coverage_weight_even (coverage_weight_even_q[2]),
    .coverage_weight_odd  (coverage_weight_odd_q[2]),
    .corrected            (corrected)
  );

  // Address the exposure table by tone step
  always_ff @(posedge clk) begin
    step_q <= corrected[11:6];
    tone_step_q[0] <= corrected[5:0];
    for (int stage = 1; stage < 4; stage++) begin
      tone_step_q[stage] <= tone_step_q[stage-1];
    end
  end

  assign exposure_enable = table_request ? (table_access & ~table_curve) : valid_q[5];
  assign exposure_address = table_request ? table_index[7:2] : step_q;

  for (genvar field_index = 0; field_index < 4; field_index++) begin : gen_exposure_mask
    assign exposure_mask[16*field_index +: 16] = (table_index[1:0] == field_index) ? table_mask : 16'd0;
  end

  milksnake_sram_64x64 u_exposure_ram (
    .clk        (clk),
    .enable     (exposure_enable),
    .write      (table_bank_write),
    .address    (exposure_address),
    .write_data ({4{table_write_data}}),
    .write_mask (exposure_mask),
    .read_data  (exposure_read)
  );

  // Capture the word at the pins, then carry it toward the modulator
  always_ff @(posedge clk) begin
    word_q <= exposure_read;
    transport_q <= word_q;
  end

  // Form the exposure value and split it for the loop
  assign field = transport_q[16*class_q[CARRY_STAGES-1] +: 16];
  assign product = 12'(field[5:0]) * 12'(tone_step_q[3]);
  assign exposure = {1'b0, field[15:6], 6'd0} + {5'd0, product};
  assign exposure_high = exposure[16:6];
  assign exposure_high_plus = exposure_high + 11'd1;

  always_ff @(posedge clk) begin
    residual_base <= exposure[5:0];
    saturated_no_carry <= exposure_high[10];
    saturated_carry <= exposure_high_plus[10];
    width_no_carry <= exposure_high[10] ? 10'd1023 : exposure_high[9:0];
    width_carry <= exposure_high_plus[10] ? 10'd1023 : exposure_high_plus[9:0];
    width_zero <= (exposure_high == 11'd0);
    hint <= hint_q[CARRY_STAGES-1];
  end

  // Read back a table entry through the capture registers
  if (TABLE_READ) begin : gen_read_back
    logic       read_curve_q;
    logic [1:0] read_select_q;

    always_ff @(posedge clk) begin
      if (table_request && !table_write) begin
        read_curve_q <= table_curve;
        read_select_q <= table_curve ? {table_index[4], table_index[0]} : table_index[1:0];
      end
    end

    assign table_read_data = read_curve_q ? node_q[read_select_q] : word_q[16*read_select_q +: 16];
  end else begin : gen_no_read_back
    assign table_read_data = 16'd0;
  end

endmodule
