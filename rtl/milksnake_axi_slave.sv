// AXI4-Lite slave

module milksnake_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [13:0] araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,
  output logic        access_write,
  output logic [11:0] word_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        register_write,
  input  logic [31:0] register_read_data,
  output logic        table_start,
  input  logic        table_done,
  input  logic        table_error,
  input  logic [15:0] table_read_data
);

  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] SlaveError = 2'b10;

  typedef enum logic [1:0] {
    Idle,
    Accept,
    TableWait,
    Respond
  } state_t;

  state_t state;
  logic   table_region;

  // decode the curve nodes (from 0x2000) and the exposure entries (0x1000 to 0x13FF)
  assign table_region = word_address[11] || word_address[11:8] == 4'b0100;

  // The access happens at the edge that completes the address handshake.
  assign register_write = state == Accept && access_write && !table_region;
  assign table_start = state == Accept && table_region;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= Okay;
      rvalid <= 1'b0;
      rresp <= Okay;
      rdata <= '0;
    end else begin
      case (state)

        // take a write first, then a read
        Idle: begin
          if (awvalid && wvalid) begin
            awready <= 1'b1;
            wready <= 1'b1;
            state <= Accept;
          end else if (arvalid) begin
            arready <= 1'b1;
            state <= Accept;
          end
        end

        // complete the handshake and answer a register access at once
        Accept: begin
          awready <= 1'b0;
          wready <= 1'b0;
          arready <= 1'b0;
          if (table_region) begin
            state <= TableWait;
          end else if (access_write) begin
            bvalid <= 1'b1;
            bresp <= Okay;
            state <= Respond;
          end else begin
            rvalid <= 1'b1;
            rresp <= Okay;
            rdata <= register_read_data;
            state <= Respond;
          end
        end

        // wait for the table port
        TableWait: begin
          if (table_done && access_write) begin
            bvalid <= 1'b1;
            bresp <= table_error ? SlaveError : Okay;
            state <= Respond;
          end else if (table_done) begin
            rvalid <= 1'b1;
            rresp <= table_error ? SlaveError : Okay;
            rdata <= table_error ? 32'd0 : {16'd0, table_read_data};
            state <= Respond;
          end
        end

        // hold the response until the master takes it
        Respond: begin
          if ((bvalid && bready) || (rvalid && rready)) begin
            bvalid <= 1'b0;
            rvalid <= 1'b0;
            state <= Idle;
          end
        end

      endcase
    end
  end

  // Hold the access without a reset, so that an AXI reset after the acceptance leaves the table port's
  // copy whole.
  always_ff @(posedge clk) begin
    if (state == Idle) begin
      if (awvalid && wvalid) begin
        access_write <= 1'b1;
        word_address <= awaddr[13:2];
        write_data <= wdata;
        write_strobe <= wstrb;
      end else if (arvalid) begin
        access_write <= 1'b0;
        word_address <= araddr[13:2];
      end
    end
  end

endmodule
