// LPD and SPD blend

module alr_blend (
  input  logic        clk,
  input  logic        srst,
  input  logic [15:0] zone_start,
  input  logic [15:0] zone_end,
  input  logic [15:0] zone_slope,
  input  logic        in_valid,
  input  logic [3:0]  in_marker,
  input  logic [15:0] in_lpd,
  input  logic [19:0] in_spd,
  input  logic [15:0] in_gain,
  output logic        out_valid,
  output logic [3:0]  out_marker,
  output logic [19:0] out_hdr,
  output logic        busy,
  output logic        spd_clip
);

  // Scale the SPD sample and place the LPD sample in the zone
  logic [35:0] spd_product;
  logic        stage1_valid;
  logic [3:0]  stage1_marker;
  logic [15:0] stage1_lpd;
  logic [21:0] stage1_scaled;
  logic [15:0] stage1_offset;
  logic        stage1_above;
  logic        stage1_below;

  assign spd_product = in_spd * in_gain;

  always_ff @(posedge clk) begin
    stage1_marker <= in_marker;
    stage1_lpd    <= in_lpd;
    stage1_scaled <= spd_product[35:14];
    stage1_offset <= in_lpd - zone_start;
    stage1_above  <= in_lpd >= zone_end;
    stage1_below  <= in_lpd < zone_start;
  end

  // Find the weight and saturate the scaled SPD sample
  logic [31:0] weight_product;
  logic        stage2_valid;
  logic [3:0]  stage2_marker;
  logic [15:0] stage2_lpd;
  logic [19:0] stage2_scaled;
  logic [8:0]  stage2_weight;

  assign weight_product = stage1_offset * zone_slope;

  always_ff @(posedge clk) begin
    stage2_marker <= stage1_marker;
    stage2_lpd    <= stage1_lpd;
    stage2_scaled <= (stage1_scaled[21:20] != 2'd0) ? 20'hFFFFF : stage1_scaled[19:0];
    if (stage1_above) begin
      stage2_weight <= 9'd256;
    end else if (stage1_below) begin
      stage2_weight <= 9'd0;
    end else if (weight_product[31:24] != 8'd0) begin
      stage2_weight <= 9'd256;
    end else begin
      stage2_weight <= weight_product[24:16];
    end
  end

  // Mix the two planes
  logic [27:0] mix;

  assign mix = 28'(9'd256 - stage2_weight) * 28'(stage2_lpd) + 28'(stage2_weight) * 28'(stage2_scaled) + 28'd128;

  always_ff @(posedge clk) begin
    out_marker <= stage2_marker;
    out_hdr    <= mix[27:8];
  end

  // Pass the valid flags
  always_ff @(posedge clk) begin
    if (srst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      out_valid    <= stage2_valid;
    end
  end

  assign busy = stage1_valid || stage2_valid || out_valid;

  // Report a valid pixel whose scaled SPD sample is clipped to full scale
  assign spd_clip = stage1_valid && (stage1_scaled[21:20] != 2'd0);

endmodule
