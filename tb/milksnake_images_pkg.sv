// Test images and tables

package milksnake_images;
  import milksnake_model::*;
  import milksnake_tb_pkg::*;

  typedef enum int {
    TagsFixed,
    TagsRandom,
    TagsByWord,
    TagsByRegion
  } tag_pattern;

  function automatic int clip_tone(int value);
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
  endfunction

  // Tones uniform in low..high
  function automatic void fill_noise(milksnake_page page, milksnake_random random, int low, int high);
    for (int y = 0; y < page.line_count; y++)
      for (int x = 0; x < PixelCount; x++)
        page.tone[y * PixelCount + x] = 8'(random.range(low, high));
  endfunction

  // Runs of white, solids, noise, ramps, dots, bars and checkers across every line
  function automatic void fill_scene(milksnake_page page, milksnake_random random);
    int x = 0;
    while (x < PixelCount) begin
      int width = random.range(6, 260);
      int kind = random.range(0, 8);
      int level = random.range(1, 255);
      int bar = random.range(1, 4);
      int marked_line = random.range(0, page.line_count - 1);
      for (int y = 0; y < page.line_count; y++)
        for (int i = x; i < x + width && i < PixelCount; i++) begin
          int value;
          case (kind)
            0: value = 0;
            1: value = level;
            2: value = random.range(level / 2, level);
            3: value = clip_tone(level + (i - x) * ((level > 127) ? -3 : 3));
            4: value = random.chance(15) ? (level | 128) : 0;
            5: value = (((i - x) / bar) % 2 != 0) ? level : 0;
            6: value = (y == marked_line) ? level : random.range(0, 20);
            7: value = (((i + y) & 1) != 0) ? level : 0;
            default: value = random.range(200, 255);
          endcase
          page.tone[y * PixelCount + i] = 8'(value);
        end
      x += width;
    end
  endfunction

  // Runs of twelve pixels around one base tone in 240..255, the same on every line
  function automatic void fill_dark_runs(milksnake_page page, milksnake_random random);
    int base [PixelCount / 12 + 1];
    int exact [PixelCount / 12 + 1];
    foreach (base[r]) begin
      base[r] = 240 + random.range(0, 15);
      exact[r] = random.chance(50) ? 100 : random.range(40, 90);
    end
    for (int y = 0; y < page.line_count; y++)
      for (int x = 0; x < PixelCount; x++)
        page.tone[y * PixelCount + x] = 8'(random.chance(exact[x / 12]) ? base[x / 12] : random.range(base[x / 12], 255));
  endfunction

  // Dark or light pixels at both ends of every line, and runs along the first and last lines
  function automatic void mark_borders(milksnake_page page, milksnake_random random);
    for (int y = 0; y < page.line_count; y++)
      for (int i = 0; i < 4; i++) begin
        if (random.chance(60))
          page.tone[y * PixelCount + i] = 8'(random.chance(70) ? random.range(160, 255) : random.range(0, 40));
        if (random.chance(60))
          page.tone[y * PixelCount + PixelCount - 1 - i] = 8'(random.chance(70) ? random.range(160, 255) : random.range(0, 40));
      end

    for (int x = 0; x < PixelCount; x++) begin
      if ((x / 64) % 3 == 0)
        page.tone[x] = 8'(random.range(180, 255));
      if ((x / 48) % 3 == 1)
        page.tone[(page.line_count - 1) * PixelCount + x] = 8'(random.range(180, 255));
    end
  endfunction

  // Screen tags
  function automatic void fill_tags(milksnake_page page, milksnake_random random, tag_pattern pattern, int screens);
    for (int y = 0; y < page.line_count; y++) begin
      int screen = random.range(0, screens - 1);
      int run = 0;
      for (int x = 0; x < PixelCount; x++) begin
        case (pattern)
          TagsFixed:
            screen = 0;
          TagsRandom:
            screen = random.range(0, screens - 1);
          TagsByWord:
            if (x % 8 == 0 && screens > 1)
              screen = (screen + random.range(1, screens - 1)) % screens;
          default:
            if (run == 0) begin
              screen = random.range(0, screens - 1);
              run = random.range(16, 600);
            end else
              run--;
        endcase
        page.tag[y * PixelCount + x] = 2'(screen);
      end
    end
  endfunction

  // Curve node that rises with tone and coverage
  function automatic bit [15:0] smooth_node(milksnake_random random, int screen, int tone_node, int coverage_node);
    int value = tone_node * 2050 + coverage_node * (30 + 25 * screen) + random.range(-400, 400);
    return 16'((value < 0) ? 0 : (value > 65535) ? 65535 : value);
  endfunction

  function automatic bit [15:0] random_node(milksnake_random random);
    return random.next()[15:0];
  endfunction

  // Exposure field {base, slope}
  function automatic bit [15:0] random_exposure(milksnake_random random);
    return {10'(random.range(0, 1023)), 6'(random.range(0, 63))};
  endfunction

  function automatic bit [15:0] smooth_exposure(milksnake_random random, int step, int class_index);
    int base = step * 15 + class_index * 20 + random.range(0, 30);
    return {10'((base > 1023) ? 1023 : base), 6'(random.range(0, 63))};
  endfunction

  // Template words taken from one window of a page, with a random care mask
  function automatic void template_words(milksnake_page page, milksnake_random random, int care_percent,
                                         output bit [31:0] pattern_word, output bit [31:0] control_word);
    int line = random.range(0, page.line_count - 1);
    int x = random.range(0, PixelCount - 1);
    bit [24:0] bits;
    bit [24:0] care;

    // Take one window in three from a page or line edge
    if (random.chance(35)) begin
      line = random.chance(50) ? 0 : page.line_count - 1;
      x = random.chance(50) ? random.range(0, 2) : random.range(PixelCount - 3, PixelCount - 1);
    end

    bits = window_bits(mirror, page, line, x);
    for (int i = 0; i < 25; i++) begin
      care[i] = random.chance(care_percent);
      if (!care[i])
        bits[i] = random.chance(50);
    end
    pattern_word = {7'(random.next()), bits};
    control_word = {1'b1, 2'(random.next()), 2'(random.range(0, 3)), 2'(random.range(0, 3)), care};
  endfunction

  // Centre pixels in the last cell of each curve axis, per screen
  class curve_edge_count;
    int tone_hits [4][8];
    int coverage_hits [4][16];
    int corner_hits [4];

    function new();
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 8; t++)
          tone_hits[s][t] = 0;
        for (int c = 0; c < 16; c++)
          coverage_hits[s][c] = 0;
        corner_hits[s] = 0;
      end
    endfunction

    function void add(milksnake_page page);
      for (int y = 0; y < page.line_count; y++)
        for (int x = 0; x < PixelCount; x++) begin
          int screen = page.pixel_tag(y, x);
          int tone = page.pixel_tone(y, x);
          int coverage = window_coverage(page, y, x);
          if (tone >= 248)
            tone_hits[screen][tone - 248]++;
          if (coverage >= 240)
            coverage_hits[screen][coverage - 240]++;
          if (tone >= 248 && coverage >= 240)
            corner_hits[screen]++;
        end
    endfunction

    function string missing();
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 8; t++)
          if (tone_hits[s][t] == 0)
            return $sformatf("screen %0d never sees tone %0d", s, 248 + t);
        for (int c = 0; c < 16; c++)
          if (coverage_hits[s][c] == 0)
            return $sformatf("screen %0d never sees coverage %0d", s, 240 + c);
        if (corner_hits[s] == 0)
          return $sformatf("screen %0d never sees the last cell of both axes", s);
      end
      return "";
    endfunction
  endclass

endpackage
