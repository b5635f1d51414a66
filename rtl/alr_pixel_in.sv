// Pixel input stage

module alr_pixel_in (
  input  logic        clk,
  input  logic        srst,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eof,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  input  logic [23:0] pix_in_data,
  output logic        out_valid,
  output logic [10:0] out_column,
  output logic [6:0]  out_line,
  output logic [23:0] out_data,
  output logic        frame_start,
  output logic [8:0]  error_set
);

  localparam logic [10:0] LAST_COLUMN  = 11'd1919;
  localparam logic [10:0] FLUSH_END    = 11'd1923;
  localparam logic [10:0] LAST_ROW     = 11'd1279;
  localparam logic [11:0] VBLANK_END   = 12'd3900;
  localparam logic [11:0] EARLY_VCOUNT = 12'd6;

  localparam int STRAY_PIXEL      = 0;
  localparam int GAP              = 1;
  localparam int MARKER_MISPLACED = 2;
  localparam int EOL_MISSING      = 3;
  localparam int HBLANK_SHORT     = 4;
  localparam int SOF_EARLY        = 5;
  localparam int VBLANK_SHORT     = 6;
  localparam int EOF_MISSING      = 7;
  localparam int FRAME_SIZE       = 8;

  typedef enum logic [2:0] {
    IDLE,
    LINE,
    HFLUSH,
    HBLANK,
    VFLUSH,
    DRAIN
  } state_t;

  // Hold off the input for four cycles after the reset
  // With the two synchronizers this ignores every pixel up to the eighth cycle after rst_pix_n rises.
  logic [2:0] startup;
  logic       ready;

  assign ready = startup[2];

  always_ff @(posedge clk) begin
    if (srst) begin
      startup <= 3'd0;
    end else if (!ready) begin
      startup <= startup + 3'd1;
    end
  end

  // Register the input stream
  logic        in_valid;
  logic        in_sof;
  logic        in_sol;
  logic        in_eol;
  logic        in_eof;
  logic [23:0] in_data;

  always_ff @(posedge clk) begin
    if (srst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pix_in_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    in_sof  <= pix_in_sof;
    in_sol  <= pix_in_sol;
    in_eol  <= pix_in_eol;
    in_eof  <= pix_in_eof;
    in_data <= pix_in_data;
  end

  logic sof;
  logic sol;
  logic eol;
  logic eof;

  assign sof = in_valid && in_sof;
  assign sol = in_valid && in_sol;
  assign eol = in_valid && in_eol;
  assign eof = in_valid && in_eof;

  // Follow the lines and frames of the stream
  // column and row hold the position of the current cycle inside a line or a flush; flush counts the flush
  // rows, and vcount the cycles since the end of the frame.
  state_t      state;
  state_t      state_next;
  logic [10:0] column;
  logic [10:0] column_next;
  logic [10:0] row;
  logic [10:0] row_next;
  logic [1:0]  flush;
  logic [1:0]  flush_next;
  logic [11:0] vcount;
  logic [11:0] vcount_next;
  logic        emit;
  logic [10:0] emit_column;
  logic [10:0] emit_row;
  logic [1:0]  emit_flush;
  logic [8:0]  errors;
  logic        frame_size_bad;

  assign frame_size_bad = !row[0] || (row < 11'd3);

  always_comb begin
    state_next  = state;
    column_next = column;
    row_next    = row;
    flush_next  = flush;
    vcount_next = vcount;
    emit        = 1'b0;
    emit_column = column;
    emit_row    = row;
    emit_flush  = 2'd0;
    errors      = 9'd0;
    frame_start = 1'b0;

    case (state)
      IDLE: begin
        if (sof) begin
          frame_start = 1'b1;
          emit        = 1'b1;
          emit_column = 11'd0;
          emit_row    = 11'd0;
          column_next = 11'd1;
          row_next    = 11'd0;
          flush_next  = 2'd0;
          state_next  = LINE;
          errors[MARKER_MISPLACED] = eol || eof;
        end else begin
          errors[STRAY_PIXEL] = in_valid;
        end
      end

      LINE: begin
        emit        = 1'b1;
        column_next = column + 11'd1;
        errors[GAP] = !in_valid;
        errors[MARKER_MISPLACED] = sof || sol || ((eol || eof) && (column != LAST_COLUMN));
        if (column == LAST_COLUMN) begin
          errors[EOL_MISSING] = !eol;
          if (eof || (row == LAST_ROW)) begin
            errors[EOF_MISSING] = !eof;
            errors[FRAME_SIZE]  = frame_size_bad;
            vcount_next = 12'd1;
            state_next  = VFLUSH;
          end else begin
            state_next = HFLUSH;
          end
        end
      end

      HFLUSH: begin
        emit        = 1'b1;
        column_next = column + 11'd1;
        errors[HBLANK_SHORT] = sof || sol;
        errors[STRAY_PIXEL]  = in_valid && !(sof || sol);
        if (column == FLUSH_END) begin
          state_next = HBLANK;
        end
      end

      HBLANK: begin
        if (sof) begin
          // End the frame after its last complete line and start the flush rows at once
          emit        = 1'b1;
          emit_column = 11'd0;
          emit_row    = row + 11'd1;
          emit_flush  = 2'd1;
          column_next = 11'd1;
          row_next    = row + 11'd1;
          flush_next  = 2'd1;
          vcount_next = EARLY_VCOUNT;
          state_next  = VFLUSH;
          errors[SOF_EARLY]  = 1'b1;
          errors[FRAME_SIZE] = frame_size_bad;
        end else if (sol) begin
          emit        = 1'b1;
          emit_column = 11'd0;
          emit_row    = row + 11'd1;
          column_next = 11'd1;
          row_next    = row + 11'd1;
          state_next  = LINE;
          errors[MARKER_MISPLACED] = eol || eof;
        end else begin
          errors[STRAY_PIXEL] = in_valid;
        end
      end

      VFLUSH: begin
        // The last line's own flush columns still count as horizontal blanking
        emit        = 1'b1;
        emit_flush  = flush;
        column_next = column + 11'd1;
        vcount_next = vcount + 12'd1;
        if (column == FLUSH_END) begin
          column_next = 11'd0;
          row_next    = row + 11'd1;
          flush_next  = flush + 2'd1;
          if (flush == 2'd2) begin
            state_next = DRAIN;
          end
        end
        errors[VBLANK_SHORT] = sof;
        errors[HBLANK_SHORT] = (sof || sol) && (flush == 2'd0);
        errors[STRAY_PIXEL]  = in_valid && !sof;
      end

      // Wait out the vertical blanking (DRAIN and the unused codes)
      default: begin
        vcount_next = vcount + 12'd1;
        if (vcount == VBLANK_END) begin
          state_next = IDLE;
        end
        errors[VBLANK_SHORT] = sof;
        errors[STRAY_PIXEL]  = in_valid && !sof;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      state  <= IDLE;
      column <= 11'd0;
      row    <= 11'd0;
      flush  <= 2'd0;
      vcount <= 12'd0;
    end else begin
      state  <= state_next;
      column <= column_next;
      row    <= row_next;
      flush  <= flush_next;
      vcount <= vcount_next;
    end
  end

  // Register the slot and the tags of its line
  // out_line holds {last row, first row, bottom rows, top rows, output row, R mod 4} for the centre row
  // r = R - 2 of the incoming row R.
  always_ff @(posedge clk) begin
    if (srst) begin
      out_valid <= 1'b0;
      error_set <= 9'd0;
    end else begin
      out_valid <= emit;
      error_set <= errors;
    end
  end

  always_ff @(posedge clk) begin
    out_column  <= emit_column;
    out_data    <= in_valid ? in_data : 24'd0;
    out_line[1:0] <= emit_row[1:0];
    out_line[2] <= emit_row >= 11'd2;
    out_line[3] <= emit_row < 11'd4;
    out_line[4] <= emit_flush != 2'd0;
    out_line[5] <= emit_row == 11'd2;
    out_line[6] <= emit_flush == 2'd2;
  end

endmodule
