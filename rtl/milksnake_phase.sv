// AXI clock phase

module milksnake_phase (
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic axi_edge_next
);

  logic axi_toggle;
  logic core_toggle;

  // toggle on every AXI edge
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= !axi_toggle;
    end
  end

  // follow it one core cycle behind
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_toggle <= 1'b0;
    end else begin
      core_toggle <= axi_toggle;
    end
  end

  // The copy catches up only in the core cycle that ends on an AXI edge, so equality marks
  // the next core edge as shared with axi_clk.
  assign axi_edge_next = axi_toggle == core_toggle;

endmodule
