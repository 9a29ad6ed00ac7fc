// Pulse modulator

module milksnake_modulator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            window_valid,
  input  logic            window_line_start,
  input  logic            cfg_carry,
  input  logic [9:0]      cfg_join_edge,
  input  logic [1:0][5:0] residual_base,
  input  logic [1:0][9:0] width_no_carry,
  input  logic [1:0][9:0] width_carry,
  input  logic [1:0]      saturated_no_carry,
  input  logic [1:0]      saturated_carry,
  input  logic [1:0]      width_zero,
  input  logic [1:0][1:0] hint,
  output logic            pulse_valid,
  output logic [23:0]     pulse_code
);

  // Valid and line start travel from edge 5 to edge 14
  localparam int DELAY_STAGES = 10;

  logic [DELAY_STAGES-1:0] valid_delay_q;
  logic [DELAY_STAGES-1:0] start_delay_q;
  logic                    valid;
  logic                    line_start;

  logic                    carry_enable_q;
  logic [9:0]              join_edge_q;
  logic                    join_edge_zero_q;
  logic [1:0]              reach_left_no_carry;
  logic [1:0]              reach_centre_no_carry;
  logic [1:0]              reach_right_no_carry;
  logic [1:0]              reach_left_carry;
  logic [1:0]              reach_centre_carry;

  logic [5:0]              residual_q;
  logic                    joins_q;
  logic [23:0]             code_q;
  logic                    valid_15_q;

  logic [5:0]              residual_in;
  logic                    joins_in;

  logic [1:0]              justification_0;
  logic [5:0]              carried_0;
  logic [5:0]              addend_0;
  logic [6:0]              sum_0;
  logic                    carry_0;
  logic [5:0]              residual_0;
  logic [9:0]              width_0;
  logic                    joins_0;

  logic [1:0]              justification_1;
  logic [5:0]              carried_1;
  logic [5:0]              addend_1;
  logic [6:0]              sum_1;
  logic                    carry_1;
  logic [5:0]              residual_1;
  logic [9:0]              width_1;
  logic                    joins_1;

  // Pick the reach of the trailing edge for a justification
  function automatic logic reach(input logic [1:0] justification, input logic left, input logic centre, input logic right);
    case (justification)
      2'd1: reach = left;
      2'd2: reach = centre;
      default: reach = right;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay_q <= '0;
      start_delay_q <= '0;
    end else begin
      valid_delay_q <= {valid_delay_q[DELAY_STAGES-2:0], window_valid};
      start_delay_q <= {start_delay_q[DELAY_STAGES-2:0], window_line_start};
    end
  end

  assign valid = valid_delay_q[DELAY_STAGES-1];
  assign line_start = start_delay_q[DELAY_STAGES-1];

  // Copy the modulation controls next to the loop
  // The register file sits across the die, and both controls enter the chain early in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_enable_q <= 1'b0;
      join_edge_q <= 10'd0;
      join_edge_zero_q <= 1'b0;
    end else begin
      carry_enable_q <= cfg_carry;
      join_edge_q <= cfg_join_edge;
      join_edge_zero_q <= (cfg_join_edge == 10'd0);
    end
  end

  // Compare every candidate trailing edge with JOIN_EDGE ahead of the loop
  // Only the carry-in and the justification choose among them, so the comparators stay out of the chain.
  for (genvar pixel = 0; pixel < 2; pixel++) begin : gen_reach
    assign reach_left_no_carry[pixel] = width_zero[pixel] ? join_edge_zero_q : (width_no_carry[pixel] >= join_edge_q);
    assign reach_centre_no_carry[pixel] = width_zero[pixel] ? join_edge_zero_q : ({1'b1, width_no_carry[pixel][9:1]} >= join_edge_q);
    assign reach_right_no_carry[pixel] = ~width_zero[pixel] | join_edge_zero_q;
    assign reach_left_carry[pixel] = (width_carry[pixel] >= join_edge_q);
    assign reach_centre_carry[pixel] = ({1'b1, width_carry[pixel][9:1]} >= join_edge_q);
  end

  // Start every line from a cleared state
  assign residual_in = line_start ? 6'd0 : residual_q;
  assign joins_in = line_start ? join_edge_zero_q : joins_q;

  // Pixel 0
  assign justification_0 = (hint[0] == 2'd0) ? {~joins_in, joins_in} : hint[0];
  assign carried_0 = residual_in;
  assign addend_0 = carry_enable_q ? carried_0 : 6'd0;
  assign sum_0 = {1'b0, residual_base[0]} + {1'b0, addend_0};
  assign carry_0 = sum_0[6];
  assign residual_0 = (carry_0 ? saturated_carry[0] : saturated_no_carry[0]) ? 6'd63 : sum_0[5:0];
  assign width_0 = carry_0 ? width_carry[0] : width_no_carry[0];
  assign joins_0 = carry_0 ? reach(justification_0, reach_left_carry[0], reach_centre_carry[0], 1'b1) : reach(justification_0, reach_left_no_carry[0], reach_centre_no_carry[0], reach_right_no_carry[0]);

  // Pixel 1, chained on pixel 0
  assign justification_1 = (hint[1] == 2'd0) ? {~joins_0, joins_0} : hint[1];
  assign carried_1 = residual_0;
  assign addend_1 = carry_enable_q ? carried_1 : 6'd0;
  assign sum_1 = {1'b0, residual_base[1]} + {1'b0, addend_1};
  assign carry_1 = sum_1[6];
  assign residual_1 = (carry_1 ? saturated_carry[1] : saturated_no_carry[1]) ? 6'd63 : sum_1[5:0];
  assign width_1 = carry_1 ? width_carry[1] : width_no_carry[1];
  assign joins_1 = carry_1 ? reach(justification_1, reach_left_carry[1], reach_centre_carry[1], 1'b1) : reach(justification_1, reach_left_no_carry[1], reach_centre_no_carry[1], reach_right_no_carry[1]);

  // Carry the state to the next pair
  // The trailing edge itself is never read, so only its comparison with JOIN_EDGE is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_q <= 6'd0;
      joins_q <= 1'b0;
      valid_15_q <= 1'b0;
    end else begin
      if (valid) begin
        residual_q <= residual_1;
        joins_q <= joins_1;
      end
      valid_15_q <= valid;
    end
  end

  // Hold the codes between pairs, so that pixel 1's justification stays at hand as the previous
  // justification of the next pair, which the residual clamp of revision B compares.
  always_ff @(posedge clk) begin
    if (valid) begin
      code_q <= {justification_1, width_1, justification_0, width_0};
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_valid <= 1'b0;
      pulse_code <= 24'd0;
    end else begin
      pulse_valid <= valid_15_q;
      pulse_code <= valid_15_q ? code_q : 24'd0;
    end
  end

endmodule
