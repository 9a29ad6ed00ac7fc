// Reset synchronizer

module milksnake_reset_sync #(
  parameter bit ASSERT_AT_EDGE = 1'b0
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  if (ASSERT_AT_EDGE) begin : gen_edge
    // assert and release after two edges
    always_ff @(posedge clk) begin
      first_stage <= async_rst_n;
      second_stage <= first_stage;
    end

    // Scan reaches both stages, so test mode needs no bypass here.
    assign sync_rst_n = second_stage;
  end else begin : gen_async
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

    // The pin bypasses both stages in test mode, so that the tester drives the reset directly.
    assign sync_rst_n = test_mode ? async_rst_n : second_stage;
  end

endmodule
