// milksnake testbench package

package milksnake_tb_pkg;
  import milksnake_model::*;

  // Register map
  localparam bit [13:0] ControlAddress = 14'h0000;
  localparam bit [13:0] StatusAddress = 14'h0004;
  localparam bit [13:0] ThresholdAddress = 14'h0008;
  localparam bit [13:0] DefaultClassAddress = 14'h000C;
  localparam bit [13:0] ModulationAddress = 14'h0010;
  localparam bit [13:0] CounterClearAddress = 14'h0014;
  localparam bit [13:0] LineCountAddress = 14'h0020;
  localparam bit [13:0] PageCountAddress = 14'h0024;
  localparam bit [13:0] ErrorCountAddress = 14'h0028;
  localparam bit [13:0] ConfigAddress = 14'h002C;
  localparam bit [13:0] TemplateBase = 14'h0400;
  localparam bit [13:0] ExposureBase = 14'h1000;
  localparam bit [13:0] CurveBase = 14'h2000;

  localparam bit [1:0] ResponseOkay = 2'd0;
  localparam bit [1:0] ResponseError = 2'd2;

  // What a test accepts as the response of one access
  typedef enum int {
    ExpectOkay,
    ExpectError,
    ExpectEither
  } response_rule;

  // Events that the counters count
  typedef enum int {
    LineEvent,
    PageEvent,
    ErrorEvent
  } event_kind;

  // Run state shared by the bench modules
  longint core_cycle = 0;
  bit failed = 0;
  bit revision_b = 0;
  bit engine_enable = 0;
  int page_serial = 0;
  milksnake_settings mirror;

  // Report the first failure and stop
  function automatic void bench_fail(string reason);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", core_cycle, reason);
    failed = 1;
    $finish;
  endfunction

  // Seeded generator, independent of $urandom
  class milksnake_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B1 + 32'h7F4A7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Uniform in low..high, both included
    function int range(int low, int high);
      bit [31:0] span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // A page with the way the source sends it
  class milksnake_stream_page extends milksnake_page;
    int gap_cycles;
    int steady_lines;
    int pause_line;
    int pause_pair;
    int pause_cycles;
    bit [1:0] flag_override [int];

    function new(int lines);
      super.new(lines);
      gap_cycles = 0;
      steady_lines = 0;
      pause_line = -1;
      pause_pair = -1;
      pause_cycles = 0;
      page_serial++;
      id = page_serial;
    endfunction

    // {pix_page_end, pix_line_end} of one pair
    function bit [1:0] flags(int line, int pair);
      int key = line * PairCount + pair;
      if (flag_override.exists(key))
        return flag_override[key];
      return {pair == PairCount - 1 && line == line_count - 1, pair == PairCount - 1};
    endfunction
  endclass

  function automatic bit is_exposure(bit [13:0] address);
    return address >= ExposureBase && address < ExposureBase + 14'h0400;
  endfunction

  function automatic bit is_curve(bit [13:0] address);
    return address >= CurveBase;
  endfunction

  function automatic bit is_table(bit [13:0] address);
    return is_exposure(address) || is_curve(address);
  endfunction

  // Implemented template of an address, -1 for none
  function automatic int template_index(bit [13:0] address);
    int index;
    if (address < TemplateBase || address >= TemplateBase + 14'h0200)
      return -1;
    index = int'((address - TemplateBase) >> 3);
    return (index < mirror.template_count) ? index : -1;
  endfunction

  // Read value that the mirror predicts; STATUS and the counters are dynamic
  function automatic bit [31:0] predicted_read(bit [13:0] address, output bit dynamic);
    bit [13:0] word = {address[13:2], 2'b00};
    int t = template_index(word);
    int i;
    dynamic = 0;

    if (t >= 0) begin
      if (word[2])
        return {mirror.template_enable[t], 2'b00, mirror.template_hint[t], mirror.template_class[t], mirror.care[t]};
      return {7'b0, mirror.pattern[t]};
    end

    if (is_exposure(word)) begin
      i = int'((word - ExposureBase) >> 2);
      return {16'b0, mirror.exposure[i >> 2][i & 3]};
    end

    if (is_curve(word)) begin
      i = int'((word - CurveBase) >> 2);
      return {16'b0, mirror.curve[i >> 9][(i >> 4) & 31][i & 15]};
    end

    case (word)
      ControlAddress:
        return {31'b0, engine_enable};
      StatusAddress, LineCountAddress, PageCountAddress, ErrorCountAddress: begin
        dynamic = 1;
        return 0;
      end
      ThresholdAddress:
        return {24'b0, 8'(mirror.threshold)};
      DefaultClassAddress:
        return {28'b0, 2'(mirror.default_hint), 2'(mirror.default_class)};
      ModulationAddress:
        return {6'b0, 10'(mirror.join_edge), 14'b0, mirror.clamp, mirror.carry};
      ConfigAddress:
        return 32'(mirror.template_count);
      default:
        return 0;
    endcase
  endfunction

  // Follow an accepted write in the mirror
  function automatic void apply_write(bit [13:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [13:0] word = {address[13:2], 2'b00};
    bit dynamic;
    bit [31:0] value = predicted_read(word, dynamic);
    int t = template_index(word);
    int i;

    for (int b = 0; b < 4; b++)
      if (strobe[b])
        value[8 * b +: 8] = data[8 * b +: 8];

    if (t >= 0) begin
      if (word[2]) begin
        mirror.care[t] = value[24:0];
        mirror.template_class[t] = value[26:25];
        mirror.template_hint[t] = value[28:27];
        mirror.template_enable[t] = value[31];
      end else
        mirror.pattern[t] = value[24:0];
      return;
    end

    if (is_table(word)) begin
      if (is_exposure(word)) begin
        i = int'((word - ExposureBase) >> 2);
        mirror.exposure[i >> 2][i & 3] = value[15:0];
      end else begin
        i = int'((word - CurveBase) >> 2);
        mirror.curve[i >> 9][(i >> 4) & 31][i & 15] = value[15:0];
      end
      return;
    end

    case (word)
      ControlAddress:
        engine_enable = value[0];
      ThresholdAddress:
        mirror.threshold = value[7:0];
      DefaultClassAddress: begin
        mirror.default_class = value[1:0];
        mirror.default_hint = value[3:2];
      end
      ModulationAddress: begin
        mirror.carry = value[0];
        mirror.clamp = revision_b & value[1];
        mirror.join_edge = value[25:16];
      end
      default: ;
    endcase
  endfunction

  // Registers and templates after an AXI reset; tables keep their contents
  function automatic void reset_mirror();
    mirror.reset_registers();
    engine_enable = 0;
  endfunction

endpackage
