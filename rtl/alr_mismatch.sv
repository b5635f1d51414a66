// Mismatch gain loop

module alr_mismatch (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        loop_enable,
  input  logic [15:0] zone_start,
  input  logic [15:0] zone_end,
  input  logic        in_valid,
  input  logic [1:0]  in_channel,
  input  logic [3:0]  in_marker,
  input  logic [15:0] in_lpd,
  input  logic [19:0] in_spd,
  output logic        out_valid,
  output logic [3:0]  out_marker,
  output logic [15:0] out_lpd,
  output logic [19:0] out_spd,
  output logic [15:0] out_gain,
  output logic [63:0] gains,
  output logic        busy
);

  // The sum t of the loop is kept modulo 2^41, which holds every value from -2^32 to 2^39.
  localparam int WIDTH = 41;
  localparam int TERMS = 20;
  localparam logic [23:0] ACC_RESET = 24'd4194304;

  // The negated partial products and the negated leak are added as inverted fields. OFFSET gathers the
  // corrections of those inversions, the +1024 of the leak and the two's complement ones.
  localparam logic [WIDTH-1:0] OFFSET = 41'h1FEFD023FFF;

  function automatic int terms_after(int layers);
    int count = TERMS;
    for (int layer = 0; layer < layers; layer++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int layer_count();
    int layers = 0;
    while (terms_after(layers) > 2) begin
      layers++;
    end
    return layers;
  endfunction

  localparam int LAYERS = layer_count();

  logic [23:0] acc [4];

  // Select the channel accumulator and its gain
  logic [23:0] acc_now;
  logic [15:0] gain_now;
  logic [15:0] spd_clip;

  assign acc_now  = acc[in_channel];
  assign gain_now = acc_now[23:8];
  assign spd_clip = (in_spd[19:16] != 4'd0) ? 16'hFFFF : in_spd[15:0];

  // Form the terms of t, aligned to the accumulator at bit 14
  // Then reduce them to a sum and a carry vector with layers of 3:2 compressors.
  for (genvar layer = 0; layer <= LAYERS; layer++) begin : g_layer
    localparam int COUNT = terms_after(layer);

    logic [WIDTH-1:0] terms [COUNT];

    if (layer == 0) begin : g_terms
      for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_product
        logic [15:0] row;

        assign row = ~(spd_clip & {16{gain_now[bit_index]}});
        assign terms[bit_index] = {{(WIDTH - 16){1'b0}}, row} << bit_index;
      end

      assign terms[16] = {{(WIDTH - 38){1'b0}}, acc_now, 14'd0};
      assign terms[17] = {{(WIDTH - 30){1'b0}}, in_lpd, 14'd0};
      assign terms[18] = {{(WIDTH - 26){1'b0}}, ~acc_now[23:12], 14'd0};
      assign terms[19] = OFFSET;
    end else begin : g_compress
      localparam int INPUTS = terms_after(layer - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_layer[layer - 1].terms[3 * group];
        assign b = g_layer[layer - 1].terms[3 * group + 1];
        assign c = g_layer[layer - 1].terms[3 * group + 2];
        assign terms[2 * group]     = a ^ b ^ c;
        assign terms[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
        assign terms[2 * GROUPS + rest] = g_layer[layer - 1].terms[3 * GROUPS + rest];
      end
    end
  end

  // Register the carry-save result and the pixel
  logic             stage_valid;
  logic             stage_update;
  logic [1:0]       stage_channel;
  logic [3:0]       stage_marker;
  logic [15:0]      stage_lpd;
  logic [19:0]      stage_spd;
  logic [15:0]      stage_gain;
  logic [WIDTH-1:0] stage_sum;
  logic [WIDTH-1:0] stage_carry;

  always_ff @(posedge clk) begin
    if (srst) begin
      stage_valid  <= 1'b0;
      stage_update <= 1'b0;
    end else begin
      stage_valid  <= in_valid;
      stage_update <= in_valid && loop_enable && (in_lpd >= zone_start) && (in_lpd < zone_end);
    end
  end

  always_ff @(posedge clk) begin
    stage_channel <= in_channel;
    stage_marker  <= in_marker;
    stage_lpd     <= in_lpd;
    stage_spd     <= in_spd;
    stage_gain    <= gain_now;
    stage_sum     <= g_layer[LAYERS].terms[0];
    stage_carry   <= g_layer[LAYERS].terms[1];
  end

  // Add once and saturate t >> 14 to the accumulator range
  logic [WIDTH-1:0] total;
  logic [26:0]      shifted;
  logic [23:0]      acc_next;

  assign total   = stage_sum + stage_carry;
  assign shifted = total[WIDTH-1:14];

  always_comb begin
    if (shifted[26]) begin
      acc_next = 24'd0;
    end else if (shifted[25:24] != 2'd0) begin
      acc_next = 24'hFFFFFF;
    end else begin
      acc_next = shifted[23:0];
    end
  end

  // Write the accumulator of the channel
  // Each accumulator is clocked only when its channel updates, and during the reset so that it is reset.
  for (genvar channel = 0; channel < 4; channel++) begin : g_acc
    logic        acc_load;
    logic        acc_clk;
    logic [23:0] value;

    assign acc_load = srst || (stage_update && (stage_channel == 2'(channel)));

    alr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (acc_load),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      if (srst) begin
        value <= ACC_RESET;
      end else begin
        value <= acc_next;
      end
    end

    assign acc[channel]               = value;
    assign gains[16 * channel +: 16] = value[23:8];
  end

  // Pass the pixel and its gain to the blend
  always_ff @(posedge clk) begin
    if (srst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_marker <= stage_marker;
    out_lpd    <= stage_lpd;
    out_spd    <= stage_spd;
    out_gain   <= stage_gain;
  end

  assign busy = stage_valid || out_valid;

endmodule
