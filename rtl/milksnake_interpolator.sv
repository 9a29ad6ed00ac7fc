// Curve interpolator

module milksnake_interpolator (
  input  logic            clk,
  input  logic [3:0][15:0] node,
  input  logic [3:0]      tone_weight_even,
  input  logic [3:0]      tone_weight_odd,
  input  logic [4:0]      coverage_weight_even,
  input  logic [4:0]      coverage_weight_odd,
  output logic [11:0]     corrected
);

  logic [18:0] lerp_even_q;
  logic [18:0] lerp_odd_q;
  logic [4:0]  coverage_weight_even_q;
  logic [4:0]  coverage_weight_odd_q;

  // Interpolate along the tone axis, once for each coverage parity
  always_ff @(posedge clk) begin
    lerp_even_q <= 19'(node[0]) * 19'(tone_weight_even) + 19'(node[2]) * 19'(tone_weight_odd);
    lerp_odd_q <= 19'(node[1]) * 19'(tone_weight_even) + 19'(node[3]) * 19'(tone_weight_odd);
    coverage_weight_even_q <= coverage_weight_even;
    coverage_weight_odd_q <= coverage_weight_odd;
  end

  // Interpolate along the coverage axis and keep corrected tone bits 15 to 4
  always_ff @(posedge clk) begin
    corrected <= 12'((23'(lerp_even_q) * 23'(coverage_weight_even_q) + 23'(lerp_odd_q) * 23'(coverage_weight_odd_q)) >> 11);
  end

endmodule
