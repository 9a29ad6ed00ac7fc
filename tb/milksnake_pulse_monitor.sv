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
  input logic [23:0] pulse_code
);
  import milksnake_model::*;
  import milksnake_tb_pkg::*;

  localparam int Latency = 16;
  localparam int LineCycles = 2050;
  localparam int StopCycles = 4;

  typedef struct {
    bit [23:0] code;
    longint position_cycle;
    bit timed;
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

  // Engine state as the bench knows it
  bit streaming = 0;
  bit stop_pending = 0;
  bit stop_after_flush = 0;
  bit stopped = 0;
  bit blocked = 0;
  longint ready_low_from = -1;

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
    blocked = 1;
    ready_low_from = core_cycle + 1;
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

  // The test cleared ENABLE and saw the write complete
  function automatic void stop_request();
    if (flushing)
      stop_after_flush = 1;
    else if (current != null && pair > 0 && line_end_step == 0)
      stop_pending = 1;
    else
      stop_now(core_cycle + StopCycles);
  endfunction

  // The test set ENABLE again, after a stop or the re-enable sequence after a reset
  function automatic void allow_stream();
    stopped = 0;
    blocked = 0;
    stop_pending = 0;
    stop_after_flush = 0;
    ready_low_from = -1;
    streaming = 0;
    line_disturbed = 1;
  endfunction

  // A due tail is flushed at a stop; its timing is the engine's own
  function automatic void stop_now(longint low_from);
    stop_pending = 0;
    stop_after_flush = 0;
    stopped = 1;
    streaming = 0;
    line_disturbed = 1;
    ready_low_from = low_from;
    if (tail != null) begin
      for (int l = (current == null) ? 0 : line; l < 2; l++)
        for (int p = 0; p < PairCount; p++)
          expect_pulse(tail, tail.line_count - 2 + l, p, -1);
      tail = null;
    end
  endfunction

  function automatic void expect_pulse(milksnake_stream_page page, int window_line, int window_pair, longint cycle);
    pulse_entry entry;
    entry.code = page.pair_code(window_line, window_pair);
    entry.position_cycle = cycle;
    entry.timed = (cycle >= 0);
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
    streaming = 0;
    stop_pending = 0;
    stop_after_flush = 0;
    stopped = 0;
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
      if (entry.timed) begin
        latency = int'(cycle - entry.position_cycle - 1);
        if (latency != Latency)
          bench_fail($sformatf("page %0d line %0d pair %0d: latency %0d cycles, specified %0d", entry.page,
                               entry.line, entry.pair, latency, Latency));
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
      pulses_seen++;
    end else begin
      if (pulse_code != 0)
        bench_fail($sformatf("pulse_code %h while pulse_valid is low", pulse_code));
      if (!in_reset && expected.size() > 0 && expected[0].timed && cycle > expected[0].position_cycle + Latency)
        bench_fail($sformatf("page %0d line %0d pair %0d: no pulse code %0d cycles after its position",
                             expected[0].page, expected[0].line, expected[0].pair, Latency));
    end
  endfunction

  function automatic void check_ready(longint cycle);
    bit low = line_end_step != 0 || flushing || (ready_low_from >= 0 && cycle >= ready_low_from);
    string reason = "stopped";
    if (line_end_step == 1)
      reason = "padding";
    else if (line_end_step == 2)
      reason = "turnaround";
    else if (flushing)
      reason = "flush";
    if (low && pix_ready)
      bench_fail({"pix_ready high in a cycle where it must be low: ", reason});
    if (streaming && !low && !pix_ready)
      bench_fail("pix_ready low while the engine streams");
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
    if (blocked || stopped)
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
    streaming = 1;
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
    if (stop_pending)
      stop_now(cycle + 1);
  endfunction

  function automatic void start_flush(longint cycle);
    flushing = 1;
    flush_line = (current == null) ? 0 : line;
    flush_position = (current == null) ? 0 : pair;
    streaming = 0;
    line_disturbed = 1;
    $display("monitor: page %0d tail flushed from line %0d position %0d at cycle %0d", tail.id, flush_line + 1,
             flush_position, cycle);
    flush_step(cycle);
  endfunction

  // One flush position a cycle, padding and turnaround in their places
  function automatic void flush_step(longint cycle);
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
      if (stop_after_flush)
        stop_now(cycle + 1);
    end
  endfunction

  function automatic void step(longint cycle);
    bit in_reset = !core_rst_n || !s_axi_aresetn;
    bit transfer = pix_valid && pix_ready;

    check_output(cycle, in_reset);
    if (in_reset) begin
      if (pix_ready)
        bench_fail("pix_ready high during a reset");
      clear_stream();
      blocked = 1;
      ready_low_from = cycle;
      return;
    end

    if (!pix_valid)
      source_gap = 1;
    check_ready(cycle);

    if (line_end_step == 1)
      padding(cycle);
    else if (line_end_step == 2)
      line_end_step = 0;
    else if (flushing)
      flush_step(cycle);
    else if (transfer)
      take_pair(cycle);
    else if (pix_ready && tail != null && (current == null || line < 2))
      start_flush(cycle);
  endfunction

  always @(posedge core_clk)
    if (armed)
      step(core_cycle);

  // axi_clk is low half a cycle before a core edge on which it rises
  always @(negedge core_clk)
    axi_edge_next = !s_axi_aclk;

endmodule
