// HDR output stage

module alr_pixel_out (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_marker,
  input  logic [19:0] in_hdr,
  output logic        hdr_out_valid,
  output logic        hdr_out_sof,
  output logic        hdr_out_eof,
  output logic        hdr_out_sol,
  output logic        hdr_out_eol,
  output logic [19:0] hdr_out_data,
  output logic        frame_sent
);

  // Register the output port
  // Markers and data are cleared outside valid pixels, so hdr_out_eof alone marks the sent frame.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      hdr_out_valid <= 1'b0;
      hdr_out_sof   <= 1'b0;
      hdr_out_sol   <= 1'b0;
      hdr_out_eol   <= 1'b0;
      hdr_out_eof   <= 1'b0;
      hdr_out_data  <= 20'd0;
    end else begin
      hdr_out_valid <= in_valid;
      hdr_out_sof   <= in_valid && in_marker[3];
      hdr_out_sol   <= in_valid && in_marker[2];
      hdr_out_eol   <= in_valid && in_marker[1];
      hdr_out_eof   <= in_valid && in_marker[0];
      hdr_out_data  <= in_valid ? in_hdr : 20'd0;
    end
  end

  assign frame_sent = hdr_out_eof;

endmodule
