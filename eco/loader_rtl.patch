--- a/rtl/loader.v	2026-12-26 11:17:42.000000000 +0000
+++ b/rtl/loader.v	2026-12-26 13:24:26.787036601 +0000
@@ -60,12 +60,20 @@
 
   // START SPACING
   // spacing_open is registered to keep the 20-bit compare off the in_ready port path. It has
-  // no reset, because it follows the counter's reset value a cycle later, while run is clear.
+  // no reset, because it follows the kept count's reset value a cycle later, while run is clear.
+  // A message counts for the spacing only once its 16th beat is taken with in_last. The kept
+  // count takes over the message's own count in the cycle after, when no beat 0 can come, so
+  // that the stream handshake stays off the counter. A dropped message leaves it alone.
   localparam [19:0] SPACING_MAX = 20'hfffff;
 
-  reg  [19:0] since_start;    // cycles since beat 0 was taken, saturating
+  reg  [19:0] since_start;    // cycles since this message's beat 0, saturating
+  reg  [19:0] since_kept;     // cycles since the last kept message's beat 0, saturating
+  reg         kept;           // the 16th beat of a kept message was taken in the cycle before
   wire        first_beat_taken = state == RECEIVE && accept && !message_begun;
+  wire        message_kept = accept && in_last && beat == 4'd15;
   wire [19:0] since_start_next = (since_start == SPACING_MAX) ? SPACING_MAX : since_start + 20'd1;
+  wire [19:0] since_kept_count = (since_kept == SPACING_MAX) ? SPACING_MAX : since_kept + 20'd1;
+  wire [19:0] since_kept_next = kept ? since_start_next : since_kept_count;
 
   always @(posedge clk) begin
     if (rst) begin
@@ -78,13 +86,18 @@
   end
 
   always @(posedge clk) begin
-    if (first_beat_taken) begin
-      spacing_open <= start_spacing <= 20'd1;
+    if (rst) begin
+      since_kept <= SPACING_MAX;
     end else begin
-      spacing_open <= since_start_next >= start_spacing;
+      since_kept <= since_kept_next;
     end
   end
 
+  always @(posedge clk) begin
+    kept <= message_kept;
+    spacing_open <= since_kept_next >= start_spacing;
+  end
+
   // FRAMING AND SEQUENCE
   always @(posedge clk) begin
     if (rst) begin
