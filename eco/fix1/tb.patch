--- orig/tb/alrescha_tb.sv
+++ new/tb/alrescha_tb.sv
@@ -143,7 +143,6 @@
     localparam real REG_DRIVE_NS = 5.0;
     localparam int XFER_LIMIT = 100;
     localparam int OUTPUT_LAG = 22;
-    localparam logic [31:0] ID_VALUE = 32'h4148_0001;
 
     localparam logic [11:0] ADDR_ID = 12'h000;
     localparam logic [11:0] ADDR_CONTROL = 12'h001;
@@ -156,6 +155,7 @@
     localparam logic [11:0] ADDR_ZONE_SLOPE = 12'h008;
     localparam logic [11:0] ADDR_PIX_ERRORS = 12'h100;
     localparam logic [11:0] ADDR_FRAME_COUNT = 12'h101;
+    localparam logic [11:0] ADDR_PIX_FLAGS = 12'h102;
     localparam logic [11:0] ADDR_GAIN0 = 12'h104;
 
     localparam int STATUS_PIX_IN_RESET = 0;
@@ -272,6 +272,16 @@
     int pix_fall_at = -1;
     real ack_time_ns = 0.0;
 
+    // PIX_FLAGS.SPD_CLIP as the model sees it, and the clipped pixels of the last output frame
+    bit spd_clip = 1'b0;
+    bit spd_clip_known = 1'b1;
+    int frame_clips = 0;
+    int frame_clip_first[2] = '{-1, -1};
+    int frame_clip_last[2] = '{-1, -1};
+    int last_frame_clips = 0;
+    int last_clip_first[2] = '{-1, -1};
+    int last_clip_last[2] = '{-1, -1};
+
     // Reporting
     function void note(string text);
       if (!failed) $display("[%0t] %s: %s", $time, test_name, text);
@@ -300,6 +310,8 @@
       foreach (loop_acc[i]) loop_acc[i] = ACC_ONE;
       loop_known = 1'b1;
       frames_sent = 0;
+      spd_clip = 1'b0;
+      spd_clip_known = 1'b1;
       shadow = RESET_CONFIG;
       staging_valid = 1'b0;
       staging_alt_valid = 1'b0;
@@ -430,6 +442,10 @@
     function void begin_output_frame();
       if (!loop_known) out_frame.checked = 1'b0;
       foreach (out_frame.cand[i]) out_frame.cand[i].acc = loop_acc;
+      if (!out_frame.checked && !spd_clip) spd_clip_known = 1'b0;
+      frame_clips = 0;
+      frame_clip_first = '{-1, -1};
+      frame_clip_last = '{-1, -1};
     endfunction
 
     function void end_output_frame();
@@ -468,6 +484,9 @@
         loop_known = 1'b0;
         shadow = out_frame.cand_cfg[0];
       end
+      last_frame_clips = frame_clips;
+      last_clip_first = frame_clip_first;
+      last_clip_last = frame_clip_last;
       frames_sent++;
       frames_total++;
       note($sformatf("output frame %0d complete, %0d rows, %s", out_frame.index, out_frame.height,
@@ -546,6 +565,8 @@
 
     function void compare_pixel(logic [19:0] data);
       bit any;
+      bit clip_set;
+      bit clip_clear;
       int first;
       longint expected;
       alr_pixel_t px;
@@ -558,6 +579,8 @@
       if (out_frame.switch_write != null) table_switch_step();
       if (failed) return;
       any = 1'b0;
+      clip_set = 1'b0;
+      clip_clear = 1'b0;
       first = -1;
       foreach (out_frame.cand[i]) begin
         if (out_frame.alive[i]) begin
@@ -570,11 +593,24 @@
             first = i;
             px = out_frame.cand[i].last_pixel;
           end
-          if (expected == longint'(data)) any = 1'b1;
-          else out_frame.alive[i] = 1'b0;
+          if (expected == longint'(data)) begin
+            any = 1'b1;
+            if (out_frame.cand[i].last_pixel.clip) clip_set = 1'b1;
+            else clip_clear = 1'b1;
+          end else out_frame.alive[i] = 1'b0;
         end
       end
       pixels_checked++;
+
+      // follow the clip flag through the candidates that still match
+      if (clip_set && clip_clear) begin
+        if (!spd_clip) spd_clip_known = 1'b0;
+      end else if (clip_set) begin
+        spd_clip = spd_clip_next(spd_clip, 1'b1, 1'b0);
+        frame_clips++;
+        if (frame_clip_first[0] < 0) frame_clip_first = '{out_row, out_col};
+        frame_clip_last = '{out_row, out_col};
+      end
       if (flat_value >= 0) begin
         flat_dirs[px.dir]++;
         expected = (longint'(flat_value) * (out_frame.cand[first].acc[channel_of(out_row, out_col)] >> 8)) >> 14;
@@ -908,6 +944,10 @@
         value = {16'b0, 16'(frames_sent)};
         return 1'b1;
       end
+      if (addr == ADDR_PIX_FLAGS) begin
+        value = {31'b0, spd_clip};
+        return spd_clip_known;
+      end
       if (addr >= ADDR_GAIN0 && addr < ADDR_GAIN0 + 4) begin
         value = {16'b0, 16'(loop_acc[addr - ADDR_GAIN0] >> 8)};
         return loop_known;
@@ -934,6 +974,10 @@
           copy_busy = 1'b1;
         end
         ADDR_PIX_ERRORS: inp.errors = inp.errors & ~data[8:0];
+        ADDR_PIX_FLAGS: begin
+          spd_clip = spd_clip_next(spd_clip, 1'b0, data[FLAG_SPD_CLIP]);
+          if (data[FLAG_SPD_CLIP]) spd_clip_known = 1'b1;
+        end
         default: ;
       endcase
     endfunction
@@ -1233,10 +1277,11 @@
       reg_read(ADDR_PIX_ERRORS, data);
       reg_read(ADDR_FRAME_COUNT, data);
       for (int i = 0; i < 4; i++) reg_read(ADDR_GAIN0 + 12'(i), data);
+      reg_read(ADDR_PIX_FLAGS, data);
       if (!failed)
-        note($sformatf("%s: PIX_ERRORS 0x%03h, FRAME_COUNT %0d, gains 0x%04h 0x%04h 0x%04h 0x%04h", what,
+        note($sformatf("%s: PIX_ERRORS 0x%03h, FRAME_COUNT %0d, gains 0x%04h 0x%04h 0x%04h 0x%04h, PIX_FLAGS %0s", what,
                        inp.errors, frames_sent, loop_acc[0] >> 8, loop_acc[1] >> 8, loop_acc[2] >> 8,
-                       loop_acc[3] >> 8));
+                       loop_acc[3] >> 8, spd_clip_known ? $sformatf("%0d", spd_clip) : "not known"));
     endtask
 
     task clear_pix_errors();
@@ -2960,6 +3005,330 @@
       check_pixel_status("after the loop runs");
     endtask
 
+    // Clip flag
+    function void flag_scene(int spd0 = 108);
+      scene = SCENE_CHANNELS;
+      channel_lcg = '{2187, 2187, 2187, 2187};
+      channel_spd = '{spd0, 108, 108, 108};
+    endfunction
+
+    // Queues a frame of the flag scene with raw SPD samples replaced at the given pixels
+    function void push_flag_frame(int rows, int row[$], int col[$], int sample[$]);
+      build_frame(rows, HBLANK_MIN);
+      foreach (row[i]) frame_buf[stream_index(row[i], col[i], HBLANK_MIN)].data = {12'h0, 12'(sample[i])};
+      push_buffer();
+      push_idle(VBLANK_MIN);
+    endfunction
+
+    task expect_flag(input bit value, input string what);
+      if (!spd_clip_known || spd_clip != value) begin
+        bench_error($sformatf("%s: the model gives PIX_FLAGS %0s, the test expects %0d", what,
+                              spd_clip_known ? $sformatf("%0d", spd_clip) : "not known", value));
+        return;
+      end
+      reg_check(ADDR_PIX_FLAGS, {31'b0, value}, what);
+      if (!failed) note($sformatf("%s: PIX_FLAGS %0d as expected", what, value));
+    endtask
+
+    // Checks that the model clipped exactly the planned pixels of the last frame
+    function void expect_clips(int count, int first_row, int first_col, int last_row, int last_col, string what);
+      if (last_frame_clips != count || (count > 0 && (last_clip_first[0] != first_row || last_clip_first[1] != first_col
+                                                      || last_clip_last[0] != last_row || last_clip_last[1] != last_col)))
+        bench_error($sformatf("%s: the model clips %0d pixels from (%0d,%0d) to (%0d,%0d), the test plans %0d", what,
+                              last_frame_clips, last_clip_first[0], last_clip_first[1], last_clip_last[0],
+                              last_clip_last[1], count));
+      else note($sformatf("%s: the model clips %0d %s as planned", what, count, count == 1 ? "pixel" : "pixels"));
+    endfunction
+
+    // Finds a sample and a ratio whose scaled SPD is exactly full scale at the given gain
+    function bit full_scale_sample(longint gain, output int sample, output int ratio);
+      longint low;
+      longint high;
+      longint r;
+      low = (SCALED_MAX * 16384 + gain - 1) / gain;
+      high = ((SCALED_MAX + 1) * 16384 + gain - 1) / gain - 1;
+      for (int s = 4095; s >= 2048; s--) begin
+        r = (low * 256 + s - 1) / s;
+        if (r <= 65535 && ((longint'(s) * r) >> 8) <= high) begin
+          sample = s;
+          ratio = int'(r);
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // PIX_FLAGS transfer of the clear sweep, kept out of the model
+    task flag_xfer(input bit we, input logic [31:0] wdata, output bit flag);
+      logic [31:0] rdata;
+      int latency;
+      bit acked;
+      xfer_body(we, ADDR_PIX_FLAGS, wdata, rdata, latency, acked);
+      reg_req = 1'b0;
+      flag = rdata[FLAG_SPD_CLIP];
+      if (failed) return;
+      if (!acked) fail("PIX_FLAGS access in the sweep was not acknowledged");
+      else check_latency(ADDR_PIX_FLAGS, latency);
+    endtask
+
+    // A read and a clear launched at the same phase against two clipped pixels the same distance away.
+    // Both accesses are served by the status crossing, so the clear meets its pixel exactly where the
+    // read met its own. The read sees the flag only if its pixel came first, and the flag must then end
+    // cleared. Where the read misses its pixel, that pixel came in the serving cycle or later, and the
+    // flag must end set.
+    task flag_clear_sweep();
+      int reg_steps;
+      int pix_steps;
+      int rows[$];
+      int cols[$];
+      int samples[$];
+      int trial_row[$];
+      int trial_col[$];
+      bit trial_read[$];
+      int target;
+      int lowest_miss;
+      int highest_hit;
+      int offset;
+      int out_cycle;
+      int first_edge;
+      int row;
+      int col;
+      int flip;
+      real launch_ns;
+      bit read_flag;
+      bit end_flag;
+      bit dummy;
+
+      // find a whole number of clk_reg periods that is a whole number of clk_pix periods
+      reg_steps = 0;
+      for (int m = 10; m <= 40 && reg_steps == 0; m++) begin
+        pix_steps = int'(m * REG_PERIOD_NS / pix_period_ns + 0.5);
+        if ((m * REG_PERIOD_NS - pix_steps * pix_period_ns) < 0.05 && (pix_steps * pix_period_ns - m * REG_PERIOD_NS) < 0.05)
+          reg_steps = m;
+      end
+      if (reg_steps == 0) begin
+        bench_error("no common period of clk_reg and clk_pix for the clear sweep");
+        return;
+      end
+      note($sformatf("clear sweep: %0d clk_reg periods match %0d clk_pix periods", reg_steps, pix_steps));
+
+      // plan pairs of clipped pixels on SPD rows whose neighbours see them at half weight only
+      for (int j = 0; j < 10; j++) begin
+        row = 6 + 4 * (j / 2) + (j % 2);
+        for (int t = 0; t < 7; t++) begin
+          col = 100 + 240 * t + 9 * j;
+          trial_row.push_back(row);
+          trial_col.push_back(col);
+          rows.push_back(row);
+          cols.push_back(col);
+          samples.push_back(4095);
+          rows.push_back(row);
+          cols.push_back(col + pix_steps);
+          samples.push_back(4095);
+        end
+      end
+      push_flag_frame(28, rows, cols, samples);
+
+      // sweep the lead over the whole serving window, then close in on the cycle where reads start to miss
+      lowest_miss = 1000;
+      highest_hit = -1000;
+      foreach (trial_row[k]) begin
+        if (failed) return;
+        row = trial_row[k];
+        col = trial_col[k];
+        if (k < 30 || lowest_miss == 1000 || highest_hit == -1000) target = 46 - (k % 47) * 3 / 2;
+        else target = (lowest_miss + highest_hit) / 2 + (k % 9) - 3;
+        wait_input_row(row + 2);
+        if (failed) return;
+        out_cycle = int'(in_frame.sol_cycle[row + 2]) + OUTPUT_LAG + col;
+        while (pix_cycle < out_cycle - 70 && !failed) @(negedge clk_pix);
+
+        // Take the first clk_reg edge at most target clk_pix cycles ahead of the pixel. The lead is counted
+        // in clk_pix edges, not from the time, because the clock generator rounds its half period.
+        offset = 1000;
+        while (offset > target && !failed) begin
+          @(posedge clk_reg);
+          launch_ns = $realtime;
+          first_edge = int'(pix_cycle) + (clk_pix ? 1 : 0);
+          offset = out_cycle - first_edge;
+        end
+        #(REG_DRIVE_NS);
+        flag_xfer(1'b0, '0, read_flag);
+        while ($realtime < launch_ns + reg_steps * REG_PERIOD_NS - 1.0 && !failed) @(posedge clk_reg);
+        #(REG_DRIVE_NS);
+        flag_xfer(1'b1, 32'h1, dummy);
+        while (pix_cycle < out_cycle + pix_steps + 10 && !failed) @(negedge clk_pix);
+        @(posedge clk_reg);
+        #(REG_DRIVE_NS);
+        flag_xfer(1'b0, '0, end_flag);
+        @(posedge clk_reg);
+        #(REG_DRIVE_NS);
+        flag_xfer(1'b1, 32'h1, dummy);
+        if (failed) return;
+        if (end_flag == read_flag)
+          fail($sformatf("clear sweep at (%0d,%0d), launch %0d clk_pix cycles ahead: the read gives %0d and the flag ends %0d",
+                         row, col, offset, read_flag, end_flag));
+        if (read_flag && offset > highest_hit) highest_hit = offset;
+        if (!read_flag && offset < lowest_miss) lowest_miss = offset;
+        trial_read.push_back(read_flag);
+      end
+      wait_output_idle();
+      expect_clips(2 * trial_row.size(), trial_row[0], trial_col[0], trial_row[$], trial_col[$] + pix_steps, "clear sweep frame");
+      if (failed) return;
+
+      // the sweep must cross the set: some reads see their pixel and some miss it
+      flip = 0;
+      foreach (trial_read[k]) flip += trial_read[k];
+      if (flip == 0 || flip == trial_read.size()) begin
+        bench_error($sformatf("clear sweep: %0d of %0d reads saw their pixel, so the sweep did not cross the set", flip,
+                              trial_read.size()));
+        return;
+      end
+      note($sformatf("clear sweep: %0d launches, %0d reads before their pixel's set and %0d after it, each clear paired with the opposite outcome",
+                     trial_read.size(), trial_read.size() - flip, flip));
+      spd_clip = 1'b0;
+      spd_clip_known = 1'b1;
+      expect_flag(1'b0, "after the clear sweep");
+    endtask
+
+    task run_flags();
+      alr_config_t cfg_hold;
+      int rows[$];
+      int cols[$];
+      int samples[$];
+      int sample;
+      int ratio;
+
+      cfg_hold = RESET_CONFIG;
+      cfg_hold.loop_enable = 1'b0;
+      if (frames_total > 0) begin
+        note("reset the pixel domain after the frames of the previous test");
+        pix_reset_pulse();
+        wait_pix_running();
+        wait_copy_done();
+      end
+      note("identity of metal revision 1 and PIX_FLAGS after reset");
+      reg_check(ADDR_ID, ID_VALUE, "ID");
+      expect_flag(1'b0, "PIX_FLAGS after reset");
+
+      note("load ratios of 0xFFFF, so a 12-bit SPD sample of 4095 is 1048304 on the LPD scale");
+      plan_table(PROFILE_CONSTANT, 16'hFFFF);
+      load_table();
+      configure(RESET_CONFIG);
+      flag_scene();
+
+      note("a frame without a clipped pixel brings the gains near 1.25 and leaves the flag clear");
+      push_flag_frame(8, rows, cols, samples);
+      wait_output_idle();
+      expect_clips(0, 0, 0, 0, 0, "gain frame");
+      expect_flag(1'b0, "after a frame without a clipped pixel");
+      for (int i = 0; i < 4; i++)
+        if ((loop_acc[i] >> 8) < 16400 || (loop_acc[i] >> 8) > 26000)
+          bench_error($sformatf("gain %0d is 0x%04h, outside the range that the flag frames need", i, loop_acc[i] >> 8));
+      configure(cfg_hold);
+
+      note("a scaled SPD sample of exactly 1048575 does not set the flag");
+      if (!full_scale_sample(loop_acc[0] >> 8, sample, ratio)) begin
+        bench_error("no sample and ratio give a scaled SPD of exactly 1048575");
+        return;
+      end
+      reg_write(table_addr(0, 500), {16'hFFFF, 16'(ratio)});
+      rows = '{6};
+      cols = '{1000};
+      samples = '{sample};
+      push_flag_frame(8, rows, cols, samples);
+      wait_output_idle();
+      expect_clips(0, 0, 0, 0, 0, "full-scale frame");
+      expect_flag(1'b0, $sformatf("after a sample of %0d at ratio 0x%04h", sample, ratio));
+
+      note("one clipped pixel in the middle of a frame sets the flag, and PIX_ERRORS stays 0");
+      reg_write(table_addr(0, 500), {16'hFFFF, 16'(ratio + 1)});
+      push_flag_frame(8, rows, cols, samples);
+      wait_output_idle();
+      expect_clips(1, 6, 1000, 6, 1000, "middle frame");
+      expect_flag(1'b1, "after one clipped pixel");
+      reg_check(ADDR_PIX_ERRORS, 32'h0, "PIX_ERRORS after a clipping frame");
+
+      note("writes of 0 keep the flag, a write of 1 clears it");
+      reg_write(ADDR_PIX_FLAGS, 32'h0);
+      expect_flag(1'b1, "after writing 0");
+      reg_write(ADDR_PIX_FLAGS, 32'hFFFF_FFFE);
+      expect_flag(1'b1, "after writing 1 to every other bit");
+      reg_write(ADDR_PIX_FLAGS, 32'h1);
+      expect_flag(1'b0, "after writing 1");
+
+      note("the last pixel of a frame sets the flag");
+      rows = '{7};
+      cols = '{COLS - 1};
+      samples = '{4095};
+      push_flag_frame(8, rows, cols, samples);
+      wait_output_idle();
+      expect_clips(1, 7, COLS - 1, 7, COLS - 1, "last-pixel frame");
+      expect_flag(1'b1, "after a clipped last pixel");
+
+      note("the flag holds through blanking with the clock gates idle and through a frame without clipping");
+      wait_pix_cycles(20000);
+      expect_flag(1'b1, "after 20000 idle cycles");
+      rows.delete();
+      cols.delete();
+      samples.delete();
+      push_flag_frame(4, rows, cols, samples);
+      wait_output_idle();
+      expect_clips(0, 0, 0, 0, 0, "frame after the clipping one");
+      wait_pix_cycles(20000);
+      expect_flag(1'b1, "after a frame without clipping and its blanking");
+      reg_write(ADDR_PIX_FLAGS, 32'h1);
+      expect_flag(1'b0, "after writing 1");
+
+      note("a clear in the cycle of a set leaves the flag set");
+      flag_clear_sweep();
+      if (failed) return;
+
+      note("the first pixel of a frame sets the flag while the loop pulls gain 0 down before row 2");
+      configure(RESET_CONFIG);
+      flag_scene(1024);
+      rows = '{2};
+      cols = '{0};
+      samples = '{4095};
+      push_flag_frame(4, rows, cols, samples);
+      wait_output_idle();
+      expect_clips(1, 0, 0, 0, 0, "first-pixel frame");
+      expect_flag(1'b1, "after a clipped first pixel");
+      check_pixel_status("after the first-pixel frame");
+
+      note("rst_reg_n alone keeps the flag");
+      reg_reset_pulse();
+      wait_reg_cycles(3);
+      reg_check(ADDR_ID, ID_VALUE, "ID after the register reset");
+      expect_flag(1'b1, "after the register reset");
+      reg_check(ADDR_PIX_ERRORS, 32'h0, "PIX_ERRORS after the register reset");
+
+      note("PIX_FLAGS in the pixel reset: accesses complete without effect, and the reset clears the flag");
+      rst_pix_n = 1'b0;
+      wait_reg_cycles(4);
+      expect_status(4'b0011, 4'b0001, "PIX_IN_RESET");
+      access_without_effect(1'b0, ADDR_PIX_FLAGS, '0, "PIX_FLAGS read in the pixel reset");
+      expect_status(4'b0011, 4'b0011, "PIX_ACCESS_FAILED after the PIX_FLAGS read");
+      clear_failed_flag();
+      access_without_effect(1'b1, ADDR_PIX_FLAGS, 32'h1, "PIX_FLAGS write in the pixel reset");
+      expect_status(4'b0011, 4'b0011, "PIX_ACCESS_FAILED after the PIX_FLAGS write");
+      clear_failed_flag();
+      release_pix_reset();
+      wait_pix_running();
+      expect_flag(1'b0, "after the pixel reset");
+      expect_status(4'b0010, 4'b0000, "PIX_ACCESS_FAILED after a PIX_FLAGS read with the pixel domain running");
+
+      note("after the pixel reset the gains are 1.0, and a sample of 4095 at ratio 0xFFFF does not clip");
+      configure(cfg_hold);
+      rows = '{6};
+      cols = '{1500};
+      samples = '{4095};
+      push_flag_frame(8, rows, cols, samples);
+      wait_output_idle();
+      expect_clips(0, 0, 0, 0, 0, "frame at gain 1.0");
+      check_pixel_status("after the flag runs");
+    endtask
+
     task finish_run();
       wait_output_idle();
       if (failed) return;
@@ -3019,6 +3388,8 @@
     endtask
 
     task run();
+      string remaining;
+      string part;
       inp = new();
       void'($value$plusargs("test=%s", test_name));
       void'($value$plusargs("seed=%d", seed));
@@ -3037,7 +3408,25 @@
                pix_period_ns, REG_PERIOD_NS);
       model_self_check();
       power_up();
-      case (test_name)
+
+      // run the tests of a comma-separated list one after the other
+      remaining = test_name;
+      while (remaining.len() > 0 && !failed) begin
+        part = remaining;
+        remaining = "";
+        for (int i = 0; i < part.len(); i++)
+          if (part[i] == ",") begin
+            remaining = part.substr(i + 1, part.len() - 1);
+            part = part.substr(0, i - 1);
+            break;
+          end
+        run_test(part);
+      end
+      if (!failed) finish_run();
+    endtask
+
+    task run_test(string name);
+      case (name)
         "workload": run_workload();
         "registers": run_registers();
         "table": run_table();
@@ -3050,9 +3439,9 @@
         "config": run_config();
         "extremes": run_extremes();
         "loop": run_loop();
-        default: fail({"unknown test ", test_name});
+        "flags": run_flags();
+        default: fail({"unknown test ", name});
       endcase
-      if (!failed) finish_run();
     endtask
 
     task start();
