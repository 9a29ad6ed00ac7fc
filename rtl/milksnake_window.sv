// Window unit

module milksnake_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        position_shift,
  input  logic        position_blank,
  input  logic        position_transfer,
  input  logic [4:0]  position_keep,
  input  logic        position_window,
  input  logic        position_line_start,
  input  logic [15:0] input_pair,
  input  logic [63:0] row_pairs,
  input  logic [3:0]  centre_tags,
  input  logic [7:0]  cfg_threshold,
  output logic [24:0] window_bits_0,
  output logic [24:0] window_bits_1,
  output logic        window_valid,
  output logic        window_line_start,
  output logic [15:0] centre_tone,
  output logic [3:0]  centre_screen,
  output logic [15:0] coverage
);

  // Coverage is the box sum times 5243 / 2**17, exact for every sum up to 6375
  localparam logic [12:0] COVERAGE_FACTOR = 13'd5243;

  logic [4:0][15:0]      new_column;
  logic [4:0][5:0][7:0]  pixel_q;
  logic [3:0]            tag_next_q;
  logic [3:0]            tag_centre_q;
  logic                  valid_1_q;
  logic                  start_1_q;

  logic [4:0][5:0]       bit_q;
  logic [5:0][10:0]      column_sum_q;
  logic [15:0]           tone_2_q;
  logic [3:0]            screen_2_q;
  logic                  valid_2_q;
  logic                  start_2_q;

  logic [1:0][12:0]      box_sum_q;
  logic [15:0]           tone_3_q;
  logic [3:0]            screen_3_q;
  logic                  valid_3_q;
  logic                  start_3_q;


  // Mask rows outside the page and columns past the line ends
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      new_column[row] = (position_keep[row] & ~position_blank) ? row_pairs[16*row +: 16] : 16'd0;
    end
    new_column[4] = (position_keep[4] & position_transfer) ? input_pair : 16'd0;
  end

  // Shift one pair into the window at every position
  always_ff @(posedge clk) begin
    if (position_shift) begin
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 4; column++) begin
          pixel_q[row][column] <= pixel_q[row][column + 2];
        end
        pixel_q[row][4] <= new_column[row][7:0];
        pixel_q[row][5] <= new_column[row][15:8];
      end
      tag_next_q <= centre_tags;
      tag_centre_q <= tag_next_q;
    end
  end

  // Threshold the window and sum its columns
  always_ff @(posedge clk) begin
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 6; column++) begin
        bit_q[row][column] <= (pixel_q[row][column] >= cfg_threshold);
      end
    end
    for (int column = 0; column < 6; column++) begin
      column_sum_q[column] <= 11'(pixel_q[0][column]) + 11'(pixel_q[1][column]) + 11'(pixel_q[2][column]) + 11'(pixel_q[3][column]) + 11'(pixel_q[4][column]);
    end
    tone_2_q <= {pixel_q[2][3], pixel_q[2][2]};
    screen_2_q <= tag_centre_q;
  end

  for (genvar row = 0; row < 5; row++) begin : gen_row_bits
    for (genvar column = 0; column < 5; column++) begin : gen_column_bits
      assign window_bits_0[5 * row + column] = bit_q[row][column];
      assign window_bits_1[5 * row + column] = bit_q[row][column + 1];
    end
  end

  // Sum each lane's box
  always_ff @(posedge clk) begin
    box_sum_q[0] <= 13'(column_sum_q[0]) + 13'(column_sum_q[1]) + 13'(column_sum_q[2]) + 13'(column_sum_q[3]) + 13'(column_sum_q[4]);
    box_sum_q[1] <= 13'(column_sum_q[1]) + 13'(column_sum_q[2]) + 13'(column_sum_q[3]) + 13'(column_sum_q[4]) + 13'(column_sum_q[5]);
    tone_3_q <= tone_2_q;
    screen_3_q <= screen_2_q;
  end

  // Divide each box sum by 25
  always_ff @(posedge clk) begin
    coverage[7:0] <= 8'((25'(box_sum_q[0]) * 25'(COVERAGE_FACTOR)) >> 17);
    coverage[15:8] <= 8'((25'(box_sum_q[1]) * 25'(COVERAGE_FACTOR)) >> 17);
    centre_tone <= tone_3_q;
    centre_screen <= screen_3_q;
  end

  // Valid and line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      start_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      start_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      start_3_q <= 1'b0;
      window_valid <= 1'b0;
      window_line_start <= 1'b0;
    end else begin
      valid_1_q <= position_window;
      start_1_q <= position_line_start;
      valid_2_q <= valid_1_q;
      start_2_q <= start_1_q;
      valid_3_q <= valid_2_q;
      start_3_q <= start_2_q;
      window_valid <= valid_3_q;
      window_line_start <= start_3_q;
    end
  end

endmodule
