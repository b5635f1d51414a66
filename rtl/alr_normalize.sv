// SPD normalization

module alr_normalize (
  input  logic        clk,
  input  logic        srst,
  input  logic        in_valid,
  input  logic [10:0] in_column,
  input  logic [6:0]  in_line,
  input  logic [15:0] in_above,
  input  logic [15:0] in_centre,
  input  logic [15:0] in_partner,
  input  logic [15:0] in_below,
  input  logic [31:0] ratio,
  output logic        out_valid,
  output logic [10:0] out_column,
  output logic [6:0]  out_line,
  output logic [19:0] out_above,
  output logic [19:0] out_centre,
  output logic [19:0] out_partner,
  output logic [19:0] out_below
);

  // Multiply the two SPD rows of the column and drop the ratio fraction
  // Rows r - 2 and r + 2 carry SPD when r is an LPD row (bit 1 of R set), else rows r and r xor 1 do.
  logic        lpd_centre;
  logic [11:0] spd_first;
  logic [11:0] spd_second;
  logic        stage_valid;
  logic [10:0] stage_column;
  logic [6:0]  stage_line;
  logic [27:0] product_first;
  logic [27:0] product_second;
  logic [19:0] stage_first;
  logic [19:0] stage_second;
  logic [15:0] stage_lpd_first;
  logic [15:0] stage_lpd_second;

  assign lpd_centre = in_line[1];
  assign spd_first  = lpd_centre ? in_above[11:0] : in_centre[11:0];
  assign spd_second = lpd_centre ? in_below[11:0] : in_partner[11:0];

  assign product_first  = spd_first * ratio[15:0];
  assign product_second = spd_second * ratio[31:16];

  always_ff @(posedge clk) begin
    if (srst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_column     <= in_column;
    stage_line       <= in_line;
    stage_first      <= product_first[27:8];
    stage_second     <= product_second[27:8];
    stage_lpd_first  <= lpd_centre ? in_centre : in_above;
    stage_lpd_second <= lpd_centre ? in_partner : in_below;
  end

  // Put the rows back in place
  logic [19:0] lpd_first;
  logic [19:0] lpd_second;

  assign lpd_first     = {4'd0, stage_lpd_first};
  assign lpd_second    = {4'd0, stage_lpd_second};

  always_ff @(posedge clk) begin
    if (srst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_column <= stage_column;
    out_line   <= stage_line;
    if (stage_line[1]) begin
      out_above   <= stage_first;
      out_centre  <= lpd_first;
      out_partner <= lpd_second;
      out_below   <= stage_second;
    end else begin
      out_above   <= lpd_first;
      out_centre  <= stage_first;
      out_partner <= stage_second;
      out_below   <= lpd_second;
    end
  end

endmodule
