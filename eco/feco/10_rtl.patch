diff --git a/rtl/hws_cfg_regs.v b/rtl/hws_cfg_regs.v
index cb7f6f8..fd20019 100644
--- a/rtl/hws_cfg_regs.v
+++ b/rtl/hws_cfg_regs.v
@@ -8,13 +8,14 @@ module hws_cfg_regs #(
     input  wire        clk,
     input  wire        rst_n,
 
-    // request from the ring node, fields held while req is high
+    // request toggle from the ring node, fields held until ack echoes it
     input  wire        req,
     input  wire        req_write,
     input  wire [15:0] req_address,
     input  wire [63:0] req_wdata,
 
-    // acknowledge to the ring node, fields held while ack is high
+    // echo of the toggle to the ring node, fields held until the next
+    // access ends
     output wire        ack,
     output wire [63:0] ack_rdata,
     output wire        ack_error,
@@ -57,7 +58,6 @@ module hws_cfg_regs #(
     localparam [2:0] C_SAMPLE = 3'd2;
     localparam [2:0] C_QCTX   = 3'd3;
     localparam [2:0] C_EVENT  = 3'd4;
-    localparam [2:0] C_ACK    = 3'd5;
 
     // Queue register offsets
     localparam [1:0] Q_CTRL   = 2'd0;
@@ -179,9 +179,6 @@ module hws_cfg_regs #(
     // ------------------------------------------------------------------
     // Access sequence
     // ------------------------------------------------------------------
-    // An access whose request falls before it ends was given up by a ring
-    // reset. It still completes, but raises no acknowledge.
-    reg         abandoned;
     reg         ack_out;
     reg  [63:0] ack_data_out;
     reg         ack_error_out;
@@ -189,9 +186,9 @@ module hws_cfg_regs #(
     reg         qctx_request;
     reg         event_request;
 
-    wire        in_access;
+    wire        request_new;
 
-    assign in_access = (state != C_IDLE) & (state != C_ACK);
+    assign request_new = request_seen != ack_out;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -199,7 +196,6 @@ module hws_cfg_regs #(
             address <= 16'd0;
             write <= 1'b0;
             wdata <= 64'd0;
-            abandoned <= 1'b0;
             ack_out <= 1'b0;
             ack_data_out <= 64'd0;
             ack_error_out <= 1'b0;
@@ -209,16 +205,12 @@ module hws_cfg_regs #(
         end else begin
             ctrl_write <= 1'b0;
 
-            if (in_access && !request_seen)
-                abandoned <= 1'b1;
-
             case (state)
                 C_IDLE: begin
-                    if (request_seen) begin
+                    if (request_new) begin
                         address <= req_address;
                         write <= req_write;
                         wdata <= req_wdata;
-                        abandoned <= 1'b0;
                         state <= C_DECODE;
                     end
                 end
@@ -253,24 +245,17 @@ module hws_cfg_regs #(
                         event_request <= 1'b0;
                 end
 
-                // C_ACK
                 default: begin
-                    if (!request_seen) begin
-                        ack_out <= 1'b0;
-                        state <= C_IDLE;
-                    end
                 end
             endcase
 
+            // The echo flips on the edge that sets the response fields. An
+            // access given up by a ring reset still completes and flips it.
             if (finish) begin
                 ack_data_out <= finish_data;
                 ack_error_out <= finish_error;
-                if (abandoned || !request_seen) begin
-                    state <= C_IDLE;
-                end else begin
-                    ack_out <= 1'b1;
-                    state <= C_ACK;
-                end
+                ack_out <= ~ack_out;
+                state <= C_IDLE;
             end
         end
     end
diff --git a/rtl/hws_cfg_ring.v b/rtl/hws_cfg_ring.v
index 49b8d7d..6e72bdc 100644
--- a/rtl/hws_cfg_ring.v
+++ b/rtl/hws_cfg_ring.v
@@ -2,14 +2,19 @@
 // hws_cfg_ring.v  Configuration ring node and ring side of crossing
 // ------------------------------------------------------------------
 
-// Crossing assumptions:
-//  - The core side holds ack_rdata and ack_error stable while ack is high,
-//    and drops ack only after it has seen req low.
-//  - rst_core_n stays low for at least 8 clk_ring cycles. The node needs up
-//    to three edges to see the core reset and one more to drop req, and the
-//    core side must then see req low before it leaves reset.
-//  - rst_ring_n stays low for at least 4 clk_ring cycles, so that req stays
-//    low long enough for the core side to see it fall.
+// Minimum reset lengths
+//  rst_core_n: the larger of 40 ns and two clk_core periods. The node sees
+//    the core reset through u_core_reset_sync on the second or third ring
+//    edge and clears the toggle and fields on the next, so within 20 ns. The
+//    core side takes its first request sample out of reset on the second
+//    core edge after release, when the toggle has long been 0, and 40 ns
+//    doubles the 20 ns. Two core periods put two core edges inside the
+//    pulse, so every core register holds its reset value by the release.
+//  rst_ring_n: 4 clk_ring cycles (20 ns). The toggle and fields ignore the
+//    ring reset, so the crossing needs nothing from it. The node's registers
+//    take the reset on every edge up to the second after release. The pulse
+//    length only has to put two ring edges inside it for the same reason as
+//    the core reset, and the rest is margin.
 
 module hws_cfg_ring (
     input  wire        clk,
@@ -22,13 +27,14 @@ module hws_cfg_ring (
     output wire [7:0]  ring_out,
     output wire        ring_out_frame,
 
-    // request to the core side, fields held while req is high
+    // request toggle to the core side, fields held until ack echoes it
     output wire        req,
     output wire        req_write,
     output wire [15:0] req_address,
     output wire [63:0] req_wdata,
 
-    // acknowledge from the core side, fields held while ack is high
+    // echo of the toggle from the core side, fields held until the next
+    // access ends
     input  wire        ack,
     input  wire [63:0] ack_rdata,
     input  wire        ack_error
@@ -54,8 +60,8 @@ module hws_cfg_ring (
     wire ack_seen;
     wire core_alive;
 
-    // Resets to 1 so that after a ring reset no request is raised before
-    // the core side has dropped an acknowledge left from before the reset.
+    // The reset value is never used. No frame can be taken before the second
+    // edge after a ring reset, and by then the second stage holds a sample.
     hws_sync #(
         .WIDTH       (1),
         .RESET_VALUE (1'b1)
@@ -66,12 +72,13 @@ module hws_cfg_ring (
         .data_out (ack_seen)
     );
 
+    // Kept out of the ring reset, which must leave the toggle alone
     hws_sync #(
         .WIDTH       (1),
         .RESET_VALUE (1'b0)
     ) u_core_reset_sync (
         .clk      (clk),
-        .rst_n    (rst_n),
+        .rst_n    (1'b1),
         .data_in  (core_rst_n),
         .data_out (core_alive)
     );
@@ -117,6 +124,11 @@ module hws_cfg_ring (
     // ------------------------------------------------------------------
     // Frame classification
     // ------------------------------------------------------------------
+    reg        request;
+    wire       echo_match;
+
+    assign echo_match = ack_seen == request;
+
     reg  [2:0] state;
     reg        forwarding;
     reg        taking;
@@ -132,7 +144,7 @@ module hws_cfg_ring (
     assign response_frame = ring_in[7];
     assign for_this_node  = ~response_frame & (in_byte == 8'd0);
     assign start_forward  = frame_start & ~for_this_node & (state != S_RESPOND);
-    assign start_take     = frame_start & for_this_node & (state == S_IDLE);
+    assign start_take     = frame_start & for_this_node & (state == S_IDLE) & echo_match;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -153,24 +165,32 @@ module hws_cfg_ring (
     reg        frame_write;
     reg [15:0] frame_address;
     reg [63:0] frame_data;
-    reg        request;
     reg        response_error;
     reg [1:0]  settle_count;
     reg [3:0]  response_index;
 
     wire       take_byte;
+    wire       raise_request;
     wire       response_start;
 
     assign take_byte      = taking & in_frame & (state == S_IDLE);
+    assign raise_request  = rst_n & core_alive & (state == S_PENDING) & echo_match;
     assign response_start = (state == S_WAIT) & ~in_frame & ~out_frame;
 
+    // Request toggle
+    always @(posedge clk) begin
+        if (!core_alive)
+            request <= 1'b0;
+        else if (raise_request)
+            request <= ~request;
+    end
+
+    // The frame fields carry no ring reset, because an access already
+    // raised must complete with the fields it was raised with. They double
+    // as the held fields and load only while the echo matches the toggle.
     always @(posedge clk) begin
         if (!rst_n) begin
             state <= S_IDLE;
-            frame_write <= 1'b0;
-            frame_address <= 16'd0;
-            frame_data <= 64'd0;
-            request <= 1'b0;
             response_error <= 1'b0;
             settle_count <= 2'd0;
             response_index <= 4'd0;
@@ -194,20 +214,17 @@ module hws_cfg_ring (
                         response_error <= 1'b1;
                         frame_data <= 64'd0;
                         state <= S_WAIT;
-                    end else if (!ack_seen) begin
-                        request <= 1'b1;
+                    end else if (echo_match) begin
                         state <= S_REQUEST;
                     end
                 end
 
                 S_REQUEST: begin
                     if (!core_alive) begin
-                        request <= 1'b0;
                         response_error <= 1'b1;
                         frame_data <= 64'd0;
                         state <= S_WAIT;
-                    end else if (ack_seen) begin
-                        request <= 1'b0;
+                    end else if (echo_match) begin
                         response_error <= ack_error;
                         if (ack_error)
                             frame_data <= 64'd0;
@@ -218,10 +235,12 @@ module hws_cfg_ring (
                     end
                 end
 
-                // The read data was taken on the edge that saw ack. A core
-                // reset can clear it just before that edge while its own
-                // synchronizer still shows the core alive, so the node
-                // watches the core reset for three more edges.
+                // The read data was taken on the edge that saw the echo. A
+                // core reset can clear it just before that edge while its own
+                // synchronizer still shows the core alive, and can clear the
+                // echo so that it matches the toggle as an acknowledge would.
+                // The node therefore watches the core reset for three more
+                // edges.
                 S_SETTLE: begin
                     if (!core_alive) begin
                         response_error <= 1'b1;
diff --git a/rtl/hws_doorbell.v b/rtl/hws_doorbell.v
index 63f9620..8b33026 100644
--- a/rtl/hws_doorbell.v
+++ b/rtl/hws_doorbell.v
@@ -5,7 +5,7 @@
 module hws_doorbell (
     input  wire              clk,
     input  wire              rst_n,
-    input  wire              test_mode,
+    input  wire              scan_en,
 
     input  wire              db_valid,
     output wire              db_ready,
@@ -61,7 +61,7 @@ module hws_doorbell (
             hws_clock_gate u_index_gate (
                 .clk         (clk),
                 .enable      (index_enable),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (index_clk)
             );
 
diff --git a/rtl/hws_mbist.v b/rtl/hws_mbist.v
index 3090c3a..ec19a4d 100644
--- a/rtl/hws_mbist.v
+++ b/rtl/hws_mbist.v
@@ -6,7 +6,7 @@ module hws_mbist (
     // control and result
     input  wire         clk,
     input  wire         rst_n,
-    input  wire         test_mode,
+    input  wire         scan_en,
     input  wire         bist_mode,
     output wire         bist_done,
     output wire         bist_fail,
@@ -112,7 +112,7 @@ module hws_mbist (
     hws_clock_gate u_engine_clock_gate (
         .clk         (clk),
         .enable      (engine_clk_enable),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (engine_clk)
     );
 
diff --git a/rtl/hws_occ.v b/rtl/hws_occ.v
index 9902e5f..16a86ec 100644
--- a/rtl/hws_occ.v
+++ b/rtl/hws_occ.v
@@ -7,7 +7,7 @@ module hws_occ #(
 ) (
     input  wire          clk,
     input  wire          rst_n,
-    input  wire          test_mode,
+    input  wire          scan_en,
 
     // needs bound for the fit compare
     input  wire [5:0]    fit_waves,
@@ -174,7 +174,7 @@ module hws_occ #(
             hws_clock_gate u_count_gate (
                 .clk         (clk),
                 .enable      (count_enable),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (count_clk)
             );
 
diff --git a/rtl/hws_parser.v b/rtl/hws_parser.v
index 3daa33e..a7f9d6e 100644
--- a/rtl/hws_parser.v
+++ b/rtl/hws_parser.v
@@ -5,7 +5,7 @@
 module hws_parser (
     input  wire          clk,
     input  wire          rst_n,
-    input  wire          test_mode,
+    input  wire          scan_en,
 
     // completed packets
     input  wire          pkt_valid,
@@ -246,7 +246,7 @@ module hws_parser (
     reg          sample_skip;
 
     // The banks behind a gate load on every edge that the gate passes, since
-    // the gate enable is their only load condition. With test_mode set they
+    // the gate enable is their only load condition. With scan_en set they
     // load on every edge. A wide bank is split over several gates with one
     // enable, so that no gate drives more than about 70 registers and the
     // gated branches of the clock tree stay shallow.
@@ -270,7 +270,7 @@ module hws_parser (
             hws_clock_gate u_gate (
                 .clk         (clk),
                 .enable      (row0_load | ~rst_n),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (row0_clk[part])
             );
         end
@@ -279,7 +279,7 @@ module hws_parser (
     hws_clock_gate u_row1_gate (
         .clk         (clk),
         .enable      (row1_load | ~rst_n),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (row1_clk)
     );
 
@@ -538,7 +538,7 @@ module hws_parser (
             hws_clock_gate u_gate (
                 .clk         (clk),
                 .enable      (handoff | ~rst_n),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (back_clk[part])
             );
         end
@@ -635,7 +635,7 @@ module hws_parser (
     hws_clock_gate u_check_gate (
         .clk         (clk),
         .enable      (check_response | ~rst_n),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (check_clk)
     );
 
@@ -708,7 +708,7 @@ module hws_parser (
             hws_clock_gate u_gate (
                 .clk         (clk),
                 .enable      (back_commit | ~rst_n),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (commit_clk[part])
             );
         end
diff --git a/rtl/hws_qsched.v b/rtl/hws_qsched.v
index d86ad52..6061219 100644
--- a/rtl/hws_qsched.v
+++ b/rtl/hws_qsched.v
@@ -5,7 +5,7 @@
 module hws_qsched (
     input  wire             clk,
     input  wire             rst_n,
-    input  wire             test_mode,
+    input  wire             scan_en,
 
     // write indices from the doorbells
     input  wire [64*13-1:0] db_write_index,
@@ -350,7 +350,7 @@ module hws_qsched (
     hws_clock_gate u_pick_gate (
         .clk         (clk),
         .enable      (commit | ~rst_n),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (pick_clk)
     );
 
@@ -396,7 +396,7 @@ module hws_qsched (
     hws_clock_gate u_out_gate (
         .clk         (clk),
         .enable      (out_load),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (out_clk)
     );
 
@@ -415,7 +415,7 @@ module hws_qsched (
     hws_clock_gate u_spare_gate (
         .clk         (clk),
         .enable      (push),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (spare_clk)
     );
 
@@ -451,7 +451,7 @@ module hws_qsched (
     hws_clock_gate u_checking_gate (
         .clk         (clk),
         .enable      (check_take),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (checking_clk)
     );
 
@@ -560,14 +560,14 @@ module hws_qsched (
             hws_clock_gate u_take_gate (
                 .clk         (clk),
                 .enable      (fence_unmet & watch_free[g]),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (take_clk)
             );
 
             hws_clock_gate u_slot_gate (
                 .clk         (clk),
                 .enable      (watch_hold_hit[g]),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (slot_clk)
             );
 
@@ -670,7 +670,7 @@ module hws_qsched (
     hws_clock_gate u_recheck_gate (
         .clk         (clk),
         .enable      (recheck_start | ~rst_n),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (recheck_clk)
     );
 
@@ -691,14 +691,14 @@ module hws_qsched (
     hws_clock_gate u_recheck_wait_gate (
         .clk         (clk),
         .enable      (ctx_recheck_rvalid & ~recheck_start),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (recheck_wait_clk)
     );
 
     hws_clock_gate u_recheck_value_gate (
         .clk         (clk),
         .enable      (recheck_response & ~recheck_start),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .gated_clk   (recheck_value_clk)
     );
 
@@ -839,7 +839,7 @@ module hws_qsched (
             hws_clock_gate u_state_gate (
                 .clk         (clk),
                 .enable      (parse_select[g] | commit_hit[g] | ~rst_n),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (state_clk)
             );
 
@@ -865,7 +865,7 @@ module hws_qsched (
             hws_clock_gate u_control_gate (
                 .clk         (clk),
                 .enable      (ctrl_hit[g] | ~rst_n),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (control_clk)
             );
 
@@ -883,7 +883,7 @@ module hws_qsched (
             hws_clock_gate u_error_gate (
                 .clk         (clk),
                 .enable      (parse_error_hit | write_error_hit | error_clear[g] | ~rst_n),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (error_clk)
             );
 
@@ -903,7 +903,7 @@ module hws_qsched (
             hws_clock_gate u_index_gate (
                 .clk         (clk),
                 .enable      (rewind_hit[g] | commit_hit[g] | ~rst_n),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (index_clk)
             );
 
@@ -921,7 +921,7 @@ module hws_qsched (
             hws_clock_gate u_wait_gate (
                 .clk         (clk),
                 .enable      (check_hit[g]),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (wait_clk)
             );
 
@@ -933,7 +933,7 @@ module hws_qsched (
             hws_clock_gate u_slot_gate (
                 .clk         (clk),
                 .enable      (hold_hit[g]),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (slot_clk)
             );
 
diff --git a/rtl/hws_retire.v b/rtl/hws_retire.v
index d27b5e2..d3b6b7f 100644
--- a/rtl/hws_retire.v
+++ b/rtl/hws_retire.v
@@ -5,7 +5,7 @@
 module hws_retire (
     input  wire          clk,
     input  wire          rst_n,
-    input  wire          test_mode,
+    input  wire          scan_en,
 
     // completions from the cores
     input  wire          cmpl_valid,
@@ -345,14 +345,14 @@ module hws_retire (
             hws_clock_gate u_fill_gate (
                 .clk         (clk),
                 .enable      (fill_enable),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (fill_clk)
             );
 
             hws_clock_gate u_link_gate (
                 .clk         (clk),
                 .enable      (link_enable),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (link_clk)
             );
 
@@ -384,7 +384,7 @@ module hws_retire (
             hws_clock_gate u_tail_gate (
                 .clk         (clk),
                 .enable      (append_valid & (append_queue == NUMBER)),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (tail_clk)
             );
 
@@ -458,7 +458,7 @@ module hws_retire (
             hws_clock_gate u_gate (
                 .clk         (clk),
                 .enable      (pick_load | ~rst_n),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (pick_clk[part])
             );
         end
@@ -637,14 +637,14 @@ module hws_retire (
             hws_clock_gate u_push_gate (
                 .clk         (clk),
                 .enable      (entry_push),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (push_clk)
             );
 
             hws_clock_gate u_fill_gate (
                 .clk         (clk),
                 .enable      (entry_fill),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (fill_clk)
             );
 
@@ -709,7 +709,7 @@ module hws_retire (
             hws_clock_gate u_gate (
                 .clk         (clk),
                 .enable      (issue),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (issue_clk[part])
             );
         end
@@ -782,7 +782,7 @@ module hws_retire (
             hws_clock_gate u_response_gate (
                 .clk         (clk),
                 .enable      (issue & (response_tail == NUMBER)),
-                .test_enable (test_mode),
+                .test_enable (scan_en),
                 .gated_clk   (response_clk)
             );
 
diff --git a/rtl/jinju_hws.v b/rtl/jinju_hws.v
index 3ff5287..d2c0c23 100644
--- a/rtl/jinju_hws.v
+++ b/rtl/jinju_hws.v
@@ -401,7 +401,7 @@ module jinju_hws #(
     hws_doorbell u_doorbell (
         .clk            (clk_core),
         .rst_n          (rst_core_sync_n),
-        .test_mode      (test_mode),
+        .scan_en        (scan_en),
         .db_valid       (db_valid),
         .db_ready       (db_ready),
         .db_data        (db_data),
@@ -411,7 +411,7 @@ module jinju_hws #(
     hws_qsched u_qsched (
         .clk                (clk_core),
         .rst_n              (rst_core_sync_n),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .db_write_index     (db_write_index),
         .fetch_valid        (fetch_valid),
         .fetch_ready        (fetch_ready),
@@ -510,7 +510,7 @@ module jinju_hws #(
     hws_parser u_parser (
         .clk                (clk_core),
         .rst_n              (rst_core_sync_n),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .pkt_valid          (pkt_valid),
         .pkt_slot           (pkt_slot),
         .pkt_queue          (pkt_queue),
@@ -672,7 +672,7 @@ module jinju_hws #(
     hws_retire u_retire (
         .clk                (clk_core),
         .rst_n              (rst_core_sync_n),
-        .test_mode          (test_mode),
+        .scan_en            (scan_en),
         .cmpl_valid         (cmpl_valid),
         .cmpl_ready         (cmpl_ready),
         .cmpl_data          (cmpl_data),
@@ -788,7 +788,7 @@ module jinju_hws #(
     ) u_occ (
         .clk              (clk_core),
         .rst_n            (rst_core_sync_n),
-        .test_mode        (test_mode),
+        .scan_en          (scan_en),
         .fit_waves        (fit_waves),
         .fit_regs         (fit_regs),
         .fit_lds          (fit_lds),
@@ -892,7 +892,7 @@ module jinju_hws #(
     hws_mbist u_mbist (
         .clk                     (clk_core),
         .rst_n                   (rst_core_sync_n),
-        .test_mode               (test_mode),
+        .scan_en                 (scan_en),
         .bist_mode               (bist_mode),
         .bist_done               (bist_done),
         .bist_fail               (bist_fail),
