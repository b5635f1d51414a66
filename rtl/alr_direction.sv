// Interpolation direction

module alr_direction #(
  parameter int N_DIR = 4
) (
  input  logic                   clk,
  input  logic                   srst,
  input  logic                   in_valid,
  input  logic [1:0]             in_channel,
  input  logic                   in_green,
  input  logic                   in_lpd_centre,
  input  logic [3:0]             in_marker,
  input  logic [4:0][19:0]       in_above,
  input  logic [4:0][19:0]       in_centre,
  input  logic [4:0][19:0]       in_partner,
  input  logic [4:0][19:0]       in_below,
  output logic                   out_valid,
  output logic [1:0]             out_channel,
  output logic                   out_lpd_centre,
  output logic [3:0]             out_marker,
  output logic [19:0]            out_centre,
  output logic [N_DIR-1:0]       out_choice,
  output logic [N_DIR-1:0][19:0] out_missing,
  output logic                   busy
);

  // Arrays are indexed by j + 2 for the offsets j = -2 to 2.
  // Subtract both ways and keep the one that is not negative, so each distance takes one adder delay
  function automatic logic [21:0] distance(input logic [21:0] a, input logic [21:0] b);
    logic [22:0] forward;
    logic [22:0] backward;

    forward  = {1'b0, a} - {1'b0, b};
    backward = {1'b0, b} - {1'b0, a};
    return forward[22] ? backward[21:0] : forward[21:0];
  endfunction

  // Order the present rows by color and by height
  // E has its greens at even offsets and U is the upper row. U equals E when c is odd.
  logic             centre_odd;
  logic             upper_even;
  logic [4:0][19:0] even_row;
  logic [4:0][19:0] odd_row;
  logic [4:0][19:0] upper_row;
  logic [4:0][19:0] lower_row;

  assign centre_odd = in_channel[1];
  assign upper_even = in_channel[0];
  assign even_row   = in_green ? in_centre : in_partner;
  assign odd_row    = in_green ? in_partner : in_centre;
  assign upper_row  = centre_odd ? in_partner : in_centre;
  assign lower_row  = centre_odd ? in_centre : in_partner;

  // Take the absolute differences of the present plane
  logic [5:0][19:0] horizontal;
  logic [2:0][20:0] vertical;
  logic [21:0] north_distance;
  logic [21:0] south_distance;

  assign horizontal[0] = 20'(distance({2'd0, in_centre[0]}, {2'd0, in_centre[2]}));
  assign horizontal[1] = 20'(distance({2'd0, in_centre[2]}, {2'd0, in_centre[4]}));
  assign horizontal[2] = 20'(distance({2'd0, in_centre[1]}, {2'd0, in_centre[3]}));
  assign horizontal[3] = 20'(distance({2'd0, in_partner[0]}, {2'd0, in_partner[2]}));
  assign horizontal[4] = 20'(distance({2'd0, in_partner[2]}, {2'd0, in_partner[4]}));
  assign horizontal[5] = 20'(distance({2'd0, in_partner[1]}, {2'd0, in_partner[3]}));

  // Take the second differences in one adder each
  // Both signs of 2 P[j] - Q[j - 1] - Q[j + 1] come from adders of their own, as do both signs of 4 X[0] - N
  // and 4 X[0] - S, so that no sum feeds a second carry chain.
  for (genvar term = 0; term < 3; term++) begin : g_vertical
    logic [19:0] twice;
    logic [19:0] left;
    logic [19:0] right;
    logic [22:0] forward;
    logic [22:0] backward;

    if (term == 0) begin : g_centre
      assign twice = even_row[2];
      assign left  = odd_row[1];
      assign right = odd_row[3];
    end else if (term == 1) begin : g_left
      assign twice = odd_row[1];
      assign left  = even_row[0];
      assign right = even_row[2];
    end else begin : g_right
      assign twice = odd_row[3];
      assign left  = even_row[2];
      assign right = even_row[4];
    end

    assign forward  = {2'd0, twice, 1'b0} - {3'd0, left} - {3'd0, right};
    assign backward = {3'd0, left} + {3'd0, right} - {2'd0, twice, 1'b0};
    assign vertical[term] = forward[22] ? backward[20:0] : forward[20:0];
  end

  logic [23:0] north_forward;
  logic [23:0] north_backward;
  logic [23:0] south_forward;
  logic [23:0] south_backward;

  assign north_forward  = {2'd0, in_centre[2], 2'd0} - {4'd0, in_above[0]} - {3'd0, in_above[2], 1'b0}
                        - {4'd0, in_above[4]};
  assign north_backward = {4'd0, in_above[0]} + {3'd0, in_above[2], 1'b0} + {4'd0, in_above[4]}
                        - {2'd0, in_centre[2], 2'd0};
  assign south_forward  = {2'd0, in_centre[2], 2'd0} - {4'd0, in_below[0]} - {3'd0, in_below[2], 1'b0}
                        - {4'd0, in_below[4]};
  assign south_backward = {4'd0, in_below[0]} + {3'd0, in_below[2], 1'b0} + {4'd0, in_below[4]}
                        - {2'd0, in_centre[2], 2'd0};
  assign north_distance = north_forward[23] ? north_backward[21:0] : north_forward[21:0];
  assign south_distance = south_forward[23] ? south_backward[21:0] : south_forward[21:0];

  // Register the differences, the missing-plane values and the tags
  logic                   stage1_valid;
  logic [1:0]             stage1_channel;
  logic                   stage1_lpd_centre;
  logic [3:0]             stage1_marker;
  logic [19:0]            stage1_centre;
  logic [5:0][19:0]       stage1_horizontal;
  logic [2:0][20:0]       stage1_vertical;
  logic [21:0]            stage1_north;
  logic [21:0]            stage1_south;
  logic [N_DIR-1:0][19:0] stage1_missing;

  always_ff @(posedge clk) begin
    stage1_channel    <= in_channel;
    stage1_lpd_centre <= in_lpd_centre;
    stage1_marker     <= in_marker;
    stage1_centre     <= in_centre[2];
    stage1_horizontal <= horizontal;
    stage1_vertical   <= vertical;
    stage1_north      <= north_distance;
    stage1_south      <= south_distance;
  end

  // Compute the missing-plane value of every direction
  for (genvar index = 0; index < N_DIR; index++) begin : g_missing
    logic [19:0] missing;

    if (index == 0) begin : g_vertical
      logic [20:0] pair;

      assign pair    = 21'(in_above[2]) + 21'(in_below[2]) + 21'd1;
      assign missing = pair[20:1];
    end else if (index == 1) begin : g_horizontal
      logic [22:0] sum;

      assign sum     = {3'd0, in_above[0]} + {2'd0, in_above[2], 1'b0} + {3'd0, in_above[4]}
                     + {3'd0, in_below[0]} + {2'd0, in_below[2], 1'b0} + {3'd0, in_below[4]} + 23'd4;
      assign missing = sum[22:3];
    end else if (index == 2) begin : g_down_right
      logic [20:0] pair;

      assign pair    = 21'(in_above[0]) + 21'(in_below[4]) + 21'd1;
      assign missing = pair[20:1];
    end else if (index == 3) begin : g_down_left
      logic [20:0] pair;

      assign pair    = 21'(in_above[4]) + 21'(in_below[0]) + 21'd1;
      assign missing = pair[20:1];
    end else if (index == 4) begin : g_upper
      logic [21:0] sum;

      assign sum     = {2'd0, in_above[0]} + {1'b0, in_above[2], 1'b0} + {2'd0, in_above[4]} + 22'd2;
      assign missing = sum[21:2];
    end else begin : g_lower
      logic [21:0] sum;

      assign sum     = {2'd0, in_below[0]} + {1'b0, in_below[2], 1'b0} + {2'd0, in_below[4]} + 22'd2;
      assign missing = sum[21:2];
    end

    always_ff @(posedge clk) begin
      stage1_missing[index] <= missing;
    end
  end

  // Score the vertical and horizontal directions
  logic [N_DIR-1:0][24:0] score;

  assign score[0] = {3'd0, stage1_vertical[0], 1'b0} + {3'd0, stage1_vertical[1], 1'b0}
                  + {3'd0, stage1_vertical[2], 1'b0};
  assign score[1] = {4'd0, stage1_horizontal[0], 1'b0} + {4'd0, stage1_horizontal[1], 1'b0}
                  + {4'd0, stage1_horizontal[2], 1'b0} + {4'd0, stage1_horizontal[3], 1'b0}
                  + {4'd0, stage1_horizontal[4], 1'b0} + {4'd0, stage1_horizontal[5], 1'b0}
                  + 25'(stage1_north) + 25'(stage1_south);

  // Score the down-right diagonal
  if (N_DIR > 2) begin : g_right
    logic [1:0][19:0] right;
    logic [1:0][19:0] stage1_right;

    // Pair U[k] with L[k + 1], from k = -2 when U = E and from k = -1 otherwise
    assign right[0] = 20'(distance(22'(upper_even ? upper_row[0] : upper_row[1]),
                                   22'(upper_even ? lower_row[1] : lower_row[2])));
    assign right[1] = 20'(distance(22'(upper_even ? upper_row[2] : upper_row[3]),
                                   22'(upper_even ? lower_row[3] : lower_row[4])));

    always_ff @(posedge clk) begin
      stage1_right <= right;
    end

    assign score[2] = {3'd0, stage1_right[0], 2'd0} + {3'd0, stage1_right[1], 2'd0}
                    + {4'd0, stage1_right[0], 1'b0} + {4'd0, stage1_right[1], 1'b0};
  end

  // Score the down-left diagonal
  if (N_DIR > 3) begin : g_left
    logic [1:0][19:0] left;
    logic [1:0][19:0] stage1_left;

    // Pair U[k + 1] with L[k], from k = -1 when U = E and from k = -2 otherwise
    assign left[0] = 20'(distance(22'(upper_even ? upper_row[2] : upper_row[1]),
                                  22'(upper_even ? lower_row[1] : lower_row[0])));
    assign left[1] = 20'(distance(22'(upper_even ? upper_row[4] : upper_row[3]),
                                  22'(upper_even ? lower_row[3] : lower_row[2])));

    always_ff @(posedge clk) begin
      stage1_left <= left;
    end

    assign score[3] = {3'd0, stage1_left[0], 2'd0} + {3'd0, stage1_left[1], 2'd0}
                    + {4'd0, stage1_left[0], 1'b0} + {4'd0, stage1_left[1], 1'b0};
  end

  // Score the one-sided horizontal directions
  if (N_DIR > 4) begin : g_upper
    assign score[4] = {4'd0, stage1_horizontal[0], 1'b0} + {4'd0, stage1_horizontal[1], 1'b0}
                    + {4'd0, stage1_horizontal[2], 1'b0} + {4'd0, stage1_horizontal[3], 1'b0}
                    + {4'd0, stage1_horizontal[4], 1'b0} + {4'd0, stage1_horizontal[5], 1'b0}
                    + {2'd0, stage1_north, 1'b0};
  end

  if (N_DIR > 5) begin : g_lower
    assign score[5] = {4'd0, stage1_horizontal[0], 1'b0} + {4'd0, stage1_horizontal[1], 1'b0}
                    + {4'd0, stage1_horizontal[2], 1'b0} + {4'd0, stage1_horizontal[3], 1'b0}
                    + {4'd0, stage1_horizontal[4], 1'b0} + {4'd0, stage1_horizontal[5], 1'b0}
                    + {2'd0, stage1_south, 1'b0};
  end

  // Register the scores
  logic                   stage2_valid;
  logic [1:0]             stage2_channel;
  logic                   stage2_lpd_centre;
  logic [3:0]             stage2_marker;
  logic [19:0]            stage2_centre;
  logic [N_DIR-1:0][24:0] stage2_score;
  logic [N_DIR-1:0][19:0] stage2_missing;

  always_ff @(posedge clk) begin
    stage2_channel    <= stage1_channel;
    stage2_lpd_centre <= stage1_lpd_centre;
    stage2_marker     <= stage1_marker;
    stage2_centre     <= stage1_centre;
    stage2_score      <= score;
    stage2_missing    <= stage1_missing;
  end

  // Choose the smallest score, the lowest index of equal ones
  // Every pair is compared once, so the choice takes one comparator delay for any N_DIR.
  logic [N_DIR-1:0] choice;

  for (genvar index = 0; index < N_DIR; index++) begin : g_choice
    logic [N_DIR-1:0] beats;

    for (genvar other = 0; other < N_DIR; other++) begin : g_other
      if (other < index) begin : g_lower_index
        assign beats[other] = stage2_score[index] < stage2_score[other];
      end else if (other > index) begin : g_higher_index
        assign beats[other] = stage2_score[index] <= stage2_score[other];
      end else begin : g_self
        assign beats[other] = 1'b1;
      end
    end

    assign choice[index] = &beats;
  end

  always_ff @(posedge clk) begin
    out_channel    <= stage2_channel;
    out_lpd_centre <= stage2_lpd_centre;
    out_marker     <= stage2_marker;
    out_centre     <= stage2_centre;
    out_choice     <= choice;
    out_missing    <= stage2_missing;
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

endmodule
