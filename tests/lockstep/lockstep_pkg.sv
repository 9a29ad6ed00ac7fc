// Lockstep bench package

package lockstep_pkg;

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

  localparam bit [1:0] Okay = 2'd0;
  localparam int PairsPerLine = 2048;

  typedef enum int {
    NoisePage,
    FlatPage,
    GradientPage
  } page_kind;

  function automatic bit [13:0] curve_address(int screen, int tone_node, int coverage_node);
    return CurveBase + 14'(4 * (screen * 512 + tone_node * 16 + coverage_node));
  endfunction

  function automatic bit [13:0] exposure_address(int step, int class_index);
    return ExposureBase + 14'(4 * (step * 4 + class_index));
  endfunction

  // Integer hash, so that page content needs no storage
  function automatic bit [31:0] mix(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Seeded xorshift generator
  class lockstep_random;
    bit [31:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = mix(seed * 32'h01000193 + stream * 32'h9E3779B9 + 32'h2545F491);
      if (state == 0)
        state = 32'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // One page of the stream, its tones and tags made from a hash of its position
  class lockstep_page;
    int id;
    int lines;
    page_kind kind;
    bit [31:0] key;
    bit [7:0] flat_tone;
    bit [1:0] screens [2];
    int white_percent;
    int dark_limit;
    bit framing_errors;

    function new(int id, int lines, page_kind kind, bit [31:0] key);
      this.id = id;
      this.lines = lines;
      this.kind = kind;
      this.key = key;
      flat_tone = 0;
      screens = '{2'd0, 2'd0};
      white_percent = 0;
      dark_limit = 255;
      framing_errors = 0;
    endfunction

    function bit [7:0] tone(int line, int x);
      bit [31:0] hash = mix(key ^ 32'(line * 4096 + x));
      case (kind)
        FlatPage:
          return flat_tone;
        GradientPage:
          if (int'(hash[15:8]) * 100 < white_percent * 256)
            return 8'd0;
          else
            return 8'((x / 16 + line * 37 + int'(hash[3:0])) % (dark_limit + 1));
        default:
          if (int'(hash[15:8]) * 100 < white_percent * 256)
            return 8'd0;
          else
            return 8'(int'(hash[31:24]) % (dark_limit + 1));
      endcase
    endfunction

    function bit [1:0] tag(int line, int x);
      bit [31:0] hash;
      if (kind == FlatPage)
        return screens[0];
      hash = mix(key ^ 32'h5A5A0000 ^ 32'(line * 4096 + (kind == GradientPage ? x / 32 : x)));
      return screens[hash[7]];
    endfunction
  endclass

endpackage
