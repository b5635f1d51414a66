// DCG merge

module alr_dcg_merge (
  input  logic        clk,
  input  logic        srst,
  input  logic [11:0] knee,
  input  logic [15:0] dcg_ratio,
  input  logic        in_valid,
  input  logic [10:0] in_column,
  input  logic [6:0]  in_line,
  input  logic [23:0] in_data,
  output logic        out_valid,
  output logic [10:0] out_column,
  output logic [6:0]  out_line,
  output logic [15:0] out_sample
);

  // Scale the LCG sample and decide on the HCG sample
  // Bit 1 of R is 0 on the LPD rows, and the SPD sample passes unchanged.
  logic        lpd_row;
  logic        stage_valid;
  logic [10:0] stage_column;
  logic [6:0]  stage_line;
  logic [27:0] product;
  logic [19:0] stage_product;
  logic        stage_pass;
  logic [11:0] stage_direct;

  assign lpd_row = !in_line[1];
  assign product = in_data[11:0] * dcg_ratio;

  always_ff @(posedge clk) begin
    if (srst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_column  <= in_column;
    stage_line    <= in_line;
    stage_product <= product[27:8];
    stage_pass    <= !lpd_row || (in_data[23:12] < knee);
    stage_direct  <= lpd_row ? in_data[23:12] : in_data[11:0];
  end

  // Saturate the scaled LCG sample and select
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
    if (stage_pass) begin
      out_sample <= {4'd0, stage_direct};
    end else if (stage_product[19:16] != 4'd0) begin
      out_sample <= 16'hFFFF;
    end else begin
      out_sample <= stage_product[15:0];
    end
  end

endmodule
