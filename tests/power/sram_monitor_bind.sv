// SRAM monitor binding

bind milksnake_sram_512x64 milksnake_sram_monitor #(.AddressWidth(9)) u_sram_monitor (
  .clk     (clk),
  .enable  (enable),
  .write   (write),
  .address (address)
);

bind milksnake_sram_512x32 milksnake_sram_monitor #(.AddressWidth(9)) u_sram_monitor (
  .clk     (clk),
  .enable  (enable),
  .write   (write),
  .address (address)
);

bind milksnake_sram_512x16 milksnake_sram_monitor #(.AddressWidth(9)) u_sram_monitor (
  .clk     (clk),
  .enable  (enable),
  .write   (write),
  .address (address)
);

bind milksnake_sram_64x64 milksnake_sram_monitor #(.AddressWidth(6)) u_sram_monitor (
  .clk     (clk),
  .enable  (enable),
  .write   (write),
  .address (address)
);
