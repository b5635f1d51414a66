// Line store of two 1024 x 64 macros

module alr_line_store_c (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        lead_valid,
  input  logic [10:0] lead_column,
  input  logic [1:0]  lead_ring,
  input  logic        in_valid,
  input  logic [10:0] in_column,
  input  logic [6:0]  in_line,
  input  logic [15:0] in_sample,
  output logic        out_valid,
  output logic [10:0] out_column,
  output logic [6:0]  out_line,
  output logic [15:0] out_above,
  output logic [15:0] out_centre,
  output logic [15:0] out_partner,
  output logic [15:0] out_below
);

  localparam logic [10:0] FLUSH_COLUMN = 11'd1920;

  // Track the column that reaches the input in the next cycle
  logic        ahead_valid;
  logic [10:0] ahead_column;
  logic [1:0]  ahead_ring;

  always_ff @(posedge clk) begin
    if (srst) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= lead_valid;
    end
  end

  always_ff @(posedge clk) begin
    ahead_column <= lead_column;
    ahead_ring   <= lead_ring;
  end

  // Schedule the group's accesses in fixed phases
  // Ring line L sits in macro L[1] at address bit 9 = L[0]. Both macros read their even line one cycle before
  // their odd line, which leaves the odd read where revision B read all four lines. The previous group's
  // write follows two cycles later, and the fourth cycle stays free.
  logic       first_due;
  logic       second_due;
  logic       write_due;
  logic [1:0] first_select;
  logic [1:0] second_select;
  logic [1:0] write_select;

  assign first_due     = lead_valid && (lead_column[1:0] == 2'd0) && (lead_column < FLUSH_COLUMN);
  assign second_due    = ahead_valid && (ahead_column[1:0] == 2'd0) && (ahead_column < FLUSH_COLUMN);
  assign write_due     = ahead_valid && (ahead_column[1:0] == 2'd2) && (ahead_column[10:2] != 9'd0);
  assign write_select  = write_due ? (2'b01 << ahead_ring[1]) : 2'b00;

  // Skip the read of the ring line that no row of the window takes
  // The incoming line R gives the centre row r = R - 2, which takes rows r - 2, r and r xor 1. The fourth ring line
  // is R + 1 for an even R and R - 1 for an odd one, always in R's own macro, whose other half still holds row r - 2.
  assign first_select  = first_due ? (lead_ring[0] ? ~(2'b01 << lead_ring[1]) : 2'b11) : 2'b00;
  assign second_select = second_due ? (ahead_ring[0] ? 2'b11 : ~(2'b01 << ahead_ring[1])) : 2'b00;

  // Check that no macro gets two accesses in one cycle
  always_ff @(posedge clk) begin
    if (!srst) begin
      assert ((first_select & second_select) == 2'b00);
      assert (((first_select | second_select) & write_select) == 2'b00);
    end
  end

  // Register the macro controls, each macro its own
  logic [1:0] mem_enable;
  logic [1:0] mem_write;
  logic [1:0] mem_read;
  logic [9:0] mem_addr;

  always_ff @(posedge clk) begin
    if (srst) begin
      mem_enable <= 2'b00;
      mem_write  <= 2'b00;
      mem_read   <= 2'b00;
    end else begin
      mem_enable <= first_select | second_select | write_select;
      mem_write  <= write_select;
      mem_read   <= first_select | second_select;
    end
  end

  always_ff @(posedge clk) begin
    if (first_due) begin
      mem_addr <= {1'b0, lead_column[10:2]};
    end else if (write_due) begin
      mem_addr <= {ahead_ring[0], ahead_column[10:2] - 9'd1};
    end else begin
      mem_addr <= {1'b1, ahead_column[10:2]};
    end
  end

  // Assemble a word of four samples and hold it for its write
  // Each lane and the write word load once in four columns, so each has a clock gate of its own.
  logic [15:0] assembly [3];
  logic [63:0] hold;
  logic [3:0]  lane_load;
  logic [3:0]  lane_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_load[lane] = in_valid && (in_column[1:0] == 2'(lane));

    alr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_assembly
    logic [15:0] sample;

    always_ff @(posedge lane_clk[lane]) begin
      sample <= in_sample;
    end

    assign assembly[lane] = sample;
  end

  always_ff @(posedge lane_clk[3]) begin
    hold <= {in_sample, assembly[2], assembly[1], assembly[0]};
  end

  // Instantiate the two line macros
  logic [1:0][63:0] mem_rdata;

  alr_sram_1024x64 u_ram0 (
    .clk    (clk),
    .enable (mem_enable[0]),
    .write  (mem_write[0]),
    .read   (mem_read[0]),
    .addr   (mem_addr),
    .wdata  (hold),
    .mask   ({64{1'b1}}),
    .rdata  (mem_rdata[0])
  );

  alr_sram_1024x64 u_ram1 (
    .clk    (clk),
    .enable (mem_enable[1]),
    .write  (mem_write[1]),
    .read   (mem_read[1]),
    .addr   (mem_addr),
    .wdata  (hold),
    .mask   ({64{1'b1}}),
    .rdata  (mem_rdata[1])
  );

  // Capture each read beside its macro in the cycle after it
  logic [1:0] first_read;
  logic [1:0] second_read;
  logic [1:0] first_done;
  logic [1:0] second_done;
  logic [1:0] copy_done;

  always_ff @(posedge clk) begin
    if (srst) begin
      first_read  <= 2'b00;
      second_read <= 2'b00;
      first_done  <= 2'b00;
      second_done <= 2'b00;
      copy_done   <= 2'b00;
    end else begin
      first_read  <= first_select;
      second_read <= second_select;
      first_done  <= first_read;
      second_done <= second_read;
      copy_done   <= first_done;
    end
  end

  // Gate each macro's capture clocks beside it, so that its capture flops and its clock pin stay close in time
  logic [1:0]       first_clk;
  logic [1:0]       second_clk;
  logic [1:0]       copy_clk;
  logic [1:0][63:0] first_word;
  logic [1:0][63:0] second_word;
  logic [1:0][63:0] first_copy;

  for (genvar macro = 0; macro < 2; macro++) begin : g_capture
    alr_clock_gate u_clock_gate_first (
      .clk         (clk),
      .enable      (first_done[macro]),
      .test_enable (scan_en),
      .gated_clk   (first_clk[macro])
    );

    alr_clock_gate u_clock_gate_second (
      .clk         (clk),
      .enable      (second_done[macro]),
      .test_enable (scan_en),
      .gated_clk   (second_clk[macro])
    );

    alr_clock_gate u_clock_gate_copy (
      .clk         (clk),
      .enable      (copy_done[macro]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[macro])
    );

    always_ff @(posedge first_clk[macro]) begin
      first_word[macro] <= mem_rdata[macro];
    end

    always_ff @(posedge second_clk[macro]) begin
      second_word[macro] <= mem_rdata[macro];
    end

    // Copy the even line's word one cycle after its capture
    // The next group's even read replaces first_word while the group's last column still needs it.
    always_ff @(posedge copy_clk[macro]) begin
      first_copy[macro] <= first_word[macro];
    end
  end

  // Delay the incoming sample to the captured words
  logic        early_valid;
  logic [10:0] early_column;
  logic [6:0]  early_line;
  logic [15:0] early_sample;
  logic        late_valid;
  logic [10:0] late_column;
  logic [6:0]  late_line;
  logic [15:0] late_sample;

  always_ff @(posedge clk) begin
    if (srst) begin
      early_valid <= 1'b0;
      late_valid  <= 1'b0;
    end else begin
      early_valid <= in_valid;
      late_valid  <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    early_column <= in_column;
    early_line   <= in_line;
    early_sample <= in_sample;
    late_column  <= early_column;
    late_line    <= early_line;
    late_sample  <= early_sample;
  end

  // Select the rows of the centre row r from the ring
  logic [3:0][63:0] captured;
  logic [1:0]       ring_above;
  logic [1:0]       ring_centre;
  logic [1:0]       ring_partner;
  logic [63:0]      word_above;
  logic [63:0]      word_centre;
  logic [63:0]      word_partner;

  assign captured     = {second_word[1], first_copy[1], second_word[0], first_copy[0]};
  assign ring_above   = late_line[1:0];
  assign ring_centre  = late_line[1:0] + 2'd2;
  assign ring_partner = late_line[0] ? (late_line[1:0] + 2'd1) : (late_line[1:0] + 2'd3);
  assign word_above   = captured[ring_above];
  assign word_centre  = captured[ring_centre];
  assign word_partner = captured[ring_partner];

  always_ff @(posedge clk) begin
    if (srst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= late_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_column  <= late_column;
    out_line    <= late_line;
    out_above   <= word_above[16 * late_column[1:0] +: 16];
    out_centre  <= word_centre[16 * late_column[1:0] +: 16];
    out_partner <= word_partner[16 * late_column[1:0] +: 16];
    out_below   <= late_sample;
  end

endmodule
