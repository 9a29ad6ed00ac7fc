// Pixel pair source

module milksnake_pixel_source (
  input  logic        core_clk,
  input  logic        pix_ready,
  output logic        pix_valid,
  output logic [15:0] pix_tone,
  output logic [3:0]  pix_tag,
  output logic        pix_line_end,
  output logic        pix_page_end
);
  import milksnake_model::*;
  import milksnake_tb_pkg::*;

  // Test settings
  int stall_percent = 0;

  milksnake_stream_page queue [$];
  milksnake_stream_page page = null;
  int line = 0;
  int pair = 0;
  int idle_cycles = 0;
  bit paused = 0;
  bit drop_request = 0;
  milksnake_random random = new(31);

  function automatic void push(milksnake_stream_page next);
    queue.push_back(next);
  endfunction

  // Forget every page, after a reset
  function automatic void drop();
    drop_request = 1;
  endfunction

  function automatic bit busy();
    return page != null || queue.size() > 0;
  endfunction

  function automatic void advance();
    pair++;
    if (pair == PairCount) begin
      pair = 0;
      line++;
      if (line == page.line_count)
        page = null;
    end
  endfunction

  // Random data on the port while no pair is offered
  function automatic void drive_idle();
    bit [31:0] noise = random.next();
    pix_valid = 0;
    pix_tone = noise[15:0];
    pix_tag = noise[19:16];
    pix_line_end = noise[20];
    pix_page_end = noise[21];
  endfunction

  function automatic void drive_pair();
    bit [1:0] flags = page.flags(line, pair);
    pix_valid = 1;
    pix_tone = {page.tone[line * PixelCount + 2 * pair + 1], page.tone[line * PixelCount + 2 * pair]};
    pix_tag = {page.tag[line * PixelCount + 2 * pair + 1], page.tag[line * PixelCount + 2 * pair]};
    pix_line_end = flags[0];
    pix_page_end = flags[1];
  endfunction

  initial begin
    bit taken;
    bit holding;
    drive_idle();
    forever begin
      @(posedge core_clk);
      taken = pix_valid && pix_ready;
      holding = pix_valid && !pix_ready;
      @(negedge core_clk);

      if (taken)
        advance();
      if (drop_request) begin
        queue.delete();
        page = null;
        idle_cycles = 0;
        holding = 0;
        drop_request = 0;
      end

      // Next page, after its gap
      if (page == null && queue.size() > 0) begin
        page = queue.pop_front();
        line = 0;
        pair = 0;
        paused = 0;
        idle_cycles = page.gap_cycles;
      end

      // A pair once offered stays until it is taken
      if (page == null)
        drive_idle();
      else if (holding)
        drive_pair();
      else if (idle_cycles > 0) begin
        idle_cycles--;
        drive_idle();
      end else if (!paused && line == page.pause_line && pair == page.pause_pair && page.pause_cycles > 0) begin
        paused = 1;
        idle_cycles = page.pause_cycles - 1;
        drive_idle();
      end else if (stall_percent > 0 && line >= page.steady_lines && random.chance(stall_percent))
        drive_idle();
      else
        drive_pair();
    end
  end

endmodule
