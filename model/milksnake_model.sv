// milksnake reference model

package milksnake_model;

  localparam int PairCount = 2048;
  localparam int PixelCount = 4096;
  localparam int TemplateSlots = 64;

  // Registers and tables in force
  class milksnake_settings;
    int unsigned threshold;
    int unsigned default_class;
    int unsigned default_hint;
    bit carry;
    bit clamp;
    bit revision_b;
    int unsigned join_edge;
    int template_count;
    bit [24:0] pattern [TemplateSlots];
    bit [24:0] care [TemplateSlots];
    bit [1:0] template_class [TemplateSlots];
    bit [1:0] template_hint [TemplateSlots];
    bit template_enable [TemplateSlots];
    bit [15:0] curve [4][32][16];
    bit [15:0] exposure [64][4];

    function new();
      template_count = 32;
      revision_b = 0;
      reset_registers();
      for (int s = 0; s < 4; s++)
        for (int a = 0; a < 32; a++)
          for (int b = 0; b < 16; b++)
            curve[s][a][b] = 0;
      for (int q = 0; q < 64; q++)
        for (int k = 0; k < 4; k++)
          exposure[q][k] = 0;
    endfunction

    // Reset values of the AXI domain
    function void reset_registers();
      threshold = 'h80;
      default_class = 0;
      default_hint = 0;
      carry = 1;
      clamp = 0;
      join_edge = 'h300;
      for (int t = 0; t < TemplateSlots; t++) begin
        pattern[t] = 0;
        care[t] = 0;
        template_class[t] = 0;
        template_hint[t] = 0;
        template_enable[t] = 0;
      end
    endfunction

    function milksnake_settings copy();
      milksnake_settings other = new();
      other.threshold = threshold;
      other.default_class = default_class;
      other.default_hint = default_hint;
      other.carry = carry;
      other.clamp = clamp;
      other.revision_b = revision_b;
      other.join_edge = join_edge;
      other.template_count = template_count;
      for (int t = 0; t < TemplateSlots; t++) begin
        other.pattern[t] = pattern[t];
        other.care[t] = care[t];
        other.template_class[t] = template_class[t];
        other.template_hint[t] = template_hint[t];
        other.template_enable[t] = template_enable[t];
      end
      for (int s = 0; s < 4; s++)
        for (int a = 0; a < 32; a++)
          for (int b = 0; b < 16; b++)
            other.curve[s][a][b] = curve[s][a][b];
      for (int q = 0; q < 64; q++)
        for (int k = 0; k < 4; k++)
          other.exposure[q][k] = exposure[q][k];
      return other;
    endfunction
  endclass

  // One page: tones and tags in, pulse codes out
  class milksnake_page;
    int id;
    int line_count;
    bit [7:0] tone [];
    bit [1:0] tag [];
    bit [23:0] code [];

    function new(int lines);
      line_count = lines;
      tone = new[lines * PixelCount];
      tag = new[lines * PixelCount];
      code = new[lines * PairCount];
      foreach (tone[i]) tone[i] = 0;
      foreach (tag[i]) tag[i] = 0;
      foreach (code[i]) code[i] = 0;
    endfunction

    function void set_pixel(int line, int x, int value, int screen);
      tone[line * PixelCount + x] = value[7:0];
      tag[line * PixelCount + x] = screen[1:0];
    endfunction

    // Pixels outside the page or the line read as white
    function int pixel_tone(int line, int x);
      if (line < 0 || line >= line_count || x < 0 || x >= PixelCount)
        return 0;
      return int'(tone[line * PixelCount + x]);
    endfunction

    function int pixel_tag(int line, int x);
      return int'(tag[line * PixelCount + x]);
    endfunction

    function bit [23:0] pair_code(int line, int pair);
      return code[line * PairCount + pair];
    endfunction
  endclass

  typedef struct {
    int residual;
    int edge_position;
    int justification;
  } modulator_state;

  // Curve interpolation by tone and coverage
  function automatic int corrected_tone(milksnake_settings s, int screen, int tone, int coverage);
    int tone_index = tone >> 3;
    longint tone_fraction = longint'(tone) & 7;
    int coverage_index = coverage >> 4;
    longint coverage_fraction = longint'(coverage) & 15;
    int tone_next;
    int coverage_next;
    longint lower;
    longint upper;
    longint sum;
    if (tone_index == 31)
      tone_fraction = 0;
    if (coverage_index == 15)
      coverage_fraction = 0;
    tone_next = (tone_index == 31) ? 31 : tone_index + 1;
    coverage_next = (coverage_index == 15) ? 15 : coverage_index + 1;
    lower = longint'(s.curve[screen][tone_index][coverage_index]) * (8 - tone_fraction)
          + longint'(s.curve[screen][tone_next][coverage_index]) * tone_fraction;
    upper = longint'(s.curve[screen][tone_index][coverage_next]) * (8 - tone_fraction)
          + longint'(s.curve[screen][tone_next][coverage_next]) * tone_fraction;
    sum = lower * (16 - coverage_fraction) + upper * coverage_fraction;
    return int'(sum >> 7);
  endfunction

  // Exposure value in 1/64 of a width step
  function automatic int exposure_value(milksnake_settings s, int corrected, int class_index);
    bit [15:0] field = s.exposure[(corrected >> 10) & 63][class_index];
    int base = int'(field[15:6]);
    int slope = int'(field[5:0]);
    return base * 64 + slope * ((corrected >> 4) & 63);
  endfunction

  // One pixel through the modulator loop
  function automatic bit [11:0] modulate(milksnake_settings s, int exposure, int hint,
                                         inout modulator_state state);
    int justification;
    int carried;
    int sum;
    int steps;
    int width;
    if (hint == 0)
      justification = (state.edge_position >= int'(s.join_edge)) ? 1 : 2;
    else
      justification = hint;

    carried = state.residual;
    if (s.revision_b && s.clamp && justification != state.justification && carried > 32)
      carried = 32;

    sum = exposure + (s.carry ? carried : 0);
    steps = sum >> 6;
    width = (steps > 1023) ? 1023 : steps;
    state.residual = (steps > 1023) ? 63 : (sum & 63);
    if (width == 0)
      state.edge_position = 0;
    else if (justification == 1)
      state.edge_position = width;
    else if (justification == 2)
      state.edge_position = 512 + width / 2;
    else
      state.edge_position = 1023;
    state.justification = justification;
    return {justification[1:0], width[9:0]};
  endfunction

  // Thresholded window of one centre pixel, bit 5r+c for row r and column c
  function automatic bit [24:0] window_bits(milksnake_settings s, milksnake_page page, int line, int x);
    bit [24:0] bits = 0;
    for (int r = 0; r < 5; r++)
      for (int c = 0; c < 5; c++)
        bits[5 * r + c] = (page.pixel_tone(line - 2 + r, x - 2 + c) >= int'(s.threshold));
    return bits;
  endfunction

  // Box sum over 25, truncated
  function automatic int window_coverage(milksnake_page page, int line, int x);
    int sum = 0;
    for (int r = 0; r < 5; r++)
      for (int c = 0; c < 5; c++)
        sum += page.pixel_tone(line - 2 + r, x - 2 + c);
    return sum / 25;
  endfunction

  // Lowest enabled matching template, else the default class and hint
  function automatic void match_templates(milksnake_settings s, bit [24:0] bits,
                                          output int class_index, output int hint);
    class_index = int'(s.default_class);
    hint = int'(s.default_hint);
    for (int t = 0; t < s.template_count; t++)
      if (s.template_enable[t] && (((bits ^ s.pattern[t]) & s.care[t]) == 0)) begin
        class_index = int'(s.template_class[t]);
        hint = int'(s.template_hint[t]);
        break;
      end
  endfunction

  function automatic void classify(milksnake_settings s, milksnake_page page, int line, int x,
                                   output int class_index, output int hint, output int coverage);
    coverage = window_coverage(page, line, x);
    match_templates(s, window_bits(s, page, line, x), class_index, hint);
  endfunction

  // Pulse codes of one output line
  function automatic void compute_line(milksnake_settings s, milksnake_page page, int line);
    modulator_state state;
    bit [11:0] pixel_code [2];
    state.residual = 0;
    state.edge_position = 0;
    state.justification = 0;
    for (int pair = 0; pair < PairCount; pair++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int x = 2 * pair + lane;
        int class_index;
        int hint;
        int coverage;
        int corrected;
        classify(s, page, line, x, class_index, hint, coverage);
        corrected = corrected_tone(s, page.pixel_tag(line, x), page.pixel_tone(line, x), coverage);
        pixel_code[lane] = modulate(s, exposure_value(s, corrected, class_index), hint, state);
      end
      page.code[line * PairCount + pair] = {pixel_code[1], pixel_code[0]};
    end
  endfunction

  function automatic void compute_page(milksnake_settings s, milksnake_page page);
    for (int line = 0; line < page.line_count; line++)
      compute_line(s, page, line);
  endfunction

  // Hand-worked cases of the arithmetic
  function automatic int self_check();
    milksnake_settings s = new();
    modulator_state state;
    int errors = 0;
    bit [11:0] code;

    for (int a = 0; a < 32; a++)
      for (int b = 0; b < 16; b++)
        s.curve[1][a][b] = 16'(a * 1000 + b * 10);

    // tone 100, coverage 50: 12,500 + 31.25, truncated
    if (corrected_tone(s, 1, 100, 50) != 12531) begin
      $display("model check: corrected(100, 50) = %0d, hand value 12531", corrected_tone(s, 1, 100, 50));
      errors++;
    end

    // last cell of both axes returns the node itself
    if (corrected_tone(s, 1, 255, 255) != 31150) begin
      $display("model check: corrected(255, 255) = %0d, hand value 31150", corrected_tone(s, 1, 255, 255));
      errors++;
    end

    // tone 250, coverage 40: fraction forced to 0 on the tone axis, 31,000 + 25
    if (corrected_tone(s, 1, 250, 40) != 31025) begin
      $display("model check: corrected(250, 40) = %0d, hand value 31025", corrected_tone(s, 1, 250, 40));
      errors++;
    end

    // base 1023, slope 63 at corrected [9:4] = 63
    s.exposure[63][2] = {10'd1023, 6'd63};
    if (exposure_value(s, 'hFFFF, 2) != 69441) begin
      $display("model check: exposure = %0d, hand value 69441", exposure_value(s, 'hFFFF, 2));
      errors++;
    end

    // saturated width, residual held at 63, then white carries it alone
    state = '{residual: 0, edge_position: 0, justification: 0};
    code = modulate(s, 69441, 1, state);
    if (code != {2'd1, 10'd1023} || state.residual != 63 || state.edge_position != 1023) begin
      $display("model check: saturated code %h residual %0d edge %0d", code, state.residual, state.edge_position);
      errors++;
    end
    code = modulate(s, 0, 2, state);
    if (code != {2'd2, 10'd0} || state.residual != 63 || state.edge_position != 0) begin
      $display("model check: white code %h residual %0d", code, state.residual);
      errors++;
    end

    // centre justification from T = 600 below JOIN_EDGE, edge 512 + 300
    state = '{residual: 10, edge_position: 600, justification: 1};
    code = modulate(s, 600 * 64 + 50, 0, state);
    if (code != {2'd2, 10'd600} || state.residual != 60 || state.edge_position != 812) begin
      $display("model check: centre code %h residual %0d edge %0d", code, state.residual, state.edge_position);
      errors++;
    end

    // T = 812 reaches JOIN_EDGE, so the automatic hint joins on the left
    code = modulate(s, 100 * 64, 0, state);
    if (code != {2'd1, 10'd100} || state.residual != 60) begin
      $display("model check: join code %h residual %0d", code, state.residual);
      errors++;
    end

    // revision B clamps a residual of 60 to 32 when the justification changes
    s.revision_b = 1;
    s.clamp = 1;
    code = modulate(s, 100 * 64 + 40, 3, state);
    if (code != {2'd3, 10'd101} || state.residual != 8) begin
      $display("model check: clamp code %h residual %0d", code, state.residual);
      errors++;
    end

    // no clamp while the justification holds: 8 + 60 carries
    code = modulate(s, 100 * 64 + 60, 3, state);
    if (code != {2'd3, 10'd101} || state.residual != 4) begin
      $display("model check: held code %h residual %0d", code, state.residual);
      errors++;
    end

    // CARRY clear drops the residual
    s.carry = 0;
    s.revision_b = 0;
    code = modulate(s, 5 * 64 + 63, 2, state);
    if (code != {2'd2, 10'd5} || state.residual != 63 || state.edge_position != 514) begin
      $display("model check: no-carry code %h residual %0d edge %0d", code, state.residual, state.edge_position);
      errors++;
    end

    // one dark pixel at the top-left corner and one at the bottom-right of a two-line page
    begin
      milksnake_page page = new(2);
      int class_index;
      int hint;
      int coverage;
      s = new();
      page.set_pixel(0, 0, 200, 0);
      page.set_pixel(1, 4095, 255, 0);

      if (window_bits(s, page, 0, 0) != 25'(1 << 12) || window_coverage(page, 0, 0) != 8) begin
        $display("model check: corner window %h coverage %0d", window_bits(s, page, 0, 0), window_coverage(page, 0, 0));
        errors++;
      end
      if (window_bits(s, page, 1, 1) != 25'(1 << 6)) begin
        $display("model check: window at (1, 1) %h, hand value bit 6", window_bits(s, page, 1, 1));
        errors++;
      end
      if (window_bits(s, page, 0, 4094) != 25'(1 << 18) || window_bits(s, page, 0, 4095) != 25'(1 << 17)) begin
        $display("model check: bottom-right windows %h %h", window_bits(s, page, 0, 4094), window_bits(s, page, 0, 4095));
        errors++;
      end

      // template 0 is disabled, 1 needs the centre bit, 2 matches anything
      s.pattern[0] = 25'(1 << 12);
      s.care[0] = 25'(1 << 12);
      s.template_class[0] = 1;
      s.pattern[1] = 25'(1 << 12);
      s.care[1] = 25'(1 << 12);
      s.template_class[1] = 2;
      s.template_hint[1] = 1;
      s.template_enable[1] = 1;
      s.template_class[2] = 3;
      s.template_hint[2] = 3;
      s.template_enable[2] = 1;
      s.default_class = 1;
      s.default_hint = 2;
      classify(s, page, 0, 0, class_index, hint, coverage);
      if (class_index != 2 || hint != 1) begin
        $display("model check: centre template gave class %0d hint %0d", class_index, hint);
        errors++;
      end
      classify(s, page, 0, 100, class_index, hint, coverage);
      if (class_index != 3 || hint != 3 || coverage != 0) begin
        $display("model check: open template gave class %0d hint %0d", class_index, hint);
        errors++;
      end

      // template 2 lies beyond the implemented count
      s.template_count = 2;
      classify(s, page, 0, 100, class_index, hint, coverage);
      if (class_index != 1 || hint != 2) begin
        $display("model check: default gave class %0d hint %0d", class_index, hint);
        errors++;
      end
    end

    return errors;
  endfunction

endpackage
