diff --git a/rtl/engine/dfe_engine.v b/rtl/engine/dfe_engine.v
index e32a71f..801a8f7 100644
--- a/rtl/engine/dfe_engine.v
+++ b/rtl/engine/dfe_engine.v
@@ -139,6 +139,7 @@ module dfe_engine (
     .scan_en     (scan_en),
     .resetting   (resetting),
     .start       (start_q),
+    .reverse     (reverse_q),
     .n_symbols   (n_symbols_q),
     .ff_words    (ff_words_q),
     .fb_taps     (fb_taps_q),
diff --git a/rtl/engine/eng_ctrl.v b/rtl/engine/eng_ctrl.v
index 7ad4cbd..29b471a 100644
--- a/rtl/engine/eng_ctrl.v
+++ b/rtl/engine/eng_ctrl.v
@@ -4,6 +4,7 @@ module eng_ctrl (
   input  wire        scan_en,
   input  wire        resetting,
   input  wire        start,
+  input  wire        reverse,
   input  wire [10:0] n_symbols,
   input  wire [4:0]  ff_words,
   input  wire [6:0]  fb_taps,
@@ -54,9 +55,10 @@ module eng_ctrl (
   reg [8:0]  ff_end;
   reg [8:0]  fb_off;
 
-  // pass geometry
+  // pass geometry. The taps span words n + a down to n + a - W + 1 around symbol n's word, with
+  // a = (W + 1) >> 1, and a = 0 at W = 1 so that the two taps hold word n itself
   wire [4:0] words_more = ff_words + 5'd1;
-  wire [3:0] center_pair = words_more[4:1];
+  wire [3:0] center_pair = (ff_words == 5'd1) ? 4'd0 : words_more[4:1];
   wire [4:0] words_less = ff_words - 5'd1;
   wire [4:0] last_tap = {words_less[3:0], 1'b1};
   wire [8:0] ff_span = {ff_words, 4'b0011};
@@ -79,7 +81,9 @@ module eng_ctrl (
   // coefficient initialisation
   assign init_active = initializing;
   assign init_addr = init_count;
-  assign init_center = (init_count[4:0] == {center_pair, 1'b1});
+  // the cursor starts on packet sample 2p of symbol p in both engines: tap 2a + 1 (local sample 2n) forward,
+  // and tap 2a (local sample 2n + 1) in the reverse engine
+  assign init_center = (init_count[4:0] == {center_pair, ~reverse});
 
   wire launch = (initializing & (init_count == 8'd127)) | (tail_stage[6] & ~finishing);
 
diff --git a/rtl/engine/sample_fetch.v b/rtl/engine/sample_fetch.v
index cb34d67..1fed505 100644
--- a/rtl/engine/sample_fetch.v
+++ b/rtl/engine/sample_fetch.v
@@ -43,7 +43,7 @@ module sample_fetch (
 
   // window word n + a - i, zero outside the packet
   wire [4:0]  words_more = ff_words + 5'd1;
-  wire [3:0]  center_pair = words_more[4:1];
+  wire [3:0]  center_pair = (ff_words == 5'd1) ? 4'd0 : words_more[4:1];
   wire [11:0] local_word = {2'b00, fetch_symbol} + {8'd0, center_pair} - {7'd0, fetch_word};
   wire        in_packet = ~local_word[11] & (local_word[10:0] < n_symbols);
   wire [10:0] mirror_word = n_symbols - 11'd1 - local_word[10:0];
