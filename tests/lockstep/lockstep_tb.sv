// Lockstep bench: revision A against the low-power RTL

`timescale 1ns / 1ps

module lockstep_tb;
  import lockstep_pkg::*;

  localparam real Period = 8.474;

  // Clocks, resets and shared inputs
  logic core_clk = 0;
  logic s_axi_aclk = 0;
  logic core_rst_n = 1;
  logic s_axi_aresetn = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;

  logic        pix_valid;
  logic [15:0] pix_tone;
  logic [3:0]  pix_tag;
  logic        pix_line_end;
  logic        pix_page_end;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_rready;

  // Outputs of both designs
  logic        reference_pix_ready;
  logic        reference_pulse_valid;
  logic [23:0] reference_pulse_code;
  logic        reference_awready;
  logic        reference_wready;
  logic [1:0]  reference_bresp;
  logic        reference_bvalid;
  logic        reference_arready;
  logic [31:0] reference_rdata;
  logic [1:0]  reference_rresp;
  logic        reference_rvalid;
  logic [7:0]  reference_scan_out;

  logic        low_power_pix_ready;
  logic        low_power_pulse_valid;
  logic [23:0] low_power_pulse_code;
  logic        low_power_awready;
  logic        low_power_wready;
  logic [1:0]  low_power_bresp;
  logic        low_power_bvalid;
  logic        low_power_arready;
  logic [31:0] low_power_rdata;
  logic [1:0]  low_power_rresp;
  logic        low_power_rvalid;
  logic [7:0]  low_power_scan_out;

  ref_milksnake u_reference (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (reference_pix_ready),
    .pix_tone      (pix_tone),
    .pix_tag       (pix_tag),
    .pix_line_end  (pix_line_end),
    .pix_page_end  (pix_page_end),
    .pulse_valid   (reference_pulse_valid),
    .pulse_code    (reference_pulse_code),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (reference_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (reference_wready),
    .s_axi_bresp   (reference_bresp),
    .s_axi_bvalid  (reference_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (reference_arready),
    .s_axi_rdata   (reference_rdata),
    .s_axi_rresp   (reference_rresp),
    .s_axi_rvalid  (reference_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  milksnake u_low_power (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (low_power_pix_ready),
    .pix_tone      (pix_tone),
    .pix_tag       (pix_tag),
    .pix_line_end  (pix_line_end),
    .pix_page_end  (pix_page_end),
    .pulse_valid   (low_power_pulse_valid),
    .pulse_code    (low_power_pulse_code),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (low_power_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (low_power_wready),
    .s_axi_bresp   (low_power_bresp),
    .s_axi_bvalid  (low_power_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (low_power_arready),
    .s_axi_rdata   (low_power_rdata),
    .s_axi_rresp   (low_power_rresp),
    .s_axi_rvalid  (low_power_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (low_power_scan_out)
  );

  // The stimulus answers to revision A's handshakes
  lockstep_pixel_source u_source (
    .core_clk     (core_clk),
    .pix_ready    (reference_pix_ready),
    .pix_valid    (pix_valid),
    .pix_tone     (pix_tone),
    .pix_tag      (pix_tag),
    .pix_line_end (pix_line_end),
    .pix_page_end (pix_page_end)
  );

  lockstep_axi_master u_axi (
    .core_clk (core_clk),
    .aclk     (s_axi_aclk),
    .aresetn  (s_axi_aresetn),
    .awaddr   (s_axi_awaddr),
    .awvalid  (s_axi_awvalid),
    .awready  (reference_awready),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .wvalid   (s_axi_wvalid),
    .wready   (reference_wready),
    .bresp    (reference_bresp),
    .bvalid   (reference_bvalid),
    .bready   (s_axi_bready),
    .araddr   (s_axi_araddr),
    .arvalid  (s_axi_arvalid),
    .arready  (reference_arready),
    .rdata    (reference_rdata),
    .rresp    (reference_rresp),
    .rvalid   (reference_rvalid),
    .rready   (s_axi_rready)
  );

  lockstep_compare u_compare (
    .core_clk              (core_clk),
    .s_axi_aclk            (s_axi_aclk),
    .pix_valid             (pix_valid),
    .reference_pix_ready   (reference_pix_ready),
    .low_power_pix_ready   (low_power_pix_ready),
    .reference_pulse_valid (reference_pulse_valid),
    .low_power_pulse_valid (low_power_pulse_valid),
    .reference_pulse_code  (reference_pulse_code),
    .low_power_pulse_code  (low_power_pulse_code),
    .reference_scan_out    (reference_scan_out),
    .low_power_scan_out    (low_power_scan_out),
    .reference_awready     (reference_awready),
    .low_power_awready     (low_power_awready),
    .reference_wready      (reference_wready),
    .low_power_wready      (low_power_wready),
    .reference_bresp       (reference_bresp),
    .low_power_bresp       (low_power_bresp),
    .reference_bvalid      (reference_bvalid),
    .low_power_bvalid      (low_power_bvalid),
    .reference_arready     (reference_arready),
    .low_power_arready     (low_power_arready),
    .reference_rdata       (reference_rdata),
    .low_power_rdata       (low_power_rdata),
    .reference_rresp       (reference_rresp),
    .low_power_rresp       (low_power_rresp),
    .reference_rvalid      (reference_rvalid),
    .low_power_rvalid      (low_power_rvalid)
  );

  // core_clk, with s_axi_aclk rising on every other core_clk rising edge
  initial begin
    forever begin
      #(Period / 2.0);
      core_clk = 1;
      s_axi_aclk = !s_axi_aclk;
      #(Period / 2.0);
      core_clk = 0;
    end
  end

  // Run state
  int seed = 1;
  bit short_run = 0;
  longint cycle_limit = 400000;
  lockstep_random random;
  int page_serial = 0;
  bit [1:0] loaded_screens [2];
  bit [15:0] table_mirror [bit [13:0]];
  bit reset_pending = 0;
  longint table_writes = 0;
  longint table_reads = 0;
  longint refused_accesses = 0;
  int core_resets = 0;
  int axi_resets = 0;
  int both_resets = 0;
  int rewrites_checked = 0;
  int held_reads_checked = 0;
  int stops = 0;

  function automatic void fail(string reason);
    $error("lockstep: %s", reason);
    $display("LOCKSTEP FAIL core cycle %0d: %s", u_compare.core_cycles, reason);
    $finish;
  endfunction

  always @(posedge core_clk)
    if (u_compare.core_cycles > cycle_limit)
      fail($sformatf("run still going after %0d cycles", cycle_limit));

  function automatic bit is_table(bit [13:0] address);
    return address >= ExposureBase;
  endfunction

  // AXI access; a reset in flight may drop it
  task automatic axi_write(bit [13:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit expect_okay = 1);
    bit [1:0] response;
    bit completed;
    u_axi.write(address, data, strobe, response, completed);
    if (u_axi.timed_out)
      fail($sformatf("AXI write to %h not served", address));
    if (is_table(address))
      table_writes++;
    if (!completed) begin
      if (!reset_pending)
        fail($sformatf("AXI write to %h dropped without a reset", address));
      if (is_table(address))
        table_mirror.delete(address);
      return;
    end
    if (response != Okay)
      refused_accesses++;
    if (expect_okay && response != Okay && !reset_pending)
      fail($sformatf("AXI write to %h: response %0d", address, response));
    if (is_table(address) && response == Okay) begin
      if (strobe == 4'hF || strobe == 4'h3)
        table_mirror[address] = data[15:0];
      else if (table_mirror.exists(address)) begin
        if (strobe[0])
          table_mirror[address][7:0] = data[7:0];
        if (strobe[1])
          table_mirror[address][15:8] = data[15:8];
      end
    end
  endtask

  task automatic axi_read(bit [13:0] address, output bit [31:0] data, input bit expect_okay = 1);
    bit [1:0] response;
    bit completed;
    u_axi.read(address, data, response, completed);
    if (u_axi.timed_out)
      fail($sformatf("AXI read of %h not served", address));
    if (is_table(address))
      table_reads++;
    if (!completed) begin
      if (!reset_pending)
        fail($sformatf("AXI read of %h dropped without a reset", address));
      return;
    end
    if (response != Okay)
      refused_accesses++;
    if (expect_okay && response != Okay && !reset_pending)
      fail($sformatf("AXI read of %h: response %0d", address, response));
  endtask

  // Read a table entry back and hold it to what was written
  task automatic check_table(bit [13:0] address);
    bit [31:0] data;
    axi_read(address, data);
    if (table_mirror.exists(address) && data !== {16'd0, table_mirror[address]})
      fail($sformatf("table entry %h read %h, written %h", address, data, table_mirror[address]));
  endtask

  task automatic wait_idle(string where, int limit = 30000);
    bit [31:0] status;
    longint deadline = u_compare.core_cycles + limit;
    do begin
      axi_read(StatusAddress, status);
      if (u_compare.core_cycles > deadline)
        fail($sformatf("STATUS.IDLE not set %s", where));
    end while (status[0] !== 1'b1);
  endtask

  task automatic start_engine();
    axi_write(ControlAddress, 1);
  endtask

  task automatic stop_engine(string where);
    axi_write(ControlAddress, 0);
    wait_idle(where);
    stops++;
  endtask

  task automatic wait_source_done(string where, int limit = 60000);
    longint deadline = u_compare.core_cycles + limit;
    while (u_source.busy()) begin
      @(posedge core_clk);
      if (u_compare.core_cycles > deadline)
        fail($sformatf("pages not taken %s", where));
    end
  endtask

  task automatic wait_line(lockstep_page page, int line, int pair);
    longint deadline = u_compare.core_cycles + 30000;
    while (!(u_source.page == page && (u_source.line > line || (u_source.line == line && u_source.pair >= pair)))) begin
      @(posedge core_clk);
      if (u_compare.core_cycles > deadline)
        fail($sformatf("page %0d never reached line %0d pair %0d", page.id, line, pair));
    end
    @(negedge core_clk);
  endtask

  // Pages
  function automatic lockstep_page new_page(int lines, page_kind kind);
    lockstep_page page = new(page_serial++, lines, kind, random.next());
    page.screens[0] = loaded_screens[random.range(0, 1)];
    page.screens[1] = loaded_screens[random.range(0, 1)];
    page.white_percent = random.chance(50) ? random.range(0, 60) : 0;
    page.dark_limit = random.range(40, 255);
    page.framing_errors = random.chance(40);
    return page;
  endfunction

  function automatic lockstep_page random_page();
    int lines = random.range(2, 3);
    return new_page(lines, random.chance(50) ? NoisePage : GradientPage);
  endfunction

  // Tables and registers
  task automatic load_tables(int screens);
    $display("lockstep: loading the exposure table and %0d curve screens", screens);
    for (int word = 0; word < 256; word++)
      axi_write(ExposureBase + 14'(4 * word), {16'(random.next()), 10'(random.next()), 6'(random.next())});
    for (int index = 0; index < screens; index++)
      for (int tone_node = 0; tone_node < 32; tone_node++)
        for (int coverage_node = 0; coverage_node < 16; coverage_node++)
          axi_write(curve_address(loaded_screens[index], tone_node, coverage_node), random.next());
  endtask

  task automatic program_registers();
    int templates = random.range(2, 8);
    axi_write(ThresholdAddress, 32'(random.range(0, 255)));
    axi_write(DefaultClassAddress, 32'(random.range(0, 15)));
    axi_write(ModulationAddress, {6'd0, 10'(random.next()), 15'd0, random.chance(75)});
    for (int index = 0; index < templates; index++) begin
      int template_index = random.range(0, 35);
      bit [31:0] control = random.next();
      control[31] = random.chance(70);
      axi_write(TemplateBase + 14'(8 * template_index), random.next());
      axi_write(TemplateBase + 14'(8 * template_index + 4), control);
    end
  endtask

  function automatic bit [13:0] random_table_address();
    if (random.chance(40))
      return ExposureBase + 14'(4 * random.range(0, 255));
    return curve_address(random.chance(80) ? loaded_screens[random.range(0, 1)] : random.range(0, 3),
                         random.range(0, 31), random.range(0, 15));
  endfunction

  // Table writes and reads while the engine is idle
  task automatic table_work(int writes);
    bit [13:0] written [$];
    bit [31:0] data;
    $display("lockstep: cycle %0d, %0d table writes while idle, each read back", u_compare.core_cycles, writes);
    for (int index = 0; index < writes; index++) begin
      bit [13:0] address = random_table_address();
      bit [3:0] strobe = random.chance(70) ? 4'hF : 4'(random.range(1, 15));
      axi_write(address, random.next(), strobe);
      written.push_back(address);
    end
    foreach (written[index])
      check_table(written[index]);
    repeat (random.range(2, 10))
      check_table(random_table_address());
    axi_read(StatusAddress, data);
    axi_read(ErrorCountAddress, data);
  endtask

  // Episodes
  task automatic stream_episode(bit stop_inside);
    lockstep_page pages [$];
    bit [31:0] data;
    int count = random.range(1, 2);
    if (random.chance(40))
      program_registers();
    u_source.stall_percent = random.chance(25) ? 0 : random.range(1, 10);
    u_source.stall_longest = random.chance(20) ? random.range(40, 400) : random.range(1, 12);
    for (int index = 0; index < count; index++) begin
      pages.push_back(random_page());
      u_source.push(pages[index]);
    end
    $display("lockstep: cycle %0d, stream of %0d pages from page %0d, %0d%% stalls%s", u_compare.core_cycles, count,
             pages[0].id, u_source.stall_percent, stop_inside ? ", stopped inside" : "");
    start_engine();

    // Accesses that the running engine refuses or serves
    axi_read(StatusAddress, data);
    axi_read(random_table_address(), data, 0);
    axi_write(random_table_address(), random.next(), 4'hF, 0);

    if (stop_inside) begin
      wait_line(pages[0], random.range(0, pages[0].lines - 1), random.range(0, PairsPerLine - 1));
      stop_engine("after a stop inside a page");
      table_work(random.range(2, 8));
      start_engine();
    end
    wait_source_done("in a stream");
    stop_engine("after a stream");
  endtask

  // Flat tone reads the same curve nodes and exposure words in every window, edges and tails included,
  // while tone and coverage stay under 16. Every node of the flat cells shares one exposure step.
  task automatic write_flat_cell(int screen, int step, int flat_tone);
    for (int tone_node = 0; tone_node < 3; tone_node++)
      for (int coverage_node = 0; coverage_node < 2; coverage_node++)
        axi_write(curve_address(screen, tone_node, coverage_node), {16'(random.next()), 6'(step), 10'(random.next())});
    for (int class_index = 0; class_index < 4; class_index++)
      axi_write(exposure_address(step, class_index), {16'(random.next()), 10'(random.range(1, 1023)),
                                                     6'(random.range(1, 63))});
  endtask

  // Change the slope bits of each flat node and the base of each flat exposure word
  task automatic rewrite_flat_cell(int screen, int step);
    for (int tone_node = 0; tone_node < 3; tone_node++)
      for (int coverage_node = 0; coverage_node < 2; coverage_node++) begin
        bit [13:0] address = curve_address(screen, tone_node, coverage_node);
        bit [15:0] value = table_mirror[address];
        value[9:4] = value[9:4] ^ 6'(random.range(1, 63));
        axi_write(address, {16'd0, value});
      end
    for (int class_index = 0; class_index < 4; class_index++) begin
      bit [13:0] address = exposure_address(step, class_index);
      bit [15:0] value = table_mirror[address];
      value[15:6] = value[15:6] ^ 10'(random.range(1, 1023));
      axi_write(address, {16'd0, value});
    end
    rewrites_checked++;
  endtask

  // Leave other words of the same macros on their outputs
  task automatic read_other_words(int screen, int step);
    bit [31:0] data;
    for (int tone_node = 0; tone_node < 2; tone_node++)
      for (int coverage_node = 0; coverage_node < 2; coverage_node++)
        check_table(curve_address(screen, tone_node + 2 * random.range(2, 15), coverage_node + 2 * random.range(1, 7)));
    check_table(exposure_address((step + random.range(1, 63)) % 64, random.range(0, 3)));
    held_reads_checked++;
  endtask

  function automatic lockstep_page flat_page(int lines, int screen, int flat_tone);
    lockstep_page page = new(page_serial++, lines, FlatPage, random.next());
    page.flat_tone = 8'(flat_tone);
    page.screens[0] = 2'(screen);
    page.framing_errors = 0;
    return page;
  endfunction

  // Stream flat tone, stop or reset inside the page, change or move off the held words, restart flat
  task automatic held_word_episode(int variant);
    int screen = random.range(0, 3);
    int flat_tone = random.chance(40) ? 0 : random.range(1, 15);
    int step = random.range(0, 63);
    string name = variant == 0 ? "rewrite after a stop" : variant == 1 ? "other words read after a stop" :
                  "rewrite after a core reset";
    lockstep_page page;
    $display("lockstep: cycle %0d, held words: %s, screen %0d, tone %0d, step %0d", u_compare.core_cycles, name,
             screen, flat_tone, step);
    write_flat_cell(screen, step, flat_tone);
    u_source.stall_percent = 0;
    page = flat_page(4, screen, flat_tone);
    u_source.push(page);
    start_engine();
    wait_line(page, 2, random.range(100, 1900));

    if (variant == 2) begin
      reset_pulse(1, 0);
      recover(1, 0);
      page = flat_page(3, screen, flat_tone);
    end else
      stop_engine("after the flat tone");

    if (variant == 1)
      read_other_words(screen, step);
    else
      rewrite_flat_cell(screen, step);

    if (variant == 2)
      u_source.push(page);
    start_engine();
    wait_source_done("after the held words");
    stop_engine("after the held words");
  endtask

  // Assert resets between clock edges for at least four axi_clk cycles
  task automatic reset_pulse(bit core, bit axi);
    int extra = random.range(0, 6);
    #(Period * random.range(5, 95) / 100.0);
    reset_pending = 1;
    if (core)
      core_rst_n = 0;
    if (axi)
      s_axi_aresetn = 0;
    #(Period * (8 + extra) + Period * random.range(5, 95) / 100.0);
    core_rst_n = 1;
    s_axi_aresetn = 1;
    if (core && axi)
      both_resets++;
    else if (core)
      core_resets++;
    else
      axi_resets++;
    $display("lockstep: cycle %0d, %s reset released", u_compare.core_cycles,
             core && axi ? "core and AXI" : core ? "core" : "AXI");
  endtask

  // Access in the first cycles after the release, drop the old page and stop a halted engine
  task automatic recover(bit core, bit axi);
    bit [31:0] data;
    u_source.drop();
    if (random.chance(50))
      axi_read(random.chance(50) ? StatusAddress : random_table_address(), data, 0);
    else
      axi_write(ControlAddress, 0);
    reset_pending = 0;
    axi_write(ControlAddress, 0);
    wait_idle("after a reset");
  endtask

  task automatic reset_episode(bit core, bit axi, bit inside_stream);
    lockstep_page page;
    bit [31:0] data;
    $display("lockstep: cycle %0d, %s reset%s", u_compare.core_cycles, core && axi ? "core and AXI" : core ? "core" : "AXI",
             inside_stream ? " inside a stream" : " while idle");
    if (inside_stream) begin
      u_source.stall_percent = random.range(0, 5);
      u_source.stall_longest = random.range(1, 20);
      page = random_page();
      u_source.push(page);
      start_engine();
      wait_line(page, random.range(0, page.lines - 1), random.range(0, PairsPerLine - 1));
    end

    // Reset in the middle of an AXI transfer now and then
    fork
      begin
        if (random.chance(60)) begin
          reset_pending = 1;
          case (random.range(0, 2))
            0: axi_read(StatusAddress, data, 0);
            1: axi_write(ThresholdAddress, random.next(), 4'hF, 0);
            default: axi_read(random_table_address(), data, 0);
          endcase
        end
      end
      begin
        repeat (random.range(0, 8))
          @(posedge core_clk);
        reset_pulse(core, axi);
      end
    join
    recover(core, axi);
    if (axi && random.chance(70))
      program_registers();
  endtask

  // Episode plan
  typedef enum int {
    StreamPlain,
    StreamStopped,
    Tables,
    HeldRewrite,
    HeldRead,
    HeldReset,
    CoreResetStream,
    CoreResetIdle,
    AxiResetStream,
    AxiResetIdle,
    BothResets
  } episode_kind;

  task automatic run_episode(episode_kind kind);
    case (kind)
      StreamPlain:     stream_episode(0);
      StreamStopped:   stream_episode(1);
      Tables:          table_work(random.range(4, 16));
      HeldRewrite:     held_word_episode(0);
      HeldRead:        held_word_episode(1);
      HeldReset:       held_word_episode(2);
      CoreResetStream: reset_episode(1, 0, 1);
      CoreResetIdle:   reset_episode(1, 0, 0);
      AxiResetStream:  reset_episode(0, 1, 1);
      AxiResetIdle:    reset_episode(0, 1, 0);
      default:         reset_episode(1, 1, random.chance(50));
    endcase
  endtask

  initial begin
    episode_kind plan [$];
    bit [31:0] data;

    void'($value$plusargs("seed=%d", seed));
    short_run = $test$plusargs("short");
    random = new(seed, 1);
    u_source.start(seed);
    u_axi.start(seed);
    loaded_screens[0] = 2'(random.range(0, 3));
    loaded_screens[1] = short_run ? loaded_screens[0] : 2'(loaded_screens[0] + random.range(1, 3));
    $display("lockstep: seed %0d, %s run, screens %0d and %0d", seed, short_run ? "short" : "full", loaded_screens[0],
             loaded_screens[1]);

    // Reset both domains from the start
    #(Period * 0.3);
    core_rst_n = 0;
    s_axi_aresetn = 0;
    #(Period * 10);
    core_rst_n = 1;
    s_axi_aresetn = 1;
    wait_idle("after the first reset");
    axi_read(ConfigAddress, data);

    load_tables(short_run ? 1 : 2);
    program_registers();

    // Every kind once, in random order, then random extra episodes in a full run
    if (short_run)
      plan = '{StreamStopped, HeldRewrite, HeldReset, CoreResetStream, AxiResetStream, BothResets, Tables};
    else begin
      plan = '{StreamPlain, StreamStopped, Tables, HeldRewrite, HeldRead, HeldReset, CoreResetStream, CoreResetIdle,
               AxiResetStream, AxiResetIdle, BothResets};
      repeat (4)
        plan.push_back(episode_kind'(random.range(0, 10)));
    end
    for (int index = plan.size() - 1; index > 0; index--) begin
      automatic int other = random.range(0, index);
      automatic episode_kind kept = plan[index];
      plan[index] = plan[other];
      plan[other] = kept;
    end
    foreach (plan[index])
      run_episode(plan[index]);

    // Counters and status of both designs at the end
    axi_read(LineCountAddress, data);
    axi_read(PageCountAddress, data);
    axi_read(ErrorCountAddress, data);
    axi_read(StatusAddress, data);
    repeat (8)
      @(posedge core_clk);

    if (u_compare.pulse_codes == 0 || u_compare.pixels == 0 || rewrites_checked == 0 || core_resets == 0 ||
        axi_resets == 0 || table_reads == 0)
      fail("the stimulus did not reach every case");
    $display("LOCKSTEP PASS seed %0d: %0d cycles, %0d pixels, %0d pulse codes, %0d table writes, %0d table reads, %0d engine stops, %0d resets (core %0d, AXI %0d, both %0d), %0d stalls (%0d cycles), %0d framing errors, %0d refused accesses, %0d held-word cases",
             seed, u_compare.core_cycles, u_compare.pixels, u_compare.pulse_codes, table_writes, table_reads, stops,
             core_resets + axi_resets + both_resets, core_resets, axi_resets, both_resets, u_source.stall_runs,
             u_source.stall_cycles, u_source.framing_errors, refused_accesses, rewrites_checked + held_reads_checked);
    $finish;
  end

endmodule
