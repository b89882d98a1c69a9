diff --git a/model/condor_ce_model_pkg.sv b/model/condor_ce_model_pkg.sv
index 8d0fbff..17befe1 100644
--- a/model/condor_ce_model_pkg.sv
+++ b/model/condor_ce_model_pkg.sv
@@ -31,7 +31,7 @@ package condor_ce_model_pkg;
   localparam int ADDR_COMMIT = 'h0002;
   localparam int ADDR_STATUS = 'h0003;
   localparam int ADDR_NOTCH = 'h0010;
-  localparam logic [1:0] MODE_RESET = 2'h3;
+  localparam logic [2:0] MODE_RESET = 3'h3;
   localparam logic [15:0] STEP_RESET = 16'h8764;
 
   // unity gain, zero leakage, zero decisions
@@ -70,6 +70,7 @@ package condor_ce_model_pkg;
     EV_NOTCHED,
     EV_ADAPT_OFF,
     EV_LEAK_OFF,
+    EV_GAIN_HELD,
     EV_COUNT
   } event_t;
 
@@ -94,6 +95,7 @@ package condor_ce_model_pkg;
       EV_NOTCHED: return "notched subband";
       EV_ADAPT_OFF: return "adaptation off";
       EV_LEAK_OFF: return "leakage off";
+      EV_GAIN_HELD: return "gain held, adapting";
       default: return "unknown";
     endcase
   endfunction
@@ -173,9 +175,11 @@ package condor_ce_model_pkg;
   endfunction
 
   // Refine one subband's set. decisions[term] is the decision that multiplies
-  // the term, already zeroed at the band edges and with leakage off.
+  // the term, already zeroed at the band edges and with leakage off. Under the
+  // gain hold the gain's update takes a zero decision, while its prediction
+  // keeps the real one.
   function automatic coef_set_t refine(coef_set_t old_set, int sample_re, int sample_im,
-                                       int decisions[TERMS], logic [15:0] step, bit adapt,
+                                       int decisions[TERMS], logic [15:0] step, bit adapt, bit hold,
                                        output longint events);
     coef_set_t new_set;
     events = 0;
@@ -205,10 +209,12 @@ package condor_ce_model_pkg;
         longint sum;
         int width;
         int old_value;
+        int decision;
         width = coef_width(term);
         shift = step_of(step, term);
         old_value = coef_get(old_set, term, part[0]);
-        product = error * decisions[term];
+        decision = (term == 0 && hold) ? 0 : decisions[term];
+        product = error * decision;
         delta = round_shift(product, shift);
         sum = longint'(old_value) + delta;
         new_set = coef_put(new_set, term, part[0], saturate(sum, width));
@@ -228,8 +234,9 @@ package condor_ce_model_pkg;
           events[term == 0 ? EV_GAIN_SAT_NEG : EV_LEAK_SAT_NEG] = 1;
       end
     end
-    if (adapt && decisions[0] == 0) events[EV_DECISION_ZERO] = 1;
-    if (adapt && decisions[0] == -16) events[EV_DECISION_MIN] = 1;
+    if (adapt && !hold && decisions[0] == 0) events[EV_DECISION_ZERO] = 1;
+    if (adapt && !hold && decisions[0] == -16) events[EV_DECISION_MIN] = 1;
+    if (adapt && hold) events[EV_GAIN_HELD] = 1;
     return new_set;
   endfunction
 
@@ -250,6 +257,9 @@ package condor_ce_model_pkg;
     int index;
     int symbol;
     bit ready;
+    bit adapt;
+    bit hold;
+    logic [SET_BITS-1:0] old_set;
     logic [SET_BITS-1:0] set;
     logic [15:0] history;
   } flight_t;
@@ -260,12 +270,15 @@ package condor_ce_model_pkg;
     int index;
     int symbol;
     longint accept_cycle;
+    bit adapt;
+    bit hold;
+    logic [SET_BITS-1:0] old_set;
     logic [SET_BITS-1:0] set;
   } expected_t;
 
   // control set
   typedef struct packed {
-    logic [1:0] mode;
+    logic [2:0] mode;
     logic [15:0] step;
     logic [SUBBANDS-1:0] notch;
   } control_t;
@@ -398,7 +411,7 @@ package condor_ce_model_pkg;
     endfunction
 
     function void write_register(int address, logic [31:0] data);
-      if (address == ADDR_MODE) shadow.mode = data[1:0];
+      if (address == ADDR_MODE) shadow.mode = data[2:0];
       else if (address == ADDR_STEP) shadow.step = data[15:0];
       else if (address == ADDR_COMMIT) begin
         if (data[0]) commit_pending = 1;
@@ -530,8 +543,11 @@ package condor_ce_model_pkg;
       history_this = decision_store[index];
       adapt = symbol_control.mode[0] && !symbol_control.notch[index];
 
+      flight[slot].adapt = adapt;
+      flight[slot].hold = symbol_control.mode[2];
+      flight[slot].old_set = coef_store[index];
       flight[slot].set = refine(coef_store[index], symbol_re[index], symbol_im[index], decisions,
-                                symbol_control.step, adapt, events);
+                                symbol_control.step, adapt, symbol_control.mode[2], events);
       flight[slot].history = {6'b0, history_this[4:0], 5'(decision_this)};
       flight[slot].ready = 1;
 
@@ -579,6 +595,9 @@ package condor_ce_model_pkg;
       result.index = flight[0].index;
       result.symbol = flight[0].symbol;
       result.accept_cycle = flight[0].accept_cycle;
+      result.adapt = flight[0].adapt;
+      result.hold = flight[0].hold;
+      result.old_set = flight[0].old_set;
       result.set = flight[0].set;
       if (state != CORE_RESET) begin
         coef_store[flight[0].index] = flight[0].set;
@@ -607,7 +626,7 @@ package condor_ce_model_pkg;
       int decisions[TERMS];
       gather(index, decision_prev, decision_this, decision_next, control.mode, decisions);
       return refine(coef_store[index], sample_re, sample_im, decisions, control.step,
-                    control.mode[0] && !control.notch[index], events);
+                    control.mode[0] && !control.notch[index], control.mode[2], events);
     endfunction
 
     // prediction of one part, for choosing samples
@@ -624,7 +643,7 @@ package condor_ce_model_pkg;
 
     // decision of each term from this symbol's decisions and the stored history
     function void gather(int index, int decision_prev, int decision_this, int decision_next,
-                         logic [1:0] mode, output int decisions[TERMS]);
+                         logic [2:0] mode, output int decisions[TERMS]);
       logic [15:0] history_prev;
       logic [15:0] history_this;
       logic [15:0] history_next;
