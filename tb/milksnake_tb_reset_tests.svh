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

  // Rewrite table words that a reset left unknown
  task automatic rewrite_uncertain();
    int words [$];
    foreach (table_uncertain[word])
      words.push_back(word);
    foreach (words[i]) begin
      axi_write(14'(words[i]), random.next());
      check_register(14'(words[i]));
    end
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
      value = random.next();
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
      if (!completed)
        bench_fail("a core reset alone dropped an AXI table access");
      if (!responded && ((i == 0) ? u_axi.write_response_cycle : u_axi.read_response_cycle) > asserted
          && response != ResponseError)
        bench_fail($sformatf("table access at %h overlapped by a core reset responded %0d", address, response));
      if (i == 1 && response == ResponseError && data != 0)
        bench_fail("refused table read returned data");
      if (i == 0 && response == ResponseOkay)
        apply_write(address, value, 4'hF);
      else if (i == 0)
        table_uncertain[int'(address)] = 1;

      while (core_cycle < asserted + 8)
        @(posedge core_clk);
      @(negedge core_clk);
      release_resets();

      // A table access in the first cycle after the release is refused
      u_axi.immediate = 1;
      axi_write(random_table_address(1), random.next(), 4'hF, ExpectError);
      wait_idle("after a core reset in a table access");
      wait_halted(0);
      rewrite_uncertain();
    end

    $display("core_reset: a new page with the tables and registers kept");
    last = scene_page(3, 1, 1);
    engine_start();
    send(last);
    wait_settled("core_reset, last page");
    check_counters(-1, -1, -1);
  endtask

  // AXI reset alone, at both phases of axi_clk, in mid-line and in AXI transfers
  task automatic test_axi_reset();
    milksnake_stream_page page;
    string what;
    bit [13:0] address;
    bit [1:0] response;
    bit completed;
    bit [31:0] data;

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
      fork
        if (step == 3)
          u_axi.read(address, data, response, completed);
        else
          u_axi.write(address, random.next(), 4'hF, response, completed);
        begin
          if (step == 2)
            repeat (4)
              @(posedge s_axi_aclk);
          else
            wait_accept((step == 0 || step == 3) ? 8 : 0, 0.0);
          #(period_ns * (phase ? 1.5 : 0.5));
          assert_resets(0, 1);
        end
      join
      if (completed)
        bench_fail("an AXI transfer in flight completed through the AXI reset");
      if (step == 4)
        table_uncertain[int'(address)] = 1;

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
      rewrite_uncertain();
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
        value = random.next();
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
        if (completed && response == ResponseOkay)
          apply_write(address, value, 4'hF);
        else
          table_uncertain[int'(address)] = 1;

        wait_idle($sformatf("after reset kind %0d at offset %0d", kind, offset));
        rewrite_uncertain();
      end

    $display("reset_length: a page after the resets");
    page = scene_page(2, 1, 1);
    program_stream(page);
    engine_start();
    send(page);
    wait_settled("reset_length");
  endtask
