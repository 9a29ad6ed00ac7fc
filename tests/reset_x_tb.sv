// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CoreHalfPeriod = 4.237;
  localparam int ResetCycles = 6;
  localparam int SettleCycles = 8;
  localparam int CheckCycles = 32;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [15:0] pix_tone = '0;
  logic [3:0]  pix_tag = '0;
  logic        pix_line_end = 1'b0;
  logic        pix_page_end = 1'b0;
  logic        pulse_valid;
  logic [23:0] pulse_code;
  logic        s_axi_aclk = 1'b0;
  logic        s_axi_aresetn = 1'b0;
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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  milksnake dut (.*);

  // axi_clk rises on every other rising edge of core_clk.
  always #(CoreHalfPeriod) core_clk = ~core_clk;
  always @(posedge core_clk) s_axi_aclk <= ~s_axi_aclk;

  logic [6:0] controls;
  assign controls = {pix_ready, pulse_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  localparam string Names [7] = '{"pix_ready", "pulse_valid", "s_axi_awready", "s_axi_wready", "s_axi_arready",
                                  "s_axi_bvalid", "s_axi_rvalid"};

  // Hold both resets from the start, release them between clock edges, and then watch the control outputs.
  initial begin
    int unknown;
    $display("reset: both resets low for %0d axi_clk cycles", ResetCycles);
    repeat (ResetCycles) @(posedge s_axi_aclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    $display("reset: released at %0t", $time);
    repeat (SettleCycles) @(posedge s_axi_aclk);

    unknown = 0;
    for (int cycle = 0; cycle < CheckCycles; cycle++) begin
      @(negedge core_clk);
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if ($isunknown(controls[6 - bit_index])) begin
          if (unknown < 20) begin
            $display("FAIL %s is %b at %0t", Names[bit_index], controls[6 - bit_index], $time);
          end
          unknown++;
        end
      end
    end
    if (unknown == 0) begin
      $display("PASS every control output is known for %0d core_clk cycles after reset", CheckCycles);
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("reset: %0d unknown control output samples", unknown);
    end
    $finish;
  end

endmodule
