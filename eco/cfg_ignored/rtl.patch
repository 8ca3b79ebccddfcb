diff --git a/rtl/dre_config.sv b/rtl/dre_config.sv
index 1ccae46..c257752 100644
--- a/rtl/dre_config.sv
+++ b/rtl/dre_config.sv
@@ -50,6 +50,7 @@ module dre_config #(
   output logic [1:0]                          slot_ana_short,
   output logic [1:0]                          slot_ana_line,
   output logic [1:0][7:0]                     slot_ana_dropped,
+  output logic [1:0]                          slot_cfg_ignored,
   output logic [1:0][3:0]                     slot_hist_shift,
   output logic [1:0][3:0]                     slot_pct_shift,
   output logic [1:0][15:0]                    slot_pct_low,
@@ -126,6 +127,24 @@ module dre_config #(
     end
   end
 
+  // Writes to addresses that the register table does not list are dropped,
+  // and the flag tells the next frame's trailer that one was seen.
+  logic config_unlisted;
+  logic ignored_pending;
+
+  assign config_unlisted = (config_addr[7:6] == 2'b00) ? (config_addr[5:0] > ADDR_PCT_HIGH[5:0])
+                                                       : (config_addr[5:0] >= 6'(NUM_SEGMENTS));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ignored_pending <= 1'b0;
+    end else if (start_valid) begin
+      ignored_pending <= 1'b0;
+    end else if (config_valid && config_unlisted) begin
+      ignored_pending <= 1'b1;
+    end
+  end
+
   // Pending curve banks. The reset writes zeros through the same gated
   // clocks, so the data bus is forced to zero while the reset is active.
   logic [15:0]                   curve_value;
@@ -273,6 +292,17 @@ module dre_config #(
       seg_offset <= pending_seg_offset;
     end
 
+    // The flag is on the free-running clock with an enable, not in the
+    // header bank, because the metal fix that added it took spare flops,
+    // which hang on leaf nets of the tree.
+    logic cfg_ignored;
+
+    always_ff @(posedge clk) begin
+      if (copy) begin
+        cfg_ignored <= ignored_pending;
+      end
+    end
+
     // analysis results at the close
     logic [6:0] bands;
     logic       ana_short;
@@ -314,6 +344,7 @@ module dre_config #(
     assign slot_stream[k]        = stream;
     assign slot_frame[k]         = frame;
     assign slot_ana_dropped[k]   = ana_dropped;
+    assign slot_cfg_ignored[k]   = cfg_ignored;
     assign slot_low[k]           = low;
     assign slot_gain[k]          = gain;
     assign slot_seg_start[k]     = seg_start;
diff --git a/rtl/dre_equ_rx.sv b/rtl/dre_equ_rx.sv
index a4325f9..d44597e 100644
--- a/rtl/dre_equ_rx.sv
+++ b/rtl/dre_equ_rx.sv
@@ -24,6 +24,7 @@ module dre_equ_rx #(
   input  logic [1:0]            slot_ana_short,
   input  logic [1:0]            slot_ana_line,
   input  logic [1:0][7:0]       slot_ana_dropped,
+  input  logic [1:0]            slot_cfg_ignored,
   input  logic [1:0][15:0]      slot_low,
   input  logic [1:0][15:0]      slot_gain,
   input  logic [1:0]            slot_final,
@@ -268,7 +269,7 @@ module dre_equ_rx #(
   // trailer words
   always_ff @(posedge clk) begin
     if (trailer_build) begin
-      trailer_word[0] <= {2'b00, slot_ana_line[frame_slot], equ_line, equ_start, equ_tid,
+      trailer_word[0] <= {1'b0, slot_cfg_ignored[frame_slot], slot_ana_line[frame_slot], equ_line, equ_start, equ_tid,
                           slot_ana_short[frame_slot], equ_short, slot_frame[frame_slot]};
       trailer_word[1] <= {8'd0, slot_ana_dropped[frame_slot], dropped};
       trailer_word[2] <= {8'd0, slot_low[frame_slot]};
diff --git a/rtl/dre_equalizer.sv b/rtl/dre_equalizer.sv
index b514e94..0e9d4da 100644
--- a/rtl/dre_equalizer.sv
+++ b/rtl/dre_equalizer.sv
@@ -40,6 +40,7 @@ module dre_equalizer #(
   input  logic [1:0]                         slot_ana_short,
   input  logic [1:0]                         slot_ana_line,
   input  logic [1:0][7:0]                    slot_ana_dropped,
+  input  logic [1:0]                         slot_cfg_ignored,
   input  logic [1:0][NUM_SEGMENTS-1:0][15:0] slot_seg_start,
   input  logic [1:0][NUM_SEGMENTS-1:0][15:0] slot_seg_slope,
   input  logic [1:0][NUM_SEGMENTS-1:0][15:0] slot_seg_offset,
@@ -97,6 +98,7 @@ module dre_equalizer #(
     .slot_ana_short     (slot_ana_short),
     .slot_ana_line      (slot_ana_line),
     .slot_ana_dropped   (slot_ana_dropped),
+    .slot_cfg_ignored   (slot_cfg_ignored),
     .slot_low           (slot_low),
     .slot_gain          (slot_gain),
     .slot_final         (slot_final),
diff --git a/rtl/tauranga_dre.sv b/rtl/tauranga_dre.sv
index ffaf591..9062c61 100644
--- a/rtl/tauranga_dre.sv
+++ b/rtl/tauranga_dre.sv
@@ -87,6 +87,7 @@ module tauranga_dre #(
   logic [1:0]                         slot_ana_short;
   logic [1:0]                         slot_ana_line;
   logic [1:0][7:0]                    slot_ana_dropped;
+  logic [1:0]                         slot_cfg_ignored;
   logic [1:0][3:0]                    slot_hist_shift;
   logic [1:0][3:0]                    slot_pct_shift;
   logic [1:0][15:0]                   slot_pct_low;
@@ -187,6 +188,7 @@ module tauranga_dre #(
     .slot_ana_short        (slot_ana_short),
     .slot_ana_line         (slot_ana_line),
     .slot_ana_dropped      (slot_ana_dropped),
+    .slot_cfg_ignored      (slot_cfg_ignored),
     .slot_hist_shift       (slot_hist_shift),
     .slot_pct_shift        (slot_pct_shift),
     .slot_pct_low          (slot_pct_low),
@@ -339,6 +341,7 @@ module tauranga_dre #(
     .slot_ana_short     (slot_ana_short),
     .slot_ana_line      (slot_ana_line),
     .slot_ana_dropped   (slot_ana_dropped),
+    .slot_cfg_ignored   (slot_cfg_ignored),
     .slot_seg_start     (slot_seg_start),
     .slot_seg_slope     (slot_seg_slope),
     .slot_seg_offset    (slot_seg_offset),
