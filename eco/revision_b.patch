--- a/rtl/milksnake.sv
+++ b/rtl/milksnake.sv
@@ -59,6 +59,7 @@
   logic [1:0]                   default_class;
   logic [1:0]                   default_hint;
   logic                         carry;
+  logic                         clamp;
   logic [9:0]                   join_edge;
   logic [TEMPLATE_COUNT*25-1:0] template_pattern;
   logic [TEMPLATE_COUNT*25-1:0] template_mask;
@@ -178,6 +179,7 @@
     .default_class(default_class),
     .default_hint(default_hint),
     .carry(carry),
+    .clamp(clamp),
     .join_edge(join_edge),
     .template_pattern(template_pattern),
     .template_mask(template_mask),
@@ -263,6 +265,7 @@
     .cfg_default_hint(default_hint),
     .cfg_carry(carry),
     .cfg_join_edge(join_edge),
+    .cfg_clamp(clamp),
     .cfg_template_pattern(template_pattern),
     .cfg_template_mask(template_mask),
     .cfg_template_class(template_class),
--- a/rtl/milksnake_core.sv
+++ b/rtl/milksnake_core.sv
@@ -19,6 +19,7 @@
   input  logic [1:0]                   cfg_default_hint,
   input  logic                         cfg_carry,
   input  logic [9:0]                   cfg_join_edge,
+  input  logic                         cfg_clamp,
   input  logic [TEMPLATE_COUNT*25-1:0] cfg_template_pattern,
   input  logic [TEMPLATE_COUNT*25-1:0] cfg_template_mask,
   input  logic [TEMPLATE_COUNT*2-1:0]  cfg_template_class,
@@ -237,6 +238,7 @@
     .window_line_start  (window_line_start),
     .cfg_carry          (cfg_carry),
     .cfg_join_edge      (cfg_join_edge),
+    .cfg_clamp          (cfg_clamp),
     .residual_base      (residual_base),
     .width_no_carry     (width_no_carry),
     .width_carry        (width_carry),
--- a/rtl/milksnake_modulator.sv
+++ b/rtl/milksnake_modulator.sv
@@ -7,6 +7,7 @@
   input  logic            window_line_start,
   input  logic            cfg_carry,
   input  logic [9:0]      cfg_join_edge,
+  input  logic            cfg_clamp,
   input  logic [1:0][5:0] residual_base,
   input  logic [1:0][9:0] width_no_carry,
   input  logic [1:0][9:0] width_carry,
@@ -43,6 +44,7 @@
   logic [5:0]              residual_in;
   logic                    joins_in;
 
+  logic [1:0]              previous_0;
   logic [1:0]              justification_0;
   logic [5:0]              carried_0;
   logic [5:0]              addend_0;
@@ -113,7 +115,9 @@
 
   // Pixel 0
   assign justification_0 = (hint[0] == 2'd0) ? {~joins_in, joins_in} : hint[0];
-  assign carried_0 = residual_in;
+  // Clamp the carried residual to half a width step when the justification changes
+  assign previous_0 = line_start ? 2'd0 : code_q[23:22];
+  assign carried_0 = (cfg_clamp && justification_0 != previous_0 && residual_in[5]) ? 6'd32 : residual_in;
   assign addend_0 = carry_enable_q ? carried_0 : 6'd0;
   assign sum_0 = {1'b0, residual_base[0]} + {1'b0, addend_0};
   assign carry_0 = sum_0[6];
@@ -123,7 +127,7 @@
 
   // Pixel 1, chained on pixel 0
   assign justification_1 = (hint[1] == 2'd0) ? {~joins_0, joins_0} : hint[1];
-  assign carried_1 = residual_0;
+  assign carried_1 = (cfg_clamp && justification_1 != justification_0 && residual_0[5]) ? 6'd32 : residual_0;
   assign addend_1 = carry_enable_q ? carried_1 : 6'd0;
   assign sum_1 = {1'b0, residual_base[1]} + {1'b0, addend_1};
   assign carry_1 = sum_1[6];
--- a/rtl/milksnake_registers.sv
+++ b/rtl/milksnake_registers.sv
@@ -23,6 +23,7 @@
   output logic [1:0]                   default_class,
   output logic [1:0]                   default_hint,
   output logic                         carry,
+  output logic                         clamp,
   output logic [9:0]                   join_edge,
   output logic [TEMPLATE_COUNT*25-1:0] template_pattern,
   output logic [TEMPLATE_COUNT*25-1:0] template_mask,
@@ -60,6 +61,7 @@
       default_class <= 2'd0;
       default_hint <= 2'd0;
       carry <= 1'b1;
+      clamp <= 1'b0;
       join_edge <= 10'h300;
     end else if (write_enable) begin
       if (word_address == ControlAddress && write_strobe[0]) begin
@@ -74,6 +76,7 @@
       end
       if (word_address == ModulationAddress && write_strobe[0]) begin
         carry <= write_data[0];
+        clamp <= write_data[1];
       end
       if (word_address == ModulationAddress && write_strobe[2]) begin
         join_edge[7:0] <= write_data[23:16];
@@ -183,7 +186,7 @@
       StatusAddress: read_data = {23'd0, framing_error, 6'd0, engine_halted, engine_idle};
       ThresholdAddress: read_data[7:0] = threshold;
       DefaultClassAddress: read_data[3:0] = {default_hint, default_class};
-      ModulationAddress: read_data = {6'd0, join_edge, 15'd0, carry};
+      ModulationAddress: read_data = {6'd0, join_edge, 14'd0, clamp, carry};
       LineCountAddress: read_data[15:0] = line_count;
       PageCountAddress: read_data[15:0] = page_count;
       ErrorCountAddress: read_data[15:0] = error_count;
