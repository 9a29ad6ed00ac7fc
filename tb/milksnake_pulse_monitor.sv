// Stream tracker and pulse checker

module milksnake_pulse_monitor (
  input logic        core_clk,
  input logic        s_axi_aclk,
  input logic        core_rst_n,
  input logic        s_axi_aresetn,
  input logic        pix_valid,
  input logic        pix_ready,
  input logic [15:0] pix_tone,
  input logic [3:0]  pix_tag,
  input logic        pix_line_end,
  input logic        pix_page_end,
  input logic        pulse_valid,
  input logic [23:0] pulse_code,
  input logic [13:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready
);
  import milksnake_model::*;
  import milksnake_tb_pkg::*;

  localparam int Latency = 16;
  localparam int LineCycles = 2050;

  // The core's state first moves on the third edge after a reset is released, behind its synchronizer
  localparam int ReleaseEdges = 3;

  typedef enum int {
    Halted,
    Stopped,
    Running
  } engine_mode;

  typedef struct {
    bit [23:0] code;
    longint position_cycle;
    int page;
    int line;
    int pair;
  } pulse_entry;

  bit armed = 0;

  // Pages in stream order and the pulses still due
  milksnake_stream_page pages [$];
  pulse_entry expected [$];

  // Input position: page, line and next pair; the tail page whose last lines are still due
  milksnake_stream_page current = null;
  milksnake_stream_page tail = null;
  int line = 0;
  int pair = 0;
  int line_end_step = 0;

  // Flush of a tail by the engine
  bit flushing = 0;
  int flush_line = 0;
  int flush_position = 0;

  // Engine state, followed from the ports alone
  engine_mode mode = Halted;
  bit enable_written = 0;
  int release_edges = 0;
  bit ready_next = 0;
  string ready_reason = "reset";

  // Figures
  int latency_min = 1 << 30;
  int latency_max = 0;
  int line_cycles_max = 0;
  int line_periods = 0;
  longint line_start_cycle = -1;
  bit line_disturbed = 0;
  bit source_gap = 0;
  int pulses_seen = 0;

  // Events, for the counters
  int lines_done = 0;
  int pages_done = 0;
  int framing_errors = 0;
  int line_phase_count [2] = '{0, 0};
  int error_phase_count [2] = '{0, 0};
  longint line_cycles [$];
  longint page_cycles [$];
  longint error_cycles [$];
  bit axi_edge_next = 0;

  function automatic void arm();
    armed = 1;
    mode = Halted;
    release_edges = 0;
    ready_next = 0;
    ready_reason = "reset";
  endfunction

  function automatic void push_page(milksnake_stream_page page);
    pages.push_back(page);
  endfunction

  // Pages and pulses still owed by the engine
  // Keep the handle tests in their own statement: Verilator 5.046 drops "current == null && tail == null"
  // from a longer conjunction.
  function automatic bit settled();
    if (current != null || tail != null)
      return 0;
    return !flushing && expected.size() == 0 && pages.size() == 0 && line_end_step == 0;
  endfunction

  function automatic void check_drained(string where);
    if (expected.size() != 0 || flushing)
      bench_fail($sformatf("%s with %0d pulse codes still due", where, expected.size()));
  endfunction

  function automatic void clear_events();
    lines_done = 0;
    pages_done = 0;
    framing_errors = 0;
    line_cycles.delete();
    page_cycles.delete();
    error_cycles.delete();
  endfunction

  // Events after a cycle, for counters read later
  function automatic int events_after(event_kind kind, longint after);
    int count = 0;
    case (kind)
      LineEvent:
        foreach (line_cycles[i])
          count += int'(line_cycles[i] > after);
      PageEvent:
        foreach (page_cycles[i])
          count += int'(page_cycles[i] > after);
      default:
        foreach (error_cycles[i])
          count += int'(error_cycles[i] > after);
    endcase
    return count;
  endfunction

  // An event on one given edge
  function automatic bit event_at(event_kind kind, longint cycle);
    return events_after(kind, cycle - 1) != events_after(kind, cycle);
  endfunction

  // The engine stops at a line boundary, with pix_ready low from the next cycle
  function automatic void stop(string reason);
    mode = Stopped;
    line_disturbed = 1;
    ready_next = 0;
    ready_reason = reason;
  endfunction

  function automatic void expect_pulse(milksnake_stream_page page, int window_line, int window_pair, longint cycle);
    pulse_entry entry;
    entry.code = page.pair_code(window_line, window_pair);
    entry.position_cycle = cycle;
    entry.page = page.id;
    entry.line = window_line;
    entry.pair = window_pair;
    expected.push_back(entry);
  endfunction

  // Window completed by position p of the current input line
  function automatic void window_at(int position, longint cycle);
    if (position == 0)
      return;
    if (line >= 2)
      expect_pulse(current, line - 2, position - 1, cycle);
    else if (tail != null)
      expect_pulse(tail, tail.line_count - 2 + line, position - 1, cycle);
  endfunction

  // Codes of a page from the registers and tables in force when its first pair is taken
  function automatic void start_page(milksnake_stream_page page);
    milksnake_settings settings = mirror.copy();
    compute_page(settings, page);
    $display("monitor: page %0d (%0d lines) starts at cycle %0d", page.id, page.line_count, core_cycle);
  endfunction

  function automatic void clear_stream();
    pages.delete();
    expected.delete();
    current = null;
    tail = null;
    line = 0;
    pair = 0;
    line_end_step = 0;
    flushing = 0;
    line_disturbed = 1;
  endfunction

  function automatic void check_output(longint cycle, bit in_reset);
    pulse_entry entry;
    int latency;
    if (pulse_valid) begin
      if (in_reset)
        bench_fail("pulse_valid high during a reset");
      if (expected.size() == 0)
        bench_fail($sformatf("pulse code %h with none due", pulse_code));
      entry = expected.pop_front();
      if (entry.code != pulse_code)
        bench_fail($sformatf("page %0d line %0d pair %0d: pulse code %h, model %h", entry.page, entry.line,
                             entry.pair, pulse_code, entry.code));
      latency = int'(cycle - entry.position_cycle - 1);
      if (latency != Latency)
        bench_fail($sformatf("page %0d line %0d pair %0d: latency %0d cycles, specified %0d", entry.page,
                             entry.line, entry.pair, latency, Latency));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      pulses_seen++;
    end else begin
      if (pulse_code != 0)
        bench_fail($sformatf("pulse_code %h while pulse_valid is low", pulse_code));
      if (!in_reset && expected.size() > 0 && cycle > expected[0].position_cycle + Latency)
        bench_fail($sformatf("page %0d line %0d pair %0d: no pulse code %0d cycles after its position",
                             expected[0].page, expected[0].line, expected[0].pair, Latency));
    end
  endfunction

  // pix_ready is a register, so the bench knows its value one edge ahead
  function automatic void check_ready();
    if (pix_ready != ready_next)
      bench_fail($sformatf("pix_ready %0d in a cycle where it must be %0d: %s", pix_ready, ready_next, ready_reason));
  endfunction

  function automatic void line_start(longint cycle);
    if (line_start_cycle >= 0 && !source_gap && !line_disturbed) begin
      int cycles = int'(cycle - line_start_cycle);
      if (cycles != LineCycles)
        bench_fail($sformatf("line took %0d cycles with the source always valid, specified %0d", cycles, LineCycles));
      if (cycles > line_cycles_max)
        line_cycles_max = cycles;
      line_periods++;
    end
    line_start_cycle = cycle;
    source_gap = 0;
    line_disturbed = 0;
  endfunction

  function automatic void take_pair(longint cycle);
    bit last = (pair == PairCount - 1);
    bit [1:0] flags;
    if (mode != Running)
      bench_fail("a pair was transferred while the engine is stopped, halted or in reset");
    if (current == null) begin
      if (pages.size() == 0)
        bench_fail("a pair was transferred with no page sent");
      current = pages.pop_front();
      line = 0;
      pair = 0;
      last = 0;
      start_page(current);
    end

    // Source data, as a check of the bench itself
    flags = current.flags(line, pair);
    if (pix_tone != {current.tone[line * PixelCount + 2 * pair + 1], current.tone[line * PixelCount + 2 * pair]}
        || pix_tag != {current.tag[line * PixelCount + 2 * pair + 1], current.tag[line * PixelCount + 2 * pair]}
        || {pix_page_end, pix_line_end} != flags)
      bench_fail($sformatf("bench source out of step at page %0d line %0d pair %0d", current.id, line, pair));

    // Framing rules
    if (pix_line_end != last || (pix_page_end && (!last || line == 0))) begin
      framing_errors++;
      error_cycles.push_back(cycle);
      error_phase_count[axi_edge_next]++;
    end

    if (pair == 0)
      line_start(cycle);
    window_at(pair, cycle);
    pair++;
    if (last) begin
      line_end_step = 1;
      lines_done++;
      line_cycles.push_back(cycle);
      line_phase_count[axi_edge_next]++;
      if (line == current.line_count - 1) begin
        pages_done++;
        page_cycles.push_back(cycle);
      end
    end
  endfunction

  // Padding position of the line that ended, then the line or page moves on
  function automatic void padding(longint cycle);
    window_at(PairCount, cycle);
    line_end_step = 2;
    if (line == 1 && tail != null)
      tail = null;
    if (line == current.line_count - 1) begin
      tail = current;
      current = null;
      line = 0;
    end else
      line++;
    pair = 0;
  endfunction

  // At the turnaround the engine goes on, or stops and flushes a tail that is due
  function automatic void turnaround(longint cycle, bit enable);
    line_end_step = 0;
    if (enable) begin
      ready_next = 1;
      ready_reason = "next line";
    end else if (tail != null) begin
      flushing = 1;
      flush_line = (current == null) ? 0 : line;
      flush_position = 0;
      line_disturbed = 1;
      ready_reason = "flush after a stop";
      $display("monitor: engine stops, page %0d tail flushed from line %0d at cycle %0d", tail.id, flush_line + 1,
               cycle + 1);
    end else
      stop("stopped at the turnaround");
  endfunction

  function automatic void start_flush(longint cycle);
    flushing = 1;
    flush_line = (current == null) ? 0 : line;
    flush_position = (current == null) ? 0 : pair;
    line_disturbed = 1;
    ready_reason = "flush";
    $display("monitor: page %0d tail flushed from line %0d position %0d at cycle %0d", tail.id, flush_line + 1,
             flush_position, cycle);
    flush_step(cycle, 1);
  endfunction

  // One flush position a cycle, padding and turnaround in their places
  function automatic void flush_step(longint cycle, bit enable);
    if (flush_position <= PairCount) begin
      if (flush_position > 0)
        expect_pulse(tail, tail.line_count - 2 + flush_line, flush_position - 1, cycle);
      flush_position++;
    end else if (flush_line == 0) begin
      flush_line = 1;
      flush_position = 0;
    end else begin
      flushing = 0;
      tail = null;

      // Resume a line that was started, else resume or stop as ENABLE says
      if (enable || pair > 0) begin
        ready_next = 1;
        ready_reason = "flush complete";
      end else
        stop("stopped after the flush");
    end
  endfunction

  // One edge of the stream in a running engine
  function automatic void stream_step(longint cycle, bit transfer, bit enable);
    if (line_end_step == 1) begin
      padding(cycle);
      ready_reason = "turnaround";
    end else if (line_end_step == 2)
      turnaround(cycle, enable);
    else if (flushing)
      flush_step(cycle, enable);
    else if (transfer) begin
      take_pair(cycle);
      ready_next = (line_end_step == 0);
      ready_reason = ready_next ? "streaming" : "padding";
    end else if (tail != null && (current == null || line < 2))
      start_flush(cycle);
    else if (pair == 0 && !enable)
      stop("stopped at the start of a line");
    else begin
      ready_next = 1;
      ready_reason = "streaming";
    end
  endfunction

  function automatic void step(longint cycle);
    bit in_reset = !core_rst_n || !s_axi_aresetn;
    bit transfer = pix_valid && pix_ready;
    bit enable = enable_written;

    // Follow CONTROL.ENABLE; the core sees a write from the edge after the one that accepts it
    if (!s_axi_aresetn)
      enable_written = 0;
    else if (axi_edge_next && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
             && s_axi_awaddr[13:2] == 0 && s_axi_wstrb[0])
      enable_written = s_axi_wdata[0];

    check_output(cycle, in_reset);
    if (in_reset) begin
      if (pix_ready)
        bench_fail("pix_ready high during a reset");
      clear_stream();
      mode = Halted;
      release_edges = 0;
      ready_next = 0;
      ready_reason = "reset";
      return;
    end

    if (!pix_valid)
      source_gap = 1;
    check_ready();
    ready_next = 0;
    if (release_edges < ReleaseEdges)
      release_edges++;

    case (mode)
      Halted: begin
        ready_reason = "halted";
        if (release_edges == ReleaseEdges && !enable) begin
          mode = Stopped;
          ready_reason = "stopped";
        end
      end
      Stopped:
        if (enable) begin
          mode = Running;
          ready_next = 1;
          ready_reason = "ENABLE set";
        end
      default:
        stream_step(cycle, transfer, enable);
    endcase
  endfunction

  always @(posedge core_clk)
    if (armed)
      step(core_cycle);

  // axi_clk is low half a cycle before a core edge on which it rises
  always @(negedge core_clk)
    axi_edge_next = !s_axi_aclk;

endmodule
