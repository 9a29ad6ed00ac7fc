// Template matcher

module milksnake_template_match #(
  parameter int TEMPLATE_COUNT = 32
) (
  input  logic                         clk,
  input  logic [24:0]                  window_bits,
  input  logic [TEMPLATE_COUNT*25-1:0] cfg_template_pattern,
  input  logic [TEMPLATE_COUNT*25-1:0] cfg_template_mask,
  input  logic [TEMPLATE_COUNT*2-1:0]  cfg_template_class,
  input  logic [TEMPLATE_COUNT*2-1:0]  cfg_template_hint,
  input  logic [TEMPLATE_COUNT-1:0]    cfg_template_enable,
  input  logic [1:0]                   cfg_default_class,
  input  logic [1:0]                   cfg_default_hint,
  output logic [1:0]                   exposure_class,
  output logic [1:0]                   justification_hint
);

  logic [TEMPLATE_COUNT-1:0] match_q;
  logic [TEMPLATE_COUNT-1:0] winner;
  logic [TEMPLATE_COUNT-1:0] class_low;
  logic [TEMPLATE_COUNT-1:0] class_high;
  logic [TEMPLATE_COUNT-1:0] hint_low;
  logic [TEMPLATE_COUNT-1:0] hint_high;
  logic                      matched;

  // Compare every template with the window
  always_ff @(posedge clk) begin
    for (int template_index = 0; template_index < TEMPLATE_COUNT; template_index++) begin
      match_q[template_index] <= cfg_template_enable[template_index] & ~|((window_bits ^ cfg_template_pattern[25*template_index +: 25]) & cfg_template_mask[25*template_index +: 25]);
    end
  end

  // Keep the lowest-numbered match
  assign winner[0] = match_q[0];

  for (genvar index = 1; index < TEMPLATE_COUNT; index++) begin : gen_winner
    assign winner[index] = match_q[index] & ~|match_q[index-1:0];
  end

  for (genvar index = 0; index < TEMPLATE_COUNT; index++) begin : gen_select
    assign class_low[index] = winner[index] & cfg_template_class[2*index];
    assign class_high[index] = winner[index] & cfg_template_class[2*index+1];
    assign hint_low[index] = winner[index] & cfg_template_hint[2*index];
    assign hint_high[index] = winner[index] & cfg_template_hint[2*index+1];
  end

  assign matched = |match_q;

  always_ff @(posedge clk) begin
    exposure_class <= matched ? {|class_high, |class_low} : cfg_default_class;
    justification_hint <= matched ? {|hint_high, |hint_low} : cfg_default_hint;
  end

endmodule
