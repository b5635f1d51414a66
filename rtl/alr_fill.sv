// Missing-plane fill

module alr_fill #(
  parameter int N_DIR = 4
) (
  input  logic                   clk,
  input  logic                   srst,
  input  logic                   in_valid,
  input  logic [1:0]             in_channel,
  input  logic                   in_lpd_centre,
  input  logic [3:0]             in_marker,
  input  logic [19:0]            in_centre,
  input  logic [N_DIR-1:0]       in_choice,
  input  logic [N_DIR-1:0][19:0] in_missing,
  output logic                   out_valid,
  output logic [1:0]             out_channel,
  output logic [3:0]             out_marker,
  output logic [15:0]            out_lpd,
  output logic [19:0]            out_spd
);

  // Take the missing-plane value of the chosen direction
  logic [19:0] missing;

  always_comb begin
    missing = 20'd0;
    for (int index = 0; index < N_DIR; index++) begin
      missing = missing | (in_missing[index] & {20{in_choice[index]}});
    end
  end

  // Assign the planes
  // Both the LPD samples and every average of them stay below 65536.
  always_ff @(posedge clk) begin
    if (srst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_channel <= in_channel;
    out_marker  <= in_marker;
    out_lpd     <= in_lpd_centre ? in_centre[15:0] : missing[15:0];
    out_spd     <= in_lpd_centre ? missing : in_centre;
  end

endmodule
