// Table access port

module milksnake_table_port (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        start,
  input  logic        write,
  input  logic [11:0] word_address,
  input  logic [15:0] write_data,
  input  logic [1:0]  write_strobe,
  input  logic        engine_idle,
  input  logic        engine_enable,
  input  logic        core_idle,
  output logic        done,
  output logic        error,
  output logic [15:0] read_data,
  input  logic        core_clk,
  input  logic        table_rst_n,
  input  logic        axi_edge_next,
  output logic        table_request,
  output logic        table_write,
  output logic        table_curve,
  output logic [10:0] table_index,
  output logic [15:0] table_write_data,
  output logic [1:0]  table_write_strobe,
  input  logic [15:0] table_read_data
);

  // Steps count AXI cycles from the request. The core takes the request at the end of step 0
  // and its read data is valid from the end of step 1, so the data is taken at the end of
  // step 2. The core's idle flag is taken at that same edge, and a core reset that has cleared it by
  // then makes the access respond SLVERR. The flag is used two edges later, which leaves time for a
  // reset that lands on the edge to settle.
  localparam logic [2:0] CaptureStep = 3'd2;
  localparam logic [2:0] LastStep = 3'd4;

  logic       permitted;
  logic       busy;
  logic [2:0] step;
  logic       idle_at_capture;
  logic       request_hold;
  logic       fire;

  assign permitted = engine_idle && !engine_enable;

  // request, wait and respond
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
      idle_at_capture <= 1'b0;
    end else begin
      done <= (start && !permitted) || (busy && step == LastStep);
      if (start) begin
        busy <= permitted;
        step <= '0;
        error <= !permitted;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == CaptureStep) begin
          read_data <= table_read_data;
          idle_at_capture <= core_idle;
        end
        if (step == LastStep) begin
          busy <= 1'b0;
          error <= !idle_at_capture;
        end
      end
    end
  end

  // Hold the request without a reset, so that the AXI reset reaches the core's copy only through the
  // table reset.
  always_ff @(posedge axi_clk) begin
    request_hold <= start && permitted;
  end

  // The request is held for a whole AXI cycle, so it is taken on the one core edge that
  // ends that cycle.
  assign fire = request_hold && axi_edge_next;

  // hand the request to the core
  always_ff @(posedge core_clk) begin
    if (!table_rst_n) begin
      table_request <= 1'b0;
    end else begin
      table_request <= fire;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fire) begin
      table_write <= write;
      table_curve <= word_address[11];
      table_index <= word_address[11] ? word_address[10:0] : {3'b000, word_address[7:0]};
      table_write_data <= write_data;
      table_write_strobe <= write_strobe;
    end
  end

endmodule
