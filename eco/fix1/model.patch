--- orig/model/alr_model_pkg.sv
+++ new/model/alr_model_pkg.sv
@@ -10,6 +10,13 @@
   parameter int EARLY_FLUSH_CYCLES = 3896;
   parameter longint ACC_ONE = 4194304;
   parameter longint ACC_MAX = 16777215;
+  parameter longint SCALED_MAX = 1048575;
+
+  // Identity of metal revision 1
+  parameter logic [31:0] ID_VALUE = 32'h4148_0101;
+
+  // PIX_FLAGS bits
+  parameter int FLAG_SPD_CLIP = 0;
 
   // PIX_ERRORS bits
   parameter int ERR_STRAY_PIXEL = 0;
@@ -47,6 +54,7 @@
     longint spd;
     longint gain;
     longint hdr;
+    bit clip;
     longint score[6];
     longint fill[6];
   } alr_pixel_t;
@@ -152,12 +160,22 @@
     end
   endfunction
 
+  // Scaled SPD above full scale, whatever the weight
+  function automatic bit spd_clipped(longint spd, longint gain);
+    return ((spd * gain) >> 14) > SCALED_MAX;
+  endfunction
+
+  // Next PIX_FLAGS.SPD_CLIP: a set wins over a clear in the same cycle
+  function automatic bit spd_clip_next(bit flag, bit set, bit clear);
+    return (flag && !clear) || set;
+  endfunction
+
   // Blend of LPD and scaled SPD
   function automatic longint blend(longint lpd, longint spd, longint gain, alr_config_t cfg);
     longint scaled;
     longint weight;
     scaled = (spd * gain) >> 14;
-    if (scaled > 1048575) scaled = 1048575;
+    if (scaled > SCALED_MAX) scaled = SCALED_MAX;
     if (lpd >= longint'(cfg.zone_end)) weight = 256;
     else if (lpd < longint'(cfg.zone_start)) weight = 0;
     else begin
@@ -288,6 +306,7 @@
       direction_fill(a, b, x, y, ((r + c) % 2) == 1, (r % 2) == 0, row_is_spd(r), n_dir, px);
       px.gain = acc[channel_of(r, c)] >> 8;
       px.hdr = blend(px.lpd, px.spd, px.gain, cfg);
+      px.clip = spd_clipped(px.spd, px.gain);
       return px;
     endfunction
 
