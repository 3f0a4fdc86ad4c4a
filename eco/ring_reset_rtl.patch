diff --git a/rtl/top/ring_handshake.sv b/rtl/top/ring_handshake.sv
index 9c60574..8b2173e 100644
--- a/rtl/top/ring_handshake.sv
+++ b/rtl/top/ring_handshake.sv
@@ -24,14 +24,25 @@ module ring_handshake (
   input  logic [15:0] response_data
 );
 
+  logic hold_rst_n;
   logic core_ready;
   logic acknowledge_seen;
   logic busy;
+  logic take;
   logic load;
   logic waiting;
   logic complete;
   logic access_current;
 
+  // Clear the handshake only while both domains are in reset
+  // A ring reset alone must leave an access in flight to the core side, and
+  // after a core reset alone the core side joins the request as it stands.
+  // The core side is in reset whenever this reset asserts. A core reset may
+  // release it at any point of a ring_clk cycle, which is safe because the
+  // acknowledge is low then and nothing loads until core_ready rises, two
+  // ring_clk edges later.
+  assign hold_rst_n = rst_n | core_rst_n;
+
   // See the core reset in ring_clk
   // The core's synchronized reset clears this synchronizer at once, so even a
   // reset shorter than a ring_clk period is seen for at least one edge.
@@ -45,32 +56,31 @@ module ring_handshake (
   );
 
   // Bring the acknowledge into ring_clk
-  // Both stages reset to 1 against a request that resets to 0, so after a
-  // ring reset nothing is issued until the core has come back to that level.
   sync_bit #(
-    .RESET_VALUE (1'b1)
+    .RESET_VALUE (1'b0)
   ) u_acknowledge_sync (
     .clk   (ring_clk),
-    .rst_n (rst_n),
+    .rst_n (hold_rst_n),
     .d     (acknowledge),
     .q     (acknowledge_seen)
   );
 
   // Issue once the acknowledge has caught up with the request
+  // The access is taken whatever the ring reset does, and only the request
+  // toggle waits for it. The node clears its frame tracking at a clock edge,
+  // so a ring reset that meets this edge sends the access whole or not at all.
   assign busy     = request ^ acknowledge_seen;
-  assign load     = issue & core_ready & ~busy;
+  assign take     = issue & core_ready & ~busy;
+  assign load     = take & rst_n;
   assign complete = waiting & ~busy;
 
   // Hold the access while the request crosses
-  // A ring reset moves the address outside the register space. The core
-  // takes the request's fall at that reset for one more access, which then
-  // reaches no target.
-  always_ff @(posedge ring_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge ring_clk or negedge hold_rst_n) begin
+    if (!hold_rst_n) begin
       request_write   <= 1'b0;
-      request_address <= 16'hFFFF;
+      request_address <= '0;
       request_wdata   <= '0;
-    end else if (load) begin
+    end else if (take) begin
       request_write   <= issue_write;
       request_address <= issue_address;
       request_wdata   <= issue_wdata;
@@ -78,14 +88,19 @@ module ring_handshake (
   end
 
   // Toggle the request for each access
-  // A core reset leaves the request as it stands. The core starts again from
-  // its level, and no access is issued until core_ready is back.
+  always_ff @(posedge ring_clk or negedge hold_rst_n) begin
+    if (!hold_rst_n) begin
+      request <= 1'b0;
+    end else begin
+      request <= request ^ load;
+    end
+  end
+
+  // Wait for this access's acknowledge
   always_ff @(posedge ring_clk or negedge rst_n) begin
     if (!rst_n) begin
-      request <= 1'b0;
       waiting <= 1'b0;
     end else begin
-      request <= request ^ load;
       waiting <= load | (waiting & busy);
     end
   end
diff --git a/rtl/top/ring_node.sv b/rtl/top/ring_node.sv
index 7d5ce3a..4ecac04 100644
--- a/rtl/top/ring_node.sv
+++ b/rtl/top/ring_node.sv
@@ -21,6 +21,7 @@ module ring_node #(
 );
 
   localparam int         STAGES          = 8;
+  localparam int         FRONT_STAGES    = 4;
   localparam logic [2:0] LAST_SLOT       = 3'd7;
   localparam logic [7:0] STATUS_DONE     = 8'h01;
   localparam logic [7:0] STATUS_NOT_DONE = 8'h02;
@@ -31,6 +32,8 @@ module ring_node #(
   localparam logic [2:0] REPLY_STATUS = 3'd7;
 
   logic [STAGES:1][7:0] stage_data;
+  logic [FRONT_STAGES:1][7:0] front_data;
+  logic [STAGES:FRONT_STAGES+1][7:0] back_data;
   logic [STAGES:1]      stage_frame;
   logic                 gap;
   logic [2:0]           slot;
@@ -77,8 +80,11 @@ module ring_node #(
 
   // Track the frame of the byte in the first stage
   // The gap flag resets to 0, so the rest of a frame cut by a ring reset is
-  // not taken for a new frame.
-  always_ff @(posedge ring_clk or negedge rst_n) begin
+  // not taken for a new frame. These flip-flops and the first delay stages
+  // feed the access, so the ring reset clears them at a ring_clk edge and not
+  // at once. An access that the handshake takes at the edge where the reset
+  // asserts is then never a mix of old and cleared bytes.
+  always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
       gap       <= 1'b0;
       slot      <= LAST_SLOT;
@@ -127,22 +133,38 @@ module ring_node #(
   end
 
   // Delay every byte by eight stages
+  // The front stages feed the access and are cleared at a ring_clk edge, like
+  // the frame tracking above.
+  always_ff @(posedge ring_clk) begin
+    if (!rst_n) begin
+      front_data <= '0;
+    end else begin
+      front_data[1] <= ring_in_data;
+      for (int s = 2; s <= FRONT_STAGES; s++) begin
+        front_data[s] <= front_data[s-1];
+      end
+    end
+  end
+
   always_ff @(posedge ring_clk or negedge rst_n) begin
     if (!rst_n) begin
-      stage_data  <= '0;
+      back_data   <= '0;
       stage_frame <= '0;
     end else begin
-      stage_data[1]  <= ring_in_data;
       stage_frame[1] <= ring_in_frame;
       for (int s = 2; s < STAGES; s++) begin
-        stage_data[s]  <= stage_data[s-1];
         stage_frame[s] <= stage_frame[s-1];
       end
-      stage_data[STAGES]  <= last_data;
       stage_frame[STAGES] <= stage_frame[STAGES-1];
+      for (int s = FRONT_STAGES + 1; s < STAGES; s++) begin
+        back_data[s] <= stage_data[s-1];
+      end
+      back_data[STAGES] <= last_data;
     end
   end
 
+  assign stage_data = {back_data, front_data};
+
   assign ring_out_data  = stage_data[STAGES];
   assign ring_out_frame = stage_frame[STAGES];
 
diff --git a/rtl/top/top_config_access.sv b/rtl/top/top_config_access.sv
index b00101a..d225824 100644
--- a/rtl/top/top_config_access.sv
+++ b/rtl/top/top_config_access.sv
@@ -92,19 +92,22 @@ module top_config_access (
   // Return the request's level as the acknowledge
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
-      acknowledge   <= 1'b0;
-      response_data <= '0;
-    end else begin
-      if (!joined || local_done) begin
-        acknowledge <= request_seen;
-      end else if (plane_done) begin
-        acknowledge <= request_before;
-      end
-      if (local_done) begin
-        response_data <= register_access ? register_rdata : 16'd0;
-      end else if (plane_done) begin
-        response_data <= plane_data;
-      end
+      acknowledge <= 1'b0;
+    end else if (!joined || local_done) begin
+      acknowledge <= request_seen;
+    end else if (plane_done) begin
+      acknowledge <= request_before;
+    end
+  end
+
+  // Hold the read data from the acknowledge on
+  // The core reset leaves it alone, because the ring side may be taking it
+  // at the moment that reset asserts.
+  always_ff @(posedge core_clk) begin
+    if (local_done) begin
+      response_data <= register_access ? register_rdata : 16'd0;
+    end else if (plane_done) begin
+      response_data <= plane_data;
     end
   end
 
