diff --git a/rtl/common/clock_gate.v b/rtl/common/clock_gate.v
index 02f6063..a12af13 100644
--- a/rtl/common/clock_gate.v
+++ b/rtl/common/clock_gate.v
@@ -2,16 +2,16 @@ module clock_gate (
   input  wire clk,
   input  wire resetting,
   input  wire enable,
-  input  wire test_mode,
+  input  wire scan_en,
   output wire clk_gated
 );
 
   // The gate is also open while its level is in reset, so that its registers see edges during reset as in an
-  // ungated design. test_mode opens it for shift and capture.
+  // ungated design. scan_en opens it for shift, and in capture it follows its enable.
   sg13g2_slgcp_1 u_cell (
     .CLK  (clk),
     .GATE (enable | resetting),
-    .SCE  (test_mode),
+    .SCE  (scan_en),
     .GCLK (clk_gated)
   );
 
diff --git a/rtl/common/sram_1024x32.v b/rtl/common/sram_1024x32.v
index 786c222..6e2f34d 100644
--- a/rtl/common/sram_1024x32.v
+++ b/rtl/common/sram_1024x32.v
@@ -1,5 +1,6 @@
 module sram_1024x32 (
   input  wire        clk,
+  input  wire        scan_en,
   input  wire        test_mode,
   input  wire        resetting,
   input  wire        read_clock_enable,
@@ -43,7 +44,7 @@ module sram_1024x32 (
     .clk       (clk),
     .resetting (resetting),
     .enable    (read_clock_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_read)
   );
 
diff --git a/rtl/engine/cordic.v b/rtl/engine/cordic.v
index 41b4da7..1850e70 100644
--- a/rtl/engine/cordic.v
+++ b/rtl/engine/cordic.v
@@ -1,7 +1,7 @@
 module cordic (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        go,
   input  wire [15:0] angle,
@@ -63,7 +63,7 @@ module cordic (
     .clk       (clk),
     .resetting (resetting),
     .enable    (go | busy),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_rotate)
   );
 
diff --git a/rtl/engine/dfe_engine.v b/rtl/engine/dfe_engine.v
index ad623ac..e32a71f 100644
--- a/rtl/engine/dfe_engine.v
+++ b/rtl/engine/dfe_engine.v
@@ -136,7 +136,7 @@ module dfe_engine (
   eng_ctrl u_ctrl (
     .clk         (clk),
     .rst_n       (rst_n),
-    .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .resetting   (resetting),
     .start       (start_q),
     .n_symbols   (n_symbols_q),
@@ -167,7 +167,7 @@ module dfe_engine (
   sample_fetch u_fetch (
     .clk       (clk),
     .rst_n     (rst_n),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .resetting (resetting),
     .start     (start_q),
     .reverse   (reverse_q),
@@ -201,7 +201,7 @@ module dfe_engine (
 
   tap_mac u_mac (
     .clk         (clk),
-    .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .resetting   (resetting),
     .init_active (init_active),
     .init_center (init_center),
@@ -223,7 +223,7 @@ module dfe_engine (
   lms_update u_lms (
     .clk         (clk),
     .rst_n       (rst_n),
-    .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .resetting   (resetting),
     .mu_ff       (mu_ff_q),
     .mu_fb       (mu_fb_q),
@@ -247,7 +247,7 @@ module dfe_engine (
   fb_line u_line (
     .clk          (clk),
     .rst_n        (rst_n),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .resetting    (resetting),
     .start        (start_q),
     .shift        (tail[4]),
@@ -260,7 +260,7 @@ module dfe_engine (
   phase_track u_phase (
     .clk         (clk),
     .rst_n       (rst_n),
-    .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .resetting   (resetting),
     .start       (start_q),
     .kp          (kp_q),
@@ -282,7 +282,7 @@ module dfe_engine (
   slicer u_slicer (
     .clk          (clk),
     .rst_n        (rst_n),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .resetting    (resetting),
     .start        (start_q),
     .load_z       (tail[3]),
@@ -301,7 +301,7 @@ module dfe_engine (
   err_est u_err (
     .clk         (clk),
     .rst_n       (rst_n),
-    .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .resetting   (resetting),
     .start       (start_q),
     .load_energy (tail[7]),
@@ -314,7 +314,7 @@ module dfe_engine (
   soft_out u_soft (
     .clk         (clk),
     .rst_n       (rst_n),
-    .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .resetting   (resetting),
     .start       (start_q),
     .reverse     (reverse_q),
diff --git a/rtl/engine/eng_ctrl.v b/rtl/engine/eng_ctrl.v
index c46ec2d..7ad4cbd 100644
--- a/rtl/engine/eng_ctrl.v
+++ b/rtl/engine/eng_ctrl.v
@@ -1,7 +1,7 @@
 module eng_ctrl (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        start,
   input  wire [10:0] n_symbols,
@@ -230,7 +230,7 @@ module eng_ctrl (
     .clk       (clk),
     .resetting (resetting),
     .enable    (start | tail_stage[4]),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_symbol)
   );
 
diff --git a/rtl/engine/err_est.v b/rtl/engine/err_est.v
index de6c687..67ed7b7 100644
--- a/rtl/engine/err_est.v
+++ b/rtl/engine/err_est.v
@@ -1,7 +1,7 @@
 module err_est (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        start,
   input  wire        load_energy,
@@ -22,7 +22,7 @@ module err_est (
     .clk       (clk),
     .resetting (resetting),
     .enable    (start | load_energy | update),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_power)
   );
 
diff --git a/rtl/engine/fb_line.v b/rtl/engine/fb_line.v
index f9a6afc..d25c87a 100644
--- a/rtl/engine/fb_line.v
+++ b/rtl/engine/fb_line.v
@@ -1,7 +1,7 @@
 module fb_line (
   input  wire       clk,
   input  wire       rst_n,
-  input  wire       test_mode,
+  input  wire       scan_en,
   input  wire       resetting,
   input  wire       start,
   input  wire       shift,
@@ -21,7 +21,7 @@ module fb_line (
     .clk       (clk),
     .resetting (resetting),
     .enable    (start | shift),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_line)
   );
 
diff --git a/rtl/engine/lms_update.v b/rtl/engine/lms_update.v
index 2da304d..24e3abf 100644
--- a/rtl/engine/lms_update.v
+++ b/rtl/engine/lms_update.v
@@ -1,7 +1,7 @@
 module lms_update (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire [3:0]  mu_ff,
   input  wire [3:0]  mu_fb,
@@ -121,7 +121,7 @@ module lms_update (
     .clk       (clk),
     .resetting (resetting),
     .enable    (pass_go | fb_stage[3]),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_sum)
   );
 
diff --git a/rtl/engine/phase_track.v b/rtl/engine/phase_track.v
index a0b701a..31543fd 100644
--- a/rtl/engine/phase_track.v
+++ b/rtl/engine/phase_track.v
@@ -1,7 +1,7 @@
 module phase_track (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        start,
   input  wire [3:0]  kp,
@@ -41,7 +41,7 @@ module phase_track (
     .clk       (clk),
     .resetting (resetting),
     .enable    (tail[0] | tail[4] | tail[5] | load_ratio),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_operands)
   );
 
@@ -49,7 +49,7 @@ module phase_track (
     .clk       (clk),
     .resetting (resetting),
     .enable    (start | tail[5] | tail[6]),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_loop)
   );
 
@@ -141,7 +141,7 @@ module phase_track (
   cordic u_cordic (
     .clk       (clk),
     .rst_n     (rst_n),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .resetting (resetting),
     .go        (start | tail[7]),
     .angle     (start ? 16'd0 : theta[23:8]),
diff --git a/rtl/engine/sample_fetch.v b/rtl/engine/sample_fetch.v
index 1c0660a..cb34d67 100644
--- a/rtl/engine/sample_fetch.v
+++ b/rtl/engine/sample_fetch.v
@@ -1,7 +1,7 @@
 module sample_fetch (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        start,
   input  wire        reverse,
@@ -133,7 +133,7 @@ module sample_fetch (
         .clk       (clk),
         .resetting (resetting),
         .enable    (write),
-        .test_mode (test_mode),
+        .scan_en   (scan_en),
         .clk_gated (clk_word)
       );
 
diff --git a/rtl/engine/slicer.v b/rtl/engine/slicer.v
index 83dad56..751e6a6 100644
--- a/rtl/engine/slicer.v
+++ b/rtl/engine/slicer.v
@@ -1,7 +1,7 @@
 module slicer (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        start,
   input  wire        load_z,
@@ -33,7 +33,7 @@ module slicer (
     .clk       (clk),
     .resetting (resetting),
     .enable    (start | load_z | decide),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_slice)
   );
 
diff --git a/rtl/engine/soft_out.v b/rtl/engine/soft_out.v
index f593763..0e00546 100644
--- a/rtl/engine/soft_out.v
+++ b/rtl/engine/soft_out.v
@@ -1,7 +1,7 @@
 module soft_out (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        start,
   input  wire        reverse,
@@ -82,7 +82,7 @@ module soft_out (
     .clk       (clk),
     .resetting (resetting),
     .enable    (divide | busy),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_divider)
   );
 
diff --git a/rtl/engine/tap_mac.v b/rtl/engine/tap_mac.v
index 72b36df..882a35c 100644
--- a/rtl/engine/tap_mac.v
+++ b/rtl/engine/tap_mac.v
@@ -1,6 +1,6 @@
 module tap_mac (
   input  wire        clk,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        init_active,
   input  wire        init_center,
@@ -65,7 +65,7 @@ module tap_mac (
     .clk       (clk),
     .resetting (resetting),
     .enable    (acc_en),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_acc)
   );
 
diff --git a/rtl/top/cfg_regs.v b/rtl/top/cfg_regs.v
index 42b9e92..aa8b0db 100644
--- a/rtl/top/cfg_regs.v
+++ b/rtl/top/cfg_regs.v
@@ -1,7 +1,7 @@
 module cfg_regs (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        stage_write,
   input  wire [3:0]  stage_address,
@@ -62,7 +62,7 @@ module cfg_regs (
     .clk       (clk),
     .resetting (resetting),
     .enable    (stage_write | commit | abort),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_staging)
   );
 
@@ -70,7 +70,7 @@ module cfg_regs (
     .clk       (clk),
     .resetting (resetting),
     .enable    (commit),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_committed)
   );
 
@@ -78,7 +78,7 @@ module cfg_regs (
     .clk       (clk),
     .resetting (resetting),
     .enable    (capture),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_record)
   );
 
@@ -128,8 +128,8 @@ module cfg_regs (
       mu_fb <= 4'd9;
       kp <= 4'd3;
       kf <= 4'd9;
-      train_head <= 11'd32;
-      train_tail <= 11'd32;
+      train_head <= 11'd128;
+      train_tail <= 11'd128;
       err_avg <= 4'd4;
     end else if (commit) begin
       if (staged_flag[0]) begin
@@ -172,8 +172,8 @@ module cfg_regs (
       rec_mu_fb <= 4'd9;
       rec_kp <= 4'd3;
       rec_kf <= 4'd9;
-      rec_train_head <= 11'd32;
-      rec_train_tail <= 11'd32;
+      rec_train_head <= 11'd128;
+      rec_train_tail <= 11'd128;
       rec_err_avg <= 4'd4;
     end else if (capture) begin
       rec_n_symbols <= capture_symbols;
diff --git a/rtl/top/combiner.v b/rtl/top/combiner.v
index 1796b2c..efbde07 100644
--- a/rtl/top/combiner.v
+++ b/rtl/top/combiner.v
@@ -1,7 +1,7 @@
 module combiner (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        merging,
   input  wire        start,
@@ -49,7 +49,7 @@ module combiner (
     .clk       (clk),
     .resetting (resetting),
     .enable    (merging),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_merge)
   );
 
diff --git a/rtl/top/interlocka.v b/rtl/top/interlocka.v
index 66f04b3..aa2059c 100644
--- a/rtl/top/interlocka.v
+++ b/rtl/top/interlocka.v
@@ -373,7 +373,7 @@ module interlocka (
   packet_writer u_packet_writer (
     .clk            (clk_core),
     .rst_n          (core_rst_n),
-    .test_mode      (test_mode_core),
+    .scan_en        (scan_en_core),
     .resetting      (resetting),
     .byte_valid     (fifo_valid),
     .byte_tag       (fifo_tag),
@@ -400,7 +400,7 @@ module interlocka (
   cfg_regs u_cfg_regs (
     .clk             (clk_core),
     .rst_n           (core_rst_n),
-    .test_mode       (test_mode_core),
+    .scan_en         (scan_en_core),
     .resetting       (resetting),
     .stage_write     (cfg_write),
     .stage_address   (cfg_address),
@@ -456,6 +456,7 @@ module interlocka (
   pkt_buffer u_pkt_buffer (
     .clk        (clk_core),
     .rst_n      (core_rst_n),
+    .scan_en    (scan_en_core),
     .test_mode  (test_mode_core),
     .resetting  (resetting),
     .eng_start  (eng_start),
@@ -480,7 +481,7 @@ module interlocka (
     .clk       (clk_core),
     .resetting (resetting),
     .enable    (equalizing),
-    .test_mode (test_mode_core),
+    .scan_en   (scan_en_core),
     .clk_gated (clk_eng_fwd)
   );
 
@@ -488,7 +489,7 @@ module interlocka (
     .clk       (clk_core),
     .resetting (resetting),
     .enable    (equalizing),
-    .test_mode (test_mode_core),
+    .scan_en   (scan_en_core),
     .clk_gated (clk_eng_rev)
   );
 
@@ -553,6 +554,7 @@ module interlocka (
   soft_buffer u_soft_buffer (
     .clk           (clk_core),
     .rst_n         (core_rst_n),
+    .scan_en       (scan_en_core),
     .test_mode     (test_mode_core),
     .resetting     (resetting),
     .equalizing    (equalizing),
@@ -577,7 +579,7 @@ module interlocka (
   combiner u_combiner (
     .clk        (clk_core),
     .rst_n      (core_rst_n),
-    .test_mode  (test_mode_core),
+    .scan_en    (scan_en_core),
     .resetting  (resetting),
     .merging    (merging),
     .start      (merge_start),
diff --git a/rtl/top/packet_writer.v b/rtl/top/packet_writer.v
index 17a9006..08422bc 100644
--- a/rtl/top/packet_writer.v
+++ b/rtl/top/packet_writer.v
@@ -1,7 +1,7 @@
 module packet_writer (
   input  wire        clk,
   input  wire        rst_n,
-  input  wire        test_mode,
+  input  wire        scan_en,
   input  wire        resetting,
   input  wire        byte_valid,
   input  wire [1:0]  byte_tag,
@@ -102,7 +102,7 @@ module packet_writer (
     .clk       (clk),
     .resetting (resetting),
     .enable    (value_byte),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_config)
   );
 
diff --git a/rtl/top/pkt_buffer.v b/rtl/top/pkt_buffer.v
index 5937737..59354a2 100644
--- a/rtl/top/pkt_buffer.v
+++ b/rtl/top/pkt_buffer.v
@@ -1,6 +1,7 @@
 module pkt_buffer (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        scan_en,
   input  wire        test_mode,
   input  wire        resetting,
   input  wire        eng_start,
@@ -60,7 +61,7 @@ module pkt_buffer (
     .clk       (clk),
     .resetting (resetting),
     .enable    (equalizing),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_read)
   );
 
diff --git a/rtl/top/soft_buffer.v b/rtl/top/soft_buffer.v
index 0fc9241..986dcb6 100644
--- a/rtl/top/soft_buffer.v
+++ b/rtl/top/soft_buffer.v
@@ -1,6 +1,7 @@
 module soft_buffer (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        scan_en,
   input  wire        test_mode,
   input  wire        resetting,
   input  wire        equalizing,
@@ -56,7 +57,7 @@ module soft_buffer (
     .clk       (clk),
     .resetting (resetting),
     .enable    (equalizing),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk_gated (clk_capture)
   );
 
@@ -75,6 +76,7 @@ module soft_buffer (
 
   sram_1024x32 u_sram_fwd (
     .clk               (clk),
+    .scan_en           (scan_en),
     .test_mode         (test_mode),
     .resetting         (resetting),
     .read_clock_enable (merging | outputting),
@@ -91,6 +93,7 @@ module soft_buffer (
 
   sram_1024x32 u_sram_rev (
     .clk               (clk),
+    .scan_en           (scan_en),
     .test_mode         (test_mode),
     .resetting         (resetting),
     .read_clock_enable (merging | outputting),
