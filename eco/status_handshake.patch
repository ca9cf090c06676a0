--- a/rtl/bse_cfg_sync.sv
+++ b/rtl/bse_cfg_sync.sv
@@ -57,6 +57,33 @@
     .rst_n        (local_rst_n)
   );
 
+  // handshake resets
+  // In test mode a reset of either domain clears both sides of both transfers. A tester
+  // holds both clocks while it pulses a reset, so no edge lets the other side see the request
+  // or the acknowledge fall. Without this the side that was not reset would still hold a
+  // transfer that the reset cut, and would load words that the restarted side is changing, or
+  // answer its first request with an old acknowledge. In functional mode each side keeps its
+  // own domain's reset, since both clocks run for 5 hclk periods of any reset.
+  logic handshake_port_rst_n;
+  logic hclk_handshake_rst_n;
+  logic clk_handshake_rst_n;
+
+  assign handshake_port_rst_n = hresetn & rst_n;
+
+  bse_reset_mux u_hclk_handshake_reset_mux (
+    .test_mode    (test_mode),
+    .port_rst_n   (handshake_port_rst_n),
+    .synced_rst_n (hresetn),
+    .rst_n        (hclk_handshake_rst_n)
+  );
+
+  bse_reset_mux u_clk_handshake_reset_mux (
+    .test_mode    (test_mode),
+    .port_rst_n   (handshake_port_rst_n),
+    .synced_rst_n (local_rst_q),
+    .rst_n        (clk_handshake_rst_n)
+  );
+
   // configuration sender (hclk)
   // the held registers have no reset and load only when a transfer starts, so a request that the
   // core caught just before hresetn fell still carries whole data.
@@ -77,9 +104,15 @@
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       config_ready <= 1'b0;
-      config_request <= 1'b0;
     end else begin
       config_ready <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge hclk or negedge hclk_handshake_rst_n) begin
+    if (!hclk_handshake_rst_n) begin
+      config_request <= 1'b0;
+    end else begin
       if (config_start) begin
         config_request <= 1'b1;
       end else if (config_acknowledge_synced) begin
@@ -112,20 +145,20 @@
 
   bse_sync u_config_request_sync (
     .clk   (clk),
-    .rst_n (local_rst_n),
+    .rst_n (clk_handshake_rst_n),
     .d     (config_request),
     .q     (config_request_synced)
   );
 
   bse_sync u_config_acknowledge_sync (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (hclk_handshake_rst_n),
     .d     (config_acknowledge),
     .q     (config_acknowledge_synced)
   );
 
-  always_ff @(posedge clk or negedge local_rst_n) begin
-    if (!local_rst_n) begin
+  always_ff @(posedge clk or negedge clk_handshake_rst_n) begin
+    if (!clk_handshake_rst_n) begin
       config_acknowledge <= 1'b0;
     end else begin
       config_acknowledge <= config_request_synced;
@@ -185,15 +218,23 @@
   always_ff @(posedge clk or negedge local_rst_n) begin
     if (!local_rst_n) begin
       status_ready <= 1'b0;
-      status_request <= 1'b0;
       core_fresh <= 1'b1;
       list_held_valid <= 1'b0;
     end else begin
       status_ready <= 1'b1;
       if (status_start) begin
-        status_request <= 1'b1;
         core_fresh <= 1'b0;
         list_held_valid <= list_held_valid | list_done;
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge clk_handshake_rst_n) begin
+    if (!clk_handshake_rst_n) begin
+      status_request <= 1'b0;
+    end else begin
+      if (status_start) begin
+        status_request <= 1'b1;
       end else if (status_acknowledge_synced) begin
         status_request <= 1'b0;
       end
@@ -263,14 +304,14 @@
 
   bse_sync u_status_request_sync (
     .clk   (hclk),
-    .rst_n (hresetn),
+    .rst_n (hclk_handshake_rst_n),
     .d     (status_request),
     .q     (status_request_synced)
   );
 
   bse_sync u_status_acknowledge_sync (
     .clk   (clk),
-    .rst_n (local_rst_n),
+    .rst_n (clk_handshake_rst_n),
     .d     (status_acknowledge),
     .q     (status_acknowledge_synced)
   );
@@ -283,9 +324,16 @@
   logic [1:0] received_incomplete_count;
   logic [5:0] received_beat_error_count;
 
+  always_ff @(posedge hclk or negedge hclk_handshake_rst_n) begin
+    if (!hclk_handshake_rst_n) begin
+      status_acknowledge <= 1'b0;
+    end else begin
+      status_acknowledge <= status_request_synced;
+    end
+  end
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      status_acknowledge <= 1'b0;
       status_loaded <= 1'b0;
       received_fresh <= 1'b0;
       status_enabled <= 1'b0;
@@ -294,7 +342,6 @@
       received_incomplete_count <= 2'd0;
       received_beat_error_count <= 6'd0;
     end else begin
-      status_acknowledge <= status_request_synced;
       status_loaded <= status_load;
       if (status_load) begin
         received_fresh <= held_fresh;
@@ -350,14 +397,22 @@
   logic [5:0] previous_beat_error_count;
   logic       counts_new;
 
+  // a core reset in test mode also drops the baseline, so that its fresh transfer counts the
+  // events from zero without reporting the reset a second time
+  always_ff @(posedge hclk or negedge hclk_handshake_rst_n) begin
+    if (!hclk_handshake_rst_n) begin
+      baseline_valid <= 1'b0;
+    end else if (status_loaded) begin
+      baseline_valid <= 1'b1;
+    end
+  end
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      baseline_valid <= 1'b0;
       previous_overrun_count <= 2'd0;
       previous_incomplete_count <= 2'd0;
       previous_beat_error_count <= 6'd0;
     end else if (status_loaded) begin
-      baseline_valid <= 1'b1;
       previous_overrun_count <= received_overrun_count;
       previous_incomplete_count <= received_incomplete_count;
       previous_beat_error_count <= received_beat_error_count;
@@ -378,6 +433,21 @@
     end
   end
 
-  assign core_reset_seen = status_loaded & received_fresh & baseline_valid;
+  // core reset in test mode
+  // The marker takes a 1 on every hclk edge and is cleared with the handshakes. A 0 beside a
+  // running register file (config_ready is set on the first hclk edge after hresetn) is a reset
+  // of rst_n alone, reported on the next hclk edge even if no status transfer has arrived since
+  // hresetn, when the transfers alone could not tell it from a reset of both.
+  logic core_reset_marker;
+
+  always_ff @(posedge hclk or negedge hclk_handshake_rst_n) begin
+    if (!hclk_handshake_rst_n) begin
+      core_reset_marker <= 1'b0;
+    end else begin
+      core_reset_marker <= 1'b1;
+    end
+  end
+
+  assign core_reset_seen = (status_loaded & received_fresh & baseline_valid) | (config_ready & ~core_reset_marker);
 
 endmodule
