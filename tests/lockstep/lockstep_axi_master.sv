// Lockstep AXI4-Lite master

module lockstep_axi_master (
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
  import lockstep_pkg::*;

  localparam int WaitLimit = 400;

  int ready_delay_max = 2;
  longint writes = 0;
  longint reads = 0;
  longint dropped = 0;
  bit timed_out = 0;

  lockstep_random random;

  function automatic void start(int unsigned seed);
    random = new(seed, 3);
  endfunction

  initial begin
    random = new(1, 3);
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

  // Step to half a core cycle after the next axi_clk edge
  task automatic next_edge();
    @(posedge aclk);
    @(negedge core_clk);
  endtask

  // Take every valid low when the AXI reset drops the transaction
  task automatic abandon();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    dropped++;
  endtask

  task automatic write(input bit [13:0] address, input bit [31:0] data, input bit [3:0] strobe,
                       output bit [1:0] response, output bit completed);
    int cycles = 0;
    int lead = random.chance(20) ? random.range(1, 2) : 0;
    int hold = random.range(0, ready_delay_max);
    completed = 0;
    response = 2'd3;
    next_edge();

    // Offer one channel early now and then
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1;
    wvalid = 1;
    if (lead > 0) begin
      if (random.chance(50))
        awvalid = 0;
      else
        wvalid = 0;
      repeat (lead) begin
        @(posedge aclk);
        if (!aresetn) begin
          @(negedge core_clk);
          abandon();
          return;
        end
        @(negedge core_clk);
      end
      awvalid = 1;
      wvalid = 1;
    end

    // Address and data
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge core_clk);
        abandon();
        return;
      end
      if (awready && wready)
        break;
      if (++cycles > WaitLimit) begin
        timed_out = 1;
        return;
      end
    end
    writes++;

    // Response, with BREADY held back for a few cycles
    @(negedge core_clk);
    awvalid = 0;
    wvalid = 0;
    awaddr = 14'(random.next());
    wdata = random.next();
    cycles = 0;
    bready = (hold == 0);
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge core_clk);
        abandon();
        return;
      end
      if (bvalid && bready)
        break;
      if (++cycles > WaitLimit) begin
        timed_out = 1;
        return;
      end
      @(negedge core_clk);
      if (bvalid && hold > 0)
        hold--;
      bready = (hold == 0);
    end
    response = bresp;
    completed = 1;
    @(negedge core_clk);
    bready = 0;
  endtask

  task automatic read(input bit [13:0] address, output bit [31:0] data, output bit [1:0] response,
                      output bit completed);
    int cycles = 0;
    int hold = random.range(0, ready_delay_max);
    completed = 0;
    response = 2'd3;
    data = 0;
    next_edge();

    // Address
    araddr = address;
    arvalid = 1;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge core_clk);
        abandon();
        return;
      end
      if (arready)
        break;
      if (++cycles > WaitLimit) begin
        timed_out = 1;
        return;
      end
    end
    reads++;

    // Data, with RREADY held back for a few cycles
    @(negedge core_clk);
    arvalid = 0;
    araddr = 14'(random.next());
    cycles = 0;
    rready = (hold == 0);
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        @(negedge core_clk);
        abandon();
        return;
      end
      if (rvalid && rready)
        break;
      if (++cycles > WaitLimit) begin
        timed_out = 1;
        return;
      end
      @(negedge core_clk);
      if (rvalid && hold > 0)
        hold--;
      rready = (hold == 0);
    end
    response = rresp;
    data = rdata;
    completed = 1;
    @(negedge core_clk);
    rready = 0;
  endtask

endmodule
