// Reset tests

  // Registers and templates for a page, after reset values
  task automatic program_stream(milksnake_page page);
    axi_write(ThresholdAddress, 32'(random.range('h40, 'hC0)));
    axi_write(DefaultClassAddress, 32'(random.range(0, 15)));
    axi_write(ModulationAddress, {6'b0, 10'(random.range('h100, 'h3FF)), 14'b0, 2'b01});
    load_templates(page, 75, 30);
  endtask

  task automatic check_reset_values();
    bit [13:0] registers [6] = '{ControlAddress, ThresholdAddress, DefaultClassAddress, ModulationAddress,
                                 CounterClearAddress, ConfigAddress};
    foreach (registers[i])
      check_register(registers[i]);
    for (int t = 0; t < mirror.template_count; t++) begin
      check_register(TemplateBase + 14'(8 * t));
      check_register(TemplateBase + 14'(8 * t + 4));
    end
    check_counters(-1, -1, -1);
  endtask

  // New data for a table word, different from what the word holds
  function automatic bit [31:0] changed_word(bit [13:0] address);
    bit dynamic;
    bit [31:0] value = random.next();
    if (value[15:0] == 16'(predicted_read(address, dynamic)))
      value[0] = !value[0];
    return value;
  endfunction

  // A table write lands whole unless a reset was asserted before the edge that accepted its address
  task automatic check_table_write(bit [13:0] address, bit [31:0] value, longint accepted, longint asserted);
    bit [31:0] data;
    bit dynamic;
    bit landed = (asserted >= accepted);
    bit [15:0] expected = landed ? value[15:0] : 16'(predicted_read(address, dynamic));
    axi_read(address, data);
    if (data != {16'b0, expected})
      bench_fail($sformatf("table word %h reads %h with a reset %0d cycles after the write's acceptance, expected the %s data %h",
                           address, data, asserted - accepted, landed ? "new" : "old", expected));
    if (landed)
      apply_write(address, value, 4'hF);
  endtask

  task automatic wait_halted(bit expected);
    bit idle;
    bit halted;
    bit framing;
    repeat (12) begin
      read_status(idle, halted, framing);
      if (halted == expected)
        return;
    end
    bench_fail($sformatf("STATUS.HALTED does not read %0d", expected));
  endtask

  // Release the resets half a cycle after a chosen core edge
  task automatic release_after(longint cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
    @(negedge core_clk);
    release_resets();
  endtask

  // Wait for the acceptance of the write in flight, then for an offset in core cycles
  task automatic wait_accept(int core_cycles, real fraction);
    do
      @(posedge s_axi_aclk);
    while (!(s_axi_awvalid && s_axi_awready) && !(s_axi_arvalid && s_axi_arready));
    repeat (core_cycles)
      @(posedge core_clk);
    #(period_ns * fraction);
  endtask

  // Core reset alone: mid-line, during table accesses, halt and re-enable
  task automatic test_core_reset();
    milksnake_stream_page first;
    milksnake_stream_page waiting;
    milksnake_stream_page last;
    bit [13:0] address;
    bit [31:0] value;
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    bit responded;
    longint accepted;
    longint asserted;

    start_run();
    load_exposure(0);
    load_curve(0, 0);
    first = scene_page(4, 1, 1);
    program_stream(first);

    $display("core_reset: core reset alone at line 1 pair 1000");
    engine_start();
    send(first);
    wait_position(first, 1, 1000);
    assert_resets(1, 0);
    axi_write(ThresholdAddress, 32'(random.range(0, 255)));
    check_register(ThresholdAddress);
    check_register(TemplateBase + 4);
    repeat (6)
      @(posedge s_axi_aclk);
    @(negedge core_clk);
    release_resets();

    // A register read in the first cycle after the release
    u_axi.immediate = 1;
    check_register(ControlAddress);
    wait_halted(1);
    check_register(DefaultClassAddress);
    check_register(ModulationAddress);
    check_counters(-1, -1, -1);

    $display("core_reset: ENABLE written while halted takes no pair");
    waiting = scene_page(2, 1, 0);
    send(waiting);
    axi_write(ControlAddress, 1);
    repeat (400)
      @(posedge core_clk);
    wait_halted(1);

    $display("core_reset: ENABLE cleared, then set");
    axi_write(ControlAddress, 0);
    wait_idle("after ENABLE cleared while halted");
    wait_halted(0);
    engine_start();
    wait_settled("core_reset, page after the halt");
    engine_stop("after the page after the halt");

    $display("core_reset: core reset in a table write and in a table read");
    for (int i = 0; i < 2; i++) begin
      address = random_table_address(1);
      value = changed_word(address);
      fork
        if (i == 0)
          u_axi.write(address, value, 4'hF, response, completed);
        else
          u_axi.read(address, data, response, completed);
        begin
          wait_accept(i * 3, 0.5);
          responded = (i == 0) ? s_axi_bvalid : s_axi_rvalid;
          asserted = core_cycle;
          assert_resets(1, 0);
        end
      join
      accepted = u_axi.write_accept_cycle;
      if (!completed)
        bench_fail("a core reset alone dropped an AXI table access");
      if (!responded && ((i == 0) ? u_axi.write_response_cycle : u_axi.read_response_cycle) > asserted
          && response != ResponseError)
        bench_fail($sformatf("table access at %h overlapped by a core reset responded %0d", address, response));
      if (i == 1 && response == ResponseError && data != 0)
        bench_fail("refused table read returned data");

      while (core_cycle < asserted + 8)
        @(posedge core_clk);
      @(negedge core_clk);
      release_resets();

      // A table access in the first cycle after the release is refused
      u_axi.immediate = 1;
      axi_write(random_table_address(1), random.next(), 4'hF, ExpectError);
      wait_idle("after a core reset in a table access");
      wait_halted(0);
      if (i == 0)
        check_table_write(address, value, accepted, asserted);
    end

    $display("core_reset: a new page with the tables and registers kept");
    last = scene_page(3, 1, 1);
    engine_start();
    send(last);
    wait_settled("core_reset, last page");
    check_counters(-1, -1, -1);

    release_enable_sweep();
  endtask

  // ENABLE set with its core edge on each of the first five edges after a core reset alone
  // The synchronizer keeps the engine in reset through the second edge after the release, so an ENABLE
  // that reaches the core by the third edge was never seen clear and the engine stays halted.
  task automatic release_enable_sweep();
    milksnake_stream_page page;
    longint asserted;
    longint earliest;
    longint released;
    bit halted;

    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      page = scene_page(2, 1, 0);
      engine_start();
      send(page);
      wait_position(page, 0, random.range(1, 2000));
      asserted = core_cycle;
      assert_resets(1, 0);
      axi_write(ControlAddress, 0);

      // Place the release so that the write's core edge falls edge_index edges after it
      earliest = (asserted + 8 > core_cycle + 6) ? asserted + 8 : core_cycle + 6;
      released = axi_edge_from(earliest + edge_index - 1) - edge_index + 1;
      halted = (edge_index <= 3);
      if (halted)
        $display("core_reset: ENABLE set on edge %0d after the release at cycle %0d, engine stays halted",
                 edge_index, released);
      else
        $display("core_reset: ENABLE set on edge %0d after the release at cycle %0d, engine starts", edge_index,
                 released);
      fork
        release_after(released);
        axi_write_at(ControlAddress, 1, released + edge_index - 1);
      join
      wait_halted(halted);

      // Stop the engine again, through the halt where there is one
      axi_write(ControlAddress, 0);
      wait_idle($sformatf("after ENABLE set on edge %0d after the release", edge_index));
      wait_halted(0);
    end

    $display("core_reset: a page after the sweep");
    page = scene_page(2, 1, 1);
    engine_start();
    send(page);
    wait_settled("core_reset, page after the sweep");
    engine_stop("after the page after the sweep");
  endtask

  // AXI reset alone, at both phases of axi_clk, in mid-line and in AXI transfers
  task automatic test_axi_reset();
    milksnake_stream_page page;
    string what;
    bit [13:0] address;
    bit [1:0] response;
    bit completed;
    bit [31:0] data;
    bit [31:0] value;
    longint accepted;
    longint asserted;

    start_run();
    load_exposure(0);
    load_curve(0, 0);

    for (int step = 0; step < 5; step++) begin
      int phase = step % 2;
      page = scene_page(3, 1, 1);
      program_stream(page);
      if (step < 2) begin
        engine_start();
        send(page);
        wait_position(page, 1, 500 + 700 * step);
      end

      case (step)
        0: what = "mid-line, write response held";
        1: what = "mid-line, write just accepted";
        2: what = "write address waiting for its data";
        3: what = "read response held";
        default: what = "table write just accepted";
      endcase
      $display("axi_reset: step %0d, axi_clk phase %0d, %s", step, phase, what);
      if (step == 0 || step == 3)
        u_axi.hold_next_response = 40;
      if (step == 2)
        u_axi.split_cycles = 30;
      address = (step == 4) ? random_table_address(1) : ThresholdAddress;
      value = (step == 4) ? changed_word(address) : random.next();
      fork
        if (step == 3)
          u_axi.read(address, data, response, completed);
        else
          u_axi.write(address, value, 4'hF, response, completed);
        begin
          if (step == 2)
            repeat (4)
              @(posedge s_axi_aclk);
          else
            wait_accept((step == 0 || step == 3) ? 8 : 0, 0.0);
          #(period_ns * (phase ? 1.5 : 0.5));
          asserted = core_cycle;
          assert_resets(0, 1);
        end
      join
      accepted = u_axi.write_accept_cycle;
      if (completed)
        bench_fail("an AXI transfer in flight completed through the AXI reset");

      repeat (6)
        @(posedge s_axi_aclk);
      #(period_ns * (phase ? 1.5 : 0.5));
      release_resets();

      // A register read in the first cycle after the release completes at the fourth axi_clk edge
      fork
        begin
          int edges = 0;
          do begin
            @(posedge s_axi_aclk);
            edges++;
          end while (!(s_axi_arvalid && s_axi_arready) && edges < 16);
          if (edges != 4)
            bench_fail($sformatf("the first read after the AXI reset was taken at axi_clk edge %0d after the release, specified 4",
                                 edges));
        end
        begin
          u_axi.immediate = 1;
          check_register((phase == 0) ? ThresholdAddress : ModulationAddress);
        end
      join
      check_reset_values();
      wait_idle("after the AXI reset");
      wait_halted(0);
      if (step == 4)
        check_table_write(address, value, accepted, asserted);
    end

    $display("axi_reset: a page with the tables kept");
    page = scene_page(3, 1, 1);
    program_stream(page);
    engine_start();
    send(page);
    wait_settled("axi_reset, last page");
    check_counters(-1, -1, -1);
  endtask

  // Both resets at their minimum length, alone and together, in each core cycle of a table write
  task automatic test_reset_length();
    milksnake_stream_page page;
    bit [13:0] address;
    bit [31:0] value;
    bit [1:0] response;
    bit completed;
    bit responded;
    longint asserted;
    int span;

    start_run();
    load_exposure(0);
    load_curve(0, 0);

    address = random_table_address(1);
    axi_write(address, random.next());
    span = int'(u_axi.write_response_cycle - u_axi.write_accept_cycle);
    $display("reset_length: a table write takes %0d core cycles from acceptance to response", span);

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= span + 2; offset++) begin
        bit core = (kind != 1);
        bit axi = (kind != 0);
        address = random_table_address(1);
        value = changed_word(address);
        fork
          u_axi.write(address, value, 4'hF, response, completed);
          begin
            wait_accept(offset, (offset % 2 == 1) ? 0.75 : 0.25);
            responded = s_axi_bvalid;
            asserted = core_cycle;
            assert_resets(core, axi);

            // Four axi_clk cycles, the specified minimum
            #(period_ns * 8.0);
            release_resets();
            u_axi.immediate = 1;
            check_register(ThresholdAddress);
          end
        join

        if (core && !axi) begin
          if (!completed)
            bench_fail("a core reset alone dropped an AXI table write");
          // The table operation ends at the third axi_clk edge after the acceptance, six core edges on
          if (asserted < u_axi.write_accept_cycle + 6 && response != ResponseError)
            bench_fail($sformatf("table write overlapped by a core reset %0d cycles after its acceptance responded OKAY",
                                 offset));
        end else if (completed && u_axi.write_response_cycle > asserted)
          bench_fail("a table write completed through the AXI reset");

        wait_idle($sformatf("after reset kind %0d at offset %0d", kind, offset));
        check_table_write(address, value, u_axi.write_accept_cycle, asserted);
      end

    $display("reset_length: a page after the resets");
    page = scene_page(2, 1, 1);
    program_stream(page);
    engine_start();
    send(page);
    wait_settled("reset_length");

    tall_page_after_reset();
  endtask

  // A tall page from cleared line buffer pointers, with source stalls from line 4
  // From line 4 on, the top row of a window is read from the buffer that the input line overwrites, so a
  // stall right after a buffer write leaves that row's next word waiting at the macro. Lines 4 to 7 use
  // each of the four buffers.
  task automatic tall_page_after_reset();
    milksnake_stream_page page;

    $display("reset_length: both resets, then an eight-line page with stalls from line 4");
    reset_both(4);
    wait_idle("after the reset before the tall page");
    page = scene_page(8, 1, 1);
    page.steady_lines = 4;
    program_stream(page);
    u_source.stall_percent = 25;
    engine_start();
    send(page);
    wait_settled("reset_length, tall page", 60000);
    u_source.stall_percent = 0;
  endtask

  // Events of the pairs transferred in one page, counted at the port
  typedef struct {
    int transfers;
    int lines;
    int pages;
    int errors;
  } event_tally;

  // Count the events of a pair transferred at this edge, as the framing rules give them
  function automatic void tally_transfer(inout event_tally tally);
    int line = tally.transfers / PairCount;
    bit last = (tally.transfers % PairCount == PairCount - 1);
    if (pix_line_end != last || (pix_page_end && (!last || line == 0)))
      tally.errors++;
    if (last)
      tally.lines++;
    if (last && pix_page_end && line > 0)
      tally.pages++;
    tally.transfers++;
  endfunction

  function automatic string pair_name(int index);
    if (index < 0)
      return "none";
    return $sformatf("line %0d pair %0d", index / PairCount, index % PairCount);
  endfunction

  // Stream a two-line page and assert core_rst_n half a cycle after the edge that lies offset edges from
  // the transfer of the pair under test. The counters must then hold the events of every pair transferred
  // up to and including that edge.
  task automatic reset_event_point(string sweep, int target, bit [1:0] flags, int pause_cycles, int offset,
                                   inout int mismatches, output bit target_on_axi_edge);
    milksnake_stream_page page = scene_page(2, 1, 0);
    event_tally tally = '{default: 0};
    longint planned = -1;
    longint target_cycle = -1;
    longint asserted = -1;
    bit [31:0] lines;
    bit [31:0] pages;
    bit [31:0] errors;
    bit idle;
    bit halted;
    bit framing;
    bit match;
    string shift;
    string phase;
    string verdict;

    // Framing errors on pair 2046 of both lines, and the flags of the pair under test
    page.flag_override[PairCount - 2] = 2'b01;
    page.flag_override[2 * PairCount - 2] = 2'b01;
    page.flag_override[target] = flags;
    page.pause_line = 0;
    page.pause_pair = 1000;
    page.pause_cycles = pause_cycles;

    axi_write(CounterClearAddress, 3'b111);
    send(page);

    // Place the assertion from the transfer three pairs before the pair under test, so that even the
    // earliest point rests on an observed transfer. Line 1 runs at full rate from there on.
    fork
      engine_start();
      while (asserted < 0) begin
        @(posedge core_clk);
        if (pix_valid && pix_ready) begin
          tally_transfer(tally);
          if (tally.transfers == target - 2) begin
            planned = core_cycle + 3 + offset;
            target_on_axi_edge = !u_monitor.axi_edge_next;
          end
          if (tally.transfers == target + 1)
            target_cycle = core_cycle;
        end
        if (core_cycle == planned) begin
          @(negedge core_clk);
          asserted = core_cycle;
          assert_resets(1, 0);
        end
      end
    join
    if (target_cycle != ((offset >= 0) ? asserted - offset : -1))
      bench_fail($sformatf("reset_events: the pair under test was transferred at cycle %0d, planned for %0d",
                           target_cycle, asserted - offset));

    // Four axi_clk cycles, the specified minimum
    #(period_ns * 8.0);
    release_resets();

    // Leave the halt, then read the counters with the engine stopped
    wait_halted(1);
    axi_write(ControlAddress, 0);
    wait_idle($sformatf("after a core reset at offset %0d", offset));
    wait_halted(0);
    axi_read(LineCountAddress, lines);
    axi_read(PageCountAddress, pages);
    axi_read(ErrorCountAddress, errors);
    read_status(idle, halted, framing);

    match = (lines == 32'(tally.lines) && pages == 32'(tally.pages) && errors == 32'(tally.errors)
             && framing == (tally.errors > 0));
    if (!match)
      mismatches++;

    // Report the point, with strings set apart since Verilator pads a string chosen by ?: to the longer one
    shift = $sformatf("%0d", offset);
    if (offset > 0)
      shift = {"+", shift};
    phase = "between axi_clk edges";
    if (target_on_axi_edge)
      phase = "on an axi_clk edge";
    verdict = "";
    if (!match)
      verdict = ", MISMATCH";
    $display("reset_events: %s %s, offset %s, last pair %s: expected %0d %0d %0d %0d, read %0d %0d %0d %0d%s", sweep,
             phase, shift, pair_name(tally.transfers - 1), tally.lines, tally.pages, tally.errors, tally.errors > 0,
             lines, pages, errors, framing, verdict);
  endtask

  // Core reset asserted on each edge from three before to two after the transfer of the page's last pair,
  // and of a framing error in mid-line, on both phases of axi_clk
  task automatic test_reset_events();
    int mismatches = 0;
    int points = 0;
    string sweep;
    int target;
    bit [1:0] flags;
    bit on_axi_edge;
    bit phases [2];

    // No table is loaded, because no window is completed before a core reset ends the two-line page
    start_run(int'(core_cycle) + 200000);
    axi_write(CounterClearAddress, 3'b111);
    $display("reset_events: counters read as lines, pages, errors and STATUS.FRAMING_ERROR");

    // A one-cycle pause in line 0 moves line 1 to the other phase of axi_clk
    for (int kind = 0; kind < 2; kind++)
      for (int pause_cycles = 0; pause_cycles < 2; pause_cycles++) begin
        if (kind == 0) begin
          target = 2 * PairCount - 1;
          flags = 2'b11;
          sweep = "pair 2047 of the last line";
        end else begin
          target = PairCount + 300;
          flags = pause_cycles ? 2'b10 : 2'b01;
          sweep = "pix_line_end on line 1 pair 300";
          if (pause_cycles)
            sweep = "pix_page_end on line 1 pair 300";
        end
        for (int offset = -3; offset <= 2; offset++) begin
          reset_event_point(sweep, target, flags, pause_cycles, offset, mismatches, on_axi_edge);
          points++;
        end
        phases[pause_cycles] = on_axi_edge;
        if (pause_cycles == 1 && phases[0] == phases[1])
          bench_fail($sformatf("reset_events: %s fell on one phase of axi_clk only", sweep));
      end

    if (mismatches > 0)
      bench_fail($sformatf("reset_events: %0d of %0d points read counters other than the events of the pairs %s",
                           mismatches, points, "transferred before the core reset"));
    else
      $display("reset_events: %0d points agree", points);
  endtask
