// SRAM access monitor

`timescale 1ns / 1ps

module milksnake_sram_monitor #(
  parameter int AddressWidth = 9
) (
  input logic                    clk,
  input logic                    enable,
  input logic                    write,
  input logic [AddressWidth-1:0] address
);

  // Counters per phase, 0 idle and 1 streaming
  longint cycles [2];
  longint reads [2];
  longint repeats [2];
  longint writes [2];

  real stream_start_ns = 355544.0;
  logic [AddressWidth-1:0] last_address;
  logic held = 1'b0;
  int phase;

  initial begin
    void'($value$plusargs("stream_start_ns=%f", stream_start_ns));
    for (int i = 0; i < 2; i++) begin
      cycles[i] = 0;
      reads[i] = 0;
      repeats[i] = 0;
      writes[i] = 0;
    end
  end

  // Count at the macro's clock edge
  always @(posedge clk) begin
    phase = ($realtime < stream_start_ns) ? 0 : 1;
    cycles[phase] = cycles[phase] + 1;
    if (enable === 1'b1 && write === 1'b1) begin
      writes[phase] = writes[phase] + 1;
      held = 1'b0;
    end
    else if (enable === 1'b1 && write === 1'b0) begin
      reads[phase] = reads[phase] + 1;
      if (held && address === last_address)
        repeats[phase] = repeats[phase] + 1;
      last_address = address;
      held = 1'b1;
    end
  end

  // Report at the end of the run
  final begin
    for (int i = 0; i < 2; i++)
      $display("SRAM %m %s reads=%0d repeats=%0d writes=%0d cycles=%0d", (i == 0) ? "idle" : "stream",
               reads[i], repeats[i], writes[i], cycles[i]);
  end

endmodule
