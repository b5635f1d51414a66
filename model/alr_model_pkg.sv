// Alrescha-HDR reference model

package alr_model_pkg;

  parameter int N_DIR = 3;
  parameter int COLS = 1920;
  parameter int MAX_ROWS = 1280;
  parameter int HBLANK_MIN = 4;
  parameter int VBLANK_MIN = 3900;
  parameter int EARLY_FLUSH_CYCLES = 3896;
  parameter longint ACC_ONE = 4194304;
  parameter longint ACC_MAX = 16777215;
  parameter longint SCALED_MAX = 1048575;

  // Identity: block 0x4148, metal revision 0, version 2 (revision C's bench defines version 3)
`ifdef ALR_MODEL_ID_VALUE
  parameter logic [31:0] ID_VALUE = `ALR_MODEL_ID_VALUE;
`else
  parameter logic [31:0] ID_VALUE = 32'h4148_0002;
`endif

  // PIX_FLAGS bits
  parameter int FLAG_SPD_CLIP = 0;

  // PIX_ERRORS bits
  parameter int ERR_STRAY_PIXEL = 0;
  parameter int ERR_GAP = 1;
  parameter int ERR_MARKER_MISPLACED = 2;
  parameter int ERR_EOL_MISSING = 3;
  parameter int ERR_HBLANK_SHORT = 4;
  parameter int ERR_SOF_EARLY = 5;
  parameter int ERR_VBLANK_SHORT = 6;
  parameter int ERR_EOF_MISSING = 7;
  parameter int ERR_FRAME_SIZE = 8;

  typedef struct packed {
    logic [11:0] knee;
    logic [15:0] dcg_ratio;
    logic [15:0] zone_start;
    logic [15:0] zone_end;
    logic [15:0] zone_slope;
    logic        loop_enable;
  } alr_config_t;

  parameter alr_config_t RESET_CONFIG = '{
    knee: 12'hF00,
    dcg_ratio: 16'h1000,
    zone_start: 16'h7530,
    zone_end: 16'h9C40,
    zone_slope: 16'h068E,
    loop_enable: 1'b1
  };

  // Result of one pixel of the pixel function
  typedef struct {
    int dir;
    longint lpd;
    longint spd;
    longint gain;
    longint hdr;
    bit clip;
    longint score[6];
    longint fill[6];
  } alr_pixel_t;

  function automatic bit row_is_spd(int r);
    return ((r >> 1) & 1) == 1;
  endfunction

  function automatic int channel_of(int r, int c);
    return 2 * (r % 2) + (c % 2);
  endfunction

  function automatic longint abs_diff(longint x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic string config_text(alr_config_t cfg);
    return $sformatf("knee=%0d dcg=0x%04h zone=%0d..%0d slope=%0d loop=%0d", cfg.knee, cfg.dcg_ratio,
                     cfg.zone_start, cfg.zone_end, cfg.zone_slope, cfg.loop_enable);
  endfunction

  // DCG merge of one LPD sample
  function automatic longint dcg_merge(logic [23:0] raw, alr_config_t cfg);
    longint h;
    longint l;
    longint merged;
    h = longint'(raw[23:12]);
    l = longint'(raw[11:0]);
    if (h < longint'(cfg.knee)) return h;
    merged = (l * longint'(cfg.dcg_ratio)) >> 8;
    return (merged > 65535) ? 65535 : merged;
  endfunction

  // Linear value v(r, c) on the LPD scale
  function automatic longint normalized(int r, logic [23:0] raw, logic [15:0] ratio, alr_config_t cfg);
    if (!row_is_spd(r)) return dcg_merge(raw, cfg);
    return (longint'(raw[11:0]) * longint'(ratio)) >> 8;
  endfunction

  // Direction scores, fill values and the chosen direction of one window
  function automatic void direction_fill(input longint a[5], input longint b[5], input longint x[5],
                                         input longint y[5], input bit green, input bit row_even,
                                         input bit present_spd, input int n_dir, inout alr_pixel_t px);
    longint e[5];
    longint o[5];
    longint u[5];
    longint l[5];
    longint hsum;
    longint vsum;
    longint d1sum;
    longint d2sum;
    longint n;
    longint s;
    longint p4;
    bit u_is_e;

    for (int j = 0; j < 5; j++) begin
      e[j] = green ? x[j] : y[j];
      o[j] = green ? y[j] : x[j];
      u[j] = row_even ? x[j] : y[j];
      l[j] = row_even ? y[j] : x[j];
    end
    u_is_e = (row_even == green);

    hsum = abs_diff(x[0] - x[2]) + abs_diff(x[2] - x[4]) + abs_diff(x[1] - x[3])
         + abs_diff(y[0] - y[2]) + abs_diff(y[2] - y[4]) + abs_diff(y[1] - y[3]);
    vsum = abs_diff(2 * e[2] - o[1] - o[3]) + abs_diff(2 * o[1] - e[0] - e[2])
         + abs_diff(2 * o[3] - e[2] - e[4]);
    if (u_is_e) begin
      d1sum = abs_diff(u[0] - l[1]) + abs_diff(u[2] - l[3]);
      d2sum = abs_diff(u[2] - l[1]) + abs_diff(u[4] - l[3]);
    end else begin
      d1sum = abs_diff(u[1] - l[2]) + abs_diff(u[3] - l[4]);
      d2sum = abs_diff(u[1] - l[0]) + abs_diff(u[3] - l[2]);
    end
    n = a[0] + 2 * a[2] + a[4];
    s = b[0] + 2 * b[2] + b[4];
    p4 = 4 * x[2];

    px.score[0] = 2 * vsum;
    px.score[1] = 2 * hsum + abs_diff(p4 - n) + abs_diff(p4 - s);
    px.score[2] = 6 * d1sum;
    px.score[3] = 6 * d2sum;
    px.score[4] = 2 * hsum + 2 * abs_diff(p4 - n);
    px.score[5] = 2 * hsum + 2 * abs_diff(p4 - s);
    px.fill[0] = (a[2] + b[2] + 1) >> 1;
    px.fill[1] = (n + s + 4) >> 3;
    px.fill[2] = (a[0] + b[4] + 1) >> 1;
    px.fill[3] = (a[4] + b[0] + 1) >> 1;
    px.fill[4] = (n + 2) >> 2;
    px.fill[5] = (s + 2) >> 2;

    px.dir = 0;
    for (int i = 1; i < n_dir; i++)
      if (px.score[i] < px.score[px.dir]) px.dir = i;

    if (present_spd) begin
      px.lpd = px.fill[px.dir];
      px.spd = x[2];
    end else begin
      px.lpd = x[2];
      px.spd = px.fill[px.dir];
    end
  endfunction

  // Scaled SPD above full scale, whatever the weight
  function automatic bit spd_clipped(longint spd, longint gain);
    return ((spd * gain) >> 14) > SCALED_MAX;
  endfunction

  // Next PIX_FLAGS.SPD_CLIP: a set wins over a clear in the same cycle
  function automatic bit spd_clip_next(bit flag, bit set, bit clear);
    return (flag && !clear) || set;
  endfunction

  // Blend of LPD and scaled SPD
  function automatic longint blend(longint lpd, longint spd, longint gain, alr_config_t cfg);
    longint scaled;
    longint weight;
    scaled = (spd * gain) >> 14;
    if (scaled > SCALED_MAX) scaled = SCALED_MAX;
    if (lpd >= longint'(cfg.zone_end)) weight = 256;
    else if (lpd < longint'(cfg.zone_start)) weight = 0;
    else begin
      weight = ((lpd - longint'(cfg.zone_start)) * longint'(cfg.zone_slope)) >> 16;
      if (weight > 256) weight = 256;
    end
    return ((256 - weight) * lpd + weight * scaled + 128) >> 8;
  endfunction

  // One update of a mismatch accumulator
  function automatic longint loop_update(longint acc, longint lpd, longint spd, longint gain);
    longint product;
    longint total;
    product = ((spd > 65535) ? 65535 : spd) * gain;
    total = ((acc + lpd + 1024 - (acc >> 12)) <<< 14) - product;
    total = total >>> 14;
    if (total < 0) total = 0;
    if (total > ACC_MAX) total = ACC_MAX;
    return total;
  endfunction

  function automatic bit in_zone(longint lpd, alr_config_t cfg);
    return lpd >= longint'(cfg.zone_start) && lpd < longint'(cfg.zone_end);
  endfunction

  // Pixel function of one frame, fed in raster order
  class alr_frame_model;
    longint acc[4];
    alr_config_t cfg;
    logic [15:0] ratio[2][COLS];
    longint value[8][COLS];
    int height;
    int last_row;
    int last_col;
    int out_row;
    int out_col;
    int dir_count[6];
    alr_pixel_t last_pixel;

    function new();
      foreach (acc[i]) acc[i] = ACC_ONE;
      cfg = RESET_CONFIG;
      height = -1;
      last_row = -1;
      last_col = -1;
      out_row = 0;
      out_col = 0;
      foreach (dir_count[i]) dir_count[i] = 0;
    endfunction

    function alr_frame_model copy();
      alr_frame_model other;
      other = new();
      other.acc = acc;
      other.cfg = cfg;
      other.ratio = ratio;
      other.value = value;
      other.height = height;
      other.last_row = last_row;
      other.last_col = last_col;
      other.out_row = out_row;
      other.out_col = out_col;
      other.dir_count = dir_count;
      return other;
    endfunction

    function void set_ratio_word(int parity, int pair, logic [31:0] word);
      if (pair >= COLS / 2) return;
      ratio[parity][2 * pair] = word[15:0];
      ratio[parity][2 * pair + 1] = word[31:16];
    endfunction

    function void start_frame(alr_config_t frame_cfg);
      cfg = frame_cfg;
      height = -1;
      last_row = -1;
      last_col = -1;
      out_row = 0;
      out_col = 0;
    endfunction

    function void push_sample(int r, int c, logic [23:0] raw);
      value[r % 8][c] = normalized(r, raw, ratio[r % 2][c], cfg);
      last_row = r;
      last_col = c;
    endfunction

    function void end_frame(int rows);
      height = rows;
    endfunction

    function int row_at(int r, int i);
      if (r + i >= 0 && (height < 0 || r + i < height)) return r + i;
      return r - i;
    endfunction

    function int col_at(int c, int j);
      if (c + j >= 0 && c + j < COLS) return c + j;
      return c - j;
    endfunction

    // Tells whether the inputs of the next output pixel have arrived
    function bit next_ready();
      int need_col;
      if (height >= 0) return 1;
      need_col = (out_col + 2 > COLS - 1) ? COLS - 1 : out_col + 2;
      return (last_row > out_row + 2) || (last_row == out_row + 2 && last_col >= need_col);
    endfunction

    function alr_pixel_t evaluate(int r, int c, int n_dir);
      longint a[5];
      longint b[5];
      longint x[5];
      longint y[5];
      int above;
      int below;
      int partner;
      alr_pixel_t px;
      above = row_at(r, -2);
      below = row_at(r, 2);
      partner = r ^ 1;
      for (int j = -2; j <= 2; j++) begin
        a[j + 2] = value[above % 8][col_at(c, j)];
        b[j + 2] = value[below % 8][col_at(c, j)];
        x[j + 2] = value[r % 8][col_at(c, j)];
        y[j + 2] = value[partner % 8][col_at(c, j)];
      end
      direction_fill(a, b, x, y, ((r + c) % 2) == 1, (r % 2) == 0, row_is_spd(r), n_dir, px);
      px.gain = acc[channel_of(r, c)] >> 8;
      px.hdr = blend(px.lpd, px.spd, px.gain, cfg);
      px.clip = spd_clipped(px.spd, px.gain);
      return px;
    endfunction

    // Computes the next output pixel in raster order and updates the loop
    function longint next_pixel();
      alr_pixel_t px;
      int ch;
      px = evaluate(out_row, out_col, N_DIR);
      ch = channel_of(out_row, out_col);
      if (cfg.loop_enable && in_zone(px.lpd, cfg)) acc[ch] = loop_update(acc[ch], px.lpd, px.spd, px.gain);
      dir_count[px.dir]++;
      last_pixel = px;
      if (out_col == COLS - 1) begin
        out_col = 0;
        out_row++;
      end else out_col++;
      return px.hdr;
    endfunction
  endclass

  // Event of one input cycle after the protocol rules
  typedef struct {
    bit frame_start;
    bit sample;
    int row;
    int col;
    logic [23:0] data;
    bit frame_end;
    int height;
    int flush_delay;
    bit unspecified;
    bit undefined_case;
    string note;
  } alr_input_event_t;

  // Input stage: line and frame framing, protocol errors
  class alr_input_model;
    typedef enum {IDLE, LINE, HBLANK, FLUSH, EARLY_FLUSH} state_e;
    state_e state;
    int row;
    int col;
    int since;
    logic [8:0] errors;

    function new();
      reset();
    endfunction

    function void reset();
      state = IDLE;
      row = 0;
      col = 0;
      since = 0;
      errors = '0;
    endfunction

    function bit in_frame();
      return state == LINE || state == HBLANK;
    endfunction

    function void finish_frame(inout alr_input_event_t ev, input int rows, input int flush_delay);
      ev.frame_end = 1;
      ev.height = rows;
      ev.flush_delay = flush_delay;
      if (rows % 2 == 1 || rows < 4) begin
        errors[ERR_FRAME_SIZE] = 1;
        ev.unspecified = 1;
      end
    endfunction

    function void start_line(inout alr_input_event_t ev, input logic eol, input logic eof,
                             input logic [23:0] data);
      ev.sample = 1;
      ev.row = row;
      ev.col = 0;
      ev.data = data;
      if (eol || eof) errors[ERR_MARKER_MISPLACED] = 1;
      col = 1;
      state = LINE;
    endfunction

    function alr_input_event_t step(logic valid, logic sof, logic sol, logic eol, logic eof, logic [23:0] data);
      alr_input_event_t ev;
      ev.frame_start = 0;
      ev.sample = 0;
      ev.frame_end = 0;
      ev.unspecified = 0;
      ev.undefined_case = 0;
      ev.note = "";
      ev.row = 0;
      ev.col = 0;
      ev.data = '0;
      ev.height = 0;
      ev.flush_delay = 0;

      // leave the flush after the vertical blanking
      if (state == FLUSH || state == EARLY_FLUSH) begin
        since++;
        if (state == FLUSH && since > VBLANK_MIN) state = IDLE;
        if (state == EARLY_FLUSH && since >= EARLY_FLUSH_CYCLES) state = IDLE;
      end

      case (state)
        LINE: begin
          ev.sample = 1;
          ev.row = row;
          ev.col = col;
          if (!valid) begin
            errors[ERR_GAP] = 1;
            ev.data = '0;
          end else begin
            ev.data = data;
            if (sof || sol) errors[ERR_MARKER_MISPLACED] = 1;
            if (col < COLS - 1 && (eol || eof)) errors[ERR_MARKER_MISPLACED] = 1;
          end
          if (col == COLS - 1) begin
            if (!(valid && eol)) errors[ERR_EOL_MISSING] = 1;
            if (valid && eof && !eol) begin
              ev.undefined_case = 1;
              ev.note = "pix_in_eof without pix_in_eol on column 1919";
            end
            if (valid && eof) begin
              finish_frame(ev, row + 1, HBLANK_MIN + 1);
              state = FLUSH;
              since = 0;
            end else if (row == MAX_ROWS - 1) begin
              errors[ERR_EOF_MISSING] = 1;
              finish_frame(ev, MAX_ROWS, HBLANK_MIN + 1);
              state = FLUSH;
              since = 0;
            end else begin
              state = HBLANK;
              since = 0;
            end
          end else col++;
        end

        HBLANK: begin
          since++;
          if (valid) begin
            if (sof || sol) begin
              if (since <= HBLANK_MIN) errors[ERR_HBLANK_SHORT] = 1;
              else if (sof) begin
                errors[ERR_SOF_EARLY] = 1;
                finish_frame(ev, row + 1, 0);
                state = EARLY_FLUSH;
                since = 0;
              end else begin
                row++;
                start_line(ev, eol, eof, data);
              end
            end else errors[ERR_STRAY_PIXEL] = 1;
          end
        end

        FLUSH: begin
          if (valid) begin
            if (since <= HBLANK_MIN && (sof || sol)) errors[ERR_HBLANK_SHORT] = 1;
            if (sof) errors[ERR_VBLANK_SHORT] = 1;
            else errors[ERR_STRAY_PIXEL] = 1;
          end
        end

        EARLY_FLUSH: begin
          if (valid) begin
            if (sof) begin
              ev.undefined_case = 1;
              ev.note = "pix_in_sof within 3896 cycles of the one that ended a frame early";
            end else errors[ERR_STRAY_PIXEL] = 1;
          end
        end

        default: begin
          if (valid) begin
            if (sof) begin
              ev.frame_start = 1;
              row = 0;
              start_line(ev, eol, eof, data);
            end else errors[ERR_STRAY_PIXEL] = 1;
          end
        end
      endcase
      return ev;
    endfunction
  endclass

endpackage
