diff -ru a/rtl/stlb.sv b/rtl/stlb.sv
--- a/rtl/stlb.sv	2026-12-24 21:55:43.822102420 +0000
+++ b/rtl/stlb.sv	2026-12-24 21:55:49.267029077 +0000
@@ -143,6 +143,7 @@
   logic [NUM_PORTS-1:0][1:0]          queue_occupancy;
   logic [NUM_PORTS-1:0][1:0]          queue_flush_drops;
   logic                               admit;
+  logic                               lost_slot;
   logic                               accept_enable;
   logic                               clear_busy;
 
@@ -234,7 +235,8 @@
     .queue_ready       (req_ready),
     .read_busy         (rd_valid),
     .resolve_busy      (rs_busy),
-    .admit             (admit)
+    .admit             (admit),
+    .lost_slot         (lost_slot)
   );
 
   // banks
@@ -573,7 +575,8 @@
   );
 
   // registers
-  localparam int NUM_EVENTS = 12;
+  // Release 1.6 adds EVENT 12, lost bank slots, at 0x050.
+  localparam int NUM_EVENTS = 13;
 
   logic                               apb_request;
   logic                               apb_request_write;
@@ -686,6 +689,7 @@
     .ev_invalidate  (ev_invalidate),
     .ev_replay      (ev_replay),
     .ev_flush_drop  (flush_drops),
+    .ev_lost_slot   (lost_slot),
     .event_count    (event_count)
   );
 
diff -ru a/rtl/stlb_arbiter.sv b/rtl/stlb_arbiter.sv
--- a/rtl/stlb_arbiter.sv	2026-12-24 21:55:43.822200453 +0000
+++ b/rtl/stlb_arbiter.sv	2026-12-24 21:55:49.265582720 +0000
@@ -4,6 +4,10 @@
 // takes its port's slot, and a bank that a fill, an invalidation or the
 // post-reset clear holds selects nothing. Admission keeps the parked-load
 // buffer able to take every lookup that is inside the block or may enter it.
+//
+// Release 1.6: lost_slot is 1 in the cycle after one in which one bank was
+// free (not held, selecting nothing) while the other bank passed over at
+// least one candidate head in its round robin. EVENT 12 counts it.
 module stlb_arbiter
   import stlb_pkg::*;
 (
@@ -37,7 +41,10 @@
   input  logic [NUM_PORTS-1:0]                 queue_ready,
   input  logic [NUM_BANKS-1:0]                 read_busy,
   input  logic [NUM_BANKS-1:0]                 resolve_busy,
-  output logic                                 admit
+  output logic                                 admit,
+
+  // lost bank slot, registered (EVENT 12)
+  output logic                                 lost_slot
 );
 
   logic [NUM_PORTS-1:0] port_free;
@@ -49,6 +56,8 @@
 
   // per-bank round robin
   logic [NUM_BANKS-1:0][NUM_PORTS-1:0] grant;
+  logic [NUM_BANKS-1:0]                bank_free;
+  logic [NUM_BANKS-1:0]                passed_over;
 
   for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
     logic [NUM_PORTS-1:0] candidate;
@@ -90,6 +99,24 @@
                        | ({LQID_W{grant[b][2]}} & head_lqid[2]);
     assign sel_port[b] = {grant[b][2], grant[b][1]};
     assign sel_flushed[b] = |(grant[b] & head_flushed);
+
+    // A free bank is not held and selects nothing; a bank passes over a
+    // candidate that its round robin does not grant.
+    assign bank_free[b] = ~bank_held[b] & ~sel_valid[b];
+    assign passed_over[b] = |(candidate & ~grant[b]);
+  end
+
+  // lost bank slot: at most one a cycle
+  logic lost_slot_next;
+
+  assign lost_slot_next = (bank_free[0] & passed_over[1]) | (bank_free[1] & passed_over[0]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lost_slot <= 1'b0;
+    end else begin
+      lost_slot <= lost_slot_next;
+    end
   end
 
   assign pop = grant[0] | grant[1];
diff -ru a/rtl/stlb_csr.sv b/rtl/stlb_csr.sv
--- a/rtl/stlb_csr.sv	2026-12-24 21:55:43.822301662 +0000
+++ b/rtl/stlb_csr.sv	2026-12-24 21:55:49.266159490 +0000
@@ -6,7 +6,7 @@
 module stlb_csr
   import stlb_pkg::*;
 #(
-  parameter int NUM_EVENTS = 12
+  parameter int NUM_EVENTS = 13
 ) (
   input  logic                       clk,
   input  logic                       rst_n,
diff -ru a/rtl/stlb_events.sv b/rtl/stlb_events.sv
--- a/rtl/stlb_events.sv	2026-12-24 21:55:43.822326980 +0000
+++ b/rtl/stlb_events.sv	2026-12-24 21:55:49.266056547 +0000
@@ -3,7 +3,7 @@
 module stlb_events
   import stlb_pkg::*;
 #(
-  parameter int NUM_EVENTS = 12
+  parameter int NUM_EVENTS = 13
 ) (
   input  logic                        clk,
   input  logic                        rst_n,
@@ -25,6 +25,7 @@
   input  logic                        ev_invalidate,
   input  logic                        ev_replay,
   input  logic [5:0]                  ev_flush_drop,
+  input  logic                        ev_lost_slot,
 
   output logic [NUM_EVENTS-1:0][31:0] event_count
 );
@@ -49,6 +50,7 @@
   assign step[9] = STEP_W'(ev_invalidate);
   assign step[10] = STEP_W'(ev_replay);
   assign step[11] = ev_flush_drop;
+  assign step[12] = STEP_W'(ev_lost_slot);
 
   // Registering the increments keeps the adders off the long wires from the banks.
   always_ff @(posedge clk) begin
