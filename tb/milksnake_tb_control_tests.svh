// Register, table and counter tests

  function automatic bit [13:0] random_table_address(int screens);
    if (random.chance(40))
      return ExposureBase + 14'(4 * random.range(0, 255));
    return CurveBase + 14'(4 * random.range(0, 512 * screens - 1));
  endfunction

  // Clear ENABLE with its core edge on a line's turnaround, or on the edge after it
  task automatic stop_at_turnaround(milksnake_stream_page page, int line, output bit on_turnaround);
    longint turnaround;
    longint accepted;
    wait_position(page, line, 1900);
    turnaround = core_cycle + PairCount - u_monitor.pair + 2;
    accepted = axi_edge_from(turnaround - 1);
    on_turnaround = (accepted == turnaround - 1);
    axi_write_at(ControlAddress, 0, accepted);
    $display("tables: ENABLE cleared with its core edge %s the turnaround of line %0d at cycle %0d",
             on_turnaround ? "on" : "one edge after", line, turnaround);
    wait_idle($sformatf("after ENABLE cleared at the turnaround of line %0d", line));
  endtask

  // Table access refused while streaming, tables changed between pages
  task automatic test_tables();
    milksnake_stream_page first;
    milksnake_stream_page second;
    milksnake_stream_page pages [4];
    milksnake_stream_page paused;
    milksnake_stream_page follow;
    bit on_turnaround [2];
    bit [31:0] data;
    bit [13:0] address;

    start_run();
    load_exposure(0);
    load_curve(0, 0);
    first = scene_page(3, 1, 1);
    second = scene_page(3, 1, 1);
    load_templates(first, 70, 30);

    $display("tables: first page streams, the second waits behind it");
    engine_start();
    send(first);
    send(second);

    // Refused while streaming, with no effect
    wait_position(first, 1, 200);
    $display("tables: accesses while streaming are refused");
    for (int i = 0; i < 8; i++) begin
      address = random_table_address(4);
      axi_write(address, random.next(), 4'(random.range(1, 15)), ExpectError);
      axi_read(address, data, ExpectError);
    end

    // ENABLE cleared in the first page's last line: the page ends with its own tables
    wait_position(first, 2, 400);
    $display("tables: ENABLE cleared in the last line of page %0d", first.id);
    axi_write(ControlAddress, 0);
    axi_write(random_table_address(1), random.next(), 4'hF, ExpectError);
    axi_read(random_table_address(1), data, ExpectError);
    wait_idle("after ENABLE cleared in the last line");
    axi_write(random_table_address(1), random.next());
    if (!u_source.busy() || !pix_valid)
      bench_fail("the second page is not waiting at the source");

    $display("tables: new tables for page %0d", second.id);
    load_exposure(1);
    load_curve(0, 1);
    for (int i = 0; i < 16; i++) begin
      address = random_table_address(1);
      axi_write(address, random.next(), 4'(random.range(0, 15)));
      check_register(address);
    end

    // Refused as soon as ENABLE is set, whatever IDLE shows yet
    engine_start();
    axi_write(random_table_address(1), random.next(), 4'hF, ExpectError);

    // ENABLE cleared in the middle of a page: the line ends, the engine idles, and resumes at the next line
    wait_position(second, 1, 100);
    $display("tables: ENABLE cleared in line 1 of page %0d, then set again", second.id);
    engine_stop("after ENABLE cleared in the middle of a page");
    check_register(random_table_address(1));
    engine_start();
    wait_settled("tables");
    engine_stop("after the second page");
    for (int i = 0; i < 16; i++)
      check_register(random_table_address(1));

    // ENABLE cleared in the first line of a page that follows back to back. The engine stops at the
    // line's turnaround and flushes the old page's last tail line, and ENABLE is set again in the flush.
    foreach (pages[i])
      pages[i] = scene_page(2, 1, 1);
    $display("tables: ENABLE cleared in line 0 of page %0d, set again in the flush", pages[1].id);
    engine_start();
    send(pages[0]);
    send(pages[1]);
    wait_position(pages[1], 0, 1000);
    axi_write(ControlAddress, 0);
    while (!u_monitor.flushing)
      @(negedge core_clk);
    repeat (1000)
      @(negedge core_clk);
    engine_start();
    wait_settled("tables, flush after a stop");

    // ENABLE cleared in a flush that the source started with a pause in the middle of a tail line.
    // The engine takes the rest of that line after the flush and stops at its turnaround.
    pages[3].pause_line = 0;
    pages[3].pause_pair = 500;
    pages[3].pause_cycles = 3000;
    $display("tables: ENABLE cleared in a flush from line 0 pair 500 of page %0d", pages[3].id);
    send(pages[2]);
    send(pages[3]);
    wait_position(pages[3], 0, 500);
    while (!u_monitor.flushing)
      @(negedge core_clk);
    axi_write(ControlAddress, 0);
    wait_position(pages[3], 1, 0);
    wait_idle("after the rest of the line");
    engine_start();
    wait_settled("tables, stop after a flush");

    // A page that waits at the source starts on the second core edge after ENABLE is accepted, so its
    // line ends fall on the edge before an axi_clk edge. A one-cycle pause moves the end of line 1 to
    // the other phase: ENABLE cleared there acts on the edge after the turnaround, and the engine takes
    // line 2 and stops at its turnaround. ENABLE cleared at the last line acts on the turnaround, which
    // stops the engine there with the next page waiting and flushes the tail.
    paused = scene_page(4, 1, 1);
    paused.pause_line = 1;
    paused.pause_pair = 1000;
    paused.pause_cycles = 1;
    follow = scene_page(2, 1, 1);
    engine_stop("before the stops at turnarounds");
    send(paused);
    send(follow);
    engine_start();
    stop_at_turnaround(paused, 1, on_turnaround[0]);
    engine_start();
    stop_at_turnaround(paused, 3, on_turnaround[1]);
    if (on_turnaround[0] || !on_turnaround[1])
      bench_fail("ENABLE cleared on the wrong side of a turnaround");
    engine_start();
    wait_settled("tables, stops at turnarounds");
    engine_stop("after the last page");
  endtask

  // A counter counts exactly the events of pairs transferred from the edge that accepted its clear
  task automatic check_counter_after_clear(bit [13:0] address, event_kind kind, longint accepted);
    bit [31:0] data;
    int expected = u_monitor.events_after(kind, accepted - 1);
    axi_read(address, data);
    if (data != 32'(expected))
      bench_fail($sformatf("counter at %h reads %0d after a clear accepted at cycle %0d, bench counted %0d", address,
                           data, accepted, expected));
  endtask

  // Clear LINE_COUNT and PAGE_COUNT on a line end's edge, or on the edge after it
  task automatic clear_at_line_end(milksnake_stream_page page, int line, output longint accepted,
                                   output bit on_the_edge);
    longint line_end;
    wait_position(page, line, 1900);
    line_end = core_cycle + PairCount - u_monitor.pair;
    accepted = axi_edge_from(line_end);
    on_the_edge = (accepted == line_end);
    axi_write_at(CounterClearAddress, 3'b011, accepted);
    if (!u_monitor.event_at(LineEvent, line_end))
      bench_fail($sformatf("line %0d of page %0d did not end at cycle %0d", line, page.id, line_end));
    check_counter_after_clear(LineCountAddress, LineEvent, accepted);
    check_counter_after_clear(PageCountAddress, PageEvent, accepted);
    $display("counters: clear accepted %s the end of line %0d of page %0d at cycle %0d",
             on_the_edge ? "on the edge of" : "one edge after", line, page.id, line_end);
  endtask

  task automatic test_counters();
    milksnake_stream_page first;
    milksnake_stream_page second;
    milksnake_stream_page third;
    longint error_accepted;
    longint line_accepted [2];
    bit on_the_edge [2];
    bit idle;
    bit halted;
    bit framing;

    start_run();
    load_exposure(0);
    load_curve(0, 0);
    first = scene_page(3, 1, 0);
    second = scene_page(2, 1, 0);
    third = scene_page(3, 1, 0);

    // Framing errors of every kind, one pair breaking two rules, and bursts
    first.flag_override[5] = 2'b01;
    first.flag_override[PairCount - 1] = 2'b10;
    first.flag_override[PairCount + 100] = 2'b10;
    first.flag_override[2 * PairCount - 1] = 2'b00;
    for (int p = 200; p < 300; p++)
      first.flag_override[2 * PairCount + p] = 2'b01;
    for (int p = 1000; p < 1400; p++)
      second.flag_override[PairCount + p] = 2'(random.range(1, 3));

    $display("counters: framing errors of every kind, 5%% stalls");
    u_source.stall_percent = 5;
    engine_start();
    send(first);
    wait_settled("counters, first page");
    check_counters(-1, -1, -1);

    // Each clear bit alone
    $display("counters: COUNTER_CLEAR one bit at a time");
    axi_write(CounterClearAddress, 1);
    check_counters(u_axi.write_accept_cycle - 1, -1, -1);
    axi_write(CounterClearAddress, 2);
    check_counters(u_axi.write_accept_cycle - 1, u_axi.write_accept_cycle - 1, -1);
    axi_write(CounterClearAddress, 4);
    check_counters(u_axi.write_accept_cycle - 1, u_axi.write_accept_cycle - 1, u_axi.write_accept_cycle - 1);
    check_register(CounterClearAddress);
    read_status(idle, halted, framing);
    if (framing)
      bench_fail("STATUS.FRAMING_ERROR still set after its clear");

    // A clear in a burst of errors, one on every edge, so that the errors on the edges either side of
    // its acceptance fall on both sides of the clear
    $display("counters: clears among events");
    send(second);
    send(third);
    wait_position(second, 1, 1100);
    u_source.stall_percent = 0;
    error_accepted = axi_edge_from(core_cycle + 8);
    axi_write_at(CounterClearAddress, 3'b100, error_accepted);
    if (!u_monitor.event_at(ErrorEvent, error_accepted - 1) || !u_monitor.event_at(ErrorEvent, error_accepted))
      bench_fail($sformatf("no framing errors on the edges either side of cycle %0d", error_accepted));

    // Clears on the edge of a line end and on the edge after another. The source pauses for the
    // padding, the turnaround and one more cycle before the last line, which is outside the tail, so
    // that the two line ends fall on opposite phases of axi_clk.
    third.pause_line = 2;
    third.pause_pair = 0;
    third.pause_cycles = 3;
    clear_at_line_end(third, 1, line_accepted[0], on_the_edge[0]);
    clear_at_line_end(third, 2, line_accepted[1], on_the_edge[1]);
    if (on_the_edge[0] == on_the_edge[1])
      bench_fail("both line-end clears fell on the same side of their line ends");
    wait_settled("counters, second and third pages");

    check_counter_after_clear(ErrorCountAddress, ErrorEvent, error_accepted);
    check_counter_after_clear(LineCountAddress, LineEvent, line_accepted[1]);
    check_counter_after_clear(PageCountAddress, PageEvent, line_accepted[1]);
    read_status(idle, halted, framing);
    if (framing != (u_monitor.events_after(ErrorEvent, error_accepted - 1) > 0))
      bench_fail("STATUS.FRAMING_ERROR does not follow the errors after its clear");

    // Both phases of axi_clk
    if (u_monitor.line_phase_count[0] == 0 || u_monitor.line_phase_count[1] == 0
        || u_monitor.error_phase_count[0] == 0 || u_monitor.error_phase_count[1] == 0)
      bench_fail($sformatf("events on one phase of axi_clk only: line ends %0d and %0d, errors %0d and %0d",
                           u_monitor.line_phase_count[0], u_monitor.line_phase_count[1],
                           u_monitor.error_phase_count[0], u_monitor.error_phase_count[1]));
    $display("counters: line ends %0d and %0d, errors %0d and %0d on the two phases of axi_clk",
             u_monitor.line_phase_count[0], u_monitor.line_phase_count[1], u_monitor.error_phase_count[0],
             u_monitor.error_phase_count[1]);
  endtask

  // Register map, strobes, ordering and back-pressure
  task automatic test_axi();
    bit [13:0] unlisted [12] = '{14'h0018, 14'h001C, 14'h0030, 14'h00FC, 14'h0100, 14'h03FC, 14'h0600,
                                 14'h0FFC, 14'h1400, 14'h1FFC, 14'h05F8, 14'h05FC};
    bit [13:0] writable [5] = '{ControlAddress, ThresholdAddress, DefaultClassAddress, ModulationAddress,
                                CounterClearAddress};
    bit [13:0] fixed [5] = '{StatusAddress, LineCountAddress, PageCountAddress, ErrorCountAddress, ConfigAddress};
    bit [13:0] address;
    bit [31:0] value;
    bit [31:0] start_value;
    bit [31:0] data;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit write_done;
    bit read_done;
    bit idle;
    bit halted;
    bit framing;
    bit dynamic;
    milksnake_stream_page page;

    start_run();

    $display("axi: reset values");
    foreach (writable[i])
      check_register(writable[i]);
    check_register(ConfigAddress);
    check_counters(-1, -1, -1);
    read_status(idle, halted, framing);
    if (!idle || halted || framing)
      bench_fail("STATUS after reset is not IDLE alone");
    for (int t = 0; t < 64; t++) begin
      check_register(TemplateBase + 14'(8 * t));
      check_register(TemplateBase + 14'(8 * t + 4));
    end
    foreach (unlisted[i])
      check_register(unlisted[i]);

    $display("axi: writes with byte strobes, reserved bits, read-only and unlisted addresses");
    repeat (60) begin
      case (random.range(0, 3))
        0: address = writable[random.range(1, 4)];
        1: address = TemplateBase + 14'(4 * random.range(0, 2 * mirror.template_count - 1));
        2: address = unlisted[random.range(0, 11)];
        default: address = fixed[random.range(0, 4)];
      endcase
      address[1:0] = 2'(random.range(0, 3));
      axi_write(address, random.next(), 4'(random.range(0, 15)));
      check_register(address);
    end
    check_counters(-1, -1, -1);
    read_status(idle, halted, framing);
    if (!idle || halted || framing)
      bench_fail("STATUS changed by writes");

    // Templates that are not implemented alias nothing
    for (int t = mirror.template_count; t < 64; t++) begin
      axi_write(TemplateBase + 14'(8 * t), random.next());
      axi_write(TemplateBase + 14'(8 * t + 4), random.next());
    end
    for (int t = 0; t < 64; t++) begin
      check_register(TemplateBase + 14'(8 * t));
      check_register(TemplateBase + 14'(8 * t + 4));
    end

    $display("axi: table words with byte strobes");
    repeat (24) begin
      address = random_table_address(4);

      // Write the whole word first, since a table's contents are unknown until written
      axi_write(address, random.next(), 4'hF);
      axi_write(address, random.next(), 4'(random.range(0, 15)));
      check_register(address);
    end

    $display("axi: template words with byte strobes");
    for (int t = 0; t < mirror.template_count; t++)
      for (int w = 0; w < 2; w++) begin
        address = TemplateBase + 14'(8 * t + 4 * w);
        start_value = random.next();

        // Two rounds from opposite words, so that every bit left out is held once at 0 and once at 1
        for (int round = 0; round < 2; round++) begin
          value = (round == 0) ? start_value : ~start_value;
          axi_write(address, value, 4'hF);

          // Leave out each byte in turn, with every bit of the data inverted
          for (int b = 0; b < 4; b++) begin
            value = ~value;
            axi_write(address, value, ~(4'b0001 << b));
            check_register(address);
          end
        end
      end

    $display("axi: a write and a read of one address waiting in the same cycle");
    for (int i = 0; i < 4; i++) begin
      address = (i % 2 == 0) ? ThresholdAddress : random_table_address(4);
      value = random.next();
      fork
        u_axi.write(address, value, 4'hF, write_response, write_done);
        u_axi.read(address, data, read_response, read_done);
      join
      if (!write_done || !read_done || write_response != ResponseOkay || read_response != ResponseOkay)
        bench_fail($sformatf("write and read of %h together: responses %0d and %0d", address, write_response,
                             read_response));
      apply_write(address, value, 4'hF);
      if (data != predicted_read(address, dynamic))
        bench_fail($sformatf("read of %h beside its write returned %h, the write carried %h", address, data, value));
    end

    $display("axi: address ahead of data and data ahead of address");
    for (int i = 0; i < 4; i++) begin
      u_axi.split_cycles = random.range(1, 6);
      u_axi.split_data_first = i[0];
      address = (i < 2) ? DefaultClassAddress : random_table_address(1);
      axi_write(address, random.next());
      check_register(address);
    end

    $display("axi: BREADY and RREADY held low");
    u_axi.response_delay_max = 8;
    repeat (40) begin
      address = random.chance(50) ? random_table_address(4) : writable[random.range(1, 3)];
      if (is_table(address))
        axi_write(address, random.next(), 4'hF);
      if (random.chance(50))
        axi_write(address, random.next(), 4'(random.range(0, 15)));
      check_register(address);
    end
    u_axi.response_delay_max = 0;

    // The registers written above drive a page
    $display("axi: a page with the registers as written");
    load_exposure(0);
    load_curve(0, 0);
    page = scene_page(2, 1, 1);
    load_templates(page, 80, 35);
    engine_start();
    send(page);
    wait_settled("axi");
    engine_stop("after the page");
  endtask
