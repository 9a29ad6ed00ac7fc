// Lockstep pixel source

module lockstep_pixel_source (
  input  logic        core_clk,
  input  logic        pix_ready,
  output logic        pix_valid,
  output logic [15:0] pix_tone,
  output logic [3:0]  pix_tag,
  output logic        pix_line_end,
  output logic        pix_page_end
);
  import lockstep_pkg::*;

  int stall_percent = 0;
  int stall_longest = 1;
  longint pairs_taken = 0;
  longint stall_runs = 0;
  longint stall_cycles = 0;
  longint framing_errors = 0;

  lockstep_random random;
  lockstep_page queue [$];
  lockstep_page page = null;
  int line = 0;
  int pair = 0;
  int stall_left = 0;
  bit drop_request = 0;

  function automatic void start(int unsigned seed);
    random = new(seed, 2);
  endfunction

  function automatic void push(lockstep_page next);
    queue.push_back(next);
  endfunction

  function automatic void drop();
    drop_request = 1;
  endfunction

  function automatic bit busy();
    return page != null || queue.size() > 0;
  endfunction

  // Drive noise while no pair is offered
  function automatic void drive_idle();
    bit [31:0] noise = random.next();
    pix_valid = 0;
    pix_tone = noise[15:0];
    pix_tag = noise[19:16];
    pix_line_end = noise[20];
    pix_page_end = noise[21];
  endfunction

  // Offer the current pair, breaking its flags now and then
  function automatic void drive_pair();
    bit line_end = (pair == PairsPerLine - 1);
    bit page_end = line_end && (line == page.lines - 1);
    if (page.framing_errors) begin
      if (pair != PairsPerLine - 1 && random.range(0, 1499) == 0) begin
        line_end = random.chance(60);
        page_end = !line_end || random.chance(50);
        framing_errors++;
      end else if (pair == PairsPerLine - 1 && line != page.lines - 1 && random.chance(15)) begin
        if (line == 0 && random.chance(50))
          page_end = 1;
        else
          line_end = 0;
        framing_errors++;
      end
    end
    pix_valid = 1;
    pix_tone = {page.tone(line, 2 * pair + 1), page.tone(line, 2 * pair)};
    pix_tag = {page.tag(line, 2 * pair + 1), page.tag(line, 2 * pair)};
    pix_line_end = line_end;
    pix_page_end = page_end;
  endfunction

  function automatic void advance();
    pairs_taken++;
    pair++;
    if (pair == PairsPerLine) begin
      pair = 0;
      line++;
      if (line == page.lines)
        page = null;
    end
  endfunction

  initial begin
    bit taken;
    bit holding;
    random = new(1, 2);
    drive_idle();
    forever begin
      @(posedge core_clk);
      taken = pix_valid && pix_ready;
      holding = pix_valid && !pix_ready;
      @(negedge core_clk);

      if (taken)
        advance();

      // Forget every page after a reset
      if (drop_request) begin
        queue.delete();
        page = null;
        holding = 0;
        stall_left = 0;
        drop_request = 0;
      end

      if (page == null && queue.size() > 0) begin
        page = queue.pop_front();
        line = 0;
        pair = 0;
      end

      // Hold an offered pair until it is taken
      if (page == null)
        drive_idle();
      else if (holding)
        pix_valid = 1;
      else if (stall_left > 0) begin
        stall_left--;
        stall_cycles++;
        drive_idle();
      end else if (stall_percent > 0 && random.chance(stall_percent)) begin
        stall_left = random.range(1, stall_longest) - 1;
        stall_runs++;
        stall_cycles++;
        drive_idle();
      end else
        drive_pair();
    end
  end

endmodule
