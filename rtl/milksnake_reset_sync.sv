// Reset synchronizer

module milksnake_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The pin bypasses both stages in test mode, so that the tester drives every reset directly.
  assign sync_rst_n = test_mode ? async_rst_n : second_stage;

endmodule
