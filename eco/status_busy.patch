--- a/rtl/event_sequencer.sv
+++ b/rtl/event_sequencer.sv
@@ -86,7 +86,11 @@
   // Status pulses
   output logic                  header_sent,
   output logic                  non_converged_event,
-  output logic                  overflow_event
+  output logic                  overflow_event,
+
+  // Events between stages, for STATUS
+  output logic                  group_waiting,
+  output logic                  emit_waiting
 );
 
   // ==========================================================================
@@ -324,6 +328,17 @@
 
   assign group_acc_granted = (sums_holder == HOLDER_GROUP);
 
+  // ==========================================================================
+  // Events held between stages
+  // ==========================================================================
+
+  // An event is in none of the stages' busy flags from S1's done pulse until
+  // S2 has started on it, and from S2's done until S3 has left idle. STATUS
+  // counts these cycles to the next stage, so it never reads 0 with an event
+  // inside the block.
+  assign group_waiting = load_done | waiting_valid | group_start;
+  assign emit_waiting  = handoff_valid | emit_start;
+
   // Read port follows the holder
   always_comb begin
     if (sums_holder == HOLDER_EMIT) begin
--- a/rtl/vertex_grouper.sv
+++ b/rtl/vertex_grouper.sv
@@ -83,6 +83,8 @@
   logic        load_busy;
   logic        group_busy;
   logic        emit_busy;
+  logic        group_waiting;
+  logic        emit_waiting;
   logic        header_sent;
   logic        framing_error;
   logic        non_converged_event;
@@ -121,8 +123,8 @@
     .z_tolerance         (z_tolerance),
     .t_window            (t_window),
     .load_busy           (load_busy),
-    .group_busy          (group_busy),
-    .emit_busy           (emit_busy),
+    .group_busy          (group_busy | group_waiting),
+    .emit_busy           (emit_busy | emit_waiting),
     .header_sent         (header_sent),
     .framing_error       (framing_error),
     .non_converged_event (non_converged_event),
@@ -398,7 +400,9 @@
     .result_type           (result_data[63:62]),
     .header_sent           (header_sent),
     .non_converged_event   (non_converged_event),
-    .overflow_event        (overflow_event)
+    .overflow_event        (overflow_event),
+    .group_waiting         (group_waiting),
+    .emit_waiting          (emit_waiting)
   );
 
   // ==========================================================================
