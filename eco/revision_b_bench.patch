diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -45,18 +45,18 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +seed=1",
-      "+test=stalls +seed=2",
-      "+test=templates +seed=3",
-      "+test=curve_edges +seed=4",
-      "+test=saturation +seed=5",
-      "+test=random +seed=6",
-      "+test=tables +seed=7",
-      "+test=counters +seed=8",
-      "+test=axi +seed=9",
-      "+test=core_reset +seed=10 +then=reset_events",
-      "+test=axi_reset +seed=11",
-      "+test=reset_length +seed=12"
+      "+test=workload +seed=1 +revision=b",
+      "+test=stalls +seed=2 +revision=b",
+      "+test=templates +seed=3 +revision=b",
+      "+test=curve_edges +seed=4 +revision=b",
+      "+test=saturation +seed=5 +revision=b +then=clamp",
+      "+test=random +seed=6 +revision=b",
+      "+test=tables +seed=7 +revision=b",
+      "+test=counters +seed=8 +revision=b",
+      "+test=axi +seed=9 +revision=b",
+      "+test=core_reset +seed=10 +revision=b +then=reset_events",
+      "+test=axi_reset +seed=11 +revision=b",
+      "+test=reset_length +seed=12 +revision=b"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/milksnake_tb.sv b/tb/milksnake_tb.sv
--- a/tb/milksnake_tb.sv
+++ b/tb/milksnake_tb.sv
@@ -165,6 +165,7 @@
 `include "milksnake_tb_stream_tests.svh"
 `include "milksnake_tb_control_tests.svh"
 `include "milksnake_tb_reset_tests.svh"
+`include "milksnake_tb_clamp_tests.svh"
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -191,6 +192,7 @@
       "axi_reset":   test_axi_reset();
       "reset_length": test_reset_length();
       "reset_events": ;
+      "clamp":       ;
       default:       bench_fail({"unknown test ", test_name});
     endcase
 
@@ -199,6 +201,10 @@
     if (test_name == "reset_events" || $test$plusargs("then=reset_events"))
       test_reset_events();
 
+    // Run the clamp test alone or after another test, from its own reset, since sign-off allows twelve runs
+    if (test_name == "clamp" || $test$plusargs("then=clamp"))
+      test_clamp();
+
     finish_run();
   end
 
diff -ruN a/tb/milksnake_tb_clamp_tests.svh b/tb/milksnake_tb_clamp_tests.svh
--- a/tb/milksnake_tb_clamp_tests.svh
+++ b/tb/milksnake_tb_clamp_tests.svh
@@ -0,0 +1,449 @@
+// Residual clamp tests
+
+  // Exposure value and hint of one pixel, as the modulator receives them
+  typedef struct {
+    int exposure;
+    int hint;
+  } modulator_input;
+
+  // Loop state, with pixel 0's justification kept for one of the faults
+  typedef struct {
+    int residual;
+    int trailing_edge;
+    int justification;
+    int pixel0_justification;
+  } loop_state;
+
+  // Faults of the clamp that the clamp pages must be able to show
+  typedef enum int {
+    ClampCorrect,
+    ClampWhenEqual,
+    ClampAlways,
+    ClampTo31,
+    ClampTo33,
+    ClampLane0Only,
+    ClampLane1Only,
+    ClampAgainstPixel0,
+    ClampStaleAtLineStart,
+    ClampWithBitClear,
+    ClampWithCarryClear
+  } clamp_fault;
+
+  localparam int ClampFaults = 11;
+
+  // Pixels of the clamp pages by CLAMP, lane, justification changed and residual band (under, at, over 32)
+  int clamp_cases [2][2][2][3];
+  int saturated_changes;
+  int line_start_residues;
+  int clamped_widths;
+  bit fault_shown [ClampFaults];
+
+  function automatic string fault_name(clamp_fault fault);
+    case (fault)
+      ClampWhenEqual:        return "clamp when the justification holds";
+      ClampAlways:           return "clamp at every pixel";
+      ClampTo31:             return "clamp to 31";
+      ClampTo33:             return "clamp to 33";
+      ClampLane0Only:        return "clamp in lane 0 alone";
+      ClampLane1Only:        return "clamp in lane 1 alone";
+      ClampAgainstPixel0:    return "pixel 0 compared with pixel 0 of the previous pair";
+      ClampStaleAtLineStart: return "residual of the previous line clamped at a line start";
+      ClampWithBitClear:     return "clamp with CLAMP clear";
+      ClampWithCarryClear:   return "clamped residual added with CARRY clear";
+      default:               return "none";
+    endcase
+  endfunction
+
+  // One pixel through the loop, written from the specification, with one fault
+  function automatic bit [11:0] specified_pixel(milksnake_settings settings, modulator_input pixel, int lane,
+                                                clamp_fault fault, inout loop_state state);
+    int justification;
+    int compared = state.justification;
+    int limit = 32;
+    int carried = state.residual;
+    bit enabled = settings.clamp || fault == ClampWithBitClear;
+    bit clamping;
+    int steps;
+    int width;
+
+    if (pixel.hint == 1 || (pixel.hint == 0 && state.trailing_edge >= int'(settings.join_edge)))
+      justification = 1;
+    else if (pixel.hint == 2 || pixel.hint == 0)
+      justification = 2;
+    else
+      justification = 3;
+
+    if (fault == ClampAgainstPixel0 && lane == 0)
+      compared = state.pixel0_justification;
+    case (fault)
+      ClampWhenEqual: clamping = enabled && justification == compared;
+      ClampAlways:    clamping = enabled;
+      ClampLane0Only: clamping = enabled && justification != compared && lane == 0;
+      ClampLane1Only: clamping = enabled && justification != compared && lane == 1;
+      default:        clamping = enabled && justification != compared;
+    endcase
+    if (fault == ClampTo31)
+      limit = 31;
+    if (fault == ClampTo33)
+      limit = 33;
+    if (clamping && carried > limit)
+      carried = limit;
+    if (!settings.carry && !(fault == ClampWithCarryClear && clamping))
+      carried = 0;
+
+    steps = (pixel.exposure + carried) / 64;
+    width = (steps > 1023) ? 1023 : steps;
+    state.residual = (steps > 1023) ? 63 : (pixel.exposure + carried) % 64;
+    case (justification)
+      1: state.trailing_edge = width;
+      2: state.trailing_edge = 512 + width / 2;
+      default: state.trailing_edge = 1023;
+    endcase
+    if (width == 0)
+      state.trailing_edge = 0;
+    if (lane == 0)
+      state.pixel0_justification = justification;
+    state.justification = justification;
+    return {2'(justification), 10'(width)};
+  endfunction
+
+  // Modulator inputs of every pixel of a page, from the model's window, curve and exposure stages
+  function automatic void page_inputs(milksnake_settings settings, milksnake_page page, ref modulator_input inputs []);
+    inputs = new[page.line_count * PixelCount];
+    for (int line = 0; line < page.line_count; line++)
+      for (int x = 0; x < PixelCount; x++) begin
+        int class_index;
+        int hint;
+        int coverage;
+        int corrected;
+        classify(settings, page, line, x, class_index, hint, coverage);
+        corrected = corrected_tone(settings, page.pixel_tag(line, x), page.pixel_tone(line, x), coverage);
+        inputs[line * PixelCount + x].exposure = exposure_value(settings, corrected, class_index);
+        inputs[line * PixelCount + x].hint = hint;
+      end
+  endfunction
+
+  // Pulse codes of a page with one fault; the correct pass also counts the cases
+  function automatic void specified_page(milksnake_settings settings, ref modulator_input inputs [],
+                                         input int lines, input clamp_fault fault, ref bit [23:0] codes []);
+    int residual_at_end = 0;
+    codes = new[lines * PairCount];
+    for (int line = 0; line < lines; line++) begin
+      loop_state state = '{residual: 0, trailing_edge: 0, justification: 0, pixel0_justification: 0};
+      bit saturated = 0;
+      if (fault == ClampStaleAtLineStart)
+        state.residual = residual_at_end;
+      if (fault == ClampCorrect && settings.clamp && settings.carry && line > 0 && residual_at_end > 32)
+        line_start_residues++;
+
+      for (int x = 0; x < PixelCount; x++) begin
+        int lane = x % 2;
+        modulator_input pixel = inputs[line * PixelCount + x];
+        loop_state incoming = state;
+        bit [11:0] code = specified_pixel(settings, pixel, lane, fault, state);
+
+        if (fault == ClampCorrect && settings.carry) begin
+          bit changed = state.justification != incoming.justification;
+          int band = (incoming.residual < 32) ? 0 : (incoming.residual == 32) ? 1 : 2;
+          clamp_cases[settings.clamp][lane][changed][band]++;
+          if (settings.clamp && changed && saturated)
+            saturated_changes++;
+          if (settings.clamp && changed && incoming.residual > 32
+              && (pixel.exposure + incoming.residual) / 64 != (pixel.exposure + 32) / 64
+              && (pixel.exposure + 32) / 64 <= 1023)
+            clamped_widths++;
+        end
+        saturated = code[9:0] == 10'd1023 && state.residual == 63;
+        if (lane == 0)
+          codes[line * PairCount + x / 2] = {12'b0, code};
+        else
+          codes[line * PairCount + x / 2] = {code, codes[line * PairCount + x / 2][11:0]};
+      end
+      residual_at_end = state.residual;
+    end
+  endfunction
+
+  // Hold the model to the specification on a page the engine has matched, and see which faults the page shows
+  function automatic void analyse_clamp_page(milksnake_settings settings, milksnake_stream_page page, int faults);
+    modulator_input inputs [];
+    bit [23:0] specified [];
+    bit [23:0] codes [];
+    int shown = 0;
+
+    page_inputs(settings, page, inputs);
+    for (int f = 0; f < faults; f++) begin
+      int differences = 0;
+      specified_page(settings, inputs, page.line_count, clamp_fault'(f), codes);
+      if (f == 0)
+        specified = codes;
+      foreach (codes[i])
+        if (codes[i] != ((f == 0) ? page.code[i] : specified[i])) begin
+          if (f == 0)
+            bench_fail($sformatf("page %0d line %0d pair %0d: model %h, specification %h", page.id, i / PairCount,
+                                 i % PairCount, page.code[i], codes[i]));
+          differences++;
+        end
+      if (differences > 0) begin
+        fault_shown[f] = 1;
+        shown++;
+      end
+    end
+    $display("clamp: page %0d agrees with the specification, shows %0d of %0d clamp faults", page.id, shown,
+             faults - 1);
+  endfunction
+
+  // Model against the specification for every residual, hint, previous justification and switch
+  task automatic check_model_steps();
+    int exposures [10] = '{0, 31, 32, 33, 5 * 64 + 31, 5 * 64 + 32, 1023 * 64 - 1, 1023 * 64 + 31, 65535, 69441};
+    int edges [4] = '{0, 511, 512, 1023};
+    milksnake_settings settings = new();
+    int steps = 4 * 64 * 4 * 4 * 4 * 10;
+
+    settings.revision_b = 1;
+    settings.join_edge = 512;
+    for (int index = 0; index < steps; index++) begin
+      int exposure = exposures[index % 10];
+      int trailing = edges[(index / 10) % 4];
+      int hint = (index / 40) % 4;
+      int previous = (index / 160) % 4;
+      int residual = (index / 640) % 64;
+      modulator_state model_state = '{residual: residual, edge_position: trailing, justification: previous};
+      loop_state state = '{residual: residual, trailing_edge: trailing, justification: previous,
+                           pixel0_justification: previous};
+      modulator_input pixel = '{exposure: exposure, hint: hint};
+      bit [11:0] model_code;
+      bit [11:0] code;
+
+      settings.clamp = (index / 40960) % 2;
+      settings.carry = index / 81920;
+      model_code = modulate(settings, exposure, hint, model_state);
+      code = specified_pixel(settings, pixel, 1, ClampCorrect, state);
+      if (model_code != code || model_state.residual != state.residual
+          || model_state.edge_position != state.trailing_edge || model_state.justification != state.justification)
+        bench_fail($sformatf({"model step differs from the specification: CLAMP %0d CARRY %0d R %0d P %0d hint %0d ",
+                              "T %0d X %0d: model %h R %0d T %0d, specification %h R %0d T %0d"},
+                             settings.clamp, settings.carry, residual, previous, hint, trailing, exposure,
+                             model_code, model_state.residual, model_state.edge_position, code, state.residual,
+                             state.trailing_edge));
+    end
+    $display("clamp: model agrees with the specification in %0d single steps", steps);
+  endtask
+
+  // MODULATION_CONTROL as written and as read
+  task automatic expect_modulation(bit [31:0] expected, string where);
+    bit [31:0] data;
+    axi_read(ModulationAddress, data);
+    if (data != expected)
+      bench_fail($sformatf("MODULATION_CONTROL reads %h %s, expected %h", data, where, expected));
+    check_register(ModulationAddress);
+  endtask
+
+  // Reset value, a full write, writes without byte 0 and with byte 0 alone
+  task automatic check_clamp_register();
+    bit [31:0] data [5] = '{0, 32'h0155_0003, 32'h0000_0000, 32'hFFFF_FFFD, 32'hFFFF_FFFE};
+    bit [3:0] strobes [5] = '{0, 4'hF, 4'b1110, 4'b0001, 4'hF};
+    bit [31:0] expected [5] = '{32'h0300_0001, 32'h0155_0003, 32'h0000_0003, 32'h0000_0001, 32'h03FF_0002};
+    $display("clamp: MODULATION_CONTROL bit 1");
+    foreach (data[i]) begin
+      if (i > 0)
+        axi_write(ModulationAddress, data[i], strobes[i]);
+      expect_modulation(expected[i], $sformatf("after write %0d of %h with strobes %b", i, data[i], strobes[i]));
+    end
+  endtask
+
+  // Curve nodes that put tones on multiples of 8 onto exposure step tone / 8 with corrected [9:4] = 1, so
+  // each such tone has its own exposure value base x 64 + slope. Tones 248 to 255 saturate the width.
+  task automatic load_clamp_tables();
+    $display("clamp: curve and exposure tables with exact exposure values");
+    for (int a = 0; a < 32; a++)
+      for (int b = 0; b < 16; b++)
+        axi_write(CurveBase + 14'(4 * (a * 16 + b)), (a == 31) ? 32'hFFFF : 32'(a * 1024 + 16));
+    for (int step = 0; step < 64; step++)
+      for (int k = 0; k < 4; k++)
+        axi_write(ExposureBase + 14'(4 * (4 * step + k)),
+                  (step == 63) ? {16'b0, 10'd1023, 6'd63}
+                               : {16'b0, 10'(random.range(1, 1000)), 6'(random.range(0, 63))});
+  endtask
+
+  // A dark centre pixel takes the hint of template 0 and class 1, a light one the default hint and class 0
+  task automatic set_hints(int dark_hint, int light_hint);
+    axi_write(TemplateBase, 32'(1 << 12));
+    axi_write(TemplateBase + 4, {1'b1, 2'b00, 2'(dark_hint), 2'd1, 25'(1 << 12)});
+    axi_write(DefaultClassAddress, {28'b0, 2'(light_hint), 2'd0});
+  endtask
+
+  // Tones on the curve nodes, light below THRESHOLD and dark above it, changing side often
+  function automatic milksnake_stream_page clamp_page(int lines);
+    milksnake_stream_page page = new_page(lines);
+    for (int y = 0; y < lines; y++) begin
+      bit dark = random.chance(50);
+      for (int x = 0; x < PixelCount; x++) begin
+        int tone;
+        if (random.chance(40))
+          dark = !dark;
+        if (dark && random.chance(4))
+          tone = random.range(248, 255);
+        else
+          tone = dark ? 8 * random.range(16, 30) : 8 * random.range(0, 15);
+        page.tone[y * PixelCount + x] = 8'(tone);
+      end
+
+      // End most lines on a saturated width, so that the next line starts after R = 63
+      if (random.chance(60))
+        page.tone[y * PixelCount + PixelCount - 1] = 8'(random.range(248, 255));
+    end
+    fill_tags(page, random, TagsFixed, 1);
+    return page;
+  endfunction
+
+  function automatic milksnake_stream_page copy_page(milksnake_stream_page source);
+    milksnake_stream_page page = new_page(source.line_count);
+    page.tone = source.tone;
+    page.tag = source.tag;
+    return page;
+  endfunction
+
+  // Codes of a page under other settings, against those that the engine matched
+  function automatic int code_differences(milksnake_settings settings, milksnake_stream_page page);
+    milksnake_page other = new(page.line_count);
+    int differences = 0;
+    other.tone = page.tone;
+    other.tag = page.tag;
+    compute_page(settings, other);
+    foreach (other.code[i])
+      differences += int'(other.code[i] != page.code[i]);
+    return differences;
+  endfunction
+
+  // Call each task and function from one place, and give loops bounds that are not constants, because the
+  // simulator that sign-off uses expands calls in place and unrolls short constant loops, and a test body that
+  // grows that way takes many minutes to compile.
+  task automatic test_clamp();
+    milksnake_stream_page pages [$];
+    milksnake_settings page_settings [$];
+    string references [$];
+    int changes = 0;
+    int missing = 0;
+    int faults = ClampFaults;
+    int step_count = 5;
+
+    if (!revision_b)
+      bench_fail("the clamp test needs revision B (+revision=b)");
+    start_run(int'(core_cycle) + 400000);
+    saturated_changes = 0;
+    line_start_residues = 0;
+    clamped_widths = 0;
+    foreach (clamp_cases[c, lane, changed, band])
+      clamp_cases[c][lane][changed][band] = 0;
+    foreach (fault_shown[f])
+      fault_shown[f] = 0;
+
+    check_model_steps();
+    check_clamp_register();
+    load_clamp_tables();
+
+    // CLAMP set, cleared and set again between pages, then CARRY clear, then an AXI reset
+    for (int step = 0; step < step_count; step++) begin
+      milksnake_stream_page page;
+      milksnake_stream_page second = null;
+      string what;
+      string reference = "";
+      case (step)
+        0: begin
+          what = "right and left justified page";
+          set_hints(3, 1);
+          axi_write(ModulationAddress, {6'b0, 10'h300, 14'b0, 2'b11});
+          page = clamp_page(4);
+        end
+        1: begin
+          what = "the same page with CLAMP clear";
+          axi_write(ModulationAddress, {6'b0, 10'h300, 14'b0, 2'b01});
+          page = copy_page(pages[0]);
+          reference = "revision A";
+        end
+        2: begin
+          what = "automatic justification with stalls, two pages back to back";
+          set_hints(1, 0);
+          axi_write(ModulationAddress, {6'b0, 10'h200, 14'b0, 2'b11});
+          page = clamp_page(4);
+          second = scene_page(3, 1, 1);
+          u_source.stall_percent = 10;
+        end
+        3: begin
+          what = "centre and right justified page without carry";
+          set_hints(2, 3);
+          axi_write(ModulationAddress, {6'b0, 10'h300, 14'b0, 2'b10});
+          page = clamp_page(2);
+          reference = "CLAMP clear";
+        end
+        default: begin
+          what = "page after an AXI reset that found CLAMP set";
+          axi_write(ModulationAddress, {6'b0, 10'h300, 14'b0, 2'b11});
+          @(negedge core_clk);
+          assert_resets(0, 1);
+          repeat (6)
+            @(posedge s_axi_aclk);
+          @(negedge core_clk);
+          release_resets();
+          expect_modulation(32'h0300_0001, "after an AXI reset");
+          wait_idle("after the AXI reset");
+          page = clamp_page(2);
+          reference = "revision A";
+        end
+      endcase
+
+      $display("clamp: %s, CLAMP %0d, CARRY %0d, JOIN_EDGE %0d", what, mirror.clamp, mirror.carry, mirror.join_edge);
+      pages.push_back(page);
+      page_settings.push_back(mirror.copy());
+      references.push_back(reference);
+      if (second != null) begin
+        pages.push_back(second);
+        page_settings.push_back(mirror.copy());
+        references.push_back("");
+      end
+      engine_start();
+      send(page);
+      if (second != null)
+        send(second);
+      wait_settled($sformatf("clamp, %s", what));
+      u_source.stall_percent = 0;
+      engine_stop($sformatf("after %s", what));
+    end
+
+    // Every page against the specification, and against revision A or CLAMP clear where it must match them
+    foreach (pages[i]) begin
+      milksnake_settings other = page_settings[i].copy();
+      analyse_clamp_page(page_settings[i], pages[i], faults);
+      if (references[i] == "revision A")
+        other.revision_b = 0;
+      else
+        other.clamp = 0;
+      if (references[i] != "" && code_differences(other, pages[i]) != 0)
+        bench_fail($sformatf("page %0d: the codes differ from those with %s", pages[i].id, references[i]));
+    end
+    foreach (pages[0].code[i])
+      changes += int'(pages[0].code[i] != pages[1].code[i]);
+    $display("clamp: CLAMP changes %0d of %0d pulse pairs of page %0d", changes, pages[0].code.size(), pages[0].id);
+    if (changes < 100)
+      bench_fail("CLAMP changes too few pulse codes of the page");
+
+    // Every case reached and every fault shown
+    for (int c = 0; c < 2; c++)
+      for (int lane = 0; lane < 2; lane++)
+        for (int changed = 0; changed < 2; changed++) begin
+          $display("clamp: CLAMP %0d lane %0d justification %s: R under 32 %0d, at 32 %0d, over 32 %0d", c, lane,
+                   changed ? "changed" : "held   ", clamp_cases[c][lane][changed][0],
+                   clamp_cases[c][lane][changed][1], clamp_cases[c][lane][changed][2]);
+          for (int band = 0; band < 3; band++)
+            missing += int'(clamp_cases[c][lane][changed][band] == 0);
+        end
+    $display("clamp: %0d changes after a saturated width, %0d line starts after R over 32, %0d widths clamped at once",
+             saturated_changes, line_start_residues, clamped_widths);
+    if (missing > 0)
+      bench_fail($sformatf("the clamp pages miss %0d cases", missing));
+    if (saturated_changes == 0 || line_start_residues == 0 || clamped_widths == 0)
+      bench_fail("the clamp pages miss a saturated width, a line start or a width changed by the clamp");
+    for (int f = 1; f < faults; f++)
+      if (!fault_shown[f])
+        bench_fail($sformatf("no clamp page shows the fault: %s", fault_name(clamp_fault'(f))));
+  endtask
