// Window of five columns

module alr_window (
  input  logic             clk,
  input  logic             shift_clk,
  input  logic             srst,
  input  logic             in_valid,
  input  logic [10:0]      in_column,
  input  logic [6:0]       in_line,
  input  logic [19:0]      in_above,
  input  logic [19:0]      in_centre,
  input  logic [19:0]      in_partner,
  input  logic [19:0]      in_below,
  output logic             out_valid,
  output logic [1:0]       out_channel,
  output logic             out_lpd_centre,
  output logic [3:0]       out_marker,
  output logic [4:0][19:0] out_above,
  output logic [4:0][19:0] out_centre,
  output logic [4:0][19:0] out_partner,
  output logic [4:0][19:0] out_below
);

  // The incoming column k is the right edge of the window of centre column c = k - 2.
  localparam logic [10:0] FIRST_COLUMN  = 11'd2;
  localparam logic [10:0] SECOND_COLUMN = 11'd3;
  localparam logic [10:0] NEXT_TO_LAST  = 11'd1920;
  localparam logic [10:0] LAST_COLUMN   = 11'd1921;

  // Shift the columns in
  // shift_clk runs only in cycles with a column entering, so the shift needs no enable. Position 0 holds the
  // newest column (offset +2) and position 4 the oldest (offset -2).
  logic [19:0] above   [5];
  logic [19:0] centre  [5];
  logic [19:0] partner [5];
  logic [19:0] below   [5];
  logic        left_edge;
  logic        left_second;
  logic        right_second;
  logic        right_edge;
  logic        column_odd;
  logic [1:0]  ring;
  logic        top_rows;
  logic        bottom_rows;
  logic        first_row;
  logic        last_row;

  always_ff @(posedge shift_clk) begin
    above[0]   <= in_above;
    centre[0]  <= in_centre;
    partner[0] <= in_partner;
    below[0]   <= in_below;
    for (int position = 1; position < 5; position++) begin
      above[position]   <= above[position - 1];
      centre[position]  <= centre[position - 1];
      partner[position] <= partner[position - 1];
      below[position]   <= below[position - 1];
    end
  end

  always_ff @(posedge shift_clk) begin
    left_edge    <= in_column == FIRST_COLUMN;
    left_second  <= in_column == SECOND_COLUMN;
    right_second <= in_column == NEXT_TO_LAST;
    right_edge   <= in_column == LAST_COLUMN;
    column_odd   <= in_column[0];
    ring         <= in_line[1:0];
    top_rows     <= in_line[3];
    bottom_rows  <= in_line[4];
    first_row    <= in_line[5];
    last_row     <= in_line[6];
  end

  // Mark the columns that make an output pixel
  always_ff @(posedge clk) begin
    if (srst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && in_line[2] && (in_column >= FIRST_COLUMN) && (in_column <= LAST_COLUMN);
    end
  end

  // Replace columns outside the frame by the column on the other side of the centre
  logic [4:0][19:0] above_cols;
  logic [4:0][19:0] centre_cols;
  logic [4:0][19:0] partner_cols;
  logic [4:0][19:0] below_cols;

  // Output index j + 2 takes position 2 - j, or position 2 + j when mirrored.
  for (genvar offset = 0; offset < 5; offset++) begin : g_column
    localparam int DIRECT = 4 - offset;
    localparam int MIRROR = offset;

    if (offset == 2) begin : g_centre
      assign above_cols[offset]   = above[DIRECT];
      assign centre_cols[offset]  = centre[DIRECT];
      assign partner_cols[offset] = partner[DIRECT];
      assign below_cols[offset]   = below[DIRECT];
    end else begin : g_side
      logic mirror;

      if (offset == 0) begin : g_left_outer
        assign mirror = left_edge || left_second;
      end else if (offset == 1) begin : g_left_inner
        assign mirror = left_edge;
      end else if (offset == 3) begin : g_right_inner
        assign mirror = right_edge;
      end else begin : g_right_outer
        assign mirror = right_second || right_edge;
      end

      assign above_cols[offset]   = mirror ? above[MIRROR]   : above[DIRECT];
      assign centre_cols[offset]  = mirror ? centre[MIRROR]  : centre[DIRECT];
      assign partner_cols[offset] = mirror ? partner[MIRROR] : partner[DIRECT];
      assign below_cols[offset]   = mirror ? below[MIRROR]   : below[DIRECT];
    end
  end

  // Replace rows outside the frame by the row on the other side of the centre
  assign out_above   = top_rows ? below_cols : above_cols;
  assign out_below   = bottom_rows ? above_cols : below_cols;
  assign out_centre  = centre_cols;
  assign out_partner = partner_cols;

  // Derive the tags of the centre pixel
  assign out_channel    = {ring[0], column_odd};
  assign out_lpd_centre = ring[1];
  assign out_marker     = {left_edge && first_row, left_edge, right_edge, right_edge && last_row};

endmodule
