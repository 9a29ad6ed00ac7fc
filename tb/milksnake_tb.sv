// milksnake top-level testbench

`timescale 1ns / 1ps

module milksnake_tb;
  import milksnake_model::*;
  import milksnake_tb_pkg::*;
  import milksnake_images::*;

  // Clocks, resets and ports
  real period_ns = 8.474;
  logic core_clk = 0;
  logic s_axi_aclk = 0;
  logic core_rst_n = 1;
  logic s_axi_aresetn = 1;

  logic        pix_valid;
  logic        pix_ready;
  logic [15:0] pix_tone;
  logic [3:0]  pix_tag;
  logic        pix_line_end;
  logic        pix_page_end;
  logic        pulse_valid;
  logic [23:0] pulse_code;

  logic [13:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic       scan_en = 0;
  logic       test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  milksnake dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_tone      (pix_tone),
    .pix_tag       (pix_tag),
    .pix_line_end  (pix_line_end),
    .pix_page_end  (pix_page_end),
    .pulse_valid   (pulse_valid),
    .pulse_code    (pulse_code),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  milksnake_pixel_source u_source (
    .core_clk     (core_clk),
    .pix_ready    (pix_ready),
    .pix_valid    (pix_valid),
    .pix_tone     (pix_tone),
    .pix_tag      (pix_tag),
    .pix_line_end (pix_line_end),
    .pix_page_end (pix_page_end)
  );

  milksnake_pulse_monitor u_monitor (
    .core_clk      (core_clk),
    .s_axi_aclk    (s_axi_aclk),
    .core_rst_n    (core_rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_tone      (pix_tone),
    .pix_tag       (pix_tag),
    .pix_line_end  (pix_line_end),
    .pix_page_end  (pix_page_end),
    .pulse_valid   (pulse_valid),
    .pulse_code    (pulse_code),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready)
  );

  milksnake_axi_master u_axi (
    .core_clk (core_clk),
    .aclk     (s_axi_aclk),
    .aresetn  (s_axi_aresetn),
    .awaddr   (s_axi_awaddr),
    .awvalid  (s_axi_awvalid),
    .awready  (s_axi_awready),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .wvalid   (s_axi_wvalid),
    .wready   (s_axi_wready),
    .bresp    (s_axi_bresp),
    .bvalid   (s_axi_bvalid),
    .bready   (s_axi_bready),
    .araddr   (s_axi_araddr),
    .arvalid  (s_axi_arvalid),
    .arready  (s_axi_arready),
    .rdata    (s_axi_rdata),
    .rresp    (s_axi_rresp),
    .rvalid   (s_axi_rvalid),
    .rready   (s_axi_rready)
  );

  // core_clk, and axi_clk rising on every other core_clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_cycle++;
      core_clk = 1;
      s_axi_aclk = !s_axi_aclk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // Watchdog
  longint watchdog_cycles = 2000000;

  always @(posedge core_clk)
    if (core_cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));

  string test_name = "workload";
  int seed = 1;
  milksnake_random random;

`include "milksnake_tb_common.svh"
`include "milksnake_tb_stream_tests.svh"
`include "milksnake_tb_control_tests.svh"
`include "milksnake_tb_reset_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    revision_b = $test$plusargs("revision=b");
    random = new(seed);
    mirror = new();
    mirror.revision_b = revision_b;
    #1;
    $display("milksnake_tb: test %s, seed %0d, core_clk %.3f ns, revision %s", test_name, seed, period_ns,
             revision_b ? "B" : "A");

    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "templates":   test_templates();
      "curve_edges": test_curve_edges();
      "saturation":  test_saturation();
      "random":      test_random();
      "tables":      test_tables();
      "counters":    test_counters();
      "axi":         test_axi();
      "core_reset":  test_core_reset();
      "axi_reset":   test_axi_reset();
      "reset_length": test_reset_length();
      "reset_events": ;
      default:       bench_fail({"unknown test ", test_name});
    endcase

    // Run the reset event sweep alone or after another test, from its own reset, since sign-off allows
    // twelve runs
    if (test_name == "reset_events" || $test$plusargs("then=reset_events"))
      test_reset_events();

    finish_run();
  end

endmodule
