// Streaming tests

  function automatic milksnake_stream_page scene_page(int lines, int screens, bit borders);
    milksnake_stream_page page = new_page(lines);
    fill_scene(page, random);
    if (borders)
      mark_borders(page, random);
    fill_tags(page, random, (screens > 1) ? TagsByRegion : TagsFixed, screens);
    return page;
  endfunction

  // Sustained stream of back-to-back pages, then a flushed last tail
  task automatic test_workload();
    int lines [5] = '{3, 2, 4, 3, 2};
    milksnake_stream_page pages [5];
    realtime stream_start;
    realtime stream_end;

    start_run();
    load_exposure(1);
    for (int s = 0; s < 4; s++)
      load_curve(s, 1);
    foreach (pages[i])
      pages[i] = scene_page(lines[i], 4, i == 0);
    axi_write(ThresholdAddress, 'h70);
    axi_write(DefaultClassAddress, 'h1);
    load_templates(pages[0], 85, 25);

    $display("workload: 5 pages back to back, 14 lines, source always valid");
    engine_start();
    stream_start = $realtime;
    foreach (pages[i])
      send(pages[i]);
    wait_settled("workload", 60000);
    stream_end = $realtime;
    check_counters(-1, -1, -1);

    // Figures
    if (u_monitor.line_periods < 10)
      bench_fail($sformatf("only %0d line periods measured", u_monitor.line_periods));
    if (u_monitor.latency_max == 0 || u_monitor.latency_min != u_monitor.latency_max)
      bench_fail($sformatf("latency from %0d to %0d cycles", u_monitor.latency_min, u_monitor.latency_max));
    $display("FIGURE line_cycles %0d", u_monitor.line_cycles_max);
    $display("FIGURE latency_cycles %0d", u_monitor.latency_max);
    $display("FIGURE stream_start_ns %0d", longint'(stream_start));
    $display("FIGURE stream_end_ns %0d", longint'(stream_end));
    if (u_monitor.line_cycles_max > 2079)
      bench_fail("line_cycles over the specified 2,079");
    if (u_monitor.latency_max > 18)
      bench_fail("latency_cycles over the specified 18");
  endtask

  // Random source stalls, and pauses at chosen points of page tails
  task automatic test_stalls();
    milksnake_stream_page pages [7];
    int lines [7] = '{3, 2, 3, 2, 2, 3, 2};

    start_run();
    load_exposure(0);
    load_curve(0, 0);
    load_curve(1, 0);
    foreach (pages[i])
      pages[i] = scene_page(lines[i], 2, 1);
    load_templates(pages[0], 70, 30);

    // Tail line 1 at pair 300, tail line 2 at pair 1000, a gap after the page, the last pair of tail line 1,
    // the first pair of tail line 2
    pages[1].steady_lines = 2;
    pages[1].pause_line = 0;
    pages[1].pause_pair = 300;
    pages[1].pause_cycles = 5000;
    pages[2].steady_lines = 2;
    pages[2].pause_line = 1;
    pages[2].pause_pair = 1000;
    pages[2].pause_cycles = 3000;
    pages[3].gap_cycles = 3000;
    pages[4].steady_lines = 2;
    pages[4].pause_line = 0;
    pages[4].pause_pair = 2047;
    pages[4].pause_cycles = 100;
    pages[5].steady_lines = 2;
    pages[5].pause_line = 1;
    pages[5].pause_pair = 0;
    pages[5].pause_cycles = 50;

    $display("stalls: 7 pages, 20%% random stalls, pauses inside page tails");
    u_source.stall_percent = 20;
    engine_start();
    foreach (pages[i])
      send(pages[i]);
    wait_settled("stalls", 150000);
    u_source.stall_percent = 0;
    check_counters(-1, -1, -1);
  endtask

  // Template priority, care masks, disabled templates, default class, threshold, padding at every edge
  task automatic test_templates();
    milksnake_stream_page page;
    int open_index;

    start_run();
    load_exposure(0);
    load_curve(0, 1);

    for (int step = 0; step < 4; step++) begin
      page = new_page((step == 1) ? 2 : 3);
      fill_scene(page, random);
      mark_borders(page, random);
      fill_tags(page, random, TagsFixed, 1);

      case (step)
        0: begin
          axi_write(ThresholdAddress, 'h80);
          axi_write(DefaultClassAddress, {28'b0, 2'd2, 2'd3});
          load_templates(page, 80, 30);
        end
        1: begin
          axi_write(ThresholdAddress, 'h01);
          axi_write(DefaultClassAddress, {28'b0, 2'd1, 2'd1});
          load_templates(page, 90, 60);
          open_index = mirror.template_count / 2;
          axi_write(TemplateBase + 14'(8 * open_index + 4), {1'b1, 2'b00, 2'd3, 2'd2, 25'd0});
        end
        2: begin
          axi_write(ThresholdAddress, 'hFF);
          axi_write(DefaultClassAddress, {28'b0, 2'd3, 2'd2});
          load_templates(page, 0, 20);
        end
        default: begin
          axi_write(ThresholdAddress, 'h00);
          axi_write(DefaultClassAddress, {28'b0, 2'd0, 2'd1});
          load_templates(page, 75, 40);
        end
      endcase
      for (int t = 0; t < mirror.template_count; t++) begin
        check_register(TemplateBase + 14'(8 * t));
        check_register(TemplateBase + 14'(8 * t + 4));
      end

      $display("templates: step %0d, threshold %0d, %0d lines", step, mirror.threshold, page.line_count);
      engine_start();
      send(page);
      wait_settled($sformatf("templates step %0d", step));
      engine_stop($sformatf("after templates step %0d", step));
    end

    // Chained, from its own reset
    test_white_right();
  endtask

  // Last cells of both curve axes on every screen, and tags that change at every tag word
  task automatic test_curve_edges();
    milksnake_stream_page dark;
    milksnake_stream_page noise;
    milksnake_stream_page bright;
    curve_edge_count count = new();
    string missing;

    start_run();
    load_exposure(0);
    for (int s = 0; s < 4; s++)
      load_curve(s, 0);
    axi_write(DefaultClassAddress, {28'b0, 2'(random.range(0, 3)), 2'(random.range(0, 3))});

    dark = new_page(6);
    fill_dark_runs(dark, random);
    fill_tags(dark, random, TagsByWord, 4);
    noise = new_page(2);
    fill_noise(noise, random, 0, 255);
    fill_tags(noise, random, TagsRandom, 4);
    bright = new_page(3);
    fill_noise(bright, random, 200, 255);
    fill_tags(bright, random, TagsByWord, 4);

    count.add(dark);
    count.add(bright);
    missing = count.missing();
    if (missing != "")
      bench_fail({"curve_edges image is too weak: ", missing});

    $display("curve_edges: 6-line dark page, 2-line noise page, 3-line bright page");
    engine_start();
    send(dark);
    send(noise);
    send(bright);
    wait_settled("curve_edges", 60000);

    // Chained, from its own reset
    test_screen_stalls();
  endtask

  // Pages that saturate the width, then white and light runs
  function automatic milksnake_stream_page saturation_page(int lines);
    milksnake_stream_page page = new_page(lines);
    int x = 0;
    while (x < PixelCount) begin
      int width = random.range(20, 400);
      int kind = random.range(0, 3);
      for (int y = 0; y < lines; y++)
        for (int i = x; i < x + width && i < PixelCount; i++)
          page.tone[y * PixelCount + i] = 8'((kind == 0) ? 255 : (kind == 1) ? 0 : (kind == 2) ? random.range(1, 20)
                                             : random.range(0, 255));
      x += width;
    end
    fill_tags(page, random, TagsFixed, 1);
    return page;
  endfunction

  // Codes of a page that differ between CLAMP set and clear
  function automatic int clamp_effect(milksnake_stream_page page);
    milksnake_settings settings = mirror.copy();
    milksnake_page other = new(page.line_count);
    int differences = 0;
    other.tone = page.tone;
    other.tag = page.tag;
    settings.revision_b = 1;
    settings.clamp = 0;
    compute_page(settings, other);
    foreach (other.code[i])
      differences += int'(other.code[i] != page.code[i]);
    return differences;
  endfunction

  task automatic test_saturation();
    milksnake_stream_page page;
    int saturated = 0;
    bit [31:0] data;

    start_run();
    $display("saturation: full-scale curve top node and exposure");
    for (int a = 0; a < 32; a++)
      for (int b = 0; b < 16; b++)
        axi_write(CurveBase + 14'(4 * (a * 16 + b)), (a == 31) ? 32'hFFFF : 32'(a * 2048 + b * 64));
    for (int q = 0; q < 64; q++)
      for (int k = 0; k < 4; k++)
        axi_write(ExposureBase + 14'(4 * (4 * q + k)),
                  (q == 63) ? {16'b0, 10'd1023, 6'd63} : (q < 2) ? {16'b0, 10'd0, 6'(k + q)} : {16'b0, random_exposure(random)});

    // Dark centre pixels justify right, the rest follow the trailing edge
    axi_write(TemplateBase, 32'(1 << 12));
    axi_write(TemplateBase + 4, {1'b1, 2'b00, 2'd3, 2'd0, 25'(1 << 12)});
    axi_write(TemplateBase + 12, {1'b1, 2'b00, 2'd0, 2'd1, 25'd0});

    for (int step = 0; step < 4; step++) begin
      case (step)
        0: axi_write(ModulationAddress, {6'b0, 10'h300, 14'b0, 2'b01});
        1: axi_write(ModulationAddress, {6'b0, 10'h100, 14'b0, 2'b00});
        2: axi_write(ModulationAddress, {6'b0, 10'h3FF, 14'b0, 2'b11});
        default: axi_write(ModulationAddress, {6'b0, 10'h000, 14'b0, 2'b01});
      endcase
      check_register(ModulationAddress);
      axi_read(ModulationAddress, data);
      if (!revision_b && data[1])
        bench_fail("MODULATION_CONTROL bit 1 reads 1 in revision A");

      page = saturation_page((step % 2 == 0) ? 3 : 2);
      $display("saturation: step %0d, CARRY %0d, CLAMP %0d, JOIN_EDGE %0d", step, mirror.carry, mirror.clamp,
               mirror.join_edge);
      engine_start();
      send(page);
      wait_settled($sformatf("saturation step %0d", step));
      engine_stop($sformatf("after saturation step %0d", step));

      foreach (page.code[i])
        saturated += int'(page.code[i][9:0] == 10'd1023) + int'(page.code[i][21:12] == 10'd1023);
      if (step == 2 && revision_b && clamp_effect(page) == 0)
        bench_fail("the CLAMP page gives the same codes with the clamp off");
    end
    if (saturated < 1000)
      bench_fail($sformatf("only %0d saturated widths", saturated));
    $display("saturation: %0d saturated widths", saturated);
  endtask

  // Random registers, templates, tables and stalls
  task automatic test_random();
    milksnake_stream_page pages [4];
    bit idle;
    bit halted;
    bit framing;

    start_run();
    load_exposure(random.chance(50));
    load_curve(0, random.chance(50));
    load_curve(2, random.chance(50));
    foreach (pages[i]) begin
      pages[i] = new_page(random.range(2, 4));
      if (random.chance(50))
        fill_scene(pages[i], random);
      else
        fill_noise(pages[i], random, 0, random.range(30, 255));
      mark_borders(pages[i], random);
      fill_tags(pages[i], random, TagsRandom, 1);
      foreach (pages[i].tag[x])
        pages[i].tag[x] = {pages[i].tag[x][0], 1'b0};
      pages[i].gap_cycles = random.chance(30) ? random.range(1, 3000) : 0;
    end
    axi_write(ThresholdAddress, 32'(random.range(0, 255)));
    axi_write(DefaultClassAddress, 32'(random.range(0, 15)));
    axi_write(ModulationAddress, {6'b0, 10'(random.range(0, 1023)), 14'b0, 1'b0, random.chance(70)});
    load_templates(pages[0], random.range(60, 95), random.range(15, 50));

    u_source.stall_percent = random.range(0, 12);
    $display("random: %0d%% stalls, threshold %0d, CARRY %0d, JOIN_EDGE %0d", u_source.stall_percent,
             mirror.threshold, mirror.carry, mirror.join_edge);
    engine_start();
    foreach (pages[i])
      send(pages[i]);

    // Status while streaming
    wait_position(pages[0], 1, 0);
    read_status(idle, halted, framing);
    if (idle || halted)
      bench_fail("STATUS shows IDLE or HALTED while streaming");
    check_register(ThresholdAddress);

    wait_settled("random", 100000);
    u_source.stall_percent = 0;
    engine_stop("after the random pages");
    check_counters(-1, -1, -1);
  endtask

  // Code of one pixel of a computed page
  function automatic bit [11:0] computed_pixel_code(milksnake_page page, int line, int x);
    bit [23:0] pair = page.pair_code(line, x / 2);
    return (x % 2 == 0) ? pair[11:0] : pair[23:12];
  endfunction

  // Lines of white and dark pixels, about half each, in random order
  function automatic milksnake_stream_page white_dark_page(int lines);
    milksnake_stream_page page = new_page(lines);
    foreach (page.tone[i])
      page.tone[i] = 8'(random.chance(50) ? 0 : random.range(128, 255));
    fill_tags(page, random, TagsFixed, 1);
    return page;
  endfunction

  // White pixels justified right by a template, each ahead of a pixel with an automatic hint
  task automatic test_white_right();
    milksnake_stream_page page;
    int joins [2] = '{0, 0};
    bit idle;
    bit halted;
    bit framing;

    start_run(int'(core_cycle) + 400000);
    load_exposure(1);
    load_curve(0, 1);

    // Give step 0 a zero width in every class, for white pixels
    for (int k = 0; k < 4; k++)
      axi_write(ExposureBase + 14'(4 * k), 0);

    // Justify pixels under the threshold right, and leave the rest automatic
    axi_write(ThresholdAddress, 'h80);
    axi_write(DefaultClassAddress, 0);
    axi_write(TemplateBase, 0);
    axi_write(TemplateBase + 4, {1'b1, 2'b00, 2'd3, 2'(random.range(0, 3)), 25'(1 << 12)});
    axi_write(ModulationAddress, {6'b0, 10'h300, 14'b0, 2'b01});
    page = white_dark_page(3);

    $display("white_right: 3 lines of white and dark pixels, JOIN_EDGE %0d", mirror.join_edge);
    engine_start();

    // IDLE has fallen while the engine waits for its first pair
    while (core_cycle < u_axi.write_accept_cycle + 8)
      @(posedge core_clk);
    read_status(idle, halted, framing);
    if (idle || halted)
      bench_fail($sformatf("STATUS IDLE %0d HALTED %0d with ENABLE set and no page offered", idle, halted));

    send(page);
    wait_settled("white_right");

    // Still enabled after the flushed tail, with no shift for many cycles
    repeat (40)
      @(posedge core_clk);
    read_status(idle, halted, framing);
    if (idle)
      bench_fail("STATUS.IDLE set with ENABLE set, waiting for the next page");
    engine_stop("after the white_right page");

    // Count the automatic centre codes that follow a white right-justified code, by lane
    for (int line = 0; line < page.line_count; line++)
      for (int x = 1; x < PixelCount; x++) begin
        bit [11:0] previous = computed_pixel_code(page, line, x - 1);
        bit [11:0] current = computed_pixel_code(page, line, x);
        if (previous == {2'd3, 10'd0} && current[11:10] == 2'd2)
          joins[x % 2]++;
      end
    $display("white_right: %0d and %0d centre codes after a white right-justified pixel in lanes 0 and 1",
             joins[0], joins[1]);
    if (joins[0] < 100 || joins[1] < 100)
      bench_fail("white_right page has too few white right-justified pixels ahead of automatic ones");
  endtask

  // Random tags of four screens with source stalls, so that line buffer words are assembled over gaps
  task automatic test_screen_stalls();
    milksnake_stream_page page;

    start_run(int'(core_cycle) + 400000);
    load_exposure(0);
    for (int s = 0; s < 4; s++)
      load_curve(s, 0);
    page = new_page(3);
    fill_noise(page, random, 0, 255);
    fill_tags(page, random, TagsRandom, 4);

    $display("screen_stalls: 3 lines of noise, random tags of four screens, 30%% stalls");
    u_source.stall_percent = 30;
    engine_start();
    send(page);
    wait_settled("screen_stalls");
    u_source.stall_percent = 0;
    engine_stop("after the screen_stalls page");
  endtask
