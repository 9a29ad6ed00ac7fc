// Register, table and counter tests

  function automatic bit [13:0] random_table_address(int screens);
    if (random.chance(40))
      return ExposureBase + 14'(4 * random.range(0, 255));
    return CurveBase + 14'(4 * random.range(0, 512 * screens - 1));
  endfunction

  // Table access refused while streaming, tables changed between pages
  task automatic test_tables();
    milksnake_stream_page first;
    milksnake_stream_page second;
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
    u_monitor.stop_request();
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
  endtask

  // Counters before and after a clear that falls among events
  task automatic check_counter_window(bit [13:0] address, event_kind kind, longint from, longint to);
    bit [31:0] data;
    int high = u_monitor.events_after(kind, from - 4);
    int low = u_monitor.events_after(kind, to + 4);
    axi_read(address, data);
    if (int'(data) < low || int'(data) > high)
      bench_fail($sformatf("counter at %h reads %0d after a clear, bench allows %0d to %0d", address, data, low, high));
  endtask

  task automatic test_counters();
    milksnake_stream_page first;
    milksnake_stream_page second;
    milksnake_stream_page third;
    longint error_from;
    longint error_to;
    longint line_from;
    longint line_to;
    bit idle;
    bit halted;
    bit framing;

    start_run();
    load_exposure(0);
    load_curve(0, 0);
    first = scene_page(3, 1, 0);
    second = scene_page(2, 1, 0);
    third = scene_page(2, 1, 0);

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
    check_counters(core_cycle, -1, -1);
    axi_write(CounterClearAddress, 2);
    check_counters(core_cycle, core_cycle, -1);
    axi_write(CounterClearAddress, 4);
    check_counters(core_cycle, core_cycle, core_cycle);
    check_register(CounterClearAddress);
    read_status(idle, halted, framing);
    if (framing)
      bench_fail("STATUS.FRAMING_ERROR still set after its clear");

    // Clears among a burst of errors and at a line end
    $display("counters: clears among events");
    send(second);
    send(third);
    wait_position(second, 1, 1100);
    axi_write(CounterClearAddress, 4);
    error_from = u_axi.write_accept_cycle;
    error_to = u_axi.write_response_cycle;
    wait_position(third, 0, 2044);
    axi_write(CounterClearAddress, 3);
    line_from = u_axi.write_accept_cycle;
    line_to = u_axi.write_response_cycle;
    wait_settled("counters, second and third pages");
    u_source.stall_percent = 0;

    check_counter_window(ErrorCountAddress, ErrorEvent, error_from, error_to);
    check_counter_window(LineCountAddress, LineEvent, line_from, line_to);
    check_counter_window(PageCountAddress, PageEvent, line_from, line_to);
    read_status(idle, halted, framing);
    if ((u_monitor.events_after(ErrorEvent, error_to + 4) > 0 && !framing)
        || (u_monitor.events_after(ErrorEvent, error_from - 4) == 0 && framing))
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
        value = random.next();
        axi_write(address, value, 4'hF);

        // Leave out each byte in turn, with every bit of the data inverted
        for (int b = 0; b < 4; b++) begin
          value = ~value;
          axi_write(address, value, ~(4'b0001 << b));
          check_register(address);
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
