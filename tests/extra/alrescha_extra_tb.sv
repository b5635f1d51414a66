// Alrescha-HDR reset and idle-cycle testbench

`timescale 1ns / 1ps

module alrescha_extra_tb;
  import alr_model_pkg::*;

  localparam real REG_PERIOD_NS = 41.666;
  localparam real REG_DRIVE_NS = 5.0;
  localparam int OUTPUT_LAG = 22;
  localparam int XFER_LIMIT = 100;
  localparam real WATCHDOG_NS = 20.0e6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_COMMIT = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_KNEE = 12'h004;
  localparam logic [11:0] ADDR_DCG_RATIO = 12'h005;
  localparam logic [11:0] ADDR_ZONE_START = 12'h006;
  localparam logic [11:0] ADDR_ZONE_END = 12'h007;
  localparam logic [11:0] ADDR_ZONE_SLOPE = 12'h008;
  localparam logic [11:0] ADDR_PIX_ERRORS = 12'h100;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h101;
  localparam logic [11:0] ADDR_PIX_FLAGS = 12'h102;
  localparam logic [11:0] ADDR_GAIN0 = 12'h104;

  localparam int STATUS_PIX_IN_RESET = 0;
  localparam int STATUS_COPY_PENDING = 2;
  localparam int STATUS_DRAINING = 3;

  typedef struct packed {
    logic valid;
    logic sof;
    logic sol;
    logic eol;
    logic eof;
    logic [23:0] data;
  } stim_t;

  // Ports and clocks
  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_sol = 1'b0;
  logic pix_in_eol = 1'b0;
  logic pix_in_eof = 1'b0;
  logic [23:0] pix_in_data = '0;
  logic hdr_out_valid;
  logic hdr_out_sof;
  logic hdr_out_sol;
  logic hdr_out_eol;
  logic hdr_out_eof;
  logic [19:0] hdr_out_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
  real pix_period_ns = 9.0909;
  bit pix_clock_run = 1'b1;
  int pix_release_count = 0;
  int reg_release_count = 0;

  alrescha dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_sol(pix_in_sol),
    .pix_in_eol(pix_in_eol),
    .pix_in_eof(pix_in_eof),
    .pix_in_data(pix_in_data),
    .hdr_out_valid(hdr_out_valid),
    .hdr_out_sof(hdr_out_sof),
    .hdr_out_sol(hdr_out_sol),
    .hdr_out_eol(hdr_out_eol),
    .hdr_out_eof(hdr_out_eof),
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

  // Generate the clocks: clk_reg starts at a phase that no multiple of the pixel period meets
  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) pix_period_ns = 9.0909;
    forever begin
      #(pix_period_ns / 2.0);
      clk_pix = pix_clock_run ? ~clk_pix : 1'b0;
    end
  end

  initial begin
    #7.3;
    forever begin
      #20.833;
      clk_reg = ~clk_reg;
    end
  end

  // Count clock edges since each reset rose
  always @(posedge clk_pix or negedge rst_pix_n)
    if (!rst_pix_n) pix_release_count <= 0;
    else if (pix_release_count < 1000) pix_release_count <= pix_release_count + 1;

  always @(posedge clk_reg or negedge rst_reg_n)
    if (!rst_reg_n) reg_release_count <= 0;
    else if (reg_release_count < 1000) reg_release_count <= reg_release_count + 1;

  // Frame on its way through the block
  class bench_frame;
    int index;
    alr_frame_model model;
    int height;
    int clips;

    function new(int number, alr_config_t frame_cfg);
      index = number;
      height = -1;
      clips = 0;
      model = new();
      model.start_frame(frame_cfg);
    endfunction
  endclass

  // Output line expected at a known cycle
  class bench_line;
    bench_frame frame;
    int row;
    longint start;
    bit last;

    function new(bench_frame f, int r, longint cycle, bit final_row);
      frame = f;
      row = r;
      start = cycle;
      last = final_row;
    endfunction
  endclass

  // Run state
  string test_name = "idle";
  int seed = 1;
  real pix_reset_min_ns = 125.01;
  real reg_reset_min_ns = 166.67;
  bit bench_live = 1'b0;
  bit failed = 1'b0;

  // Pixel side model
  stim_t stim_q[$];
  longint pix_cycle = 0;
  alr_input_model inp;
  bench_frame in_frame = null;
  bench_line line_q[$];
  longint loop_acc[4] = '{ACC_ONE, ACC_ONE, ACC_ONE, ACC_ONE};
  int frames_accepted = 0;
  int frames_sent = 0;
  int frames_total = 0;
  longint pixels_checked = 0;
  longint idle_checked = 0;
  bit spd_clip = 1'b0;
  int in_index = -1;
  int in_row = -1;
  int in_col = -1;
  longint outputs_since_reset = 0;

  // Register side model
  alr_config_t reg_cfg = RESET_CONFIG;
  alr_config_t snapshot = RESET_CONFIG;
  bit snapshot_valid = 1'b0;
  bit copy_pending = 1'b0;
  int commit_frames = 0;
  alr_config_t staging = RESET_CONFIG;
  bit staging_valid = 1'b0;
  alr_config_t shadow = RESET_CONFIG;
  logic [31:0] table_word[2][1024];
  bit table_known[2][1024];
  logic [15:0] ratio_plan[2][COLS];
  int transfers = 0;
  bit ack_prev = 1'b0;

  // Scene
  int scene_base = 35200;
  int scene_swing = 9000;
  int scene_noise = 60;
  int spd_mismatch[4] = '{0, 0, 0, 0};
  int clip_row = -1;
  int clip_col = -1;

  // Reporting
  function automatic void note(string text);
    if (!failed) $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("[%0t] %s: FAIL %s (pixel cycle %0d)", $time, test_name, reason, pix_cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void bench_error(string reason);
    fail({"stimulus outside the specified cases: ", reason});
  endfunction

  function automatic bit pixel_quiet();
    return stim_q.size() == 0 && in_frame == null && line_q.size() == 0;
  endfunction

  // Apply what each reset clears to the model
  function automatic void pixel_reset_event();
    inp.reset();
    stim_q.delete();
    line_q.delete();
    in_frame = null;
    in_index = -1;
    in_row = -1;
    in_col = -1;
    foreach (loop_acc[i]) loop_acc[i] = ACC_ONE;
    frames_sent = 0;
    outputs_since_reset = 0;
    spd_clip = 1'b0;
    shadow = RESET_CONFIG;
    staging_valid = 1'b0;
    copy_pending = snapshot_valid;
    commit_frames = frames_accepted;
  endfunction

  function automatic void register_reset_event();
    reg_cfg = RESET_CONFIG;
    snapshot_valid = 1'b0;
    if (copy_pending) bench_error("a register reset while a configuration copy is pending");
    copy_pending = 1'b0;
    reg_req = 1'b0;
  endfunction

  // Fill idle cycles with noise, since markers and data are read only with pix_in_valid
  function automatic stim_t random_stim(bit valid);
    stim_t s;
    s.valid = valid;
    s.sof = 1'($urandom);
    s.sol = 1'($urandom);
    s.eol = 1'($urandom);
    s.eof = 1'($urandom);
    s.data = 24'($urandom);
    return s;
  endfunction

  function automatic void schedule_line(bench_frame f, int row, longint cycle, bit last);
    bench_line line;
    line = new(f, row, cycle, last);
    line_q.push_back(line);
  endfunction

  function automatic void start_input_frame();
    if (copy_pending && frames_accepted == commit_frames) begin
      bench_error("a frame started while a configuration copy may be in flight");
      return;
    end
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < COLS / 2; k++)
        if (!table_known[p][k]) begin
          bench_error("a frame started before the calibration table was loaded");
          return;
        end
    if (staging_valid) shadow = staging;
    in_frame = new(frames_accepted, shadow);
    frames_accepted++;
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < COLS / 2; k++) in_frame.model.set_ratio_word(p, k, table_word[p][k]);
  endfunction

  // Drive one input cycle and follow it in the input model
  // Pixels sampled in reset and on the 8 edges after it are ignored, and the ninth edge may go either way.
  function automatic void drive_input();
    stim_t s;
    alr_input_event_t ev;
    if (stim_q.size() > 0) s = stim_q.pop_front();
    else s = random_stim(!rst_pix_n);
    pix_in_valid = s.valid;
    pix_in_sof = s.sof;
    pix_in_sol = s.sol;
    pix_in_eol = s.eol;
    pix_in_eof = s.eof;
    pix_in_data = s.data;
    if (!bench_live || failed) return;
    if (!rst_pix_n || pix_release_count < 9) begin
      if (rst_pix_n && pix_release_count == 8 && s.valid) bench_error("a pixel on the ninth edge after the pixel reset");
      return;
    end

    ev = inp.step(s.valid, s.sof, s.sol, s.eol, s.eof, s.data);
    if (ev.undefined_case) begin
      bench_error(ev.note);
      return;
    end
    if (ev.frame_start) start_input_frame();
    if (ev.sample && in_frame != null) begin
      in_frame.model.push_sample(ev.row, ev.col, ev.data);
      in_index = in_frame.index;
      in_row = ev.row;
      in_col = ev.col;
      if (ev.col == 0 && ev.row >= 2) schedule_line(in_frame, ev.row - 2, pix_cycle + OUTPUT_LAG, 1'b0);
    end
    if (ev.frame_end && in_frame != null) begin
      if (ev.unspecified) begin
        bench_error($sformatf("frame %0d of %0d rows has no specified output", in_frame.index, ev.height));
        return;
      end
      in_frame.height = ev.height;
      in_frame.model.end_frame(ev.height);
      schedule_line(in_frame, ev.height - 2, pix_cycle + ev.flush_delay + OUTPUT_LAG, 1'b0);
      schedule_line(in_frame, ev.height - 1, pix_cycle + ev.flush_delay + COLS + HBLANK_MIN + OUTPUT_LAG, 1'b1);
      in_frame = null;
    end
  endfunction

  function automatic string place(bench_line line, int col);
    if (line != null) return $sformatf("pixel (%0d,%0d) of frame %0d", line.row, col, line.frame.index);
    if (!rst_pix_n) return "an idle cycle in the pixel reset";
    if (pix_release_count < 100) return $sformatf("an idle cycle %0d cycles after rst_pix_n rose", pix_release_count);
    return "an idle cycle";
  endfunction

  // Check every output port in every cycle against the expected line schedule
  function automatic void check_output();
    bench_line line = null;
    bit valid;
    bit sof;
    bit sol;
    bit eol;
    bit eof;
    logic [19:0] data;
    longint expected;
    int col;
    if (!bench_live || failed) return;
    valid = 1'b0;
    sof = 1'b0;
    sol = 1'b0;
    eol = 1'b0;
    eof = 1'b0;
    data = '0;
    if (line_q.size() > 0 && pix_cycle >= line_q[0].start) begin
      line = line_q[0];
      col = int'(pix_cycle - line.start);
      if (line.row == 0 && col == 0) line.frame.model.acc = loop_acc;
      if (line.frame.model.out_row != line.row || line.frame.model.out_col != col) begin
        fail($sformatf("model at (%0d,%0d) and output position (%0d,%0d) of frame %0d disagree",
                       line.frame.model.out_row, line.frame.model.out_col, line.row, col, line.frame.index));
        return;
      end
      if (!line.frame.model.next_ready()) begin
        fail($sformatf("output pixel (%0d,%0d) of frame %0d is due before its input", line.row, col, line.frame.index));
        return;
      end
      expected = line.frame.model.next_pixel();
      valid = 1'b1;
      sol = col == 0;
      sof = col == 0 && line.row == 0;
      eol = col == COLS - 1;
      eof = col == COLS - 1 && line.last;
      data = 20'(expected);
    end

    if ({hdr_out_valid, hdr_out_sof, hdr_out_sol, hdr_out_eol, hdr_out_eof} != {valid, sof, sol, eol, eof}) begin
      fail($sformatf("%s: valid and markers sof sol eol eof are %b %b%b%b%b, expected %b %b%b%b%b", place(line, col),
                     hdr_out_valid, hdr_out_sof, hdr_out_sol, hdr_out_eol, hdr_out_eof, valid, sof, sol, eol, eof));
      return;
    end
    if (hdr_out_data !== data) begin
      fail($sformatf("%s: hdr_out_data %0d, expected %0d", place(line, col), hdr_out_data, data));
      return;
    end
    if (!valid) begin
      idle_checked++;
      return;
    end

    pixels_checked++;
    outputs_since_reset++;
    if (line.frame.model.last_pixel.clip) begin
      line.frame.clips++;
      spd_clip = 1'b1;
    end
    if (col == COLS - 1) begin
      void'(line_q.pop_front());
      if (line.last) begin
        loop_acc = line.frame.model.acc;
        frames_sent++;
        frames_total++;
        note($sformatf("output frame %0d complete, %0d rows, every pixel matched the model (%0d clipped SPD samples)",
                       line.frame.index, line.frame.height, line.frame.clips));
      end
    end
  endfunction

  // Stimulus
  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int scene_level(int r, int c);
    int level;
    level = scene_base + ((37 * c + 101 * r) % scene_swing) - scene_swing / 2;
    if ((c / 64) % 5 == 2) level -= 3 * scene_swing / 4;
    if (scene_noise > 0) level += int'($urandom_range(2 * scene_noise)) - scene_noise;
    return clamp(level, 0, 65535);
  endfunction

  function automatic logic [23:0] raw_sample(int r, int c);
    int level;
    longint sample;
    logic [15:0] ratio;
    if (row_is_spd(r) && r == clip_row && c == clip_col) return {12'($urandom), 12'd4095};
    level = scene_level(r, c);
    if (!row_is_spd(r)) return {12'(clamp(level, 0, 4095)), 12'(clamp(level / 16, 0, 4095))};
    ratio = ratio_plan[r % 2][c];
    sample = (longint'(level) * 256 * (1000 + spd_mismatch[channel_of(r, c)])) / (longint'(ratio) * 1000);
    return {12'($urandom), 12'(clamp(int'(sample), 0, 4095))};
  endfunction

  // Queue a frame, each line followed by its horizontal blanking and the frame by its vertical blanking
  task automatic push_frame(int rows, int hblank = HBLANK_MIN, int vblank = VBLANK_MIN, int hblank_spread = 0);
    stim_t s;
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < COLS; c++) begin
        s.valid = 1'b1;
        s.sof = r == 0 && c == 0;
        s.sol = c == 0;
        s.eol = c == COLS - 1;
        s.eof = r == rows - 1 && c == COLS - 1;
        s.data = raw_sample(r, c);
        stim_q.push_back(s);
      end
      if (r < rows - 1) push_idle(hblank + (hblank_spread > 0 ? int'($urandom_range(hblank_spread)) : 0));
    end
    push_idle(vblank);
  endtask

  task automatic push_idle(int cycles);
    for (int i = 0; i < cycles; i++) stim_q.push_back(random_stim(1'b0));
  endtask

  // Pixels on edges 2 to 8 after the release must be ignored, and a frame may start from the tenth edge
  task automatic push_after_release(int rows, int delay);
    for (int i = 0; i < 8; i++) stim_q.push_back(random_stim(i < 7));
    push_idle(delay);
    push_frame(rows);
  endtask

  task automatic wait_pix_cycles(int cycles);
    repeat (cycles) @(negedge clk_pix);
  endtask

  task automatic wait_reg_cycles(int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  task automatic wait_output_idle(int limit = 30000);
    int waited;
    waited = 0;
    while (!pixel_quiet() && !failed) begin
      @(negedge clk_pix);
      if (stim_q.size() == 0) waited++;
      if (waited > limit) fail($sformatf("no quiet pixel side within %0d cycles after the last input", limit));
    end
  endtask

  // Wait until the input has reached a pixel of a frame
  task automatic wait_input_at(int frame, int row, int col);
    int waited;
    waited = 0;
    while (!failed && !(in_index == frame && (in_row > row || (in_row == row && in_col >= col)))) begin
      @(negedge clk_pix);
      waited++;
      if (waited > 3000000) bench_error($sformatf("input pixel (%0d,%0d) of frame %0d never arrived", row, col, frame));
    end
  endtask

  // Calibration table
  function automatic logic [11:0] table_addr(int parity, int pair);
    return 12'h800 | 12'(parity << 10) | 12'(pair);
  endfunction

  function automatic void plan_table();
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < COLS; c++) ratio_plan[p][c] = 16'(16384 + int'($urandom_range(1200)) - 600);
  endfunction

  // Register model
  function automatic logic [31:0] reg_expected(logic [11:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return {31'b0, reg_cfg.loop_enable};
      ADDR_KNEE: return {20'b0, reg_cfg.knee};
      ADDR_DCG_RATIO: return {16'b0, reg_cfg.dcg_ratio};
      ADDR_ZONE_START: return {16'b0, reg_cfg.zone_start};
      ADDR_ZONE_END: return {16'b0, reg_cfg.zone_end};
      ADDR_ZONE_SLOPE: return {16'b0, reg_cfg.zone_slope};
      default: return '0;
    endcase
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] data);
    if (addr >= 12'h800) begin
      table_word[addr[10]][addr[9:0]] = data;
      table_known[addr[10]][addr[9:0]] = 1'b1;
      return;
    end
    case (addr)
      ADDR_CONTROL: reg_cfg.loop_enable = data[0];
      ADDR_KNEE: reg_cfg.knee = data[11:0];
      ADDR_DCG_RATIO: reg_cfg.dcg_ratio = data[15:0];
      ADDR_ZONE_START: reg_cfg.zone_start = data[15:0];
      ADDR_ZONE_END: reg_cfg.zone_end = data[15:0];
      ADDR_ZONE_SLOPE: reg_cfg.zone_slope = data[15:0];
      ADDR_COMMIT: begin
        snapshot = reg_cfg;
        snapshot_valid = 1'b1;
        copy_pending = 1'b1;
        commit_frames = frames_accepted;
      end
      ADDR_PIX_ERRORS: inp.errors = inp.errors & ~data[8:0];
      ADDR_PIX_FLAGS: if (data[FLAG_SPD_CLIP]) spd_clip = 1'b0;
      default: ;
    endcase
  endfunction

  // Register port transfer, started just after a clk_reg edge
  // While reg_req is low the other request inputs are not read, so they carry noise.
  task automatic reg_xfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int latency, output bit acked);
    int count;
    bit seen;
    bit stop;
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    transfers++;
    count = 0;
    seen = 1'b0;
    stop = 1'b0;
    rdata = '0;
    while (!seen && !stop) begin
      @(negedge clk_reg);
      if (reg_ack) begin
        seen = 1'b1;
        rdata = reg_rdata;
      end else if (!reg_req || failed) stop = 1'b1;
      else begin
        count++;
        if (count > XFER_LIMIT) begin
          fail($sformatf("no reg_ack for the %0s of 0x%03h within %0d cycles", we ? "write" : "read", addr, XFER_LIMIT));
          stop = 1'b1;
        end
      end
    end
    if (seen) begin
      @(posedge clk_reg);
      #(REG_DRIVE_NS);
    end
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    latency = count;
    acked = seen;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int latency;
    bit acked;
    reg_xfer(1'b1, addr, data, rdata, latency, acked);
    if (failed) return;
    if (!acked) fail($sformatf("the write of 0x%03h was not acknowledged", addr));
    else model_write(addr, data);
  endtask

  // Read with noise on reg_wdata, which a read must not take
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int latency;
    bit acked;
    reg_xfer(1'b0, addr, $urandom, data, latency, acked);
    if (!failed && !acked) fail($sformatf("the read of 0x%03h was not acknowledged", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (!failed && data != expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic check_config_registers(string what);
    for (int a = ADDR_ID; a <= ADDR_ZONE_SLOPE; a++)
      if (a != ADDR_STATUS) reg_check(12'(a), reg_expected(12'(a)), what);
  endtask

  task automatic expect_status(input logic [3:0] mask, input logic [3:0] value, input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (!failed && (status[3:0] & mask) != (value & mask))
      fail($sformatf("%s: STATUS reads 0x%01h, expected 0x%01h under mask 0x%01h", what, status[3:0], value, mask));
  endtask

  task automatic wait_pix_running();
    logic [31:0] status;
    for (int i = 0; i < 100 && !failed; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_PIX_IN_RESET]) return;
    end
    fail("STATUS.PIX_IN_RESET did not clear after the pixel reset");
  endtask

  // A frame whose pix_in_sof comes after COPY_PENDING reads 0 uses the snapshot
  task automatic wait_copy_done();
    logic [31:0] status;
    for (int i = 0; i < 200 && !failed; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_COPY_PENDING] && !status[STATUS_PIX_IN_RESET]) begin
        if (copy_pending) begin
          if (frames_accepted != commit_frames) bench_error("a frame started while the copy was pending");
          staging = snapshot;
          staging_valid = 1'b1;
          copy_pending = 1'b0;
        end
        return;
      end
    end
    fail("STATUS.COPY_PENDING did not clear");
  endtask

  task automatic write_config(alr_config_t cfg);
    reg_write(ADDR_CONTROL, {31'b0, cfg.loop_enable});
    reg_write(ADDR_KNEE, {20'b0, cfg.knee});
    reg_write(ADDR_DCG_RATIO, {16'b0, cfg.dcg_ratio});
    reg_write(ADDR_ZONE_START, {16'b0, cfg.zone_start});
    reg_write(ADDR_ZONE_END, {16'b0, cfg.zone_end});
    reg_write(ADDR_ZONE_SLOPE, {16'b0, cfg.zone_slope});
  endtask

  task automatic configure(alr_config_t cfg);
    write_config(cfg);
    reg_write(ADDR_COMMIT, $urandom);
    wait_copy_done();
  endtask

  function automatic alr_config_t make_config(int knee, int dcg, int zone_start, int zone_end, bit loop_enable);
    alr_config_t cfg;
    cfg.knee = 12'(knee);
    cfg.dcg_ratio = 16'(dcg);
    cfg.zone_start = 16'(zone_start);
    cfg.zone_end = 16'(zone_end);
    cfg.zone_slope = 16'((16777216 + zone_end - zone_start - 1) / (zone_end - zone_start));
    cfg.loop_enable = loop_enable;
    return cfg;
  endfunction

  // Load the pairs that the pixels use, back to back
  task automatic load_table();
    logic [31:0] rdata;
    int latency;
    bit acked;
    logic [31:0] word;
    note("load both calibration tables");
    for (int p = 0; p < 2 && !failed; p++)
      for (int k = 0; k < COLS / 2 && !failed; k++) begin
        word = {ratio_plan[p][2 * k + 1], ratio_plan[p][2 * k]};
        reg_xfer(1'b1, table_addr(p, k), word, rdata, latency, acked);
        if (!acked) fail($sformatf("the write of table word 0x%03h was not acknowledged", table_addr(p, k)));
        else model_write(table_addr(p, k), word);
      end
  endtask

  // Pixel status, read only while no frame is in flight
  task automatic check_pixel_status(string what);
    if (!pixel_quiet()) begin
      bench_error("pixel status checked while a frame is in flight");
      return;
    end
    reg_check(ADDR_PIX_ERRORS, {23'b0, inp.errors}, {what, ", PIX_ERRORS"});
    reg_check(ADDR_FRAME_COUNT, {16'b0, 16'(frames_sent)}, {what, ", FRAME_COUNT"});
    reg_check(ADDR_PIX_FLAGS, {31'b0, spd_clip}, {what, ", PIX_FLAGS"});
    for (int i = 0; i < 4; i++)
      reg_check(ADDR_GAIN0 + 12'(i), {16'b0, 16'(loop_acc[i] >> 8)}, $sformatf("%s, GAIN%0d", what, i));
    if (!failed)
      note($sformatf("%s: PIX_ERRORS 0x%03h, FRAME_COUNT %0d, PIX_FLAGS %0d, gains 0x%04h 0x%04h 0x%04h 0x%04h", what,
                     inp.errors, frames_sent, spd_clip, loop_acc[0] >> 8, loop_acc[1] >> 8, loop_acc[2] >> 8,
                     loop_acc[3] >> 8));
  endtask

  // Pixel status read during video, which may return the value from before or after the request
  task automatic read_status_in_video(logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] value_before;
    logic [31:0] value_after;
    value_before = (addr == ADDR_FRAME_COUNT) ? {16'b0, 16'(frames_sent)} : {23'b0, inp.errors};
    reg_read(addr, data);
    value_after = (addr == ADDR_FRAME_COUNT) ? {16'b0, 16'(frames_sent)} : {23'b0, inp.errors};
    if (!failed && data != value_before && data != value_after)
      fail($sformatf("pixel status 0x%03h reads 0x%08h during video, expected 0x%08h or 0x%08h", addr, data, value_before,
                     value_after));
  endtask

  // Resets
  task automatic release_pix_reset();
    @(negedge clk_pix);
    #1;
    rst_pix_n = 1'b1;
  endtask

  // Hold rst_pix_n low for its minimum time, starting at a fraction of the clk_pix period after an edge
  task automatic pix_reset_at(real phase);
    @(posedge clk_pix);
    #(phase * pix_period_ns);
    rst_pix_n = 1'b0;
    #(pix_reset_min_ns);
    release_pix_reset();
  endtask

  task automatic reg_reset_pulse();
    rst_reg_n = 1'b0;
    #(reg_reset_min_ns);
    rst_reg_n = 1'b1;
    wait_reg_cycles(3);
  endtask

  task automatic power_up();
    fork
      begin
        #(pix_reset_min_ns);
        rst_pix_n = 1'b1;
      end
      begin
        #(reg_reset_min_ns);
        rst_reg_n = 1'b1;
      end
      begin
        #30;
        bench_live = 1'b1;
      end
    join
    wait_reg_cycles(3);
    wait_pix_running();
    note("both resets released after their minimum low time");
    check_config_registers("register domain after power-up");
    expect_status(4'hF, 4'h0, "STATUS after power-up");
    check_reset_values("pixel domain after power-up");
  endtask

  // Frames with noise on every idle input, blanking of several lengths, and host traffic alongside
  task automatic run_idle();
    alr_config_t cfg_a;
    alr_config_t cfg_b;
    logic [31:0] data;
    int first;
    int p;
    int k;

    cfg_a = make_config(12'hE00, 16'h1100, 27000, 43000, 1'b1);
    cfg_b = make_config(12'hC40, 16'h0F40, 31000, 41000, 1'b1);
    plan_table();
    load_table();
    configure(cfg_a);
    spd_mismatch = '{25, -20, 15, -30};

    note("frames at the minimum blanking, outputs checked in every idle cycle");
    push_frame(6);
    push_frame(4);
    wait_output_idle();
    check_pixel_status("after two frames at the minimum blanking");

    note("uneven horizontal blanking, with table reads, storage writes and status reads alongside");
    push_frame(6, 5, 4500, 60);
    while (stim_q.size() > 0 && !failed) begin
      p = $urandom_range(1);
      k = $urandom_range(1023);
      reg_read(table_addr(p, k), data);
      if (!failed && table_known[p][k] && data != table_word[p][k])
        fail($sformatf("table word 0x%03h reads 0x%08h during video, expected 0x%08h", table_addr(p, k), data,
                       table_word[p][k]));
      reg_write(table_addr($urandom_range(1), COLS / 2 + $urandom_range(63)), $urandom);
      read_status_in_video(ADDR_FRAME_COUNT);
      read_status_in_video(ADDR_PIX_ERRORS);
      reg_check(ADDR_KNEE, {20'b0, reg_cfg.knee}, "KNEE during video");
    end
    wait_output_idle();
    check_pixel_status("after the frame with host traffic");

    note("configuration written without a commit in one frame, committed in the next");
    first = frames_accepted;
    push_frame(6);
    push_frame(6, HBLANK_MIN, 6000);
    wait_input_at(first, 2, 500);
    write_config(cfg_b);
    check_config_registers("configuration registers before the commit");
    wait_input_at(first + 1, 1, 100);
    reg_write(ADDR_COMMIT, $urandom);
    wait_copy_done();
    if (!failed && (in_frame == null || in_frame.index != first + 1)) bench_error("the copy did not complete inside the frame");
    push_frame(4);
    wait_output_idle();

    note("a long idle period with every clock gate idle, then a frame with long blanking");
    push_idle(25000);
    push_frame(4, 300, VBLANK_MIN);
    wait_output_idle();
    check_pixel_status("after the idle period");

    note("clk_pix stopped just after table writes, with a decoy write on the idle bus");
    for (int i = 0; i < 8 && !failed; i++) stopped_write(REG_PERIOD_NS + 5.0 * i);

    note("read back the storage pairs written during video");
    for (int i = 0; i < 2 && !failed; i++)
      for (int j = 0; j < 64 && !failed; j++) begin
        k = COLS / 2 + j;
        if (!table_known[i][k]) continue;
        reg_read(table_addr(i, k), data);
        if (!failed && data != table_word[i][k])
          fail($sformatf("storage word 0x%03h reads 0x%08h, expected 0x%08h", table_addr(i, k), data, table_word[i][k]));
      end
  endtask

  // Stop clk_pix just after a table write is raised, holding a write of another word on the idle bus
  // The request that the stopped domain holds may still write its own word after the restart, but never the decoy.
  task automatic stopped_write(real stop_ns);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int latency;
    bit acked;
    bit done;
    int k;
    int decoy;

    k = 600 + $urandom_range(100);
    decoy = 100 + $urandom_range(100);
    old_word = table_word[0][k];
    new_word = ~old_word;
    done = 1'b0;
    fork
      begin
        reg_xfer(1'b1, table_addr(0, k), new_word, data, latency, acked);
        done = 1'b1;
      end
    join_none
    @(posedge clk_reg);
    #(REG_DRIVE_NS + stop_ns);
    pix_clock_run = 1'b0;
    while (!done && !failed) @(posedge clk_reg);
    if (!failed && !(acked && ((latency >= 5 && latency <= 10) || (latency >= 34 && latency <= 36))))
      fail($sformatf("table write with clk_pix stopping: acknowledge %0d after %0d cycles", acked, latency));
    reg_we = 1'b1;
    reg_addr = table_addr(1, decoy);
    reg_wdata = ~table_word[1][decoy];
    wait_reg_cycles(20);
    pix_clock_run = 1'b1;
    wait_reg_cycles(20);
    for (int i = 0; i < 100 && !failed; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_DRAINING]) break;
      if (i == 99) fail("STATUS.DRAINING did not clear after the clock restarted");
    end
    reg_write(ADDR_STATUS, 32'h2);
    expect_status(4'hF, 4'h0, "STATUS after the restart");
    reg_read(table_addr(0, k), data);
    if (!failed && data != old_word && data != new_word)
      fail($sformatf("table word 0x%03h reads 0x%08h after the restart, neither 0x%08h nor 0x%08h", table_addr(0, k), data,
                     old_word, new_word));
    if (!failed)
      note($sformatf("clk_pix stopped %0.0f ns after the request: acknowledge after %0d cycles, the word holds the %0s value",
                     stop_ns, latency, data == new_word ? "new" : "old"));
    table_word[0][k] = data;
    reg_check(table_addr(1, decoy), table_word[1][decoy], "decoy table word after the restart");
  endtask

  // Reset values of the pixel status, read before the first output pixel after the reset leaves
  task automatic check_reset_values(string what);
    if (outputs_since_reset > 0) begin
      bench_error("reset values checked after an output pixel");
      return;
    end
    reg_check(ADDR_PIX_ERRORS, 32'h0, {what, ", PIX_ERRORS"});
    reg_check(ADDR_FRAME_COUNT, 32'h0, {what, ", FRAME_COUNT"});
    reg_check(ADDR_PIX_FLAGS, 32'h0, {what, ", PIX_FLAGS"});
    for (int i = 0; i < 4; i++) reg_check(ADDR_GAIN0 + 12'(i), 32'h4000, $sformatf("%s, GAIN%0d", what, i));
    if (!failed && outputs_since_reset > 0) bench_error("an output pixel left before the reset values were read");
    if (!failed) note($sformatf("%s: PIX_ERRORS, FRAME_COUNT and PIX_FLAGS read 0, every gain 0x4000", what));
  endtask

  // Pixel resets at points across a frame, each followed by a frame from the reset state
  task automatic run_reset_pixel();
    int rows[10] = '{8, 8, 8, 8, 8, 8, 6, 6, 6, 6};
    int cut_row[10] = '{0, 0, 1, 2, 3, 4, 5, 5, 5, 5};
    int cut_col[10] = '{0, 5, 1918, 1, 1001, 1919, 1002, 1919, 1919, 1919};
    int extra[10] = '{0, 0, 0, 0, 0, 3, 0, 60, 2500, 5000};
    int delay[10] = '{0, 37, 0, 5, 0, 1, 0, 400, 0, 90};
    real phase[10] = '{0.13, 0.31, 0.47, 0.62, 0.79, 0.94, 0.22, 0.55, 0.71, 0.38};
    string where;
    int frame;

    plan_table();
    load_table();
    spd_mismatch = '{30, -25, 20, -15};
    note("frame before the resets");
    push_frame(6);
    wait_output_idle();
    check_pixel_status("before the resets");

    for (int i = 0; i < 10 && !failed; i++) begin
      if (extra[i] == 0) where = $sformatf("at input pixel (%0d,%0d)", cut_row[i], cut_col[i]);
      else if (cut_row[i] < rows[i] - 1) where = $sformatf("%0d cycles into the blanking after input row %0d", extra[i], cut_row[i]);
      else where = $sformatf("%0d cycles after the last input pixel", extra[i]);
      note($sformatf("rst_pix_n for its minimum time %s of a %0d-row frame", where, rows[i]));
      scene_base = 35200;
      frame = frames_accepted;
      push_frame(rows[i]);
      wait_input_at(frame, cut_row[i], cut_col[i]);
      wait_pix_cycles(extra[i]);
      pix_reset_at(phase[i]);
      scene_base = (i % 2 == 0) ? 33000 : 37500;
      push_after_release(i < 6 ? 4 : 6, delay[i]);
      wait_pix_running();
      expect_status(4'hF, 4'h0, "STATUS after the pixel reset");
      check_reset_values("after the reset");
      wait_output_idle();
      check_pixel_status($sformatf("first frame after the reset %s", where));
    end
    scene_base = 35200;
  endtask

  // Pixel reset after frames have changed the shadows, the gains, PIX_ERRORS, FRAME_COUNT and PIX_FLAGS
  task automatic run_reset_state();
    alr_config_t cfg_a;
    alr_config_t cfg_b;
    alr_config_t cfg_c;
    int sent_before;
    int frame;

    cfg_a = make_config(12'hD00, 16'h1180, 25000, 45000, 1'b1);
    cfg_b = make_config(12'hA00, 16'h0E00, 20000, 30000, 1'b0);
    cfg_c = make_config(12'hC80, 16'h1240, 29000, 36000, 1'b1);
    plan_table();
    clip_row = 7;
    clip_col = 1301;
    ratio_plan[clip_row % 2][clip_col] = 16'hFFFF;
    load_table();
    configure(cfg_a);
    spd_mismatch = '{-30, -25, -35, -20};

    note("a frame that moves the gains and clips one SPD sample, then stray pixels");
    push_frame(8);
    for (int i = 0; i < 5; i++) stim_q.push_back('{1'b1, 1'b0, i == 2, i == 3, 1'b0, 24'($urandom)});
    push_idle(20);
    wait_output_idle();
    clip_row = -1;
    foreach (loop_acc[i])
      if (loop_acc[i] >> 8 < 16400) bench_error($sformatf("gain %0d stayed at 0x%04h", i, loop_acc[i] >> 8));
    if (!spd_clip) bench_error("no SPD sample was clipped");
    if (inp.errors != 9'h001) bench_error("the stray pixels did not give STRAY_PIXEL alone");
    check_pixel_status("after the first frame");

    note("a frame that loads new shadows, with rst_reg_n in its middle");
    configure(cfg_b);
    frame = frames_accepted;
    push_frame(8);
    wait_input_at(frame, 3, 700);
    reg_reset_pulse();
    check_config_registers("register domain after rst_reg_n in video");
    expect_status(4'hF, 4'h0, "STATUS after rst_reg_n in video");
    wait_output_idle();
    check_pixel_status("pixel domain after rst_reg_n alone");

    note("rst_pix_n in the middle of a frame that uses the loaded shadows, the next frame on the tenth edge");
    sent_before = frames_total;
    frame = frames_accepted;
    push_frame(8);
    wait_input_at(frame, 4, 777);
    pix_reset_at(0.4);
    push_after_release(6, 0);
    wait_pix_running();
    expect_status(4'hF, 4'h0, "STATUS after the pixel reset without a snapshot");
    check_reset_values("after rst_pix_n");
    wait_output_idle();
    if (frames_total != sent_before + 1) bench_error("the frame after the reset was not sent");
    check_pixel_status("after the frame from the reset shadows and gains");

    note("rst_pix_n in mid-frame with a snapshot and later writes: the snapshot is copied again, the gains restart from 1.0");
    configure(cfg_a);
    write_config(cfg_c);
    frame = frames_accepted;
    push_frame(8);
    wait_input_at(frame, 6, 1200);
    pix_reset_at(0.85);
    wait_pix_running();
    check_reset_values("after rst_pix_n with a snapshot");
    wait_copy_done();
    expect_status(4'hF, 4'h0, "STATUS after the repeated copy");
    push_frame(6);
    wait_output_idle();
    check_pixel_status("after the frame with the repeated copy");
  endtask

  // Set STATUS.PIX_ACCESS_FAILED by a table read in a pixel reset
  task automatic refuse_in_pixel_reset();
    logic [31:0] data;
    rst_pix_n = 1'b0;
    wait_reg_cycles(4);
    reg_read(table_addr(0, 9), data);
    if (!failed && data != '0) fail($sformatf("a table read in the pixel reset returned 0x%08h", data));
    release_pix_reset();
    wait_pix_running();
    expect_status(4'b0010, 4'b0010, "PIX_ACCESS_FAILED after the pixel reset");
    if (copy_pending) wait_copy_done();
    else expect_status(4'b0100, 4'b0000, "COPY_PENDING after a pixel reset without a snapshot");
  endtask

  // Register resets in the middle of traffic
  task automatic run_reset_register();
    alr_config_t cfg_a;
    alr_config_t cfg_b;
    logic [31:0] data;
    int latency;
    bit acked;
    bit done;
    int frame;
    logic [11:0] target[4];

    cfg_a = make_config(12'hE40, 16'h10C0, 28500, 41500, 1'b1);
    cfg_b = make_config(12'hB00, 16'h1300, 22000, 47000, 1'b0);
    plan_table();
    load_table();
    configure(cfg_a);
    spd_mismatch = '{20, -30, 25, -10};
    push_frame(6);
    wait_output_idle();

    target[0] = ADDR_KNEE;
    target[1] = table_addr(1, 321);
    target[2] = ADDR_FRAME_COUNT;
    target[3] = ADDR_GAIN0 + 12'd2;
    for (int i = 0; i < 4 && !failed; i++) begin
      note($sformatf("rst_reg_n in video with a read of 0x%03h in flight, PIX_ACCESS_FAILED set and writes not committed",
                     target[i]));
      refuse_in_pixel_reset();
      write_config(cfg_b);
      frame = frames_accepted;
      push_frame(6);
      wait_input_at(frame, 2 + i, 300 + 400 * i);
      done = 1'b0;
      fork
        begin
          reg_xfer(1'b0, target[i], $urandom, data, latency, acked);
          done = 1'b1;
        end
      join_none
      wait_reg_cycles(1 + i % 3);
      #(REG_DRIVE_NS + 3.0 + 9.0 * i);
      reg_reset_pulse();
      while (!done && !failed) @(posedge clk_reg);
      if (!failed && acked) fail("a read in flight when rst_reg_n fell was acknowledged");
      check_config_registers("register domain after rst_reg_n");
      expect_status(4'hF, 4'h0, "STATUS after rst_reg_n");
      for (int a = 9; a < 12; a++) reg_check(12'(a), 32'h0, "unnamed register after rst_reg_n");
      wait_output_idle();
      check_pixel_status("pixel domain after rst_reg_n alone");
      if (i % 2 == 1) begin
        note("no snapshot exists after the register reset, so no copy follows a pixel reset");
        refuse_in_pixel_reset();
        push_frame(4);
        wait_output_idle();
        check_pixel_status("frame with the reset shadows");
        configure(cfg_a);
      end
    end
  endtask

  task automatic finish_run();
    wait_output_idle();
    if (failed) return;
    note($sformatf("%0d frames, %0d output pixels and %0d idle output cycles checked, %0d register transfers",
                   frames_total, pixels_checked, idle_checked, transfers));
    $display("BENCH PASS");
    $finish;
  endtask

  // Pixel stream: output check, then input drive
  initial begin
    forever begin
      @(negedge clk_pix);
      pix_cycle++;
      check_output();
      drive_input();
    end
  end

  // Register port monitor
  initial begin
    forever begin
      @(negedge clk_reg);
      if (bench_live && !failed) begin
        if (reg_ack && !reg_req) fail("reg_ack without a request");
        else if (reg_ack && ack_prev) fail("reg_ack high in two consecutive cycles");
        else if (reg_ack && (!rst_reg_n || reg_release_count < 3))
          fail($sformatf("reg_ack during the register reset or %0d cycles after it", reg_release_count));
      end
      ack_prev = reg_ack;
    end
  end

  // Reset events
  initial begin
    forever begin
      @(negedge rst_pix_n);
      if (bench_live) pixel_reset_event();
    end
  end

  initial begin
    forever begin
      @(negedge rst_reg_n);
      if (bench_live) register_reset_event();
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish within %0.0f us", WATCHDOG_NS / 1000.0));
  end

  // Run the tests of a comma-separated list
  initial begin
    string remaining;
    string part;
    inp = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) pix_period_ns = 9.0909;
    pix_reset_min_ns = ((3.0 * REG_PERIOD_NS > 8.0 * pix_period_ns) ? 3.0 * REG_PERIOD_NS : 8.0 * pix_period_ns) + 0.01;
    reg_reset_min_ns = 4.0 * REG_PERIOD_NS + 0.01;
    void'($urandom(seed));
    foreach (table_known[p, k]) table_known[p][k] = 1'b0;
    $display("[%0t] %s: seed %0d, clk_pix period %0.4f ns, clk_reg period %0.3f ns", $time, test_name, seed,
             pix_period_ns, REG_PERIOD_NS);
    power_up();

    remaining = test_name;
    while (remaining.len() > 0 && !failed) begin
      part = remaining;
      remaining = "";
      for (int i = 0; i < part.len(); i++)
        if (part[i] == ",") begin
          remaining = part.substr(i + 1, part.len() - 1);
          part = part.substr(0, i - 1);
          break;
        end
      case (part)
        "idle": run_idle();
        "reset_pixel": run_reset_pixel();
        "reset_state": run_reset_state();
        "reset_register": run_reset_register();
        default: fail({"unknown test ", part});
      endcase
    end
    if (!failed) finish_run();
  end

endmodule
