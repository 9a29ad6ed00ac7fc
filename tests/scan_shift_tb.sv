// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int LongestChain = 1024;
  localparam int Cycles = 2 * LongestChain + 64;
  localparam real HalfPeriod = 20.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [15:0] pix_tone = '0;
  logic [3:0]  pix_tag = '0;
  logic        pix_line_end = 1'b0;
  logic        pix_page_end = 1'b0;
  logic        pulse_valid;
  logic [23:0] pulse_code;
  logic        s_axi_aclk;
  logic        s_axi_aresetn = 1'b1;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  milksnake dut (.*);

  // Both clocks run at the shift rate on the same edges.
  always #(HalfPeriod) core_clk = ~core_clk;
  assign s_axi_aclk = core_clk;

  logic [Chains-1:0] sent [Cycles];
  logic [Chains-1:0] seen [Cycles];
  logic [31:0]       lfsr = 32'hace1_2467;

  // Drive a new pattern bit on each falling edge and sample the outputs just before it.
  initial begin
    int failures;
    $display("scan shift: %0d cycles on %0d chains", Cycles, Chains);
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[7:0] ^ lfsr[15:8] ^ lfsr[23:16];
      sent[cycle] = scan_in;
    end

    // Find each chain's length as the delay at which its output repeats its input.
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay <= LongestChain && length == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < Cycles && match; cycle++) begin
          if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = delay;
        end
      end
      if (length == 0) begin
        $display("FAIL chain %0d: scan_out[%0d] never repeats scan_in[%0d]", chain, chain, chain);
        failures++;
      end else begin
        $display("PASS chain %0d: %0d flops", chain, length);
      end
    end
    $display("%0d passed, %0d failed", Chains - failures, failures);
    if (failures != 0) begin
      $error("scan shift: %0d chains broken", failures);
    end
    $finish;
  end

endmodule
