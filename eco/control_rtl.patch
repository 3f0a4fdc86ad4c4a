diff --git a/rtl/plane/dmr_plane.sv b/rtl/plane/dmr_plane.sv
index 7d1b80a..a587d99 100644
--- a/rtl/plane/dmr_plane.sv
+++ b/rtl/plane/dmr_plane.sv
@@ -76,6 +76,7 @@ module dmr_plane #(
   logic [LANES-1:0] lane_credit;
   logic             buffer_credit;
   logic [15:0]      access_rdata;
+  logic [1:0]       control_rdata;
   logic             access_done;
   logic [LANES-1:0] lane_underflow;
 
@@ -125,7 +126,7 @@ module dmr_plane #(
     .corrected_gray (corrected_gray),
     .lane_credit    (lane_credit),
     .buffer_credit  (buffer_credit),
-    .access_rdata   (access_rdata),
+    .access_rdata   (access_rdata | {14'd0, control_rdata}),
     .access_done    (access_done),
     .lane_underflow (lane_underflow)
   );
@@ -138,6 +139,11 @@ module dmr_plane #(
   logic [155:0] code_limit;
   logic [47:0]  code_offset;
   logic [63:0]  code_sym;
+  logic         frame_start;
+  logic         enabled;
+  logic         enabled_1;
+
+  assign frame_start = pixel_valid & pixel_sof;
 
   plane_registers u_registers (
     .clk            (core_clk),
@@ -147,6 +153,7 @@ module dmr_plane #(
     .access_write   (access_write),
     .access_address (access_address),
     .access_wdata   (access_wdata),
+    .frame_start    (frame_start),
     .access_done    (access_done),
     .access_rdata   (access_rdata),
     .offset         (offset),
@@ -155,7 +162,10 @@ module dmr_plane #(
     .slope          (slope),
     .code_limit     (code_limit),
     .code_offset    (code_offset),
-    .code_sym       (code_sym)
+    .code_sym       (code_sym),
+    .enabled        (enabled),
+    .enabled_1      (enabled_1),
+    .control_rdata  (control_rdata)
   );
 
   // Buffer the writer beats
@@ -219,6 +229,8 @@ module dmr_plane #(
     .rst_n        (core_rst_n),
     .gray         (pixel_gray),
     .valid        (pixel_valid),
+    .enabled      (enabled),
+    .enabled_1    (enabled_1),
     .second_pass  (second_pass),
     .lane_sym     (lane_sym),
     .lane_sym_use (lane_sym_use),
diff --git a/rtl/plane/plane_pixel_pipe.sv b/rtl/plane/plane_pixel_pipe.sv
index db22105..24d6d0a 100644
--- a/rtl/plane/plane_pixel_pipe.sv
+++ b/rtl/plane/plane_pixel_pipe.sv
@@ -8,6 +8,8 @@ module plane_pixel_pipe #(
   input  logic               rst_n,
   input  logic [39:0]        gray,
   input  logic               valid,
+  input  logic               enabled,
+  input  logic               enabled_1,
   output logic               second_pass,
   input  logic [4*LANES-1:0] lane_sym,
   input  logic [LANES-1:0]   lane_sym_use,
@@ -42,7 +44,7 @@ module plane_pixel_pipe #(
           correct_2 <= 1'b0;
         end else begin
           symbol_2  <= lane_sym[4*i +: 4];
-          correct_2 <= lane_sym_use[i] & valid_1;
+          correct_2 <= lane_sym_use[i] & valid_1 & enabled;
         end
       end
 
@@ -114,13 +116,22 @@ module plane_pixel_pipe #(
 
       assign entry_gray = valid_delay[1] ? plain_high[1][10*p +: 10] : gray[10*p +: 10];
 
+      // Take each pair's enable from the frame of its beat
+      // A pair's correct flag is taken in the cycle after the pair enters
+      // the path, so a second pair, which enters the cycle after its beat,
+      // looks two cycles back. An overrun beat that starts a frame comes in
+      // that cycle and must not reach the pair.
+      logic path_enable;
+
+      assign path_enable = valid_delay[2] ? enabled_1 : enabled;
+
       always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
           symbol_2  <= '0;
           correct_2 <= 1'b0;
         end else begin
           symbol_2  <= lane_sym[4*p +: 4];
-          correct_2 <= lane_sym_use[p];
+          correct_2 <= lane_sym_use[p] & path_enable;
         end
       end
 
diff --git a/rtl/plane/plane_registers.sv b/rtl/plane/plane_registers.sv
index 052d9eb..042c36b 100644
--- a/rtl/plane/plane_registers.sv
+++ b/rtl/plane/plane_registers.sv
@@ -8,6 +8,7 @@ module plane_registers (
   input  logic         access_write,
   input  logic [9:0]   access_address,
   input  logic [15:0]  access_wdata,
+  input  logic         frame_start,
   output logic         access_done,
   output logic [15:0]  access_rdata,
   output logic [767:0] offset,
@@ -16,7 +17,10 @@ module plane_registers (
   output logic [383:0] slope,
   output logic [155:0] code_limit,
   output logic [47:0]  code_offset,
-  output logic [63:0]  code_sym
+  output logic [63:0]  code_sym,
+  output logic         enabled,
+  output logic         enabled_1,
+  output logic [1:0]   control_rdata
 );
 
   // Decode the register groups
@@ -27,6 +31,7 @@ module plane_registers (
   logic hit_code_limit;
   logic hit_code_offset;
   logic hit_code_sym;
+  logic hit_control;
 
   assign hit_offset      = access_address[9:6] == 4'h0;
   assign hit_anchor      = access_address[9:2] == 8'h10;
@@ -35,6 +40,7 @@ module plane_registers (
   assign hit_code_limit  = (access_address[9:4] == 6'h08) && (access_address[3:0] < 4'd12);
   assign hit_code_offset = (access_address[9:4] == 6'h09) && (access_address[3:0] < 4'd12);
   assign hit_code_sym    = access_address[9:4] == 6'h0A;
+  assign hit_control     = access_address == 10'h0B0;
 
   logic write;
 
@@ -63,9 +69,20 @@ module plane_registers (
     .gated_clk   (clk_anchor)
   );
 
+  // Open the reciprocals' clock for CONTROL too
+  // CONTROL's flops share this group clock, because the value in force must
+  // load at every frame start and the free clock's leaves have no room. The
+  // gate opens at each frame start and in the cycle after one that changed
+  // the value in force, on an access to CONTROL, and while the read-back
+  // bits are set, so that they clear again. Each reciprocal keeps its own
+  // load enable, so the extra edges leave the table as it is.
+  logic enable;
+  logic read_control;
+  logic control_open;
+
   clock_gate u_gate_recip (
     .clk         (clk),
-    .enable      (write & hit_recip),
+    .enable      ((write & hit_recip) | control_open),
     .test_enable (test_mode),
     .gated_clk   (clk_recip)
   );
@@ -246,6 +263,45 @@ module plane_registers (
     end
   end
 
+  // Hold the correction enable
+  assign read_control = pending_read && pending_address == 10'h0B0;
+  assign control_open = (write & hit_control) | frame_start | (enabled ^ enabled_1) | read_control | (|control_rdata);
+
+  always_ff @(posedge clk_recip or negedge rst_n) begin
+    if (!rst_n) begin
+      enable <= 1'b1;
+    end else if (write && hit_control) begin
+      enable <= access_wdata[0];
+    end
+  end
+
+  // Take the enable in force at each frame start
+  // A write in the cycle of the frame's first beat lands after it, so the
+  // frame takes the value held before the write.
+  logic frame_enable;
+
+  assign frame_enable = frame_start ? enable : enabled;
+
+  always_ff @(posedge clk_recip or negedge rst_n) begin
+    if (!rst_n) begin
+      enabled <= 1'b1;
+    end else begin
+      enabled <= frame_enable;
+    end
+  end
+
+  // Keep the enable in force one cycle longer
+  // At two lanes a beat's second pair takes its correct flag two cycles
+  // after the beat, when a frame started by an overrun beat may already be
+  // in force.
+  always_ff @(posedge clk_recip or negedge rst_n) begin
+    if (!rst_n) begin
+      enabled_1 <= 1'b1;
+    end else begin
+      enabled_1 <= enabled;
+    end
+  end
+
   // Select the read data
   logic [15:0] read_value;
 
@@ -277,6 +333,19 @@ module plane_registers (
     end
   end
 
+  // Read CONTROL beside the table read data
+  // The two bits are registered on their own and joined to the read data
+  // at the port register, so that the tables' read mux stays as it is.
+  always_ff @(posedge clk_recip or negedge rst_n) begin
+    if (!rst_n) begin
+      control_rdata <= '0;
+    end else if (read_control) begin
+      control_rdata <= {enabled, enable};
+    end else begin
+      control_rdata <= 2'd0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       access_done  <= 1'b0;
