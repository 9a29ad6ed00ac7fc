// Event counters

module milksnake_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_edge_next,
  input  logic [2:0]  clear,
  input  logic        line_done,
  input  logic        page_done,
  input  logic        framing_error_event,
  output logic [15:0] line_count,
  output logic [15:0] page_count,
  output logic [15:0] error_count,
  output logic        framing_error
);

  logic line_event;
  logic page_event;
  logic error_event;
  logic clear_line;
  logic clear_page;
  logic clear_error;

  // stage the core events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_event <= 1'b0;
      page_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      line_event <= line_done;
      page_event <= page_done;
      error_event <= framing_error_event;
    end
  end

  // act on the shared edge only
  assign clear_line = clear[0] && axi_edge_next;
  assign clear_page = clear[1] && axi_edge_next;
  assign clear_error = clear[2] && axi_edge_next;

  // count lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
    end else if (clear_line) begin
      line_count <= '0;
    end else if (line_event) begin
      line_count <= line_count + 16'd1;
    end
  end

  // count pages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_count <= '0;
    end else if (clear_page) begin
      page_count <= '0;
    end else if (page_event) begin
      page_count <= page_count + 16'd1;
    end
  end

  // count framing errors and hold the flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
      framing_error <= 1'b0;
    end else if (clear_error) begin
      error_count <= '0;
      framing_error <= 1'b0;
    end else if (error_event) begin
      error_count <= error_count + 16'd1;
      framing_error <= 1'b1;
    end
  end

endmodule
