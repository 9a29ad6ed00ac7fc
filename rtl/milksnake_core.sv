// Core pipeline

module milksnake_core #(
  parameter int TEMPLATE_COUNT = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         table_rst_n,
  input  logic                         event_rst_n,
  input  logic                         pix_valid,
  output logic                         pix_ready,
  input  logic [15:0]                  pix_tone,
  input  logic [3:0]                   pix_tag,
  input  logic                         pix_line_end,
  input  logic                         pix_page_end,
  output logic                         pulse_valid,
  output logic [23:0]                  pulse_code,
  input  logic                         cfg_enable,
  input  logic [7:0]                   cfg_threshold,
  input  logic [1:0]                   cfg_default_class,
  input  logic [1:0]                   cfg_default_hint,
  input  logic                         cfg_carry,
  input  logic [9:0]                   cfg_join_edge,
  input  logic [TEMPLATE_COUNT*25-1:0] cfg_template_pattern,
  input  logic [TEMPLATE_COUNT*25-1:0] cfg_template_mask,
  input  logic [TEMPLATE_COUNT*2-1:0]  cfg_template_class,
  input  logic [TEMPLATE_COUNT*2-1:0]  cfg_template_hint,
  input  logic [TEMPLATE_COUNT-1:0]    cfg_template_enable,
  output logic                         status_idle,
  output logic                         status_halted,
  output logic                         event_line_done,
  output logic                         event_page_done,
  output logic                         event_framing_error,
  input  logic                         table_request,
  input  logic                         table_write,
  input  logic                         table_curve,
  input  logic [10:0]                  table_index,
  input  logic [15:0]                  table_write_data,
  input  logic [1:0]                   table_write_strobe,
  output logic [15:0]                  table_read_data
);

  logic            position_shift;
  logic            position_blank;
  logic            position_transfer;
  logic [1:0]      position_slot;
  logic [1:0]      position_line;
  logic [4:0]      position_keep;
  logic            position_window;
  logic            position_line_start;
  logic            buffer_read;
  logic [3:0]      buffer_write;
  logic [1:0]      buffer_tag_write;
  logic [8:0]      buffer_address;

  logic [15:0]     input_pair;
  logic [63:0]     row_pairs;
  logic [3:0]      centre_tags;

  logic [24:0]     window_bits_0;
  logic [24:0]     window_bits_1;
  logic            window_valid;
  logic            window_line_start;
  logic [15:0]     centre_tone;
  logic [3:0]      centre_screen;
  logic [15:0]     coverage;
  logic [1:0][1:0] exposure_class;
  logic [1:0][1:0] justification_hint;

  logic [1:0][15:0] lane_read_data;
  logic [1:0][5:0]  residual_base;
  logic [1:0][9:0]  width_no_carry;
  logic [1:0][9:0]  width_carry;
  logic [1:0]       saturated_no_carry;
  logic [1:0]       saturated_carry;
  logic [1:0]       width_zero;
  logic [1:0][1:0]  hint;

  milksnake_stream_control u_stream (
    .clk                 (clk),
    .rst_n               (rst_n),
    .event_rst_n         (event_rst_n),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_line_end        (pix_line_end),
    .pix_page_end        (pix_page_end),
    .cfg_enable          (cfg_enable),
    .status_idle         (status_idle),
    .status_halted       (status_halted),
    .event_line_done     (event_line_done),
    .event_page_done     (event_page_done),
    .event_framing_error (event_framing_error),
    .position_shift      (position_shift),
    .position_blank      (position_blank),
    .position_transfer   (position_transfer),
    .position_slot       (position_slot),
    .position_line       (position_line),
    .position_keep       (position_keep),
    .position_window     (position_window),
    .position_line_start (position_line_start),
    .buffer_read         (buffer_read),
    .buffer_write        (buffer_write),
    .buffer_tag_write    (buffer_tag_write),
    .buffer_address      (buffer_address)
  );

  milksnake_line_buffer u_line_buffer (
    .clk               (clk),
    .pix_tone          (pix_tone),
    .pix_tag           (pix_tag),
    .position_shift    (position_shift),
    .position_blank    (position_blank),
    .position_transfer (position_transfer),
    .position_slot     (position_slot),
    .position_line     (position_line),
    .buffer_read       (buffer_read),
    .buffer_write      (buffer_write),
    .buffer_tag_write  (buffer_tag_write),
    .buffer_address    (buffer_address),
    .input_pair        (input_pair),
    .row_pairs         (row_pairs),
    .centre_tags       (centre_tags)
  );

  milksnake_window u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .position_shift      (position_shift),
    .position_blank      (position_blank),
    .position_transfer   (position_transfer),
    .position_keep       (position_keep),
    .position_window     (position_window),
    .position_line_start (position_line_start),
    .input_pair          (input_pair),
    .row_pairs           (row_pairs),
    .centre_tags         (centre_tags),
    .cfg_threshold       (cfg_threshold),
    .window_bits_0       (window_bits_0),
    .window_bits_1       (window_bits_1),
    .window_valid        (window_valid),
    .window_line_start   (window_line_start),
    .centre_tone         (centre_tone),
    .centre_screen       (centre_screen),
    .coverage            (coverage)
  );

  milksnake_template_match #(
    .TEMPLATE_COUNT (TEMPLATE_COUNT)
  ) u_match_0 (
    .clk                  (clk),
    .window_bits          (window_bits_0),
    .cfg_template_pattern (cfg_template_pattern),
    .cfg_template_mask    (cfg_template_mask),
    .cfg_template_class   (cfg_template_class),
    .cfg_template_hint    (cfg_template_hint),
    .cfg_template_enable  (cfg_template_enable),
    .cfg_default_class    (cfg_default_class),
    .cfg_default_hint     (cfg_default_hint),
    .exposure_class       (exposure_class[0]),
    .justification_hint   (justification_hint[0])
  );

  milksnake_template_match #(
    .TEMPLATE_COUNT (TEMPLATE_COUNT)
  ) u_match_1 (
    .clk                  (clk),
    .window_bits          (window_bits_1),
    .cfg_template_pattern (cfg_template_pattern),
    .cfg_template_mask    (cfg_template_mask),
    .cfg_template_class   (cfg_template_class),
    .cfg_template_hint    (cfg_template_hint),
    .cfg_template_enable  (cfg_template_enable),
    .cfg_default_class    (cfg_default_class),
    .cfg_default_hint     (cfg_default_hint),
    .exposure_class       (exposure_class[1]),
    .justification_hint   (justification_hint[1])
  );

  milksnake_lane #(
    .TABLE_READ (1'b1)
  ) u_lane_0 (
    .clk                (clk),
    .table_rst_n        (table_rst_n),
    .window_valid       (window_valid),
    .tone               (centre_tone[7:0]),
    .coverage           (coverage[7:0]),
    .screen             (centre_screen[1:0]),
    .exposure_class     (exposure_class[0]),
    .justification_hint (justification_hint[0]),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_curve        (table_curve),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_write_strobe (table_write_strobe),
    .table_read_data    (lane_read_data[0]),
    .residual_base      (residual_base[0]),
    .width_no_carry     (width_no_carry[0]),
    .width_carry        (width_carry[0]),
    .saturated_no_carry (saturated_no_carry[0]),
    .saturated_carry    (saturated_carry[0]),
    .width_zero         (width_zero[0]),
    .hint               (hint[0])
  );

  milksnake_lane #(
    .TABLE_READ (1'b0)
  ) u_lane_1 (
    .clk                (clk),
    .table_rst_n        (table_rst_n),
    .window_valid       (window_valid),
    .tone               (centre_tone[15:8]),
    .coverage           (coverage[15:8]),
    .screen             (centre_screen[3:2]),
    .exposure_class     (exposure_class[1]),
    .justification_hint (justification_hint[1]),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_curve        (table_curve),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_write_strobe (table_write_strobe),
    .table_read_data    (lane_read_data[1]),
    .residual_base      (residual_base[1]),
    .width_no_carry     (width_no_carry[1]),
    .width_carry        (width_carry[1]),
    .saturated_no_carry (saturated_no_carry[1]),
    .saturated_carry    (saturated_carry[1]),
    .width_zero         (width_zero[1]),
    .hint               (hint[1])
  );

  // Reads return lane 0's copy, and lane 1 drives zeros
  assign table_read_data = lane_read_data[0] | lane_read_data[1];

  milksnake_modulator u_modulator (
    .clk                (clk),
    .rst_n              (rst_n),
    .window_valid       (window_valid),
    .window_line_start  (window_line_start),
    .cfg_carry          (cfg_carry),
    .cfg_join_edge      (cfg_join_edge),
    .residual_base      (residual_base),
    .width_no_carry     (width_no_carry),
    .width_carry        (width_carry),
    .saturated_no_carry (saturated_no_carry),
    .saturated_carry    (saturated_carry),
    .width_zero         (width_zero),
    .hint               (hint),
    .pulse_valid        (pulse_valid),
    .pulse_code         (pulse_code)
  );

endmodule
