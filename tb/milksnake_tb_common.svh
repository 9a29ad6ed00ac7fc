// Common testbench tasks

  function automatic void check_response(string kind, bit [13:0] address, bit [1:0] response,
                                         response_rule rule);
    if (rule == ExpectOkay && response != ResponseOkay)
      bench_fail($sformatf("AXI %s of %h: response %0d, expected OKAY", kind, address, response));
    if (rule == ExpectError && response != ResponseError)
      bench_fail($sformatf("AXI %s of %h: response %0d, expected SLVERR", kind, address, response));
    if (rule == ExpectEither && response != ResponseOkay && response != ResponseError)
      bench_fail($sformatf("AXI %s of %h: response %0d", kind, address, response));
  endfunction

  // Write; an OKAY response updates the mirror
  task automatic axi_write(bit [13:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           response_rule rule = ExpectOkay);
    bit [1:0] response;
    bit completed;
    u_axi.write(address, data, strobe, response, completed);
    if (!completed)
      bench_fail($sformatf("AXI write to %h dropped", address));
    check_response("write", address, response, rule);
    if (response == ResponseOkay)
      apply_write(address, data, strobe);
  endtask

  // Read; SLVERR must return 0
  task automatic axi_read(bit [13:0] address, output bit [31:0] data, input response_rule rule = ExpectOkay);
    bit [1:0] response;
    bit completed;
    u_axi.read(address, data, response, completed);
    if (!completed)
      bench_fail($sformatf("AXI read of %h dropped", address));
    check_response("read", address, response, rule);
    if (response == ResponseError && data != 0)
      bench_fail($sformatf("AXI read of %h: SLVERR with data %h", address, data));
  endtask

  // Read and compare with the mirror
  task automatic check_register(bit [13:0] address);
    bit [31:0] data;
    bit [31:0] predicted;
    bit dynamic;
    predicted = predicted_read(address, dynamic);
    axi_read(address, data);
    if (!dynamic && data != predicted)
      bench_fail($sformatf("read of %h returned %h, expected %h", address, data, predicted));
  endtask

  task automatic read_status(output bit idle, output bit halted, output bit framing);
    bit [31:0] data;
    axi_read(StatusAddress, data);
    if (data[31:9] != 0 || data[7:2] != 0)
      bench_fail($sformatf("STATUS reserved bits set: %h", data));
    idle = data[0];
    halted = data[1];
    framing = data[8];
  endtask

  // Poll STATUS until IDLE; every pulse code must be out by then
  task automatic wait_idle(string where);
    bit idle;
    bit halted;
    bit framing;
    repeat (3000) begin
      read_status(idle, halted, framing);
      if (idle) begin
        u_monitor.check_drained({"IDLE set ", where});
        return;
      end
    end
    bench_fail({"STATUS.IDLE never set ", where});
  endtask

  // Write so that the address is accepted on a chosen axi_clk edge
  // The master offers the write half a cycle after the axi_clk edge four core edges earlier, and the
  // slave raises AWREADY on the next axi_clk edge.
  task automatic axi_write_at(bit [13:0] address, bit [31:0] data, longint accept_cycle);
    while (core_cycle < accept_cycle - 4)
      @(posedge core_clk);
    if (core_cycle != accept_cycle - 4 || !s_axi_aclk)
      bench_fail($sformatf("write to %h planned for cycle %0d, which is not an axi_clk edge ahead", address,
                           accept_cycle));
    @(negedge core_clk);
    u_axi.immediate = 1;
    axi_write(address, data);
    if (u_axi.write_accept_cycle != accept_cycle)
      bench_fail($sformatf("write to %h accepted at cycle %0d, planned for %0d", address, u_axi.write_accept_cycle,
                           accept_cycle));
  endtask

  // First axi_clk edge at or after a core edge, judged between edges
  function automatic longint axi_edge_from(longint cycle);
    bit now_axi = s_axi_aclk;
    return ((cycle - core_cycle) % 2 == 0) == now_axi ? cycle : cycle + 1;
  endfunction

  task automatic engine_start();
    axi_write(ControlAddress, 1);
  endtask

  task automatic engine_stop(string where);
    axi_write(ControlAddress, 0);
    wait_idle(where);
  endtask

  function automatic milksnake_stream_page new_page(int lines);
    milksnake_stream_page page = new(lines);
    return page;
  endfunction

  function automatic void send(milksnake_stream_page page);
    u_monitor.push_page(page);
    u_source.push(page);
  endfunction

  // Wait until every page sent has been taken and every pulse code checked
  task automatic wait_settled(string where, int limit_cycles = 40000);
    longint deadline = core_cycle + limit_cycles;
    int quiet = 0;

    // Judge half a cycle after each edge, once the monitor has taken it, and ask for a few quiet
    // cycles in a row, since a page's tail is only known after its last line's padding position.
    while (quiet < 4) begin
      @(negedge core_clk);
      if (!u_source.busy() && u_monitor.settled())
        quiet++;
      else
        quiet = 0;
      if (core_cycle > deadline)
        bench_fail($sformatf("%s: stream not finished after %0d cycles", where, limit_cycles));
    end
    $display("%s: stream finished at cycle %0d, %0d pulse codes checked", where, core_cycle, u_monitor.pulses_seen);
  endtask

  task automatic wait_position(milksnake_stream_page page, int line, int pair);
    longint deadline = core_cycle + 200000;
    while (!(u_monitor.current == page && (u_monitor.line > line || (u_monitor.line == line && u_monitor.pair >= pair)))) begin
      @(posedge core_clk);
      if (core_cycle > deadline)
        bench_fail($sformatf("page %0d never reached line %0d pair %0d", page.id, line, pair));
    end
    @(negedge core_clk);
  endtask

  // Resets, asserted and released between clock edges
  task automatic assert_resets(bit core, bit axi);
    if (core)
      core_rst_n = 0;
    if (axi) begin
      s_axi_aresetn = 0;
      reset_mirror();
      u_monitor.clear_events();
    end
    u_source.drop();
  endtask

  task automatic release_resets();
    core_rst_n = 1;
    s_axi_aresetn = 1;
  endtask

  task automatic reset_both(int axi_cycles);
    @(negedge core_clk);
    assert_resets(1, 1);
    repeat (axi_cycles)
      @(posedge s_axi_aclk);
    @(negedge core_clk);
    release_resets();
  endtask

  // Reset, model check, CONFIG and the first IDLE
  task automatic start_run(int watchdog = 400000);
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    watchdog_cycles = watchdog;
    if (self_check() != 0)
      bench_fail("the reference model fails its hand-worked cases");

    repeat (3)
      @(posedge core_clk);
    @(negedge core_clk);
    assert_resets(1, 1);
    @(posedge core_clk);
    @(negedge core_clk);
    u_monitor.arm();
    u_axi.armed = 1;
    repeat (8)
      @(posedge s_axi_aclk);
    @(negedge core_clk);
    release_resets();

    u_axi.read(ConfigAddress, data, response, completed);
    if (!completed || response != ResponseOkay || data[31:8] != 0 || data[7:0] < 16 || data[7:0] > 36)
      bench_fail($sformatf("CONFIG read %h, response %0d", data, response));
    mirror.template_count = int'(data[7:0]);
    $display("reset done, TEMPLATE_COUNT %0d", mirror.template_count);
    wait_idle("after the first reset");
  endtask

  task automatic finish_run();
    if (!u_monitor.settled())
      bench_fail("run ended with pages or pulse codes outstanding");
    repeat (4)
      @(posedge core_clk);
    if (!failed) begin
      $display("%0d pulse codes checked in %0d cycles", u_monitor.pulses_seen, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Tables
  task automatic load_exposure(bit smooth);
    $display("loading the exposure table");
    for (int i = 0; i < 256; i++)
      axi_write(ExposureBase + 14'(4 * i),
                {16'(random.next()), smooth ? smooth_exposure(random, i >> 2, i & 3) : random_exposure(random)});
  endtask

  task automatic load_curve(int screen, bit smooth);
    $display("loading the curve of screen %0d", screen);
    for (int a = 0; a < 32; a++)
      for (int b = 0; b < 16; b++)
        axi_write(CurveBase + 14'(4 * (screen * 512 + a * 16 + b)),
                  {16'(random.next()), smooth ? smooth_node(random, screen, a, b) : random_node(random)});
  endtask

  // Templates from the windows of a page
  task automatic load_templates(milksnake_page page, int enabled_percent, int care_percent);
    bit [31:0] pattern;
    bit [31:0] control;
    for (int t = 0; t < mirror.template_count; t++) begin
      template_words(page, random, care_percent, pattern, control);
      control[31] = random.chance(enabled_percent);
      axi_write(TemplateBase + 14'(8 * t), pattern);
      axi_write(TemplateBase + 14'(8 * t + 4), control);
    end
  endtask

  task automatic clear_templates();
    for (int t = 0; t < mirror.template_count; t++)
      axi_write(TemplateBase + 14'(8 * t + 4), 0);
  endtask

  // Counters against the events that the monitor saw since a clear
  task automatic check_counters(longint line_clear, longint page_clear, longint error_clear);
    bit [31:0] data;
    bit idle;
    bit halted;
    bit framing;
    int errors = u_monitor.events_after(ErrorEvent, error_clear);

    axi_read(LineCountAddress, data);
    if (data != 32'(u_monitor.events_after(LineEvent, line_clear) % 65536))
      bench_fail($sformatf("LINE_COUNT %0d, bench counted %0d", data, u_monitor.events_after(LineEvent, line_clear)));
    axi_read(PageCountAddress, data);
    if (data != 32'(u_monitor.events_after(PageEvent, page_clear) % 65536))
      bench_fail($sformatf("PAGE_COUNT %0d, bench counted %0d", data, u_monitor.events_after(PageEvent, page_clear)));
    axi_read(ErrorCountAddress, data);
    if (data != 32'(errors % 65536))
      bench_fail($sformatf("ERROR_COUNT %0d, bench counted %0d", data, errors));
    read_status(idle, halted, framing);
    if (framing != (errors > 0))
      bench_fail($sformatf("STATUS.FRAMING_ERROR %0d with %0d framing errors", framing, errors));
  endtask
