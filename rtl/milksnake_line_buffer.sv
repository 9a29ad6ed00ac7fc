// Line buffers

module milksnake_line_buffer (
  input  logic        clk,
  input  logic [15:0] pix_tone,
  input  logic [3:0]  pix_tag,
  input  logic        position_shift,
  input  logic        position_blank,
  input  logic        position_transfer,
  input  logic [1:0]  position_slot,
  input  logic [1:0]  position_line,
  input  logic        buffer_read,
  input  logic [3:0]  buffer_write,
  input  logic [1:0]  buffer_tag_write,
  input  logic [8:0]  buffer_address,
  output logic [15:0] input_pair,
  output logic [63:0] row_pairs,
  output logic [3:0]  centre_tags
);

  logic [15:0]      input_tone_q;
  logic [3:0]       input_tag_q;
  logic [47:0]      tone_assembly_q;
  logic [11:0]      tag_assembly_q;
  logic [63:0]      tone_word;
  logic [15:0]      tag_word;
  logic [31:0]      tag_mask;

  logic [3:0][63:0] tone_read;
  logic [31:0]      tag_read;
  logic [3:0][63:0] tone_capture_q;
  logic [31:0]      tag_capture_q;
  logic [3:0][47:0] tone_staged_q;
  logic [11:0]      tag_staged_q;
  logic [15:0]      tag_half;
  logic             word_start;
  logic [3:0][15:0] buffer_pair;

  // Register the offered pair every cycle
  always_ff @(posedge clk) begin
    input_tone_q <= pix_tone;
    input_tag_q <= pix_tag;
  end

  // Assemble four pairs into a word
  always_ff @(posedge clk) begin
    if (position_transfer) begin
      tone_assembly_q <= {input_tone_q, tone_assembly_q[47:16]};
      tag_assembly_q <= {input_tag_q, tag_assembly_q[11:4]};
    end
  end

  assign tone_word = {input_tone_q, tone_assembly_q};
  assign tag_word = {input_tag_q, tag_assembly_q};
  assign tag_mask = {{16{buffer_tag_write[1]}}, {16{buffer_tag_write[0]}}};

  // Macros
  milksnake_sram_512x64 u_tone_ram_0 (
    .clk        (clk),
    .enable     (buffer_read | buffer_write[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address),
    .write_data (tone_word),
    .write_mask ({64{1'b1}}),
    .read_data  (tone_read[0])
  );

  milksnake_sram_512x64 u_tone_ram_1 (
    .clk        (clk),
    .enable     (buffer_read | buffer_write[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address),
    .write_data (tone_word),
    .write_mask ({64{1'b1}}),
    .read_data  (tone_read[1])
  );

  milksnake_sram_512x64 u_tone_ram_2 (
    .clk        (clk),
    .enable     (buffer_read | buffer_write[2]),
    .write      (buffer_write[2]),
    .address    (buffer_address),
    .write_data (tone_word),
    .write_mask ({64{1'b1}}),
    .read_data  (tone_read[2])
  );

  milksnake_sram_512x64 u_tone_ram_3 (
    .clk        (clk),
    .enable     (buffer_read | buffer_write[3]),
    .write      (buffer_write[3]),
    .address    (buffer_address),
    .write_data (tone_word),
    .write_mask ({64{1'b1}}),
    .read_data  (tone_read[3])
  );

  milksnake_sram_512x32 u_tag_ram (
    .clk        (clk),
    .enable     (buffer_read | (|buffer_tag_write)),
    .write      (|buffer_tag_write),
    .address    (buffer_address),
    .write_data ({tag_word, tag_word}),
    .write_mask (tag_mask),
    .read_data  (tag_read)
  );

  // Capture at the macro pins
  always_ff @(posedge clk) begin
    tone_capture_q <= tone_read;
    tag_capture_q <= tag_read;
  end

  // Stage the rest of each word while its first pair is used
  assign tag_half = position_line[0] ? tag_capture_q[31:16] : tag_capture_q[15:0];
  assign word_start = position_shift & ~position_blank & (position_slot == 2'd0);

  always_ff @(posedge clk) begin
    if (word_start) begin
      tone_staged_q[0] <= tone_capture_q[0][63:16];
      tone_staged_q[1] <= tone_capture_q[1][63:16];
      tone_staged_q[2] <= tone_capture_q[2][63:16];
      tone_staged_q[3] <= tone_capture_q[3][63:16];
      tag_staged_q <= tag_half[15:4];
    end
  end

  // Select the pair of the position in every buffer
  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      case (position_slot)
        2'd0: buffer_pair[buffer] = tone_capture_q[buffer][15:0];
        2'd1: buffer_pair[buffer] = tone_staged_q[buffer][15:0];
        2'd2: buffer_pair[buffer] = tone_staged_q[buffer][31:16];
        default: buffer_pair[buffer] = tone_staged_q[buffer][47:32];
      endcase
    end
  end

  always_comb begin
    case (position_slot)
      2'd0: centre_tags = tag_half[3:0];
      2'd1: centre_tags = tag_staged_q[3:0];
      2'd2: centre_tags = tag_staged_q[7:4];
      default: centre_tags = tag_staged_q[11:8];
    endcase
  end

  // Map buffers to window rows, row 0 the oldest line
  assign row_pairs[15:0] = buffer_pair[position_line];
  assign row_pairs[31:16] = buffer_pair[position_line + 2'd1];
  assign row_pairs[47:32] = buffer_pair[position_line + 2'd2];
  assign row_pairs[63:48] = buffer_pair[position_line + 2'd3];

  assign input_pair = input_tone_q;

endmodule
