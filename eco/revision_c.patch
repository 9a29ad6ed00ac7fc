--- a/rtl/milksnake_counters.sv
+++ b/rtl/milksnake_counters.sv
@@ -63,7 +63,7 @@
     end
   end
 
-  // count framing errors and hold the flag
+  // count framing errors up to the full count and hold the flag
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_count <= '0;
@@ -72,7 +72,9 @@
       error_count <= '0;
       framing_error <= 1'b0;
     end else if (error_event) begin
-      error_count <= error_count + 16'd1;
+      if (error_count != 16'hFFFF) begin
+        error_count <= error_count + 16'd1;
+      end
       framing_error <= 1'b1;
     end
   end
--- a/rtl/milksnake_registers.sv
+++ b/rtl/milksnake_registers.sv
@@ -45,6 +45,9 @@
   localparam logic [11:0] ConfigAddress = 12'h00B;
   localparam logic [4:0] TemplateRegion = 5'b00010;
 
+  // metal revision, read in CONFIG[11:8]
+  localparam logic [3:0] Revision = 4'd2;
+
   logic [24:0] bit_mask;
   logic        template_hit;
   logic [31:0] template_words [2*TEMPLATE_COUNT];
@@ -190,7 +193,7 @@
       LineCountAddress: read_data[15:0] = line_count;
       PageCountAddress: read_data[15:0] = page_count;
       ErrorCountAddress: read_data[15:0] = error_count;
-      ConfigAddress: read_data[7:0] = 8'(TEMPLATE_COUNT);
+      ConfigAddress: read_data[11:0] = {Revision, 8'(TEMPLATE_COUNT)};
       default: read_data = '0;
     endcase
     if (template_hit) begin
