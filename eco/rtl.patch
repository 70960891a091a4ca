--- a/rtl/register_bank.v
+++ b/rtl/register_bank.v
@@ -56,6 +56,7 @@
     localparam [9:0] WORD_CFA       = 10'h004;
     localparam [9:0] WORD_STEER     = 10'h005;
     localparam [9:0] WORD_INFO      = 10'h006;
+    localparam [9:0] WORD_FRAMES    = 10'h007;
     localparam [9:0] WORD_OFFSET    = 10'h008;
     localparam [9:0] WORD_VKERNEL   = 10'h040;
     localparam [9:0] WORD_HKERNEL   = 10'h080;
@@ -70,7 +71,7 @@
 
     localparam [3:0]  INFO_TAPS      = TAPS;
     localparam [3:0]  INFO_MEMORIES  = 2 * TAPS + 2;
-    localparam [15:0] INFO_VERSION   = 16'h0001;
+    localparam [15:0] INFO_VERSION   = 16'h0002;
     localparam [31:0] INFO_VALUE     = {INFO_VERSION, 4'd0, INFO_MEMORIES, 4'd0, INFO_TAPS};
 
     localparam [1:0]  RESPONSE_OKAY  = 2'b00;
@@ -179,6 +180,42 @@
     end
 
     // ------------------------------------------------------------------------
+    // Frame counters
+    // ------------------------------------------------------------------------
+
+    reg         frame_taken;
+    reg  [1:0]  frames_lost;
+    reg  [15:0] frames_accepted;
+    reg  [15:0] frames_dropped;
+
+    // A frame start with eol during an open frame drops two frames at once
+    wire [1:0]  drop_count = {1'b0, event_sof_early} + {1'b0, event_line_length}
+                           + {1'b0, event_line_period};
+
+    // The events are registered before they are counted. Their path from
+    // the clk flops and the clamps then ends at a flop, as for STATUS, and
+    // the counters get a whole axi_clk cycle.
+    always @(posedge clock) begin
+        if (reset) begin
+            frame_taken <= 1'b0;
+            frames_lost <= 2'd0;
+        end else begin
+            frame_taken <= event_frame_start;
+            frames_lost <= drop_count;
+        end
+    end
+
+    always @(posedge clock) begin
+        if (reset) begin
+            frames_accepted <= 16'd0;
+            frames_dropped  <= 16'd0;
+        end else begin
+            frames_accepted <= frames_accepted + {15'd0, frame_taken};
+            frames_dropped  <= frames_dropped + {14'd0, frames_lost};
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Configuration registers
     // ------------------------------------------------------------------------
 
@@ -397,6 +434,9 @@
             WORD_INFO: begin
                 read_value = INFO_VALUE;
             end
+            WORD_FRAMES: begin
+                read_value = {frames_dropped, frames_accepted};
+            end
             WORD_OFFSET,
             WORD_OFFSET + 10'd1,
             WORD_OFFSET + 10'd2,
