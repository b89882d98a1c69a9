diff --git a/rtl/condor_ce.sv b/rtl/condor_ce.sv
index 3f50ce2..cf72980 100644
--- a/rtl/condor_ce.sv
+++ b/rtl/condor_ce.sv
@@ -114,7 +114,7 @@ module condor_ce
   logic beat0_accept;
   logic init_busy;
   logic squash;
-  logic [1:0] active_mode;
+  logic [2:0] active_mode;
   logic [STEP_FIELD_BITS-1:0] active_step;
   logic [SUBBANDS-1:0] active_notch;
 
@@ -197,6 +197,7 @@ module condor_ce
   logic signed [DECISION_BITS-1:0] decision_s3;
   logic signed [DECISION_BITS-1:0] decision_prev_s3;
   logic signed [DECISION_BITS-1:0] decision_next_s3;
+  logic hold_s4;
   logic freeze_s6;
   logic [STEP_FIELD_BITS-1:0] step_s6;
   logic [INDEX_BITS-1:0] index_s8;
@@ -230,6 +231,7 @@ module condor_ce
     .decision_s3      (decision_s3),
     .decision_prev_s3 (decision_prev_s3),
     .decision_next_s3 (decision_next_s3),
+    .hold_s4          (hold_s4),
     .freeze_s6        (freeze_s6),
     .step_s6          (step_s6),
     .index_s8         (index_s8)
@@ -327,6 +329,7 @@ module condor_ce
     .stage_valid (stage_valid[8:3]),
     .coef_s3     (coef_s3),
     .decision_s3 (decisions_s3),
+    .hold_s4     (hold_s4),
     .error_re_s6 (error_re_s6),
     .error_im_s6 (error_im_s6),
     .freeze_s6   (freeze_s6),
diff --git a/rtl/condor_ce_aligner.sv b/rtl/condor_ce_aligner.sv
index 22dcfd2..a4a27e3 100644
--- a/rtl/condor_ce_aligner.sv
+++ b/rtl/condor_ce_aligner.sv
@@ -16,7 +16,7 @@ module condor_ce_aligner
 
   // control set and initializer
   input  logic init_busy,
-  input  logic [1:0] active_mode,
+  input  logic [2:0] active_mode,
   input  logic [STEP_CLASSES*STEP_BITS-1:0] active_step,
   input  logic [SUBBANDS-1:0] active_notch,
 
@@ -40,6 +40,7 @@ module condor_ce_aligner
   output logic signed [DECISION_BITS-1:0] decision_s3,
   output logic signed [DECISION_BITS-1:0] decision_prev_s3,
   output logic signed [DECISION_BITS-1:0] decision_next_s3,
+  output logic hold_s4,
   output logic freeze_s6,
   output logic [STEP_CLASSES*STEP_BITS-1:0] step_s6,
   output logic [INDEX_BITS-1:0] index_s8
@@ -147,6 +148,7 @@ module condor_ce_aligner
   logic first_s1;
   logic last_s1;
   logic leak_s1;
+  logic hold_s1;
   logic freeze_s1;
   logic clock_s1;
 
@@ -165,6 +167,7 @@ module condor_ce_aligner
     first_s1 <= first_s0;
     last_s1 <= last_s0;
     leak_s1 <= active_mode[1];
+    hold_s1 <= active_mode[2];
     freeze_s1 <= freeze_launch;
   end
 
@@ -172,6 +175,7 @@ module condor_ce_aligner
   logic [INDEX_BITS-1:0] index_s2;
   logic [SAMPLE_BITS-1:0] sample_re_s2;
   logic [SAMPLE_BITS-1:0] sample_im_s2;
+  logic hold_s2;
   logic freeze_s2;
   logic clock_s2;
 
@@ -190,6 +194,7 @@ module condor_ce_aligner
     first_s2 <= first_s1;
     last_s2 <= last_s1;
     leak_s2 <= leak_s1;
+    hold_s2 <= hold_s1;
     freeze_s2 <= freeze_s1;
   end
 
@@ -202,6 +207,7 @@ module condor_ce_aligner
   // Complete the decision window
   logic [INDEX_BITS-1:0] index_s3;
   logic first_s3;
+  logic hold_s3;
   logic freeze_s3;
   logic clock_s3;
 
@@ -220,6 +226,7 @@ module condor_ce_aligner
     decision_prev_s3 <= (first_s2 | ~leak_s2) ? '0 : decision_s3;
     decision_next_s3 <= (last_s2 | ~leak_s2) ? '0 : decision_lookahead;
     first_s3 <= first_s2;
+    hold_s3 <= hold_s2;
     freeze_s3 <= freeze_s2;
   end
 
@@ -239,6 +246,7 @@ module condor_ce_aligner
   always_ff @(posedge clock_s4) begin
     index_s4 <= index_s3;
     first_s4 <= first_s3;
+    hold_s4 <= hold_s3;
     freeze_s4 <= freeze_s3;
   end
 
diff --git a/rtl/condor_ce_regfile.sv b/rtl/condor_ce_regfile.sv
index 699a208..e413ce6 100644
--- a/rtl/condor_ce_regfile.sv
+++ b/rtl/condor_ce_regfile.sv
@@ -13,7 +13,7 @@ module condor_ce_regfile
   input  logic beat0_accept,
   input  logic init_busy,
   input  logic sequence_error_set,
-  output logic [1:0] active_mode,
+  output logic [2:0] active_mode,
   output logic [15:0] active_step,
   output logic [SUBBANDS-1:0] active_notch,
   output logic commit_pending
@@ -25,7 +25,7 @@ module condor_ce_regfile
   localparam logic [15:0] COMMIT_ADDRESS = 16'h0002;
   localparam logic [15:0] STATUS_ADDRESS = 16'h0003;
   localparam logic [11:0] NOTCH_PAGE = 12'h001;
-  localparam logic [1:0] MODE_RESET = 2'b11;
+  localparam logic [2:0] MODE_RESET = 3'b011;
   localparam logic [15:0] STEP_RESET = 16'h8764;
 
   logic write;
@@ -37,7 +37,7 @@ module condor_ce_regfile
   logic [NOTCH_WORDS-1:0] notch_write;
   logic commit_load;
   logic sequence_error;
-  logic [1:0] shadow_mode;
+  logic [2:0] shadow_mode;
   logic [15:0] shadow_step;
   logic [NOTCH_WORDS-1:0][31:0] shadow_notch;
   logic [31:0] read_data;
@@ -70,7 +70,7 @@ module condor_ce_regfile
     if (!rst_n) begin
       shadow_mode <= MODE_RESET;
     end else begin
-      shadow_mode <= access_wdata[1:0];
+      shadow_mode <= access_wdata[2:0];
     end
   end
 
@@ -187,7 +187,7 @@ module condor_ce_regfile
       read_data = shadow_notch[access_addr[3:0]];
     end
     case (access_addr)
-      MODE_ADDRESS: read_data = {30'b0, shadow_mode};
+      MODE_ADDRESS: read_data = {29'b0, shadow_mode};
       STEP_ADDRESS: read_data = {16'b0, shadow_step};
       COMMIT_ADDRESS: read_data = {31'b0, commit_pending};
       STATUS_ADDRESS: read_data = {29'b0, sequence_error, init_busy, commit_pending};
diff --git a/rtl/condor_ce_update.sv b/rtl/condor_ce_update.sv
index dfcb96c..eeb0a50 100644
--- a/rtl/condor_ce_update.sv
+++ b/rtl/condor_ce_update.sv
@@ -10,6 +10,7 @@ module condor_ce_update
   input  logic [8:3] stage_valid,
   input  logic [set_bits(LEAK_TERMS)-1:0] coef_s3,
   input  logic signed [DECISION_BITS-1:0] decision_s3 [0:LEAK_TERMS],
+  input  logic hold_s4,
   input  logic signed [ERROR_BITS-1:0] error_re_s6,
   input  logic signed [ERROR_BITS-1:0] error_im_s6,
   input  logic freeze_s6,
@@ -101,9 +102,20 @@ module condor_ce_update
     // delay the word and its decision to stage 5
     logic [WORD_BITS-1:0] word [3:5];
     logic signed [DECISION_BITS-1:0] decision [3:5];
+    logic signed [DECISION_BITS-1:0] decision_load [4:5];
 
     assign word[3] = coef_s3[LSB +: WORD_BITS];
     assign decision[3] = decision_s3[term];
+    assign decision_load[4] = decision[3];
+
+    // Clear the gain lane's decision under the gain hold
+    // A zero decision gives a delta of exactly 0 after rounding, so the gain keeps its value. The clear sits on the
+    // five bits that enter stage 5, which takes fewer cells than the delta's clear.
+    if (term == 0) begin : g_hold
+      assign decision_load[5] = hold_s4 ? '0 : decision[4];
+    end else begin : g_adapt
+      assign decision_load[5] = decision[4];
+    end
 
     for (genvar stage = 4; stage <= 5; stage++) begin : g_delay
       logic delay_clk;
@@ -119,7 +131,7 @@ module condor_ce_update
 
       always_ff @(posedge delay_clk) begin
         word_q <= word[stage - 1];
-        decision_q <= decision[stage - 1];
+        decision_q <= decision_load[stage];
       end
 
       assign word[stage] = word_q;
