// Revision C line store: no stray column after a reset

`timescale 1ns/1ps

module line_store_c_tb;

  logic        clk = 1'b0;
  logic        srst = 1'b1;
  logic        lead_valid = 1'b0;
  logic [10:0] lead_column = '0;
  logic        in_valid = 1'b0;
  logic [10:0] in_column = '0;
  logic [15:0] in_sample = '0;
  logic        out_valid;
  logic [10:0] out_column;
  logic [6:0]  out_line;
  logic [15:0] out_above;
  logic [15:0] out_centre;
  logic [15:0] out_partner;
  logic [15:0] out_below;
  int          errors = 0;
  int          cycle = 0;
  logic [2:0]  valid_delay = '0;

  always #4.348 clk = !clk;

  alr_line_store_c dut (
    .clk         (clk),
    .srst        (srst),
    .scan_en     (1'b0),
    .lead_valid  (lead_valid),
    .lead_column (lead_column),
    .lead_ring   (2'd0),
    .in_valid    (in_valid),
    .in_column   (in_column),
    .in_line     (7'd0),
    .in_sample   (in_sample),
    .out_valid   (out_valid),
    .out_column  (out_column),
    .out_line    (out_line),
    .out_above   (out_above),
    .out_centre  (out_centre),
    .out_partner (out_partner),
    .out_below   (out_below)
  );

  // Expect out_valid exactly three cycles after in_valid, and never while srst has been high since
  always @(posedge clk) begin
    cycle++;
    valid_delay <= srst ? 3'b000 : {valid_delay[1:0], in_valid};
    if (!srst && out_valid !== valid_delay[2]) begin
      errors++;
      $display("line_store_c: FAIL in cycle %0d: out_valid %b, expected %b", cycle, out_valid, valid_delay[2]);
    end
  end

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Feed one line of columns with the lead two cycles ahead of the sample
  task automatic feed_line(int columns);
    for (int step = 0; step < columns + 2; step++) begin
      @(negedge clk);
      lead_valid  = step < columns;
      lead_column = 11'(step);
      in_valid    = step >= 2;
      in_column   = 11'(step - 2);
      in_sample   = 16'(step * 7);
    end
    @(negedge clk);
    lead_valid = 1'b0;
    in_valid   = 1'b0;
  endtask

  initial begin
    idle_cycles(8);
    srst = 1'b0;
    $display("line_store_c: idle after the first reset");
    idle_cycles(24);
    $display("line_store_c: one line of 64 columns");
    feed_line(64);
    idle_cycles(16);
    $display("line_store_c: a one-cycle reset in idle");
    srst = 1'b1;
    idle_cycles(1);
    srst = 1'b0;
    idle_cycles(24);
    $display("line_store_c: a reset in the middle of a line");
    fork
      feed_line(32);
      begin
        idle_cycles(12);
        srst = 1'b1;
        idle_cycles(2);
        srst = 1'b0;
      end
    join
    idle_cycles(24);
    if (errors == 0) begin
      $display("line_store_c: PASS");
    end else begin
      $display("line_store_c: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
