// Lockstep output comparison

module lockstep_compare (
  input  logic        core_clk,
  input  logic        s_axi_aclk,
  input  logic        pix_valid,
  input  logic        reference_pix_ready,
  input  logic        low_power_pix_ready,
  input  logic        reference_pulse_valid,
  input  logic        low_power_pulse_valid,
  input  logic [23:0] reference_pulse_code,
  input  logic [23:0] low_power_pulse_code,
  input  logic [7:0]  reference_scan_out,
  input  logic [7:0]  low_power_scan_out,
  input  logic        reference_awready,
  input  logic        low_power_awready,
  input  logic        reference_wready,
  input  logic        low_power_wready,
  input  logic [1:0]  reference_bresp,
  input  logic [1:0]  low_power_bresp,
  input  logic        reference_bvalid,
  input  logic        low_power_bvalid,
  input  logic        reference_arready,
  input  logic        low_power_arready,
  input  logic [31:0] reference_rdata,
  input  logic [31:0] low_power_rdata,
  input  logic [1:0]  reference_rresp,
  input  logic [1:0]  low_power_rresp,
  input  logic        reference_rvalid,
  input  logic        low_power_rvalid
);

  longint core_cycles = 0;
  longint axi_cycles = 0;
  longint pixels = 0;
  longint pulse_codes = 0;
  bit failed = 0;
  string failure = "";

  // Report the first difference and end the run
  function automatic void differ(string port, logic [31:0] reference, logic [31:0] low_power, int width,
                                 string clock);
    if (failed)
      return;
    failed = 1;
    failure = $sformatf("core cycle %0d (%s edge), port %s: revision A %0d'h%h, low-power %0d'h%h", core_cycles,
                        clock, port, width, reference, width, low_power);
    $error("lockstep: %s", failure);
    $display("LOCKSTEP FAIL %s", failure);
    $finish;
  endfunction

  // Compare the core-domain outputs at every core_clk edge
  always @(posedge core_clk) begin
    core_cycles++;
    if (reference_pix_ready !== low_power_pix_ready)
      differ("pix_ready", 32'(reference_pix_ready), 32'(low_power_pix_ready), 1, "core_clk");
    if (reference_pulse_valid !== low_power_pulse_valid)
      differ("pulse_valid", 32'(reference_pulse_valid), 32'(low_power_pulse_valid), 1, "core_clk");
    if (reference_pulse_code !== low_power_pulse_code)
      differ("pulse_code", 32'(reference_pulse_code), 32'(low_power_pulse_code), 24, "core_clk");
    if (reference_scan_out !== low_power_scan_out)
      differ("scan_out", 32'(reference_scan_out), 32'(low_power_scan_out), 8, "core_clk");

    // Count what the run moved, and refuse a run whose pulse codes are unknown
    if (pix_valid === 1'b1 && reference_pix_ready === 1'b1)
      pixels += 2;
    if (reference_pulse_valid === 1'b1) begin
      pulse_codes += 2;
      if ($isunknown(reference_pulse_code))
        differ("pulse_code (unknown in revision A)", 32'(reference_pulse_code), 32'(low_power_pulse_code), 24,
               "core_clk");
    end
  end

  // Compare the AXI outputs at every axi_clk edge
  always @(posedge s_axi_aclk) begin
    axi_cycles++;
    if (reference_awready !== low_power_awready)
      differ("s_axi_awready", 32'(reference_awready), 32'(low_power_awready), 1, "s_axi_aclk");
    if (reference_wready !== low_power_wready)
      differ("s_axi_wready", 32'(reference_wready), 32'(low_power_wready), 1, "s_axi_aclk");
    if (reference_bresp !== low_power_bresp)
      differ("s_axi_bresp", 32'(reference_bresp), 32'(low_power_bresp), 2, "s_axi_aclk");
    if (reference_bvalid !== low_power_bvalid)
      differ("s_axi_bvalid", 32'(reference_bvalid), 32'(low_power_bvalid), 1, "s_axi_aclk");
    if (reference_arready !== low_power_arready)
      differ("s_axi_arready", 32'(reference_arready), 32'(low_power_arready), 1, "s_axi_aclk");
    if (reference_rdata !== low_power_rdata)
      differ("s_axi_rdata", reference_rdata, low_power_rdata, 32, "s_axi_aclk");
    if (reference_rresp !== low_power_rresp)
      differ("s_axi_rresp", 32'(reference_rresp), 32'(low_power_rresp), 2, "s_axi_aclk");
    if (reference_rvalid !== low_power_rvalid)
      differ("s_axi_rvalid", 32'(reference_rvalid), 32'(low_power_rvalid), 1, "s_axi_aclk");
  end

endmodule
