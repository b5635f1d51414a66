// Calibration tables in one 1024 x 64 macro

module alr_calib_c (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        lead_valid,
  input  logic [10:0] lead_column,
  input  logic [1:0]  lead_ring,
  input  logic        tab_req,
  input  logic        tab_we,
  input  logic [10:0] tab_addr,
  input  logic [31:0] tab_wdata,
  output logic        tab_done,
  output logic [31:0] tab_rdata,
  output logic [31:0] ratio
);

  localparam logic [10:0] FLUSH_COLUMN = 11'd1920;

  // Read the group's two words in the first two cycles of the lead column's group
  // Word w holds the ratios of columns 2w and 2w + 1, even rows in bits 31 to 0 and odd rows in bits 63 to 32.
  logic pipe_due;
  logic host_due;
  logic host_pending;

  assign pipe_due = lead_valid && !lead_column[1] && (lead_column < FLUSH_COLUMN);

  // Give a host access the next cycle without a pipeline read
  // The command stays on tab_we, tab_addr and tab_wdata until tab_done.
  assign host_due = (tab_req || host_pending) && !pipe_due;

  always_ff @(posedge clk) begin
    if (srst) begin
      host_pending <= 1'b0;
    end else begin
      host_pending <= (tab_req || host_pending) && !host_due;
    end
  end

  // Register the macro controls
  logic       mem_enable;
  logic       mem_write;
  logic       mem_read;
  logic [9:0] mem_addr;
  logic [1:0] pipe_access;
  logic [1:0] pipe_capture;
  logic       host_access;
  logic       host_capture;

  always_ff @(posedge clk) begin
    if (srst) begin
      mem_enable   <= 1'b0;
      mem_write    <= 1'b0;
      mem_read     <= 1'b0;
      pipe_access  <= 2'b00;
      pipe_capture <= 2'b00;
      host_access  <= 1'b0;
      host_capture <= 1'b0;
      tab_done     <= 1'b0;
    end else begin
      mem_enable   <= pipe_due || host_due;
      mem_write    <= host_due && tab_we;
      mem_read     <= pipe_due || (host_due && !tab_we);
      pipe_access  <= {pipe_due && lead_column[0], pipe_due && !lead_column[0]};
      pipe_capture <= pipe_access;
      host_access  <= host_due;
      host_capture <= host_access;
      tab_done     <= host_capture;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= pipe_due ? {lead_column[10:2], lead_column[0]} : tab_addr[9:0];
  end

  // Instantiate the table macro
  // A host write changes only the half of the word that tab_addr[10] selects.
  logic [63:0] mem_wdata;
  logic [63:0] mem_mask;
  logic [63:0] mem_rdata;

  assign mem_wdata = {tab_wdata, tab_wdata};
  assign mem_mask  = {{32{tab_addr[10]}}, {32{!tab_addr[10]}}};

  alr_sram_1024x64 u_ram0 (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .read   (mem_read),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .mask   (mem_mask),
    .rdata  (mem_rdata)
  );

  // Capture each pipeline word only after its own read
  logic [1:0]       table_clk;
  logic [1:0][63:0] table_word;

  for (genvar half = 0; half < 2; half++) begin : g_table
    alr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pipe_capture[half]),
      .test_enable (scan_en),
      .gated_clk   (table_clk[half])
    );

    always_ff @(posedge table_clk[half]) begin
      table_word[half] <= mem_rdata;
    end
  end

  // Capture the host word in a register of its own
  logic        host_clk;
  logic [63:0] host_word;

  alr_clock_gate u_clock_gate_host (
    .clk         (clk),
    .enable      (host_capture),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_word <= mem_rdata;
  end

  assign tab_rdata = tab_addr[10] ? host_word[63:32] : host_word[31:0];

  // Delay the lead tags to the ratio select
  logic [1:0] lane_delay [3];
  logic [1:0] ring_delay [3];

  always_ff @(posedge clk) begin
    lane_delay[0] <= lead_column[1:0];
    ring_delay[0] <= lead_ring;
    lane_delay[1] <= lane_delay[0];
    ring_delay[1] <= ring_delay[0];
    lane_delay[2] <= lane_delay[1];
    ring_delay[2] <= ring_delay[1];
  end

  // Select the two ratios of the column and send them on in two stages
  // Both normalize lanes use the parity of r on LPD rows of r, and on SPD rows of r the second lane takes
  // the partner row of the other parity.
  logic        parity;
  logic        spd_centre;
  logic [1:0]  lane;
  logic [63:0] word;
  logic [31:0] pair_own;
  logic [31:0] pair_other;
  logic [15:0] ratio_own;
  logic [15:0] ratio_other;
  logic [31:0] ratio_stage;

  assign lane        = lane_delay[2];
  assign parity      = ring_delay[2][0];
  assign spd_centre  = !ring_delay[2][1];
  assign word        = table_word[lane[1]];
  assign pair_own    = parity ? word[63:32] : word[31:0];
  assign pair_other  = parity ? word[31:0] : word[63:32];
  assign ratio_own   = pair_own[16 * lane[0] +: 16];
  assign ratio_other = pair_other[16 * lane[0] +: 16];

  always_ff @(posedge clk) begin
    ratio_stage <= {spd_centre ? ratio_other : ratio_own, ratio_own};
    ratio       <= ratio_stage;
  end

endmodule
