// Four-state reset check
`timescale 1ns/1ps

module xcheck_tb;
  reg clk_pix = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_pix_n = 1'b1;
  reg rst_reg_n = 1'b1;
  reg pix_in_valid = 1'b0;
  reg pix_in_sof = 1'b0;
  reg pix_in_eof = 1'b0;
  reg pix_in_sol = 1'b0;
  reg pix_in_eol = 1'b0;
  reg [23:0] pix_in_data = 24'bx;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'bx;
  reg [31:0] reg_wdata = 32'bx;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'b0;
  wire hdr_out_valid;
  wire hdr_out_sof;
  wire hdr_out_eof;
  wire hdr_out_sol;
  wire hdr_out_eol;
  wire [19:0] hdr_out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;
  integer cycle;
  integer unknown;
  integer acks;

  alrescha dut (
    .clk_pix(clk_pix), .rst_pix_n(rst_pix_n),
    .pix_in_valid(pix_in_valid), .pix_in_sof(pix_in_sof), .pix_in_eof(pix_in_eof),
    .pix_in_sol(pix_in_sol), .pix_in_eol(pix_in_eol), .pix_in_data(pix_in_data),
    .hdr_out_valid(hdr_out_valid), .hdr_out_sof(hdr_out_sof), .hdr_out_eof(hdr_out_eof),
    .hdr_out_sol(hdr_out_sol), .hdr_out_eol(hdr_out_eol), .hdr_out_data(hdr_out_data),
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #4.545 clk_pix = ~clk_pix;
  always #20.833 clk_reg = ~clk_reg;

  // Count unknown control outputs after reset
  always @(negedge clk_pix) begin
    if (cycle > 0 && (^{hdr_out_valid, hdr_out_sof, hdr_out_eof, hdr_out_sol, hdr_out_eol} === 1'bx)) begin
      unknown = unknown + 1;
      if (unknown < 5) $display("xcheck: unknown pixel control output at pixel cycle %0d", cycle);
    end
  end

  always @(negedge clk_reg) begin
    if (cycle > 0 && (reg_ack === 1'bx || reg_ack === 1'bz)) begin
      unknown = unknown + 1;
      if (unknown < 5) $display("xcheck: unknown reg_ack at pixel cycle %0d", cycle);
    end
    if (cycle > 0 && reg_ack === 1'b1) acks = acks + 1;
  end

  initial begin
    cycle = 0;
    unknown = 0;
    acks = 0;

    // Hold both resets for their minimum length and more
    if (!$test$plusargs("no_reset")) begin
      $display("xcheck: both resets low");
      #1;
      rst_pix_n = 1'b0;
      rst_reg_n = 1'b0;
      repeat (8) @(posedge clk_reg);
    end else begin
      $display("xcheck: resets left high, a bad input that must fail");
    end
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;

    // Let the synchronizers release
    repeat (4) @(posedge clk_reg);
    cycle = 1;
    $display("xcheck: resets released, checking control outputs");

    // Read the identity register
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= 12'h000;
    repeat (4) @(posedge clk_reg);
    reg_req <= 1'b0;
    reg_addr <= 12'bx;
    repeat (200) @(posedge clk_pix);

    if (unknown > 0) begin
      $display("xcheck: FAIL, %0d unknown control output samples after reset", unknown);
    end else if (acks == 0) begin
      $display("xcheck: FAIL, no acknowledge of the register read");
    end else begin
      $display("xcheck: PASS, every control output known after reset");
    end
    $finish;
  end
endmodule
