// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;
  localparam CHAINS = 8;
  localparam PERIOD = 40.0;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;
  wire [19:0] hdr_out_data;
  wire [31:0] reg_rdata;
  wire hdr_out_valid, hdr_out_sof, hdr_out_eof, hdr_out_sol, hdr_out_eol, reg_ack;

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  reg [31:0] pattern_in [0:CHAINS-1];
  reg [31:0] pattern_out [0:CHAINS-1];
  integer cycles;
  integer cycle;
  integer chain;
  integer failures;
  reg expected;
  string option;
  integer value;

  // Drive both clock pins with the shift clock
  alrescha dut (
    .clk_pix(clk), .rst_pix_n(rst_n),
    .pix_in_valid(1'b0), .pix_in_sof(1'b0), .pix_in_eof(1'b0),
    .pix_in_sol(1'b0), .pix_in_eol(1'b0), .pix_in_data(24'b0),
    .hdr_out_valid(hdr_out_valid), .hdr_out_sof(hdr_out_sof), .hdr_out_eof(hdr_out_eof),
    .hdr_out_sol(hdr_out_sol), .hdr_out_eol(hdr_out_eol), .hdr_out_data(hdr_out_data),
    .clk_reg(clk), .rst_reg_n(rst_n),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(12'b0), .reg_wdata(32'b0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  function [31:0] step;
    input [31:0] state;
    step = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    // Read the traced lengths
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      option = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(option, value)) begin
        $display("scan_shift_tb: FAIL, no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      option = $sformatf("invert%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(option, value));
      invert[chain] = value;
      pattern_in[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      pattern_out[chain] = pattern_in[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (2 * length[chain] + 16 > cycles) cycles = 2 * length[chain] + 16;
    end
    $display("scan_shift_tb: shifting %0d cycles of %0.0f ns", cycles, PERIOD);

    // Release both resets with the clock low
    #(PERIOD);
    rst_n = 1'b1;
    #(PERIOD);

    // Apply a bit and read scan_out with the clock low, then raise the clock
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && compared[chain] < length[chain] + 16) begin
          expected = pattern_out[chain][31] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3)
              $display("scan_shift_tb: chain %0d bit %0d read %b at cycle %0d, expected %b",
                       chain, compared[chain], scan_out[chain], cycle, expected);
          end
          compared[chain] = compared[chain] + 1;
          pattern_out[chain] = step(pattern_out[chain]);
        end
        scan_in[chain] = pattern_in[chain][31];
        pattern_in[chain] = step(pattern_in[chain]);
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      if (cycle % 200 == 199) $display("scan_shift_tb: cycle %0d of %0d", cycle + 1, cycles);
    end

    // Report each chain
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan_shift_tb: chain %0d length %0d, %0d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != length[chain] + 16) failures = failures + 1;
    end
    if (failures == 0) $display("scan_shift_tb: PASS");
    else $display("scan_shift_tb: FAIL, %0d chains did not shift", failures);
    $finish;
  end
endmodule
