diff -ruN a/rtl/huaraz_addr_gen.sv b/rtl/huaraz_addr_gen.sv
--- a/rtl/huaraz_addr_gen.sv	2026-12-25 03:32:18.404801895 +0000
+++ b/rtl/huaraz_addr_gen.sv	2026-12-25 03:51:41.529133500 +0000
@@ -6,6 +6,7 @@
   import huaraz_pkg::*;
 (
   input  logic clk,
+  input  logic scan_en,
   input  logic m_rst,
 
   input  logic start,
@@ -105,12 +106,39 @@
     end
   end
 
-  // Descriptor fields and line sums
-  always_ff @(posedge clk) begin
+  // Descriptor fields on leaf gates, one to a field, loaded only at a start
+  logic [2:0] field_clk;
+
+  for (genvar field = 0; field < 3; field++) begin : g_leaf
+    huaraz_leaf_gate u_leaf_field (
+      .clk     (clk),
+      .enable  (start),
+      .scan_en (scan_en),
+      .gclk    (field_clk[field])
+    );
+  end
+
+  always_ff @(posedge field_clk[0]) begin
     if (start) begin
       count <= start_count;
+    end
+  end
+
+  always_ff @(posedge field_clk[1]) begin
+    if (start) begin
       stride <= start_stride;
+    end
+  end
+
+  always_ff @(posedge field_clk[2]) begin
+    if (start) begin
       result_count <= start_result_count;
+    end
+  end
+
+  // Line sums
+  always_ff @(posedge clk) begin
+    if (start) begin
       read_line <= start_base;
       result_line <= start_result_base;
     end else begin
diff -ruN a/rtl/huaraz_chq.sv b/rtl/huaraz_chq.sv
--- a/rtl/huaraz_chq.sv	2026-12-25 03:32:18.410144856 +0000
+++ b/rtl/huaraz_chq.sv	2026-12-25 04:15:20.467805427 +0000
@@ -10,6 +10,7 @@
   parameter int QUEUE_DEPTH = 24
 ) (
   input  logic clk,
+  input  logic scan_en,
   input  logic m_rst,
   input  logic h_rst_m,
   input  logic region_open,
@@ -298,6 +299,7 @@
 
   huaraz_chq_open_row u_open_row_state (
     .clk           (clk),
+    .scan_en       (scan_en),
     .m_rst         (m_rst),
     .h_rst_m       (h_rst_m),
     .fire          (side_fire),
@@ -457,24 +459,74 @@
       kernel_space_q <= kernel_take ? at_least_two(kernel_free_after) : |kernel_free_after;
     end
     hit_q <= hit_next;
-    open_known_q <= known_next;
-    open_row_q <= open_row_next;
     affected_q <= affected_next;
-    for (int e = 0; e < ENTRIES; e++) begin
+    for (int e = 0; e < QUEUE_DEPTH; e++) begin
+      if (kernel_new[QUEUE_DEPTH + e]) begin
+        kernel_write_q[e] <= kernel_held_write_q;
+      end
+    end
+  end
+
+  // Entry registers on leaf gates
+  // Each entry's location and open row copy are clocked only by the terms that load them, through two gates each,
+  // split by row bits so that a gate drives one leaf cluster. The loads stay in the next-state logic as well, so
+  // the registers match the ungated ones bit for bit.
+  localparam int ROW_SPLIT = 11;
+  localparam int OPEN_SPLIT = 14;
+
+  logic [ENTRIES-1:0] location_load;
+  logic [ENTRIES-1:0] open_row_load;
+  logic [ENTRIES-1:0][1:0] location_clk;
+  logic [ENTRIES-1:0][1:0] open_row_clk;
+
+  assign location_load = host_new | kernel_new;
+  assign open_row_load = host_new | kernel_new | affected_q | pending_q;
+
+  for (genvar e = 0; e < ENTRIES; e++) begin : g_leaf
+    for (genvar half = 0; half < 2; half++) begin : g_half
+      huaraz_leaf_gate u_leaf_location (
+        .clk     (clk),
+        .enable  (location_load[e]),
+        .scan_en (scan_en),
+        .gclk    (location_clk[e][half])
+      );
+
+      huaraz_leaf_gate u_leaf_open_row (
+        .clk     (clk),
+        .enable  (open_row_load[e]),
+        .scan_en (scan_en),
+        .gclk    (open_row_clk[e][half])
+      );
+    end
+
+    always_ff @(posedge location_clk[e][0]) begin
       if (host_new[e]) begin
         bank_q[e] <= host_held_location_q.bank;
-        row_q[e] <= host_held_location_q.row;
+        row_q[e][ROW_SPLIT-1:0] <= host_held_location_q.row[ROW_SPLIT-1:0];
       end
       if (kernel_new[e]) begin
         bank_q[e] <= kernel_held_location_q.bank;
-        row_q[e] <= kernel_held_location_q.row;
+        row_q[e][ROW_SPLIT-1:0] <= kernel_held_location_q.row[ROW_SPLIT-1:0];
       end
     end
-    for (int e = 0; e < QUEUE_DEPTH; e++) begin
-      if (kernel_new[QUEUE_DEPTH + e]) begin
-        kernel_write_q[e] <= kernel_held_write_q;
+
+    always_ff @(posedge location_clk[e][1]) begin
+      if (host_new[e]) begin
+        row_q[e][ROW_W-1:ROW_SPLIT] <= host_held_location_q.row[ROW_W-1:ROW_SPLIT];
+      end
+      if (kernel_new[e]) begin
+        row_q[e][ROW_W-1:ROW_SPLIT] <= kernel_held_location_q.row[ROW_W-1:ROW_SPLIT];
       end
     end
+
+    always_ff @(posedge open_row_clk[e][0]) begin
+      open_known_q[e] <= known_next[e];
+      open_row_q[e][OPEN_SPLIT-1:0] <= open_row_next[e][OPEN_SPLIT-1:0];
+    end
+
+    always_ff @(posedge open_row_clk[e][1]) begin
+      open_row_q[e][ROW_W-1:OPEN_SPLIT] <= open_row_next[e][ROW_W-1:OPEN_SPLIT];
+    end
   end
 
   // Relations of the new entries
@@ -577,6 +629,7 @@
 
   huaraz_chq_output u_output (
     .clk                (clk),
+    .scan_en            (scan_en),
     .m_rst              (m_rst),
     .region_open        (region_open),
     .grant_any          (grant_any),
diff -ruN a/rtl/huaraz_chq_open_row.sv b/rtl/huaraz_chq_open_row.sv
--- a/rtl/huaraz_chq_open_row.sv	2026-12-25 03:32:18.405009073 +0000
+++ b/rtl/huaraz_chq_open_row.sv	2026-12-25 03:51:41.527968540 +0000
@@ -10,6 +10,7 @@
   parameter int RECENT = 8
 ) (
   input  logic clk,
+  input  logic scan_en,
   input  logic m_rst,
   input  logic h_rst_m,
 
@@ -168,10 +169,36 @@
         victim_q <= (victim_q == VICTIM_W'(RECENT - 1)) ? '0 : victim_q + 1'b1;
       end
     end
-    for (int i = 0; i < RECENT; i++) begin
+  end
+
+  // Recent entries on leaf gates, two to an entry, split by row bits as the queue's entries are
+  localparam int RECENT_SPLIT = 11;
+
+  logic [RECENT-1:0] recent_load;
+  logic [RECENT-1:0][1:0] recent_clk;
+
+  assign recent_load = {RECENT{insert}} & insert_slot;
+
+  for (genvar i = 0; i < RECENT; i++) begin : g_leaf
+    for (genvar half = 0; half < 2; half++) begin : g_half
+      huaraz_leaf_gate u_leaf_recent (
+        .clk     (clk),
+        .enable  (recent_load[i]),
+        .scan_en (scan_en),
+        .gclk    (recent_clk[i][half])
+      );
+    end
+
+    always_ff @(posedge recent_clk[i][0]) begin
       if (insert & insert_slot[i]) begin
         recent_bank_q[i] <= last_bank;
-        recent_row_q[i] <= last_row;
+        recent_row_q[i][RECENT_SPLIT-1:0] <= last_row[RECENT_SPLIT-1:0];
+      end
+    end
+
+    always_ff @(posedge recent_clk[i][1]) begin
+      if (insert & insert_slot[i]) begin
+        recent_row_q[i][ROW_W-1:RECENT_SPLIT] <= last_row[ROW_W-1:RECENT_SPLIT];
       end
     end
   end
diff -ruN a/rtl/huaraz_chq_output.sv b/rtl/huaraz_chq_output.sv
--- a/rtl/huaraz_chq_output.sv	2026-12-25 03:32:18.405063224 +0000
+++ b/rtl/huaraz_chq_output.sv	2026-12-25 04:15:20.467206667 +0000
@@ -9,6 +9,7 @@
   parameter int CREDITS = 6
 ) (
   input  logic clk,
+  input  logic scan_en,
   input  logic m_rst,
   input  logic region_open,
 
@@ -80,6 +81,35 @@
   logic [POINTER_W-1:0] slot_tail_q;
   logic [COUNT_W-1:0] slot_count_q;
 
+  // Formed commands on leaf gates, four to a place, each over 16 bits of the command
+  logic [CREDITS-1:0] queue_load;
+  logic [CREDITS-1:0][3:0] queue_clk;
+
+  for (genvar place = 0; place < CREDITS; place++) begin : g_leaf
+    assign queue_load[place] = form_valid_q & (queue_tail_q == POINTER_W'(place));
+
+    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
+      huaraz_leaf_gate u_leaf_command (
+        .clk     (clk),
+        .enable  (queue_load[place]),
+        .scan_en (scan_en),
+        .gclk    (queue_clk[place][quarter])
+      );
+
+      always_ff @(posedge queue_clk[place][quarter]) begin
+        if (form_valid_q & (queue_tail_q == POINTER_W'(place))) begin
+          queue_cmd_q[place][16*quarter +: 16] <= form_cmd[16*quarter +: 16];
+        end
+      end
+    end
+
+    always_ff @(posedge queue_clk[place][0]) begin
+      if (form_valid_q & (queue_tail_q == POINTER_W'(place))) begin
+        queue_staged_q[place] <= form_kernel_q & form_kernel_write_q;
+      end
+    end
+  end
+
   // Staging read
   logic soon_q;
   logic armed_q;
@@ -180,10 +210,6 @@
       end
       slot_count_q <= slots_after;
     end
-    if (form_valid_q) begin
-      queue_cmd_q[queue_tail_q] <= form_cmd;
-      queue_staged_q[queue_tail_q] <= form_kernel_q & form_kernel_write_q;
-    end
     if (form_slot) begin
       slot_q[slot_tail_q] <= kernel_slot;
     end
diff -ruN a/rtl/huaraz_config.sv b/rtl/huaraz_config.sv
--- a/rtl/huaraz_config.sv	2026-12-25 03:32:18.419169228 +0000
+++ b/rtl/huaraz_config.sv	2026-12-25 03:51:41.339231705 +0000
@@ -34,7 +34,7 @@
   output logic desc_clear
 );
 
-  localparam logic [63:0] ID_VALUE = 64'h4855_4152_415A_0002;
+  localparam logic [63:0] ID_VALUE = 64'h4855_4152_415A_0003;
 
   localparam logic [7:0] INDEX_ID = 8'h00;
   localparam logic [7:0] INDEX_CONTROL = 8'h01;
diff -ruN a/rtl/huaraz_kernel.sv b/rtl/huaraz_kernel.sv
--- a/rtl/huaraz_kernel.sv	2026-12-25 03:32:18.411091538 +0000
+++ b/rtl/huaraz_kernel.sv	2026-12-25 03:51:41.528432488 +0000
@@ -7,6 +7,7 @@
   import huaraz_pkg::*;
 (
   input  logic clk,
+  input  logic scan_en,
   input  logic m_rst,
   input  logic region_open,
 
@@ -237,6 +238,7 @@
   for (genvar gen = 0; gen < GENERATORS; gen++) begin : g_gen
     huaraz_addr_gen u_gen (
       .clk                (clk),
+      .scan_en            (scan_en),
       .m_rst              (m_rst),
       .start              (gen_start[gen]),
       .start_filter       (table_type == TYPE_FILTER),
diff -ruN a/rtl/huaraz_leaf_gate.sv b/rtl/huaraz_leaf_gate.sv
--- a/rtl/huaraz_leaf_gate.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/huaraz_leaf_gate.sv	2026-12-25 03:51:41.333797692 +0000
@@ -0,0 +1,16 @@
+// Leaf clock gate of one register bank on one kit ICG cell
+module huaraz_leaf_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gclk
+);
+
+  ICGx1_ASAP7_75t_R u_cell (
+    .GCLK (gclk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .CLK  (clk)
+  );
+
+endmodule
diff -ruN a/rtl/huaraz_sch.sv b/rtl/huaraz_sch.sv
--- a/rtl/huaraz_sch.sv	2026-12-25 03:32:18.411369639 +0000
+++ b/rtl/huaraz_sch.sv	2026-12-25 03:51:41.526011276 +0000
@@ -286,6 +286,7 @@
     .QUEUE_DEPTH (QUEUE_DEPTH)
   ) u_chq0 (
     .clk               (region_clk[REGION_CHQ0]),
+    .scan_en           (scan_en),
     .m_rst             (m_rst),
     .h_rst_m           (h_rst_m),
     .region_open       (region_open[REGION_CHQ0]),
@@ -325,6 +326,7 @@
     .QUEUE_DEPTH (QUEUE_DEPTH)
   ) u_chq1 (
     .clk               (region_clk[REGION_CHQ1]),
+    .scan_en           (scan_en),
     .m_rst             (m_rst),
     .h_rst_m           (h_rst_m),
     .region_open       (region_open[REGION_CHQ1]),
@@ -415,6 +417,7 @@
 
   huaraz_kernel u_kernel (
     .clk              (region_clk[REGION_KERNEL]),
+    .scan_en          (scan_en),
     .m_rst            (m_rst),
     .region_open      (region_open[REGION_KERNEL]),
     .desc_valid       (desc_valid),
