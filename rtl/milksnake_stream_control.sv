// Stream control

module milksnake_stream_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_line_end,
  input  logic        pix_page_end,
  input  logic        cfg_enable,
  output logic        status_idle,
  output logic        status_halted,
  output logic        event_line_done,
  output logic        event_page_done,
  output logic        event_framing_error,
  output logic        position_shift,
  output logic        position_blank,
  output logic        position_transfer,
  output logic [1:0]  position_slot,
  output logic [1:0]  position_line,
  output logic [4:0]  position_keep,
  output logic        position_window,
  output logic        position_line_start,
  output logic        buffer_read,
  output logic [3:0]  buffer_write,
  output logic [1:0]  buffer_tag_write,
  output logic [8:0]  buffer_address
);

  typedef enum logic [2:0] {
    HALTED,
    STOPPED,
    STREAMING,
    PADDING,
    TURNAROUND,
    FLUSHING
  } state_t;

  localparam logic [10:0] LAST_PAIR = 11'd2047;
  localparam logic [8:0] LAST_WORD = 9'd511;

  // The last window of a line is its padding position, one edge ahead of the turnaround, so its
  // pulse code has left the output register 16 edges after the turnaround.
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  state_t      state_q;
  state_t      state_d;
  logic        ready_q;
  logic        ready_d;
  logic [10:0] pair_q;
  logic [10:0] pair_d;
  logic [10:0] resume_pair_q;
  logic [10:0] resume_pair_d;
  logic [1:0]  position_line_q;
  logic [1:0]  position_line_d;
  logic [1:0]  input_line_q;
  logic [1:0]  input_line_d;
  logic [2:0]  page_line_q;
  logic [2:0]  page_line_d;
  logic [2:0]  page_line_next;
  logic [1:0]  tail_q;
  logic [1:0]  tail_d;
  logic        catch_up_q;
  logic        catch_up_d;
  logic        flush_q;
  logic        flush_d;
  logic        last_line_q;
  logic        last_line_d;
  logic        first_line_q;
  logic        first_line_d;
  logic        halted_q;
  logic        halted_d;
  logic        idle_q;
  logic [4:0]  drain_q;

  logic        transfer;
  logic        tail_due;
  logic        pair_position;
  logic        padding;
  logic        turnaround;
  logic        shift;
  logic        window_complete;
  logic        read_request;
  logic        write_request;
  logic [8:0]  read_word;
  logic [4:0]  keep;

  logic        event_transfer_q;
  logic        event_last_q;
  logic        event_first_line_q;
  logic        line_end_q;
  logic        page_end_q;
  logic        page_end_accepted;

  assign transfer = pix_valid & ready_q;
  assign tail_due = (tail_q != 2'd0) & ~catch_up_q;
  assign page_line_next = (page_line_q == 3'd4) ? 3'd4 : page_line_q + 3'd1;
  assign page_end_accepted = page_end_q & ~first_line_q;

  // Sequence positions, padding and turnaround
  always_comb begin
    state_d = state_q;
    ready_d = ready_q;
    pair_d = pair_q;
    resume_pair_d = resume_pair_q;
    position_line_d = position_line_q;
    input_line_d = input_line_q;
    page_line_d = page_line_q;
    tail_d = tail_q;
    catch_up_d = catch_up_q;
    flush_d = flush_q;
    last_line_d = last_line_q;
    first_line_d = first_line_q;
    halted_d = halted_q;
    pair_position = 1'b0;
    padding = 1'b0;
    turnaround = 1'b0;

    case (state_q)
      HALTED: begin
        if (!cfg_enable) begin
          halted_d = 1'b0;
          state_d = STOPPED;
        end
      end

      STOPPED: begin
        if (cfg_enable) begin
          ready_d = 1'b1;
          state_d = STREAMING;
        end
      end

      STREAMING: begin
        if (transfer) begin
          pair_position = 1'b1;
        end else if (tail_due) begin
          pair_position = 1'b1;
          resume_pair_d = pair_q;
          flush_d = 1'b1;
          ready_d = 1'b0;
          state_d = FLUSHING;
        end else if (pair_q == 11'd0 && !cfg_enable) begin
          ready_d = 1'b0;
          state_d = STOPPED;
        end
      end

      FLUSHING: begin
        pair_position = 1'b1;
      end

      PADDING: begin
        padding = 1'b1;
        if (!flush_q) begin
          last_line_d = page_end_accepted;
        end
        state_d = TURNAROUND;
      end

      TURNAROUND: begin
        turnaround = 1'b1;
        if (flush_q) begin
          position_line_d = position_line_q + 2'd1;
          if (tail_q == 2'd1) begin
            tail_d = 2'd2;
            page_line_d = page_line_next;
            state_d = FLUSHING;
          end else begin
            tail_d = 2'd0;
            page_line_d = 3'd2;
            catch_up_d = 1'b1;
            flush_d = 1'b0;
            pair_d = resume_pair_q;
            if (cfg_enable || resume_pair_q != 11'd0) begin
              ready_d = 1'b1;
              state_d = STREAMING;
            end else begin
              state_d = STOPPED;
            end
          end
        end else begin
          input_line_d = input_line_q + 2'd1;
          first_line_d = last_line_q;
          if (catch_up_q) begin
            if (input_line_q + 2'd1 == position_line_q) begin
              catch_up_d = 1'b0;
              tail_d = {1'b0, last_line_q};
            end
          end else begin
            position_line_d = position_line_q + 2'd1;
            tail_d = (tail_q == 2'd1) ? 2'd2 : {1'b0, last_line_q};
            page_line_d = (tail_q == 2'd2) ? 3'd2 : page_line_next;
          end
          if (cfg_enable) begin
            ready_d = 1'b1;
            state_d = STREAMING;
          end else if (tail_d != 2'd0 && !catch_up_d) begin
            resume_pair_d = 11'd0;
            flush_d = 1'b1;
            state_d = FLUSHING;
          end else begin
            state_d = STOPPED;
          end
        end
      end

      default: begin
        state_d = HALTED;
      end
    endcase

    // Advance the pair, ending the line after pair 2047
    if (pair_position) begin
      pair_d = pair_q + 11'd1;
      if (pair_q == LAST_PAIR) begin
        ready_d = 1'b0;
        state_d = PADDING;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HALTED;
      ready_q <= 1'b0;
      pair_q <= 11'd0;
      resume_pair_q <= 11'd0;
      position_line_q <= 2'd0;
      input_line_q <= 2'd0;
      page_line_q <= 3'd0;
      tail_q <= 2'd0;
      catch_up_q <= 1'b0;
      flush_q <= 1'b0;
      last_line_q <= 1'b0;
      first_line_q <= 1'b1;
      halted_q <= 1'b1;
    end else begin
      state_q <= state_d;
      ready_q <= ready_d;
      pair_q <= pair_d;
      resume_pair_q <= resume_pair_d;
      position_line_q <= position_line_d;
      input_line_q <= input_line_d;
      page_line_q <= page_line_d;
      tail_q <= tail_d;
      catch_up_q <= catch_up_d;
      flush_q <= flush_d;
      last_line_q <= last_line_d;
      first_line_q <= first_line_d;
      halted_q <= halted_d;
    end
  end

  // Describe the position to the window
  assign shift = pair_position | padding | turnaround;
  assign window_complete = ((pair_position & (pair_q != 11'd0)) | padding) & ~catch_up_q & (page_line_q >= 3'd2);

  assign keep[4] = (tail_q == 2'd0);
  assign keep[3] = (page_line_q >= 3'd1) & (tail_q != 2'd2);
  assign keep[2] = (page_line_q >= 3'd2);
  assign keep[1] = (page_line_q >= 3'd3);
  assign keep[0] = (page_line_q >= 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_shift <= 1'b0;
      position_blank <= 1'b0;
      position_transfer <= 1'b0;
      position_slot <= 2'd0;
      position_line <= 2'd0;
      position_keep <= 5'd0;
      position_window <= 1'b0;
      position_line_start <= 1'b0;
    end else begin
      position_shift <= shift;
      position_blank <= padding | turnaround;
      position_transfer <= transfer;
      position_slot <= pair_q[1:0];
      position_line <= position_line_q;
      position_keep <= keep;
      position_window <= window_complete;
      position_line_start <= pair_position & (pair_q == 11'd1);
    end
  end

  // Schedule the line buffer words
  assign read_request = (pair_position & (pair_q[1:0] == 2'd0) & (pair_q[10:2] != LAST_WORD)) | padding;
  assign read_word = padding ? 9'd0 : pair_q[10:2] + 9'd1;
  assign write_request = transfer & (pair_q[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read <= 1'b0;
      buffer_write <= 4'd0;
      buffer_tag_write <= 2'd0;
      buffer_address <= 9'd0;
    end else begin
      buffer_read <= read_request;
      buffer_write[0] <= write_request & (input_line_q == 2'd0);
      buffer_write[1] <= write_request & (input_line_q == 2'd1);
      buffer_write[2] <= write_request & (input_line_q == 2'd2);
      buffer_write[3] <= write_request & (input_line_q == 2'd3);
      buffer_tag_write[0] <= write_request & ~input_line_q[0];
      buffer_tag_write[1] <= write_request & input_line_q[0];
      buffer_address <= write_request ? pair_q[10:2] : read_word;
    end
  end

  // Check the line and page flags
  always_ff @(posedge clk) begin
    line_end_q <= pix_line_end;
    page_end_q <= pix_page_end;
  end

  // Form the events of each transferred pair
  // These registers take the register reset, not the core reset, so that a core reset right after a
  // transfer keeps the events that the pair has already earned. They copy the transfer and first-line
  // flags for the same reason.
  always_ff @(posedge clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      event_transfer_q <= 1'b0;
      event_last_q <= 1'b0;
      event_first_line_q <= 1'b1;
      event_line_done <= 1'b0;
      event_page_done <= 1'b0;
      event_framing_error <= 1'b0;
    end else begin
      event_transfer_q <= transfer;
      event_last_q <= transfer & (pair_q == LAST_PAIR);
      event_first_line_q <= first_line_q;
      event_line_done <= event_last_q;
      event_page_done <= event_last_q & page_end_q & ~event_first_line_q;
      event_framing_error <= event_transfer_q & ((line_end_q ^ event_last_q) | (page_end_q & ~(event_last_q & ~event_first_line_q)));
    end
  end

  // Report idle once the last pulse code has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= DRAIN_CYCLES;
      idle_q <= 1'b0;
    end else begin
      if (shift) begin
        drain_q <= 5'd0;
      end else if (drain_q != DRAIN_CYCLES) begin
        drain_q <= drain_q + 5'd1;
      end
      idle_q <= (state_q == STOPPED) & ~cfg_enable & (drain_q == DRAIN_CYCLES);
    end
  end

  assign pix_ready = ready_q;
  assign status_idle = idle_q;
  assign status_halted = halted_q;

endmodule
