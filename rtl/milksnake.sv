// milksnake tone reproduction engine

module milksnake #(
  parameter int TEMPLATE_COUNT = 36
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [15:0] pix_tone,
  input  logic [3:0]  pix_tag,
  input  logic        pix_line_end,
  input  logic        pix_page_end,
  output logic        pulse_valid,
  output logic [23:0] pulse_code,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                         core_reset_source_n;
  logic                         core_reset_n;
  logic                         table_reset_n;
  logic                         register_reset_n;
  logic                         axi_reset_n;
  logic                         axi_edge_next;
  logic                         access_write;
  logic [11:0]                  word_address;
  logic [31:0]                  write_data;
  logic [3:0]                   write_strobe;
  logic                         register_write;
  logic [31:0]                  register_read_data;
  logic                         table_start;
  logic                         table_done;
  logic                         table_error;
  logic [15:0]                  table_data;
  logic                         enable;
  logic [2:0]                   counter_clear;
  logic [7:0]                   threshold;
  logic [1:0]                   default_class;
  logic [1:0]                   default_hint;
  logic                         carry;
  logic [9:0]                   join_edge;
  logic [TEMPLATE_COUNT*25-1:0] template_pattern;
  logic [TEMPLATE_COUNT*25-1:0] template_mask;
  logic [TEMPLATE_COUNT*2-1:0]  template_class;
  logic [TEMPLATE_COUNT*2-1:0]  template_hint;
  logic [TEMPLATE_COUNT-1:0]    template_enable;
  logic                         status_idle;
  logic                         status_halted;
  logic                         engine_idle;
  logic                         engine_halted;
  logic                         event_line_done;
  logic                         event_page_done;
  logic                         event_framing_error;
  logic [15:0]                  line_count;
  logic [15:0]                  page_count;
  logic [15:0]                  error_count;
  logic                         framing_error;
  logic                         table_request;
  logic                         table_write;
  logic                         table_curve;
  logic [10:0]                  table_index;
  logic [15:0]                  table_write_data;
  logic [1:0]                   table_write_strobe;
  logic [15:0]                  table_read_data;

  // Tie the scan outputs low, because the chains are stitched after placement.
  assign scan_out = '0;

  // synchronize the resets
  // The core reads the registers that the AXI reset clears, so either pin resets the core.
  assign core_reset_source_n = core_rst_n && s_axi_aresetn;

  milksnake_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_reset_source_n),
    .test_mode(test_mode),
    .sync_rst_n(core_reset_n)
  );

  // The table requests and the macros' enables take the core reset through two more stages, so that
  // it moves the table macros' inputs only at a core_clk edge.
  milksnake_reset_sync #(
    .ASSERT_AT_EDGE(1'b1)
  ) u_table_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_reset_n),
    .test_mode(test_mode),
    .sync_rst_n(table_reset_n)
  );

  milksnake_reset_sync u_register_reset_sync (
    .clk(core_clk),
    .async_rst_n(s_axi_aresetn),
    .test_mode(test_mode),
    .sync_rst_n(register_reset_n)
  );

  milksnake_reset_sync u_axi_reset_sync (
    .clk(s_axi_aclk),
    .async_rst_n(s_axi_aresetn),
    .test_mode(test_mode),
    .sync_rst_n(axi_reset_n)
  );

  // track the axi_clk phase
  milksnake_phase u_phase (
    .axi_clk(s_axi_aclk),
    .axi_rst_n(axi_reset_n),
    .core_clk(core_clk),
    .core_rst_n(register_reset_n),
    .axi_edge_next(axi_edge_next)
  );

  // AXI4-Lite
  milksnake_axi_slave u_axi_slave (
    .clk(s_axi_aclk),
    .rst_n(axi_reset_n),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .access_write(access_write),
    .word_address(word_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .register_write(register_write),
    .register_read_data(register_read_data),
    .table_start(table_start),
    .table_done(table_done),
    .table_error(table_error),
    .table_read_data(table_data)
  );

  // registers and templates
  milksnake_registers #(
    .TEMPLATE_COUNT(TEMPLATE_COUNT)
  ) u_registers (
    .clk(s_axi_aclk),
    .rst_n(axi_reset_n),
    .scan_en(scan_en),
    .write_enable(register_write),
    .word_address(word_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_data(register_read_data),
    .engine_idle(engine_idle),
    .engine_halted(engine_halted),
    .framing_error(framing_error),
    .line_count(line_count),
    .page_count(page_count),
    .error_count(error_count),
    .enable(enable),
    .counter_clear(counter_clear),
    .threshold(threshold),
    .default_class(default_class),
    .default_hint(default_hint),
    .carry(carry),
    .join_edge(join_edge),
    .template_pattern(template_pattern),
    .template_mask(template_mask),
    .template_class(template_class),
    .template_hint(template_hint),
    .template_enable(template_enable)
  );

  // carry the status into the AXI domain
  // The core reset clears both flags asynchronously, so they cross through two stages.
  milksnake_sync u_idle_sync (
    .clk(s_axi_aclk),
    .rst_n(axi_reset_n),
    .d(status_idle),
    .q(engine_idle)
  );

  milksnake_sync u_halted_sync (
    .clk(s_axi_aclk),
    .rst_n(axi_reset_n),
    .d(status_halted),
    .q(engine_halted)
  );

  // count the core events
  milksnake_counters u_counters (
    .clk(core_clk),
    .rst_n(register_reset_n),
    .axi_edge_next(axi_edge_next),
    .clear(counter_clear),
    .line_done(event_line_done),
    .page_done(event_page_done),
    .framing_error_event(event_framing_error),
    .line_count(line_count),
    .page_count(page_count),
    .error_count(error_count),
    .framing_error(framing_error)
  );

  // table port
  milksnake_table_port u_table_port (
    .axi_clk(s_axi_aclk),
    .axi_rst_n(axi_reset_n),
    .start(table_start),
    .write(access_write),
    .word_address(word_address),
    .write_data(write_data[15:0]),
    .write_strobe(write_strobe[1:0]),
    .engine_idle(engine_idle),
    .engine_enable(enable),
    .core_idle(status_idle),
    .done(table_done),
    .error(table_error),
    .read_data(table_data),
    .core_clk(core_clk),
    .table_rst_n(table_reset_n),
    .axi_edge_next(axi_edge_next),
    .table_request(table_request),
    .table_write(table_write),
    .table_curve(table_curve),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_write_strobe(table_write_strobe),
    .table_read_data(table_read_data)
  );

  // pipeline
  milksnake_core #(
    .TEMPLATE_COUNT(TEMPLATE_COUNT)
  ) u_core (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .table_rst_n(table_reset_n),
    .event_rst_n(register_reset_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_tone(pix_tone),
    .pix_tag(pix_tag),
    .pix_line_end(pix_line_end),
    .pix_page_end(pix_page_end),
    .pulse_valid(pulse_valid),
    .pulse_code(pulse_code),
    .cfg_enable(enable),
    .cfg_threshold(threshold),
    .cfg_default_class(default_class),
    .cfg_default_hint(default_hint),
    .cfg_carry(carry),
    .cfg_join_edge(join_edge),
    .cfg_template_pattern(template_pattern),
    .cfg_template_mask(template_mask),
    .cfg_template_class(template_class),
    .cfg_template_hint(template_hint),
    .cfg_template_enable(template_enable),
    .status_idle(status_idle),
    .status_halted(status_halted),
    .event_line_done(event_line_done),
    .event_page_done(event_page_done),
    .event_framing_error(event_framing_error),
    .table_request(table_request),
    .table_write(table_write),
    .table_curve(table_curve),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_write_strobe(table_write_strobe),
    .table_read_data(table_read_data)
  );

endmodule
