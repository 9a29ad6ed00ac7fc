// Register file

module milksnake_registers #(
  parameter int TEMPLATE_COUNT = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         write_enable,
  input  logic [11:0]                  word_address,
  input  logic [31:0]                  write_data,
  input  logic [3:0]                   write_strobe,
  output logic [31:0]                  read_data,
  input  logic                         engine_idle,
  input  logic                         engine_halted,
  input  logic                         framing_error,
  input  logic [15:0]                  line_count,
  input  logic [15:0]                  page_count,
  input  logic [15:0]                  error_count,
  output logic                         enable,
  output logic [2:0]                   counter_clear,
  output logic [7:0]                   threshold,
  output logic [1:0]                   default_class,
  output logic [1:0]                   default_hint,
  output logic                         carry,
  output logic [9:0]                   join_edge,
  output logic [TEMPLATE_COUNT*25-1:0] template_pattern,
  output logic [TEMPLATE_COUNT*25-1:0] template_mask,
  output logic [TEMPLATE_COUNT*2-1:0]  template_class,
  output logic [TEMPLATE_COUNT*2-1:0]  template_hint,
  output logic [TEMPLATE_COUNT-1:0]    template_enable
);

  // word addresses
  localparam logic [11:0] ControlAddress = 12'h000;
  localparam logic [11:0] StatusAddress = 12'h001;
  localparam logic [11:0] ThresholdAddress = 12'h002;
  localparam logic [11:0] DefaultClassAddress = 12'h003;
  localparam logic [11:0] ModulationAddress = 12'h004;
  localparam logic [11:0] CounterClearAddress = 12'h005;
  localparam logic [11:0] LineCountAddress = 12'h008;
  localparam logic [11:0] PageCountAddress = 12'h009;
  localparam logic [11:0] ErrorCountAddress = 12'h00A;
  localparam logic [11:0] ConfigAddress = 12'h00B;
  localparam logic [4:0] TemplateRegion = 5'b00010;

  logic [24:0] bit_mask;
  logic        template_hit;
  logic [31:0] template_words [2*TEMPLATE_COUNT];
  logic [31:0] template_read;

  // byte strobes over the 25-bit template fields
  assign bit_mask = {write_strobe[3], {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      threshold <= 8'h80;
      default_class <= 2'd0;
      default_hint <= 2'd0;
      carry <= 1'b1;
      join_edge <= 10'h300;
    end else if (write_enable) begin
      if (word_address == ControlAddress && write_strobe[0]) begin
        enable <= write_data[0];
      end
      if (word_address == ThresholdAddress && write_strobe[0]) begin
        threshold <= write_data[7:0];
      end
      if (word_address == DefaultClassAddress && write_strobe[0]) begin
        default_class <= write_data[1:0];
        default_hint <= write_data[3:2];
      end
      if (word_address == ModulationAddress && write_strobe[0]) begin
        carry <= write_data[0];
      end
      if (word_address == ModulationAddress && write_strobe[2]) begin
        join_edge[7:0] <= write_data[23:16];
      end
      if (word_address == ModulationAddress && write_strobe[3]) begin
        join_edge[9:8] <= write_data[25:24];
      end
    end
  end

  // pulse the counter clear for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= '0;
    end else if (write_enable && word_address == CounterClearAddress && write_strobe[0]) begin
      counter_clear <= write_data[2:0];
    end else begin
      counter_clear <= '0;
    end
  end

  // store the templates
  assign template_hit = word_address[11:7] == TemplateRegion;

  for (genvar t = 0; t < TEMPLATE_COUNT; t++) begin : g_template
    logic        pattern_write;
    logic        control_write;
    logic        pattern_clk;
    logic        control_clk;
    logic [24:0] pattern_next;
    logic [24:0] mask_next;
    logic [24:0] pattern;
    logic [24:0] mask;
    logic [1:0]  class_code;
    logic [1:0]  hint;
    logic        active;

    assign pattern_write = write_enable && template_hit && word_address[6:0] == 7'(2 * t);
    assign control_write = write_enable && template_hit && word_address[6:0] == 7'(2 * t + 1);

    // one gate for each word
    milksnake_clock_gate u_pattern_gate (
      .clk(clk),
      .enable(pattern_write),
      .test_enable(scan_en),
      .gated_clk(pattern_clk)
    );

    milksnake_clock_gate u_control_gate (
      .clk(clk),
      .enable(control_write),
      .test_enable(scan_en),
      .gated_clk(control_clk)
    );

    // merge the strobed bytes
    assign pattern_next = (write_data[24:0] & bit_mask) | (pattern & ~bit_mask);
    assign mask_next = (write_data[24:0] & bit_mask) | (mask & ~bit_mask);

    always_ff @(posedge pattern_clk or negedge rst_n) begin
      if (!rst_n) begin
        pattern <= '0;
      end else begin
        pattern <= pattern_next;
      end
    end

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask <= '0;
        class_code <= '0;
        hint <= '0;
        active <= 1'b0;
      end else begin
        mask <= mask_next;
        if (write_strobe[3]) begin
          class_code <= write_data[26:25];
          hint <= write_data[28:27];
          active <= write_data[31];
        end
      end
    end

    assign template_words[2*t] = {7'd0, pattern};
    assign template_words[2*t+1] = {active, 2'd0, hint, class_code, mask};

    assign template_pattern[25*t +: 25] = pattern;
    assign template_mask[25*t +: 25] = mask;
    assign template_class[2*t +: 2] = class_code;
    assign template_hint[2*t +: 2] = hint;
    assign template_enable[t] = active;
  end

  // select one template word
  always_comb begin
    template_read = '0;
    for (int w = 0; w < 2 * TEMPLATE_COUNT; w++) begin
      template_read = template_read | (word_address[6:0] == 7'(w) ? template_words[w] : 32'd0);
    end
  end

  // read back
  always_comb begin
    read_data = '0;
    case (word_address)
      ControlAddress: read_data[0] = enable;
      StatusAddress: read_data = {23'd0, framing_error, 6'd0, engine_halted, engine_idle};
      ThresholdAddress: read_data[7:0] = threshold;
      DefaultClassAddress: read_data[3:0] = {default_hint, default_class};
      ModulationAddress: read_data = {6'd0, join_edge, 15'd0, carry};
      LineCountAddress: read_data[15:0] = line_count;
      PageCountAddress: read_data[15:0] = page_count;
      ErrorCountAddress: read_data[15:0] = error_count;
      ConfigAddress: read_data[7:0] = 8'(TEMPLATE_COUNT);
      default: read_data = '0;
    endcase
    if (template_hit) begin
      read_data = template_read;
    end
  end

endmodule
