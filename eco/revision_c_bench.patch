diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -45,18 +45,18 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +seed=1 +revision=b",
-      "+test=stalls +seed=2 +revision=b",
-      "+test=templates +seed=3 +revision=b",
-      "+test=curve_edges +seed=4 +revision=b",
-      "+test=saturation +seed=5 +revision=b +then=clamp",
-      "+test=random +seed=6 +revision=b",
-      "+test=tables +seed=7 +revision=b",
-      "+test=counters +seed=8 +revision=b",
-      "+test=axi +seed=9 +revision=b",
-      "+test=core_reset +seed=10 +revision=b +then=reset_events",
-      "+test=axi_reset +seed=11 +revision=b",
-      "+test=reset_length +seed=12 +revision=b"
+      "+test=workload +seed=1 +revision=c",
+      "+test=stalls +seed=2 +revision=c",
+      "+test=templates +seed=3 +revision=c",
+      "+test=curve_edges +seed=4 +revision=c",
+      "+test=saturation +seed=5 +revision=c +then=clamp",
+      "+test=random +seed=6 +revision=c",
+      "+test=tables +seed=7 +revision=c",
+      "+test=counters +seed=8 +revision=c +then=error_saturation",
+      "+test=axi +seed=9 +revision=c +then=error_clear",
+      "+test=core_reset +seed=10 +revision=c +then=reset_events",
+      "+test=axi_reset +seed=11 +revision=c",
+      "+test=reset_length +seed=12 +revision=c"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/milksnake_tb.sv b/tb/milksnake_tb.sv
--- a/tb/milksnake_tb.sv
+++ b/tb/milksnake_tb.sv
@@ -166,17 +166,19 @@
 `include "milksnake_tb_control_tests.svh"
 `include "milksnake_tb_reset_tests.svh"
 `include "milksnake_tb_clamp_tests.svh"
+`include "milksnake_tb_error_tests.svh"
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    revision_b = $test$plusargs("revision=b");
+    revision_c = $test$plusargs("revision=c");
+    revision_b = revision_c || $test$plusargs("revision=b");
     random = new(seed);
     mirror = new();
     mirror.revision_b = revision_b;
     #1;
     $display("milksnake_tb: test %s, seed %0d, core_clk %.3f ns, revision %s", test_name, seed, period_ns,
-             revision_b ? "B" : "A");
+             revision_c ? "C" : revision_b ? "B" : "A");
 
     case (test_name)
       "workload":    test_workload();
@@ -193,6 +195,8 @@
       "reset_length": test_reset_length();
       "reset_events": ;
       "clamp":       ;
+      "error_saturation": ;
+      "error_clear": ;
       default:       bench_fail({"unknown test ", test_name});
     endcase
 
@@ -205,6 +209,12 @@
     if (test_name == "clamp" || $test$plusargs("then=clamp"))
       test_clamp();
 
+    // Chain the ERROR_COUNT tests in the same way
+    if (test_name == "error_saturation" || $test$plusargs("then=error_saturation"))
+      test_error_saturation();
+    if (test_name == "error_clear" || $test$plusargs("then=error_clear"))
+      test_error_clear();
+
     finish_run();
   end
 
diff -ruN a/tb/milksnake_tb_common.svh b/tb/milksnake_tb_common.svh
--- a/tb/milksnake_tb_common.svh
+++ b/tb/milksnake_tb_common.svh
@@ -191,10 +191,12 @@
     release_resets();
 
     u_axi.read(ConfigAddress, data, response, completed);
-    if (!completed || response != ResponseOkay || data[31:8] != 0 || data[7:0] < 16 || data[7:0] > 36)
+    if (!completed || response != ResponseOkay || data[31:12] != 0 || data[7:0] < 16 || data[7:0] > 36)
       bench_fail($sformatf("CONFIG read %h, response %0d", data, response));
+    if (data[11:8] != revision_number())
+      bench_miss($sformatf("CONFIG read %h, REVISION %0d, expected %0d", data, data[11:8], revision_number()));
     mirror.template_count = int'(data[7:0]);
-    $display("reset done, TEMPLATE_COUNT %0d", mirror.template_count);
+    $display("reset done, TEMPLATE_COUNT %0d, REVISION %0d", mirror.template_count, data[11:8]);
     wait_idle("after the first reset");
   endtask
 
@@ -203,7 +205,7 @@
       bench_fail("run ended with pages or pulse codes outstanding");
     repeat (4)
       @(posedge core_clk);
-    if (!failed) begin
+    if (!failed && !missed) begin
       $display("%0d pulse codes checked in %0d cycles", u_monitor.pulses_seen, core_cycle);
       $display("BENCH PASS");
     end
@@ -258,7 +260,7 @@
     if (data != 32'(u_monitor.events_after(PageEvent, page_clear) % 65536))
       bench_fail($sformatf("PAGE_COUNT %0d, bench counted %0d", data, u_monitor.events_after(PageEvent, page_clear)));
     axi_read(ErrorCountAddress, data);
-    if (data != 32'(errors % 65536))
+    if (data != error_count_value(errors))
       bench_fail($sformatf("ERROR_COUNT %0d, bench counted %0d", data, errors));
     read_status(idle, halted, framing);
     if (framing != (errors > 0))
diff -ruN a/tb/milksnake_tb_control_tests.svh b/tb/milksnake_tb_control_tests.svh
--- a/tb/milksnake_tb_control_tests.svh
+++ b/tb/milksnake_tb_control_tests.svh
@@ -150,7 +150,7 @@
     bit [31:0] data;
     int expected = u_monitor.events_after(kind, accepted - 1);
     axi_read(address, data);
-    if (data != 32'(expected))
+    if (data != ((kind == ErrorEvent) ? error_count_value(expected) : 32'(expected)))
       bench_fail($sformatf("counter at %h reads %0d after a clear accepted at cycle %0d, bench counted %0d", address,
                            data, accepted, expected));
   endtask
diff -ruN a/tb/milksnake_tb_error_tests.svh b/tb/milksnake_tb_error_tests.svh
--- a/tb/milksnake_tb_error_tests.svh
+++ b/tb/milksnake_tb_error_tests.svh
@@ -0,0 +1,252 @@
+// ERROR_COUNT saturation test
+
+  // Lines with pix_line_end high on every pair, each with 2047 framing errors, then a last line for the clears
+  localparam int ErrorLines = 33;
+  localparam int BurstPairs = 1000;
+  localparam int HoldCycles = 200;
+
+  // Lines with 2048 framing errors each, so that 32 of them take a cleared count to the full count
+  localparam int FillLines = 32;
+
+  // Set pix_line_end on every pair of the first lines and on a burst of pairs at the start of the last line
+  function automatic milksnake_stream_page error_page();
+    milksnake_stream_page page = scene_page(ErrorLines + 1, 1, 0);
+    int lines = ErrorLines;
+    int pairs = BurstPairs;
+    for (int y = 0; y < lines; y++)
+      for (int p = 0; p < PairCount - 1; p++)
+        page.flag_override[y * PairCount + p] = 2'b01;
+    for (int p = 0; p < pairs; p++)
+      page.flag_override[lines * PairCount + p] = 2'b01;
+    return page;
+  endfunction
+
+  // Hold the source before a pair of the page, also after an earlier hold in the same page
+  function automatic void hold_source(milksnake_stream_page page, int line, int pair);
+    page.pause_line = line;
+    page.pause_pair = pair;
+    page.pause_cycles = HoldCycles;
+    u_source.paused = 0;
+  endfunction
+
+  // Put a lone framing error on the pair that a running stream without stalls transfers at a given edge
+  function automatic void error_at(milksnake_stream_page page, int line, longint cycle);
+    int pair = u_monitor.pair + int'(cycle - core_cycle) - 1;
+    if (u_monitor.line != line || pair >= PairCount - 1 || page.flag_override.exists(line * PairCount + pair))
+      bench_fail($sformatf("no free pair for a lone framing error at cycle %0d", cycle));
+    page.flag_override[line * PairCount + pair] = 2'b01;
+  endfunction
+
+  // Check the count against the errors before and after the read, while errors arrive
+  task automatic check_running_count(int line, longint cleared);
+    bit [31:0] count;
+    bit idle;
+    bit halted;
+    bit framing;
+    int earlier = u_monitor.events_after(ErrorEvent, cleared);
+    int later;
+
+    axi_read(ErrorCountAddress, count);
+    read_status(idle, halted, framing);
+    later = u_monitor.events_after(ErrorEvent, cleared);
+    if (count < error_count_value((earlier > 4) ? earlier - 4 : 0) || count > error_count_value(later))
+      bench_fail($sformatf("line %0d: ERROR_COUNT %0d while the bench counted %0d to %0d framing errors", line, count,
+                           earlier, later));
+    if (!framing)
+      bench_fail($sformatf("line %0d: STATUS.FRAMING_ERROR clear after %0d framing errors", line, earlier));
+  endtask
+
+  // Check count and flag with the source held, against the errors since the clear
+  task automatic check_held_count(string where, longint cleared, int planned);
+    bit [31:0] count;
+    bit [31:0] expected;
+    bit idle;
+    bit halted;
+    bit framing;
+    int errors;
+
+    // Let the last events reach the counter
+    repeat (8)
+      @(posedge core_clk);
+    @(negedge core_clk);
+
+    errors = u_monitor.events_after(ErrorEvent, cleared);
+    if (planned >= 0 && errors != planned)
+      bench_fail($sformatf("%s: the bench counted %0d framing errors, planned %0d", where, errors, planned));
+    axi_read(ErrorCountAddress, count);
+    read_status(idle, halted, framing);
+    if (u_monitor.events_after(ErrorEvent, cleared) != errors)
+      bench_fail($sformatf("%s: the source did not hold while the counter was read", where));
+    expected = error_count_value(errors);
+    $display("error_saturation: %s, bench count %0d, ERROR_COUNT %h, STATUS.FRAMING_ERROR %0d", where, errors,
+             count, framing);
+    if (count != expected)
+      bench_fail($sformatf("%s: ERROR_COUNT %h after %0d framing errors, expected %h", where, count, errors,
+                           expected));
+    if (framing != (errors > 0))
+      bench_fail($sformatf("%s: STATUS.FRAMING_ERROR %0d after %0d framing errors", where, framing, errors));
+  endtask
+
+  // Clear ERROR_COUNT on an axi_clk edge inside a burst of errors, or beside a lone error
+  task automatic clear_near_error(milksnake_stream_page page, int line, int pair, bit lone, int offset,
+                                  output longint cleared);
+    longint accepted;
+
+    wait_position(page, line, pair);
+    accepted = axi_edge_from(core_cycle + 8);
+    if (lone)
+      error_at(page, line, accepted + offset);
+    axi_write_at(CounterClearAddress, 3'b100, accepted);
+    cleared = accepted - 1;
+
+    // Check the errors on the clear's edge and on the edges either side, which lie on the other phase of axi_clk
+    repeat (4)
+      @(posedge core_clk);
+    @(negedge core_clk);
+    for (int edge_offset = -1; edge_offset <= 1; edge_offset++) begin
+      bit planned = !lone || edge_offset == offset;
+      if (u_monitor.event_at(ErrorEvent, accepted + edge_offset) != planned)
+        bench_fail($sformatf("%s framing error at cycle %0d beside a clear accepted at cycle %0d",
+                             planned ? "no" : "a stray", accepted + edge_offset, accepted));
+    end
+    if (!lone)
+      $display("error_saturation: clear accepted at cycle %0d with framing errors on every edge", accepted);
+    else if (offset == 0)
+      $display("error_saturation: clear accepted at cycle %0d with a framing error on its edge alone", accepted);
+    else
+      $display("error_saturation: clear accepted at cycle %0d with a framing error on the edge before it alone",
+               accepted);
+  endtask
+
+  // Take 65,535 framing errors from a clear and more at the full count, clear beside errors on both phases of
+  // axi_clk, and read REVISION
+  task automatic test_error_saturation();
+    milksnake_stream_page page;
+    longint cleared;
+    bit [31:0] data;
+    int lines = ErrorLines;
+    int full_lines = (ErrorLines - 1) * (PairCount - 1);
+    int hold_line [7] = '{ErrorLines - 1, ErrorLines - 1, ErrorLines - 1, ErrorLines, ErrorLines, ErrorLines,
+                          ErrorLines};
+    int hold_pair [7] = '{30, 31, 32, 0, 1100, 1300, 1500};
+    int clear_pair [7] = '{0, 0, 0, 0, 500, 1150, 1350};
+    int steps = 7;
+
+    start_run(int'(core_cycle) + 200000);
+
+    // Read REVISION once more, apart from the start's check
+    axi_read(ConfigAddress, data);
+    $display("error_saturation: CONFIG %h, REVISION %0d, TEMPLATE_COUNT %0d", data, data[11:8], data[7:0]);
+    if (data[31:12] != 0 || int'(data[7:0]) != mirror.template_count)
+      bench_fail($sformatf("CONFIG read %h, TEMPLATE_COUNT %0d at the start", data, mirror.template_count));
+    if (data[11:8] != revision_number())
+      bench_miss($sformatf("REVISION reads %0d, expected %0d", data[11:8], revision_number()));
+
+    load_exposure(0);
+    load_curve(0, 0);
+    axi_write(CounterClearAddress, 3'b100);
+    cleared = u_axi.write_accept_cycle - 1;
+
+    page = error_page();
+    page.pause_line = hold_line[0];
+    page.pause_pair = hold_pair[0];
+    page.pause_cycles = HoldCycles;
+    $display("error_saturation: page %0d, %0d lines with 2047 framing errors each, then clears in line %0d", page.id,
+             lines, lines);
+    engine_start();
+    send(page);
+
+    // Poll count and flag while the first lines stream
+    for (int y = 0; y < lines - 1; y++) begin
+      wait_position(page, y, 1024);
+      check_running_count(y, cleared);
+    end
+
+    // Hold the source at each check: up to the full count and past it, then after each of three clears
+    for (int step = 0; step < steps; step++) begin
+      string where;
+      int planned = -1;
+      case (step)
+        0: where = "one error short of the full count";
+        1: where = "at the full count";
+        2: where = "one error past the full count";
+        3: where = $sformatf("after %0d lines of errors", lines);
+        4: where = "after a clear among errors at the full count";
+        5: where = "after a clear with an error on its edge";
+        default: where = "after a clear with an error on the edge before it";
+      endcase
+      if (step < 3)
+        planned = full_lines + hold_pair[step];
+      else if (step == 3)
+        planned = lines * (PairCount - 1);
+      else if (step > 4)
+        planned = (step == 5) ? 1 : 0;
+      if (step >= 4)
+        clear_near_error(page, ErrorLines, clear_pair[step], step > 4, (step == 5) ? 0 : -1, cleared);
+      wait_position(page, hold_line[step], hold_pair[step]);
+      check_held_count(where, cleared, planned);
+      if (step + 1 < steps)
+        hold_source(page, hold_line[step + 1], hold_pair[step + 1]);
+    end
+
+    wait_settled("error_saturation", 20000);
+    check_counters(-1, -1, cleared);
+    engine_stop("after the error page");
+    $display("error_saturation: framing errors on the two phases of axi_clk %0d and %0d",
+             u_monitor.error_phase_count[0], u_monitor.error_phase_count[1]);
+  endtask
+
+  // Fill the count from a clear with lines of 2048 framing errors, pix_line_end high on pairs 0 to 2046 and low on
+  // pair 2047, and leave the line after each fill free for a lone error
+  function automatic milksnake_stream_page fill_page(int fills);
+    milksnake_stream_page page = scene_page(fills * (FillLines + 1), 1, 0);
+    for (int fill = 0; fill < fills; fill++)
+      for (int y = fill * (FillLines + 1); y < fill * (FillLines + 1) + FillLines; y++)
+        for (int p = 0; p < PairCount; p++)
+          page.flag_override[y * PairCount + p] = (p == PairCount - 1) ? 2'b00 : 2'b01;
+    return page;
+  endfunction
+
+  // At the full count, clear ERROR_COUNT beside a lone framing error, once with the error on the edge that accepts
+  // the clear's address and once on the edge before it, which lie on the two phases of axi_clk
+  task automatic test_error_clear();
+    milksnake_stream_page page;
+    longint cleared;
+    int lone_line [2] = '{FillLines, 2 * FillLines + 1};
+    int offset [2] = '{0, -1};
+    int planned [2] = '{1, 0};
+
+    start_run(int'(core_cycle) + 200000);
+    load_exposure(0);
+    load_curve(0, 0);
+    axi_write(CounterClearAddress, 3'b100);
+    cleared = u_axi.write_accept_cycle - 1;
+
+    page = fill_page(2);
+    page.pause_line = lone_line[0];
+    page.pause_pair = 0;
+    page.pause_cycles = HoldCycles;
+    $display("error_clear: page %0d, %0d lines with 2048 framing errors each before lone errors in lines %0d and %0d",
+             page.id, FillLines, lone_line[0], lone_line[1]);
+    engine_start();
+    send(page);
+
+    // Hold at the full count, clear beside the lone error, and hold again to read the result
+    for (int round = 0; round < 2; round++) begin
+      wait_position(page, lone_line[round], 0);
+      check_held_count($sformatf("at the full count before clear %0d", round + 1), cleared,
+                       FillLines * PairCount + ((round == 0) ? 0 : planned[0]));
+      hold_source(page, lone_line[round], 700);
+      clear_near_error(page, lone_line[round], 500, 1, offset[round], cleared);
+      wait_position(page, lone_line[round], 700);
+      check_held_count((offset[round] == 0) ? "after a clear at the full count with an error on its edge"
+                                            : "after a clear at the full count with an error on the edge before it",
+                       cleared, planned[round]);
+      if (round == 0)
+        hold_source(page, lone_line[1], 0);
+    end
+
+    wait_settled("error_clear", 20000);
+    check_counters(-1, -1, cleared);
+    engine_stop("after the fill page");
+  endtask
diff -ruN a/tb/milksnake_tb_pkg.sv b/tb/milksnake_tb_pkg.sv
--- a/tb/milksnake_tb_pkg.sv
+++ b/tb/milksnake_tb_pkg.sv
@@ -38,7 +38,9 @@
   // Run state shared by the bench modules
   longint core_cycle = 0;
   bit failed = 0;
+  bit missed = 0;
   bit revision_b = 0;
+  bit revision_c = 0;
   bit engine_enable = 0;
   int page_serial = 0;
   milksnake_settings mirror;
@@ -51,6 +53,25 @@
     $finish;
   endfunction
 
+  // Report a failure and go on, so that a run on the wrong revision also shows what else differs
+  function automatic void bench_miss(string reason);
+    if (!failed)
+      $display("BENCH FAIL cycle %0d: %s", core_cycle, reason);
+    missed = 1;
+  endfunction
+
+  // CONFIG[11:8] REVISION
+  function automatic bit [3:0] revision_number();
+    return revision_c ? 4'd2 : 4'd0;
+  endfunction
+
+  // ERROR_COUNT after a number of framing errors: revision C holds the full count, earlier revisions wrap
+  function automatic bit [31:0] error_count_value(int errors);
+    if (revision_c && errors > 65535)
+      return 32'hFFFF;
+    return 32'(errors % 65536);
+  endfunction
+
   // Seeded generator, independent of $urandom
   class milksnake_random;
     bit [31:0] state;
@@ -167,7 +188,7 @@
       ModulationAddress:
         return {6'b0, 10'(mirror.join_edge), 14'b0, mirror.clamp, mirror.carry};
       ConfigAddress:
-        return 32'(mirror.template_count);
+        return {20'b0, revision_number(), 8'(mirror.template_count)};
       default:
         return 0;
     endcase
