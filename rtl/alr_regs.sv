// Registers and clock-domain crossing

module alr_regs #(parameter logic [31:0] BLOCK_ID = 32'h4148_0002) (
  // register domain
  input  logic        clk_reg,
  input  logic        reg_arst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // pixel domain
  input  logic        clk_pix,
  input  logic        pix_arst_n,
  input  logic        pix_srst,
  input  logic        pix_frame_start,
  output logic [11:0] cfg_knee,
  output logic [15:0] cfg_dcg_ratio,
  output logic [15:0] cfg_zone_start,
  output logic [15:0] cfg_zone_end,
  output logic [15:0] cfg_zone_slope,
  output logic        cfg_loop_enable,
  output logic        tab_req,
  output logic        tab_we,
  output logic [10:0] tab_addr,
  output logic [31:0] tab_wdata,
  input  logic        tab_done,
  input  logic [31:0] tab_rdata,
  input  logic [8:0]  pix_error_set,
  input  logic        pix_frame_sent,
  input  logic [63:0] pix_gains,
  input  logic        pix_clip_set,
  // test
  input  logic        scan_en
);

  // Reset values
  localparam logic        LOOP_ENABLE_INIT = 1'b1;
  localparam logic [11:0] KNEE_INIT        = 12'hF00;
  localparam logic [15:0] DCG_RATIO_INIT   = 16'h1000;
  localparam logic [15:0] ZONE_START_INIT  = 16'h7530;
  localparam logic [15:0] ZONE_END_INIT    = 16'h9C40;
  localparam logic [15:0] ZONE_SLOPE_INIT  = 16'h068E;

  // The timer is 1 in the first cycle of a raised request and 0 in the first cycle of a host access that waits
  // for the acknowledge to fall, so either wait gives up in the same cycle of the host transfer.
  localparam logic [5:0]  TIMEOUT          = 6'd33;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h001;
  localparam logic [11:0] ADDR_COMMIT      = 12'h002;
  localparam logic [11:0] ADDR_STATUS      = 12'h003;
  localparam logic [11:0] ADDR_KNEE        = 12'h004;
  localparam logic [11:0] ADDR_DCG_RATIO   = 12'h005;
  localparam logic [11:0] ADDR_ZONE_START  = 12'h006;
  localparam logic [11:0] ADDR_ZONE_END    = 12'h007;
  localparam logic [11:0] ADDR_ZONE_SLOPE  = 12'h008;

  localparam logic [7:0]  PIX_ERRORS       = 8'h00;
  localparam logic [7:0]  FRAME_COUNT      = 8'h01;
  localparam logic [7:0]  PIX_FLAGS        = 8'h02;
  localparam logic [7:0]  GAIN0            = 8'h04;
  localparam logic [7:0]  GAIN1            = 8'h05;
  localparam logic [7:0]  GAIN2            = 8'h06;
  localparam logic [7:0]  GAIN3            = 8'h07;

  // Register domain

  // Synchronizer inputs and outputs
  logic        pix_ack;
  logic        pix_ready;
  logic        heartbeat;
  logic        ack_sync;
  logic        pix_ready_sync;
  logic        heartbeat_sync;

  logic        loop_enable;
  logic [11:0] knee;
  logic [15:0] dcg_ratio;
  logic [15:0] zone_start;
  logic [15:0] zone_end;
  logic [15:0] zone_slope;
  logic        access_failed;
  logic        copy_queued;
  logic        snapshot_valid;
  logic        draining;
  logic        drain_settled;
  logic        drain_beat;
  logic        heartbeat_seen;
  logic [5:0]  timer;

  // Crossing request and its held data
  logic        link_req;
  logic        xfer_copy;
  logic        xfer_table;
  logic        xfer_write;
  logic [10:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_loop_enable;
  logic [11:0] xfer_knee;
  logic [15:0] xfer_dcg_ratio;
  logic [15:0] xfer_zone_start;
  logic [15:0] xfer_zone_end;
  logic [15:0] xfer_zone_slope;

  // Snapshot taken at COMMIT
  logic        snap_loop_enable;
  logic [11:0] snap_knee;
  logic [15:0] snap_dcg_ratio;
  logic [15:0] snap_zone_start;
  logic [15:0] snap_zone_end;
  logic [15:0] snap_zone_slope;

  // Data returned by the pixel side
  logic [31:0] pix_rdata;

  // Synchronize the pixel-side state
  // These synchronizers have no reset, so they show the true pixel-side state in the first cycle after a
  // register reset and a request is never raised while an old acknowledge is still high.
  alr_sync u_ack_sync (
    .clk    (clk_reg),
    .arst_n (1'b1),
    .d      (pix_ack),
    .q      (ack_sync)
  );

  alr_sync u_pix_reset_sync (
    .clk    (clk_reg),
    .arst_n (1'b1),
    .d      (pix_ready),
    .q      (pix_ready_sync)
  );

  alr_sync u_heartbeat_sync (
    .clk    (clk_reg),
    .arst_n (1'b1),
    .d      (heartbeat),
    .q      (heartbeat_sync)
  );

  // Decode the host transfer
  logic host_open;
  logic host_pixel;
  logic commit_write;

  assign host_open    = reg_req && !reg_ack;
  assign host_pixel   = reg_addr[11] || (reg_addr[11:8] == 4'h1);
  assign commit_write = reg_we && (reg_addr == ADDR_COMMIT);

  // Track the crossing
  logic link_copy;
  logic link_host;
  logic copy_pending;
  logic link_free;
  logic link_open;
  logic expired;
  logic raise_copy;
  logic raise_host;
  logic raise;
  logic drop;

  assign link_copy    = link_req && xfer_copy;
  assign link_host    = link_req && !xfer_copy;
  assign copy_pending = copy_queued || link_copy;
  assign link_open    = pix_ready_sync && !draining;
  assign link_free    = !link_req && link_open && !ack_sync;
  assign expired      = (timer == TIMEOUT);
  assign raise_copy   = link_free && copy_queued;
  assign raise_host   = link_free && !copy_queued && host_open && host_pixel;
  assign raise        = raise_copy || raise_host;
  assign drop         = link_req && (ack_sync || !pix_ready_sync || expired);

  // Complete the host transfer
  logic local_done;
  logic pixel_done;
  logic pixel_refused;
  logic pixel_timeout;
  logic stuck_timeout;
  logic pixel_failed;
  logic commit_done;

  assign local_done    = host_open && !host_pixel;
  assign pixel_done    = link_host && ack_sync && pix_ready_sync;
  assign pixel_refused = host_open && host_pixel && !link_host && !link_open;
  assign pixel_timeout = link_host && pix_ready_sync && !ack_sync && expired;
  assign stuck_timeout = host_open && host_pixel && !link_req && link_open && ack_sync && expired;
  assign pixel_failed  = pixel_refused || (link_host && !pix_ready_sync) || pixel_timeout || stuck_timeout;
  assign commit_done   = local_done && commit_write;

  // Time out a copy
  logic copy_timeout;
  logic enter_drain;

  assign copy_timeout = link_copy && pix_ready_sync && !ack_sync && expired;
  assign enter_drain  = pixel_timeout || stuck_timeout || copy_timeout;

  // Select the read data
  logic [31:0] local_rdata;

  always_comb begin
    case (reg_addr)
      ADDR_ID:         local_rdata = BLOCK_ID;
      ADDR_CONTROL:    local_rdata = {31'd0, loop_enable};
      ADDR_STATUS:     local_rdata = {28'd0, draining, copy_pending, access_failed, !pix_ready_sync};
      ADDR_KNEE:       local_rdata = {20'd0, knee};
      ADDR_DCG_RATIO:  local_rdata = {16'd0, dcg_ratio};
      ADDR_ZONE_START: local_rdata = {16'd0, zone_start};
      ADDR_ZONE_END:   local_rdata = {16'd0, zone_end};
      ADDR_ZONE_SLOPE: local_rdata = {16'd0, zone_slope};
      default:         local_rdata = 32'd0;
    endcase
  end

  // Acknowledge the host
  always_ff @(posedge clk_reg or negedge reg_arst_n) begin
    if (!reg_arst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= local_done || pixel_done || pixel_failed;
      if (local_done) begin
        reg_rdata <= local_rdata;
      end else if (pixel_done) begin
        reg_rdata <= pix_rdata;
      end else begin
        reg_rdata <= 32'd0;
      end
    end
  end

  // Write the configuration registers
  logic local_write;
  logic config_clk;

  assign local_write = local_done && reg_we;

  // Clock the registers during the reset too, because a simulator applies an asynchronous reset only at an edge
  // of it or of the clock.
  alr_clock_gate u_clock_gate_config (
    .clk         (clk_reg),
    .enable      (local_write || !reg_arst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge reg_arst_n) begin
    if (!reg_arst_n) begin
      loop_enable <= LOOP_ENABLE_INIT;
      knee        <= KNEE_INIT;
      dcg_ratio   <= DCG_RATIO_INIT;
      zone_start  <= ZONE_START_INIT;
      zone_end    <= ZONE_END_INIT;
      zone_slope  <= ZONE_SLOPE_INIT;
    end else begin
      case (reg_addr)
        ADDR_CONTROL:    loop_enable <= reg_wdata[0];
        ADDR_KNEE:       knee        <= reg_wdata[11:0];
        ADDR_DCG_RATIO:  dcg_ratio   <= reg_wdata[15:0];
        ADDR_ZONE_START: zone_start  <= reg_wdata[15:0];
        ADDR_ZONE_END:   zone_end    <= reg_wdata[15:0];
        ADDR_ZONE_SLOPE: zone_slope  <= reg_wdata[15:0];
        default:         ;
      endcase
    end
  end

  // Set and clear the access failure
  always_ff @(posedge clk_reg or negedge reg_arst_n) begin
    if (!reg_arst_n) begin
      access_failed <= 1'b0;
    end else if (pixel_failed) begin
      access_failed <= 1'b1;
    end else if (local_write && (reg_addr == ADDR_STATUS) && reg_wdata[1]) begin
      access_failed <= 1'b0;
    end
  end

  // Take the snapshot
  logic snapshot_clk;

  alr_clock_gate u_clock_gate_snapshot (
    .clk         (clk_reg),
    .enable      (commit_done),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_loop_enable <= loop_enable;
    snap_knee        <= knee;
    snap_dcg_ratio   <= dcg_ratio;
    snap_zone_start  <= zone_start;
    snap_zone_end    <= zone_end;
    snap_zone_slope  <= zone_slope;
  end

  // Queue a copy until its request is raised
  // A pixel reset empties the staging register, so the copy is queued again for as long as the reset is seen. A
  // COMMIT in the cycle of the raise keeps the queue set, because the raise still takes the older snapshot.
  always_ff @(posedge clk_reg or negedge reg_arst_n) begin
    if (!reg_arst_n) begin
      snapshot_valid <= 1'b0;
      copy_queued    <= 1'b0;
    end else begin
      if (commit_done) begin
        snapshot_valid <= 1'b1;
      end
      if (commit_done || copy_timeout || (snapshot_valid && !pix_ready_sync)) begin
        copy_queued <= 1'b1;
      end else if (raise_copy) begin
        copy_queued <= 1'b0;
      end
    end
  end

  // Raise and withdraw the request
  always_ff @(posedge clk_reg or negedge reg_arst_n) begin
    if (!reg_arst_n) begin
      link_req <= 1'b0;
    end else if (raise) begin
      link_req <= 1'b1;
    end else if (drop) begin
      link_req <= 1'b0;
    end
  end

  // Load the request data
  // Every crossing data register changes only as its request is raised, never while draining, because the pixel
  // side can still accept a request from before a time-out and take these registers when its clock restarts.
  logic xfer_host_clk;
  logic xfer_copy_clk;

  always_ff @(posedge clk_reg) begin
    if (raise) begin
      xfer_copy  <= raise_copy;
      xfer_table <= raise_host && reg_addr[11];
    end
  end

  alr_clock_gate u_clock_gate_xfer_host (
    .clk         (clk_reg),
    .enable      (raise_host),
    .test_enable (scan_en),
    .gated_clk   (xfer_host_clk)
  );

  always_ff @(posedge xfer_host_clk) begin
    xfer_write <= reg_we;
    xfer_addr  <= reg_addr[10:0];
    xfer_wdata <= reg_wdata;
  end

  alr_clock_gate u_clock_gate_xfer_copy (
    .clk         (clk_reg),
    .enable      (raise_copy),
    .test_enable (scan_en),
    .gated_clk   (xfer_copy_clk)
  );

  always_ff @(posedge xfer_copy_clk) begin
    xfer_loop_enable <= snap_loop_enable;
    xfer_knee        <= snap_knee;
    xfer_dcg_ratio   <= snap_dcg_ratio;
    xfer_zone_start  <= snap_zone_start;
    xfer_zone_end    <= snap_zone_end;
    xfer_zone_slope  <= snap_zone_slope;
  end

  // Count the wait
  always_ff @(posedge clk_reg or negedge reg_arst_n) begin
    if (!reg_arst_n) begin
      timer <= 6'd0;
    end else if (raise) begin
      timer <= 6'd1;
    end else if (drop) begin
      timer <= 6'd0;
    end else if (link_req || (host_open && host_pixel)) begin
      timer <= timer + 6'd1;
    end else begin
      timer <= 6'd0;
    end
  end

  // Drain after a time-out
  // The heartbeat must change twice with the acknowledge low before a new request is sent, and a change in the
  // first draining cycle is not counted because its toggle may precede the withdrawal.
  logic heartbeat_change;

  assign heartbeat_change = heartbeat_sync ^ heartbeat_seen;

  always_ff @(posedge clk_reg or negedge reg_arst_n) begin
    if (!reg_arst_n) begin
      draining       <= 1'b0;
      drain_settled  <= 1'b0;
      drain_beat     <= 1'b0;
      heartbeat_seen <= 1'b0;
    end else begin
      heartbeat_seen <= heartbeat_sync;
      drain_settled  <= draining;
      if (enter_drain) begin
        draining   <= 1'b1;
        drain_beat <= 1'b0;
      end else if (draining) begin
        if (!pix_ready_sync) begin
          draining <= 1'b0;
        end else if (ack_sync) begin
          drain_beat <= 1'b0;
        end else if (drain_settled && heartbeat_change) begin
          draining   <= !drain_beat;
          drain_beat <= 1'b1;
        end
      end
    end
  end

  // Pixel domain

  logic        req_sync;
  logic        req_seen;
  logic [4:0]  beat_count;

  logic        serve_start;
  logic        serve_copy;
  logic        serve_table;
  logic        table_wait;

  logic [8:0]  pix_errors;
  logic [15:0] frame_count;
  logic        spd_clipped;

  logic        staging_valid;
  logic        stage_loop_enable;
  logic [11:0] stage_knee;
  logic [15:0] stage_dcg_ratio;
  logic [15:0] stage_zone_start;
  logic [15:0] stage_zone_end;
  logic [15:0] stage_zone_slope;

  // Synchronize the request
  alr_sync u_req_sync (
    .clk    (clk_pix),
    .arst_n (pix_arst_n),
    .d      (link_req),
    .q      (req_sync)
  );

  // Send the reset state
  always_ff @(posedge clk_pix or negedge pix_arst_n) begin
    if (!pix_arst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= !pix_srst;
    end
  end

  // Toggle the heartbeat every 16 cycles
  always_ff @(posedge clk_pix) begin
    if (pix_srst) begin
      beat_count <= 5'd0;
    end else begin
      beat_count <= beat_count + 5'd1;
    end
  end

  assign heartbeat = beat_count[4];

  // Accept a request
  // req_seen stays high only while the request has been held since its acceptance, so an access whose request
  // was withdrawn never acknowledges, and a request raised again during the access is accepted after it.
  logic pix_idle;
  logic accept;
  logic serve;
  logic serve_status;
  logic pix_done;

  assign pix_idle     = !serve_start && !table_wait;
  assign accept       = pix_idle && req_sync && !req_seen;
  assign serve        = serve_start && req_sync;
  assign serve_status = serve && !serve_copy && !serve_table;
  assign pix_done     = (serve && !serve_table) || (table_wait && tab_done && req_seen);

  always_ff @(posedge clk_pix) begin
    if (pix_srst) begin
      req_seen    <= 1'b0;
      serve_start <= 1'b0;
      serve_copy  <= 1'b0;
      serve_table <= 1'b0;
    end else begin
      req_seen    <= req_sync && (pix_idle || req_seen);
      serve_start <= accept;
      if (accept) begin
        serve_copy  <= xfer_copy;
        serve_table <= xfer_table;
      end
    end
  end

  // Hold the access command for the table
  logic command_clk;

  alr_clock_gate u_clock_gate_command (
    .clk         (clk_pix),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    tab_we    <= xfer_write;
    tab_addr  <= xfer_addr;
    tab_wdata <= xfer_wdata;
  end

  // Issue the table access
  always_ff @(posedge clk_pix) begin
    if (pix_srst) begin
      tab_req    <= 1'b0;
      table_wait <= 1'b0;
    end else begin
      tab_req <= serve && serve_table;
      if (serve && serve_table) begin
        table_wait <= 1'b1;
      end else if (tab_done) begin
        table_wait <= 1'b0;
      end
    end
  end

  // Acknowledge while the request stays high
  always_ff @(posedge clk_pix or negedge pix_arst_n) begin
    if (!pix_arst_n) begin
      pix_ack <= 1'b0;
    end else begin
      pix_ack <= req_sync && (pix_ack || pix_done);
    end
  end

  // Read the pixel status
  // A status access keeps its address and write data in the table command registers.
  logic [31:0] status_rdata;

  always_comb begin
    case (tab_addr[7:0])
      PIX_ERRORS:  status_rdata = {23'd0, pix_errors};
      FRAME_COUNT: status_rdata = {16'd0, frame_count};
      PIX_FLAGS:   status_rdata = {31'd0, spd_clipped};
      GAIN0:       status_rdata = {16'd0, pix_gains[15:0]};
      GAIN1:       status_rdata = {16'd0, pix_gains[31:16]};
      GAIN2:       status_rdata = {16'd0, pix_gains[47:32]};
      GAIN3:       status_rdata = {16'd0, pix_gains[63:48]};
      default:     status_rdata = 32'd0;
    endcase
  end

  // Return the read data
  logic table_read;
  logic rdata_clk;

  assign table_read = table_wait && tab_done;

  alr_clock_gate u_clock_gate_rdata (
    .clk         (clk_pix),
    .enable      (serve_status || table_read),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    pix_rdata <= serve_status ? status_rdata : tab_rdata;
  end

  // Collect the errors and count the frames
  logic [8:0] errors_cleared;

  assign errors_cleared = (serve_status && tab_we && (tab_addr[7:0] == PIX_ERRORS)) ? tab_wdata[8:0] : 9'd0;

  always_ff @(posedge clk_pix) begin
    if (pix_srst) begin
      pix_errors <= 9'd0;
    end else begin
      pix_errors <= (pix_errors & ~errors_cleared) | pix_error_set;
    end
  end

  // Count the frames
  logic count_clk;

  alr_clock_gate u_clock_gate_count (
    .clk         (clk_pix),
    .enable      (pix_srst || pix_frame_sent),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (pix_srst) begin
      frame_count <= 16'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Hold the SPD clip flag until the host clears it
  // A clipped pixel in the cycle of the clear sets the flag again.
  logic clip_cleared;

  assign clip_cleared = serve_status && tab_we && (tab_addr[7:0] == PIX_FLAGS) && tab_wdata[0];

  always_ff @(posedge clk_pix or negedge pix_arst_n) begin
    if (!pix_arst_n) begin
      spd_clipped <= 1'b0;
    end else begin
      spd_clipped <= (spd_clipped && !clip_cleared) || pix_clip_set;
    end
  end

  // Copy the configuration into staging
  logic staging_clk;

  alr_clock_gate u_clock_gate_staging (
    .clk         (clk_pix),
    .enable      (serve && serve_copy),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    stage_loop_enable <= xfer_loop_enable;
    stage_knee        <= xfer_knee;
    stage_dcg_ratio   <= xfer_dcg_ratio;
    stage_zone_start  <= xfer_zone_start;
    stage_zone_end    <= xfer_zone_end;
    stage_zone_slope  <= xfer_zone_slope;
  end

  always_ff @(posedge clk_pix) begin
    if (pix_srst) begin
      staging_valid <= 1'b0;
    end else if (serve && serve_copy) begin
      staging_valid <= 1'b1;
    end
  end

  // Load the shadows at the start of a frame
  logic shadow_clk;

  alr_clock_gate u_clock_gate_shadow (
    .clk         (clk_pix),
    .enable      (pix_srst || (pix_frame_start && staging_valid)),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (pix_srst) begin
      cfg_loop_enable <= LOOP_ENABLE_INIT;
      cfg_knee        <= KNEE_INIT;
      cfg_dcg_ratio   <= DCG_RATIO_INIT;
      cfg_zone_start  <= ZONE_START_INIT;
      cfg_zone_end    <= ZONE_END_INIT;
      cfg_zone_slope  <= ZONE_SLOPE_INIT;
    end else begin
      cfg_loop_enable <= stage_loop_enable;
      cfg_knee        <= stage_knee;
      cfg_dcg_ratio   <= stage_dcg_ratio;
      cfg_zone_start  <= stage_zone_start;
      cfg_zone_end    <= stage_zone_end;
      cfg_zone_slope  <= stage_zone_slope;
    end
  end

endmodule
