diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,7 +17,7 @@
 ``tb/models/`` holds the simulation models of the SRAM macros and of the clock gate cell.
 
 ``+test=NAME`` selects the folder ``tests/cases/NAME/``, and ``+period_ns`` sets the clock period (0.943 ns when it is left out).
-A run prints its progress every 8,192 ingress beats and at the end of every stripe, then its figures, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
+A run prints its progress every 8,192 ingress beats, at the end of every stripe and at every meeting, then its figures, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
 The first ten mismatches are printed in full, each with its cycle, and a run stops after 200.
 
 .. list-table::
@@ -47,6 +47,8 @@
      - random gaps on both input streams
    * - ``+test=pyramid_framing``
      - rows whose octave 3 chroma width is not a whole number of beats
+   * - ``+test=ref_framing``
+     - ``ref_tlast`` early and late, ``STATUS`` bit 1 against reads, clears and a reset at fixed cycles, and the same outputs with right and wrong ``ref_tlast``
 
 Stimulus
 --------
@@ -60,10 +62,16 @@
 The reference stream runs alongside, independently, with its own gaps.
 While a stream's ``tvalid`` is low, its data and flags carry a changing pattern, so that a design which samples them without ``tvalid`` fails.
 
+A meeting item ties the two streams together where the vectors need the order of an ingress beat and a reference beat.
+The ingress waits at the meeting until the reference stream waits at its next held beat, and both then go on in the same cycle, the held beat's gap counting from there.
+Each meeting releases one held beat, in order.
+A beat that the vectors mark as timed must be accepted in the first cycle that it is presented, because the model counts its cycle, and one that waits is a mismatch.
+
 Checks
 ------
 
 Egress words are compared only after the last reset item of a run, because the vectors describe the outputs from there on.
+Readback words are the exception and are compared throughout, because a reply that has left before a reset is defined.
 The protocol checks below apply throughout.
 
 .. list-table::
diff -ruN a/tb/pyramid_scaler_tb.sv b/tb/pyramid_scaler_tb.sv
--- a/tb/pyramid_scaler_tb.sv
+++ b/tb/pyramid_scaler_tb.sv
@@ -45,7 +45,9 @@
     PRESENT,
     IDLE,
     RESET,
-    DONE
+    DONE,
+    MEET,
+    HOLD
   } driver_state_t;
 
   // Clock and reset
@@ -148,6 +150,12 @@
   int reference_low_run = 0;
   logic ingress_ready_reported = 1'b0;
 
+  // Meetings of the two streams, and the edge at which each presented beat can first be accepted
+  int meetings = 0;
+  int meetings_taken = 0;
+  int ingress_first_edge = 0;
+  int reference_first_edge = 0;
+
   // Stripe tracking
   logic in_stripe = 1'b0;
   logic first_row_done = 1'b0;
@@ -551,7 +559,8 @@
       readback_pending = 1'b0;
       readback_release_end = cycle + READBACK_RELEASE;
     end
-    if (!comparing())
+    // Readback words are compared across a reset, because a reply that has left before it is defined
+    if (!comparing() && stat_tuser != 2'd2)
       return;
     case (stat_tuser)
       2'd0: begin
@@ -633,6 +642,7 @@
               item_index++;
               ingress_state = IDLE;
             end
+            4'd3: ingress_state = MEET;
             default: begin
               report($sformatf("ingress item %0d has unknown kind %0d", item_index - 1, item[63:60]));
               item_index++;
@@ -649,6 +659,7 @@
           in_tdata <= item[39:0];
           in_tuser <= item[44:40];
           in_tlast <= item[45];
+          ingress_first_edge = cycle + 1;
           ingress_state = PRESENT;
           return;
         end
@@ -673,6 +684,21 @@
             return;
           ingress_state = FETCH;
         end
+        MEET: begin
+          if (reference_state == DONE) begin
+            report($sformatf("ingress item %0d meets no held reference beat", item_index - 1));
+            item_index++;
+            ingress_state = FETCH;
+          end
+          else if (reference_state == HOLD) begin
+            meetings++;
+            $display("meeting %0d at cycle %0d", meetings, cycle);
+            item_index++;
+            ingress_state = FETCH;
+          end
+          else
+            return;
+        end
         default: return;
       endcase
     end
@@ -700,13 +726,27 @@
             return;
           end
           reference_idle_left = int'(reference_items[reference_index][79:72]);
-          reference_state = GAP;
+          reference_state = reference_items[reference_index][70] ? HOLD : GAP;
+        end
+        HOLD: begin
+          // A held beat waits for the ingress to reach its meeting, and its gap counts from there
+          if (meetings_taken < meetings) begin
+            meetings_taken++;
+            reference_state = GAP;
+          end
+          else if (ingress_state == DONE) begin
+            report($sformatf("reference beat %0d waits for a meeting that never comes", reference_index - 1));
+            reference_state = GAP;
+          end
+          else
+            return;
         end
         GAP: begin
           if (reference_idle_left > 0) begin
             reference_idle_left--;
             return;
           end
+          reference_first_edge = cycle + 1;
           reference_state = PRESENT;
         end
         PRESENT: begin
@@ -790,14 +830,20 @@
         check_rendition(1, ren1_tvalid, ren1_tkeep, ren1_tlast, ren1_tuser, ren1_tdata);
       end
 
-      // Take accepted beats
+      // Take accepted beats, and check those that the model times
       if (in_tvalid && in_tready === 1'b1) begin
+        if (ingress_items[item_index][46] && cycle != ingress_first_edge)
+          report($sformatf("ingress item %0d, timed by the model, waited %0d cycles for in_tready", item_index - 1,
+                           cycle - ingress_first_edge));
         take_ingress_beat();
         item_index++;
         ingress_state = FETCH;
         progress_cycle = cycle;
       end
       if (ref_tvalid && ref_tready === 1'b1) begin
+        if (reference_items[reference_index][71] && cycle != reference_first_edge)
+          report($sformatf("reference beat %0d, timed by the model, waited %0d cycles for ref_tready",
+                           reference_index - 1, cycle - reference_first_edge));
         reference_index++;
         reference_state = FETCH;
         progress_cycle = cycle;
