// Clock gate and line-store valid check
`timescale 1ns/1ps

module clock_gate_tb;
  localparam int COLS = 1920;
  localparam int HBLANK_MIN = 4;
  localparam int VBLANK_MIN = 3900;

  // Drain bounds in clk_pix cycles after the sampled pix_in_eol or pix_in_eof pixel
  // A line is followed by four flush columns and a frame by four of them and two flush rows of 1924 columns.
  // The last of these leaves the pipeline 20 cycles later, as output pixel (r, c) follows input (r + 2, c + 2).
  localparam int LATENCY = 20;
  localparam int LINE_DRAIN = 4 + LATENCY;
  localparam int FRAME_DRAIN = 4 + 2 * (COLS + 4) + LATENCY;

  // Internal reset after rst_pix_n rises
  // The pipe clock runs in reset, and the interface accepts the first pix_in_sof on the tenth cycle.
  localparam int RESET_DRAIN = 10;

  // Depths of the DCG merge, line store and normalize stages
  localparam int MERGE_DEPTH = 2;
  localparam int STORE_DEPTH = 3;
  localparam int NORMALIZE_DEPTH = 2;

  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eof = 1'b0;
  logic pix_in_sol = 1'b0;
  logic pix_in_eol = 1'b0;
  logic [23:0] pix_in_data = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic hdr_out_valid;
  logic hdr_out_sof;
  logic hdr_out_eof;
  logic hdr_out_sol;
  logic hdr_out_eol;
  logic [19:0] hdr_out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  alrescha dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eof(pix_in_eof),
    .pix_in_sol(pix_in_sol),
    .pix_in_eol(pix_in_eol),
    .pix_in_data(pix_in_data),
    .hdr_out_valid(hdr_out_valid),
    .hdr_out_sof(hdr_out_sof),
    .hdr_out_eof(hdr_out_eof),
    .hdr_out_sol(hdr_out_sol),
    .hdr_out_eol(hdr_out_eol),
    .hdr_out_data(hdr_out_data),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #4.5454 clk_pix = ~clk_pix;

  initial begin
    #7.3;
    forever #20.833 clk_reg = ~clk_reg;
  end

  // Count pixel cycles
  // The count moves on the falling edge, so every rising edge, gated ones included, reads a settled value.
  int cycle = 0;

  always @(negedge clk_pix) cycle <= cycle + 1;

  // Report
  int errors = 0;

  function automatic void flag_error(string text);
    errors++;
    if (errors <= 10) $display("clock_gate: error at cycle %0d: %s", cycle, text);
  endfunction

  // Clock gates found in the RTL
  `include "gate_list.svh"

  // Limit for every gate in a blanking window without host access
  // Such a window holds at most one frame end, which advances FRAME_COUNT once, and one configuration copy, which
  // loads each copy register once. A gate may therefore open in two cycles of its clock at most.
  localparam int GATE_IDLE_LIMIT = 2;

  // Track the blanking windows in which both gated clocks must idle
  // quiet_from is the first cycle without edges, and a sampled pixel or a reset ends the window.
  localparam int NEVER = 32'h7FFF_FFFF;
  int quiet_from = NEVER;
  int quiet_base = 0;
  string quiet_what = "";
  int quiet_windows = 0;
  int quiet_cycles = 0;
  int drain_line_max = 0;
  int drain_frame_max = 0;
  int drain_reset_max = 0;
  int last_window_edge = -1;
  int last_pipe_edge = -1;
  bit host_seen = 1'b0;
  int host_windows = 0;
  int gate_windows = 0;
  int gate_open [GATE_COUNT];
  int gate_worst [GATE_COUNT];
  int gate_quiet_edges [GATE_COUNT];
  int gate_edges [GATE_COUNT];
  int gate_over [GATE_COUNT];

  initial
    for (int k = 0; k < GATE_COUNT; k++) begin
      gate_open[k] = 0;
      gate_worst[k] = 0;
      gate_quiet_edges[k] = 0;
      gate_edges[k] = 0;
      gate_over[k] = 0;
    end

  // Hold each gate to the limit in a window without host access
  function automatic void close_gate_windows();
    for (int k = 0; k < GATE_COUNT; k++) begin
      gate_quiet_edges[k] += gate_open[k];
      if (gate_open[k] > gate_worst[k]) gate_worst[k] = gate_open[k];
      if (gate_open[k] > GATE_IDLE_LIMIT) begin
        gate_over[k]++;
        flag_error($sformatf("%s open in %0d cycles of the %s blanking after the drain, limit %0d", gate_name[k],
                             gate_open[k], quiet_what, GATE_IDLE_LIMIT));
      end
    end
  endfunction

  function automatic void close_quiet();
    int last;
    if (quiet_from != NEVER && quiet_what != "") begin
      last = (last_window_edge > last_pipe_edge) ? last_window_edge : last_pipe_edge;
      if (last > quiet_base) begin
        if (quiet_what == "line" && last - quiet_base > drain_line_max) drain_line_max = last - quiet_base;
        if (quiet_what == "frame" && last - quiet_base > drain_frame_max) drain_frame_max = last - quiet_base;
        if (quiet_what == "reset" && last - quiet_base > drain_reset_max) drain_reset_max = last - quiet_base;
      end
      if (cycle > quiet_from) begin
        quiet_windows++;
        quiet_cycles += cycle - quiet_from;
        if (host_seen) host_windows++;
        else gate_windows++;
      end
      if (!host_seen) close_gate_windows();
    end
    for (int k = 0; k < GATE_COUNT; k++) gate_open[k] = 0;
    quiet_from = NEVER;
    quiet_what = "";
  endfunction

  function automatic void open_quiet(string what, int base, int drain);
    host_seen = 1'b0;
    quiet_what = what;
    quiet_base = base;
    quiet_from = base + drain + 1;
  endfunction

  // Count each gate's edges, and those after the drain in the open window
  function automatic void gate_edge(int k);
    gate_edges[k]++;
    if (cycle >= quiet_from) gate_open[k]++;
  endfunction

  `include "gate_edges.svh"

  // A host access or a register reset in a window exempts it from the limit of the gates
  always @(posedge clk_pix)
    if (reg_req !== 1'b0 || rst_reg_n !== 1'b1) host_seen = 1'b1;

  int late_edges_line = 0;
  int late_edges_frame = 0;
  int late_edges_reset = 0;

  function automatic void gated_edge(string name);
    if (cycle < quiet_from) return;
    if (quiet_what == "line") late_edges_line++;
    else if (quiet_what == "frame") late_edges_frame++;
    else late_edges_reset++;
    flag_error($sformatf("%s edge %0d cycles after the %s reference, drain bound %0d", name, cycle - quiet_base,
                         quiet_what, quiet_from - quiet_base - 1));
  endfunction

  // Count the gated edges during output lines and anywhere
  int window_edges = 0;
  int pipe_edges = 0;
  int line_window_edges = 0;
  int line_pipe_edges = 0;
  int output_lines = 0;
  int output_cycles = 0;

  always @(posedge dut.clk_window) begin
    window_edges++;
    last_window_edge = cycle;
    if (hdr_out_valid) line_window_edges++;
    gated_edge("clk_window");
  end

  always @(posedge dut.clk_pipe) begin
    pipe_edges++;
    last_pipe_edge = cycle;
    if (hdr_out_valid) line_pipe_edges++;
    gated_edge("clk_pipe");
  end

  // Check each output line: both clocks run, clk_pipe in every cycle but one
  // The blend stage hands the last pixel of a line to the output register a cycle before that pixel shows.
  always @(posedge clk_pix) begin
    if (rst_pix_n !== 1'b1) begin
      output_cycles = 0;
      line_window_edges = 0;
      line_pipe_edges = 0;
    end else if (hdr_out_valid === 1'b1) begin
      output_cycles++;
      if (hdr_out_eol === 1'b1) begin
        output_lines++;
        if (output_cycles != COLS) flag_error($sformatf("output line %0d has %0d cycles", output_lines, output_cycles));
        if (line_window_edges == 0 || line_pipe_edges < COLS - 1)
          flag_error($sformatf("output line %0d: %0d clk_window and %0d clk_pipe edges in %0d cycles", output_lines,
                               line_window_edges, line_pipe_edges, output_cycles));
        output_cycles = 0;
        line_window_edges = 0;
        line_pipe_edges = 0;
      end
    end
  end

  // Open and close the blanking windows from the sampled input and the pixel reset
  always @(posedge clk_pix) begin
    if (!rst_pix_n) begin
      close_quiet();
    end else if (pix_in_valid) begin
      close_quiet();
      if (pix_in_eof) open_quiet("frame", cycle, FRAME_DRAIN);
      else if (pix_in_eol) open_quiet("line", cycle, LINE_DRAIN);
    end
  end

  always @(posedge rst_pix_n) begin
    @(posedge clk_pix);
    open_quiet("reset", cycle, RESET_DRAIN);
  end

  // Check that each ungated stage passes its valid flag on after exactly its depth
  // The reset clears every stage, so a flag that leaves a stage must have entered it that many cycles before.
  bit reset_seen = 1'b0;
  logic [MERGE_DEPTH-1:0] merge_expect = '0;
  logic [STORE_DEPTH-1:0] store_expect = '0;
  logic [NORMALIZE_DEPTH-1:0] normalize_expect = '0;
  int stray_columns = 0;
  int store_columns = 0;

  always @(posedge clk_pix) begin
    if (dut.pix_srst === 1'b1) reset_seen <= 1'b1;
    if (reset_seen) begin
      if (dut.merged_valid !== merge_expect[MERGE_DEPTH-1])
        flag_error($sformatf("DCG merge valid %b, its input %0d cycles before gives %b", dut.merged_valid,
                             MERGE_DEPTH, merge_expect[MERGE_DEPTH-1]));
      if (dut.rows_valid !== store_expect[STORE_DEPTH-1]) begin
        stray_columns++;
        flag_error($sformatf("line store valid %b, its input %0d cycles before gives %b", dut.rows_valid,
                             STORE_DEPTH, store_expect[STORE_DEPTH-1]));
      end
      if (dut.column_valid !== normalize_expect[NORMALIZE_DEPTH-1])
        flag_error($sformatf("normalize valid %b, its input %0d cycles before gives %b", dut.column_valid,
                             NORMALIZE_DEPTH, normalize_expect[NORMALIZE_DEPTH-1]));
      if (dut.rows_valid === 1'b1) store_columns++;
    end
    if (dut.pix_srst !== 1'b0) begin
      merge_expect <= '0;
      store_expect <= '0;
      normalize_expect <= '0;
    end else begin
      merge_expect <= {merge_expect, dut.slot_valid};
      store_expect <= {store_expect, dut.merged_valid};
      normalize_expect <= {normalize_expect, dut.rows_valid};
    end
  end

  // Stimulus
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_pix);
      pix_in_valid = 1'b0;
      pix_in_sof = 1'b0;
      pix_in_sol = 1'b0;
      pix_in_eol = 1'b0;
      pix_in_eof = 1'b0;
      pix_in_data = '0;
    end
  endtask

  task automatic send_line(int rows, int row, int last_column);
    for (int c = 0; c <= last_column; c++) begin
      @(negedge clk_pix);
      pix_in_valid = 1'b1;
      pix_in_sof = (row == 0 && c == 0);
      pix_in_sol = (c == 0);
      pix_in_eol = (c == COLS - 1);
      pix_in_eof = (row == rows - 1 && c == COLS - 1);
      pix_in_data = {12'($urandom_range(4095)), 12'($urandom_range(4095))};
    end
  endtask

  task automatic send_frame(int rows, int hblank, int vblank);
    int lines_before;
    int edges_before;
    lines_before = output_lines;
    edges_before = window_edges;
    $display("clock_gate: frame of %0d rows, horizontal blanking %0d, vertical blanking %0d", rows, hblank, vblank);
    for (int r = 0; r < rows; r++) begin
      send_line(rows, r, COLS - 1);
      if (r < rows - 1) idle(hblank);
    end
    idle(vblank);
    if (output_lines - lines_before != rows)
      flag_error($sformatf("%0d output lines for a frame of %0d rows", output_lines - lines_before, rows));
    if (window_edges - edges_before != (rows + 2) * (COLS + 4))
      flag_error($sformatf("%0d clk_window edges for a frame of %0d rows, expected %0d", window_edges - edges_before,
                           rows, (rows + 2) * (COLS + 4)));
    $display("clock_gate:   %0d output lines, %0d clk_window edges, errors so far %0d", output_lines - lines_before,
             window_edges - edges_before, errors);
  endtask

  task automatic pixel_reset();
    $display("clock_gate: pixel reset at cycle %0d", cycle);
    rst_pix_n = 1'b0;
    #130;
    @(negedge clk_pix);
    #1;
    rst_pix_n = 1'b1;
  endtask

  // Host register transfers
  // A transfer ends at the clock edge that closes the reg_ack cycle, so the request falls just after that edge.
  localparam logic [11:0] ADDR_COMMIT = 12'h002;
  localparam logic [11:0] ADDR_KNEE = 12'h004;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h101;
  localparam logic [11:0] ADDR_TABLE = 12'h800;
  int host_transfers = 0;

  task automatic host_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata);
    bit acked;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    acked = 1'b0;
    for (int i = 0; i < 100 && !acked; i++) begin
      @(negedge clk_reg);
      acked = (reg_ack === 1'b1);
      rdata = reg_rdata;
    end
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    host_transfers++;
    if (!acked) flag_error($sformatf("no reg_ack for address 0x%03h", address));
  endtask

  task automatic host_reads(string when);
    logic [31:0] count;
    logic [31:0] word;
    host_transfer(1'b0, ADDR_FRAME_COUNT, '0, count);
    host_transfer(1'b0, ADDR_TABLE, '0, word);
    $display("clock_gate: %s: FRAME_COUNT reads %0d, and a calibration word read", when, count);
  endtask

  // Run the workload
  // The host writes KNEE with its reset value and commits it, so that a configuration copy follows every pixel
  // reset, and it reads status and the table during a frame and in one vertical blanking.
  initial begin
    logic [31:0] unused;
    $display("clock_gate: both resets low");
    fork
      #130 rst_pix_n = 1'b1;
      #170 rst_reg_n = 1'b1;
    join
    idle(40);
    host_transfer(1'b1, ADDR_KNEE, 32'hF00, unused);
    host_transfer(1'b1, ADDR_COMMIT, '0, unused);
    $display("clock_gate: KNEE written and committed");
    idle(400);

    send_frame(6, 280, VBLANK_MIN);
    fork
      send_frame(4, HBLANK_MIN, 5000);
      begin
        repeat (3000) @(negedge clk_pix);
        host_reads("during a frame");
      end
    join
    send_frame(6, 40, VBLANK_MIN + 100);
    host_reads("in the vertical blanking");
    idle(400);

    $display("clock_gate: frame cut by a pixel reset in row 3");
    send_line(6, 0, COLS - 1);
    idle(100);
    send_line(6, 1, COLS - 1);
    idle(100);
    send_line(6, 2, COLS - 1);
    idle(100);
    send_line(6, 3, 800);
    fork
      pixel_reset();
      idle(30);
    join
    idle(VBLANK_MIN);

    send_frame(4, 100, VBLANK_MIN);
    pixel_reset();
    idle(2000);
    send_frame(4, 280, VBLANK_MIN);

    // Report each gate
    // A gate that never opens in this run is not shown to gate anything, so it counts as an error.
    close_quiet();
    for (int k = 0; k < GATE_COUNT; k++) begin
      $display("clock_gate: gate %s clock %s flops %0d edges %0d blanking_edges %0d worst %0d", gate_name[k],
               gate_clock[k], gate_flops[k], gate_edges[k], gate_quiet_edges[k], gate_worst[k]);
      if (gate_edges[k] == 0) flag_error($sformatf("%s never opened", gate_name[k]));
      if (gate_over[k] > 0)
        $display("clock_gate: %s over the limit in %0d blanking windows", gate_name[k], gate_over[k]);
    end

    // Check the totals
    if (output_lines == 0 || window_edges == 0 || pipe_edges == 0) flag_error("no output or no gated edge at all");
    if (quiet_windows < 20) flag_error($sformatf("only %0d blanking windows checked", quiet_windows));
    $display("clock_gate: %0d output lines, %0d clk_window and %0d clk_pipe edges in %0d cycles", output_lines,
             window_edges, pipe_edges, cycle);
    $display("clock_gate: %0d blanking windows of %0d cycles in all checked after the drain", quiet_windows,
             quiet_cycles);
    $display("clock_gate: last gated edge after pix_in_eol %0d (bound %0d), after pix_in_eof %0d (bound %0d), after the reset %0d (bound %0d)",
             drain_line_max, LINE_DRAIN, drain_frame_max, FRAME_DRAIN, drain_reset_max, RESET_DRAIN);
    $display("clock_gate: gated edges after the drain: %0d in line blanking, %0d in frame blanking, %0d after a reset",
             late_edges_line, late_edges_frame, late_edges_reset);
    $display("clock_gate: %0d columns left the line store, %0d without a matching input", store_columns,
             stray_columns);
    $display("clock_gate: %0d gates held to %0d cycles in %0d blanking windows without host access, %0d windows with host access, %0d host transfers",
             GATE_COUNT, GATE_IDLE_LIMIT, gate_windows, host_windows, host_transfers);
    if (gate_windows < 20) flag_error($sformatf("only %0d blanking windows without host access", gate_windows));
    if (errors == 0) $display("clock_gate: PASS");
    else $display("clock_gate: FAIL, %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("clock_gate: FAIL, watchdog");
    $finish;
  end
endmodule
