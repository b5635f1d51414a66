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
  output logic             out_green,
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

  // Replace rows outside the frame by the row on the other side of the centre
  logic [19:0] above_in;
  logic [19:0] below_in;

  assign above_in = in_line[3] ? in_below : in_above;
  assign below_in = in_line[4] ? in_above : in_below;

  // Replace columns outside the frame by the column on the other side of the centre
  // The replacement is made as the columns shift in, so the window registers feed the direction unit without
  // logic. A replaced position only ever drops a column outside the frame, which no later pixel of the line
  // needs. Position p holds offset j = 2 - p, and c is the new centre column.
  logic enter_first;
  logic enter_second;
  logic enter_next_to_last;
  logic enter_last;

  assign enter_first        = in_column == FIRST_COLUMN;
  assign enter_second       = in_column == SECOND_COLUMN;
  assign enter_next_to_last = in_column == NEXT_TO_LAST;
  assign enter_last         = in_column == LAST_COLUMN;

  logic [19:0] above   [5];
  logic [19:0] centre  [5];
  logic [19:0] partner [5];
  logic [19:0] below   [5];

  always_ff @(posedge shift_clk) begin
    // Offset +2 mirrors to c - 2 for c = 1918 and 1919
    if (enter_next_to_last || enter_last) begin
      above[0]   <= above[3];
      centre[0]  <= centre[3];
      partner[0] <= partner[3];
      below[0]   <= below[3];
    end else begin
      above[0]   <= above_in;
      centre[0]  <= in_centre;
      partner[0] <= in_partner;
      below[0]   <= below_in;
    end

    // Offset +1 mirrors to c - 1 for c = 1919
    // The rows two above and below use no offset +1 or -1, so they only shift there.
    if (enter_last) begin
      centre[1]  <= centre[2];
      partner[1] <= partner[2];
    end else begin
      centre[1]  <= centre[0];
      partner[1] <= partner[0];
    end

    above[1]   <= above[0];
    below[1]   <= below[0];
    above[2]   <= above[1];
    centre[2]  <= centre[1];
    partner[2] <= partner[1];
    below[2]   <= below[1];
    above[3]   <= above[2];
    below[3]   <= below[2];

    // Offset -1 mirrors to c + 1 for c = 0
    if (enter_first) begin
      centre[3]  <= centre[0];
      partner[3] <= partner[0];
    end else begin
      centre[3]  <= centre[2];
      partner[3] <= partner[2];
    end

    // Offset -2 mirrors to c + 2 for c = 0 and 1
    if (enter_first || enter_second) begin
      above[4]   <= above_in;
      centre[4]  <= in_centre;
      partner[4] <= in_partner;
      below[4]   <= below_in;
    end else begin
      above[4]   <= above[3];
      centre[4]  <= centre[3];
      partner[4] <= partner[3];
      below[4]   <= below[3];
    end
  end

  // Register the tags of the new centre pixel
  logic       left_edge;
  logic       right_edge;
  logic       column_odd;
  logic       green;
  logic [1:0] ring;
  logic       first_row;
  logic       last_row;

  always_ff @(posedge shift_clk) begin
    left_edge  <= enter_first;
    right_edge <= enter_last;
    column_odd <= in_column[0];
    green      <= in_column[0] ^ in_line[0];
    ring       <= in_line[1:0];
    first_row  <= in_line[5];
    last_row   <= in_line[6];
  end

  // Mark the columns that make an output pixel
  always_ff @(posedge clk) begin
    if (srst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && in_line[2] && (in_column >= FIRST_COLUMN) && (in_column <= LAST_COLUMN);
    end
  end

  // Give the window with index j + 2
  for (genvar offset = 0; offset < 5; offset++) begin : g_offset
    assign out_above[offset]   = above[4 - offset];
    assign out_centre[offset]  = centre[4 - offset];
    assign out_partner[offset] = partner[4 - offset];
    assign out_below[offset]   = below[4 - offset];
  end

  // Derive the tags of the centre pixel
  // Keep a register of its own for green, because it steers the wide row selects of the direction unit
  assign out_channel    = {ring[0], column_odd};
  assign out_green      = green;
  assign out_lpd_centre = ring[1];
  assign out_marker     = {left_edge && first_row, left_edge, right_edge, right_edge && last_row};

endmodule
