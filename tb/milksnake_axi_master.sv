// AXI4-Lite master

module milksnake_axi_master (
  input  logic        core_clk,
  input  logic        aclk,
  input  logic        aresetn,
  output logic [13:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [13:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import milksnake_tb_pkg::*;

  localparam int AcceptLimit = 2000;
  localparam int RegisterLimit = 4;
  localparam int TableLimit = 12;

  // Test settings
  int response_delay_max = 0;
  int split_cycles = 0;
  bit split_data_first = 0;
  bit immediate = 0;
  int hold_next_response = 0;
  bit armed = 0;

  // Core cycles of the last acceptance and responses
  longint write_accept_cycle = 0;
  longint write_response_cycle = 0;
  longint read_response_cycle = 0;

  milksnake_random random = new(77);
  realtime ready_time = -1.0;

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
  end

  // Drive half a core cycle after an axi_clk edge, unless the last access ended right here
  task automatic align();
    if (immediate) begin
      immediate = 0;
      return;
    end
    if ($realtime != ready_time) begin
      @(posedge aclk);
      @(negedge core_clk);
    end
  endtask

  function automatic int response_limit(bit [13:0] address);
    return is_table(address) ? TableLimit : RegisterLimit;
  endfunction

  task automatic write(input bit [13:0] address, input bit [31:0] data, input bit [3:0] strobe,
                       output bit [1:0] response, output bit completed);
    int cycles = 0;
    int hold;
    int lead = split_cycles;
    bit data_first = split_data_first;
    split_cycles = 0;
    completed = 0;
    response = 0;
    align();

    // Present one channel early when a test asks for it
    if (lead > 0) begin
      awaddr = address;
      wdata = data;
      wstrb = strobe;
      awvalid = !data_first;
      wvalid = data_first;
      repeat (lead) begin
        @(posedge aclk);
        if (!aresetn) begin
          @(negedge core_clk);
          awvalid = 0;
          wvalid = 0;
          ready_time = -1.0;
          return;
        end
        if ((awvalid && awready) || (wvalid && wready))
          bench_fail($sformatf("AXI write to %h taken with only one of address and data valid", address));
        @(negedge core_clk);
      end
    end

    // Address and data
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1;
    wvalid = 1;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge core_clk);
        awvalid = 0;
        wvalid = 0;
        ready_time = -1.0;
        return;
      end
      if (awready && wready)
        break;
      if (++cycles > AcceptLimit)
        bench_fail($sformatf("AXI write to %h not accepted", address));
    end
    write_accept_cycle = core_cycle;

    // Response, with BREADY held back for a while when a test asks for it
    hold = (response_delay_max > 0) ? random.range(0, response_delay_max) : hold_next_response;
    hold_next_response = 0;
    cycles = 0;
    @(negedge core_clk);
    awvalid = 0;
    wvalid = 0;
    awaddr = 14'(random.next());
    wdata = random.next();
    wstrb = 4'(random.next());
    bready = (hold == 0);
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge core_clk);
        bready = 0;
        ready_time = -1.0;
        return;
      end
      cycles++;
      if (!bvalid && cycles >= response_limit(address))
        bench_fail($sformatf("AXI write to %h: no response within %0d cycles", address, response_limit(address)));
      if (bvalid && bready)
        break;
      @(negedge core_clk);
      if (bvalid && hold > 0)
        hold--;
      bready = (hold == 0);
    end
    write_response_cycle = core_cycle;
    response = bresp;
    completed = 1;
    @(negedge core_clk);
    bready = 0;
    ready_time = $realtime;
  endtask

  task automatic read(input bit [13:0] address, output bit [31:0] data, output bit [1:0] response,
                      output bit completed);
    int cycles = 0;
    int hold;
    completed = 0;
    response = 0;
    data = 0;
    align();

    araddr = address;
    arvalid = 1;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge core_clk);
        arvalid = 0;
        ready_time = -1.0;
        return;
      end
      if (arready)
        break;
      if (++cycles > AcceptLimit)
        bench_fail($sformatf("AXI read of %h not accepted", address));
    end

    hold = (response_delay_max > 0) ? random.range(0, response_delay_max) : hold_next_response;
    hold_next_response = 0;
    cycles = 0;
    @(negedge core_clk);
    arvalid = 0;
    araddr = 14'(random.next());
    rready = (hold == 0);
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge core_clk);
        rready = 0;
        ready_time = -1.0;
        return;
      end
      cycles++;
      if (!rvalid && cycles >= response_limit(address))
        bench_fail($sformatf("AXI read of %h: no response within %0d cycles", address, response_limit(address)));
      if (rvalid && rready)
        break;
      @(negedge core_clk);
      if (rvalid && hold > 0)
        hold--;
      rready = (hold == 0);
    end
    read_response_cycle = core_cycle;
    response = rresp;
    data = rdata;
    completed = 1;
    @(negedge core_clk);
    rready = 0;
    ready_time = $realtime;
  endtask

  // Protocol checks at every axi_clk edge
  int since_release = 0;
  bit write_open = 0;
  bit read_open = 0;
  bit b_held = 0;
  bit r_held = 0;
  bit [1:0] b_held_response = 0;
  bit [1:0] r_held_response = 0;
  bit [31:0] r_held_data = 0;

  always @(posedge aclk) begin
    bit write_taken;
    bit read_taken;
    if (armed) begin
      if (!aresetn) begin
        if (awready || wready || bvalid || arready || rvalid)
          bench_fail("AXI ready or valid output high during the AXI reset");
        since_release = 0;
        write_open = 0;
        read_open = 0;
        b_held = 0;
        r_held = 0;
      end else begin
        if (since_release < 100)
          since_release++;
        if (since_release <= 3 && (awready || wready || bvalid || arready || rvalid))
          bench_fail($sformatf("AXI ready or valid output high %0d cycles after the AXI reset", since_release));
        if (awready != wready)
          bench_fail("AWREADY and WREADY differ");
        if ((awvalid && awready) != (wvalid && wready))
          bench_fail("write address and data taken in different cycles");

        if (b_held && !(bvalid && bresp == b_held_response))
          bench_fail("BVALID or BRESP changed while BREADY was low");
        if (r_held && !(rvalid && rresp == r_held_response && rdata == r_held_data))
          bench_fail("RVALID, RRESP or RDATA changed while RREADY was low");
        b_held = bvalid && !bready;
        b_held_response = bresp;
        r_held = rvalid && !rready;
        r_held_response = rresp;
        r_held_data = rdata;

        write_taken = awvalid && awready && wvalid && wready;
        read_taken = arvalid && arready;
        if (bvalid && !write_open)
          bench_fail("BVALID without a write");
        if (rvalid && !read_open)
          bench_fail("RVALID without a read");

        // One transaction at a time; a response handshake ends it in its own cycle
        if (bvalid && bready)
          write_open = 0;
        if (rvalid && rready)
          read_open = 0;
        if (write_taken && read_taken)
          bench_fail("a write and a read accepted in one cycle");
        if ((write_taken || read_taken) && (write_open || read_open))
          bench_fail("a transaction accepted while another one is served");
        if (read_taken && awvalid && wvalid)
          bench_fail("a read served ahead of a waiting write");
        if (write_taken)
          write_open = 1;
        if (read_taken)
          read_open = 1;
      end
    end
  end

endmodule
