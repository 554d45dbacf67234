diff --git a/rtl/cmb_apb_regs.sv b/rtl/cmb_apb_regs.sv
index c327e76..1e17182 100644
--- a/rtl/cmb_apb_regs.sv
+++ b/rtl/cmb_apb_regs.sv
@@ -29,6 +29,7 @@ module cmb_apb_regs #(
     output logic [111:0]  cfg_profiles,
     output logic          cfg_adapt,
     output logic [15:0]   cfg_good_limit,
+    output logic [7:0]    cfg_margin,
 
     input  logic          skew_event,
     input  logic          slip_event,
@@ -75,6 +76,7 @@ module cmb_apb_regs #(
     logic [9:0] word;
     logic       hit_id;
     logic       hit_ctrl;
+    logic       hit_margin;
     logic       hit_good_limit;
     logic       hit_profile;
     logic       hit_config;
@@ -85,9 +87,10 @@ module cmb_apb_regs #(
     assign word           = paddr_registered;
     assign hit_id         = word == 10'h000;
     assign hit_ctrl       = word == 10'h001;
+    assign hit_margin     = word == 10'h002;
     assign hit_good_limit = word == 10'h003;
     assign hit_profile    = word[9:4] == 6'h01;
-    assign hit_config     = hit_ctrl | hit_good_limit | hit_profile;
+    assign hit_config     = hit_ctrl | hit_margin | hit_good_limit | hit_profile;
     assign hit_core       = (word[9:2] == 8'h10) | (word[9:8] == 2'b01) | (word[9:8] == 2'b10);
     assign hit_bank       = (word == 10'h043) | (word[9:8] == 2'b01) | (word[9:8] == 2'b10);
     assign profile_index  = word[3:0];
@@ -95,6 +98,7 @@ module cmb_apb_regs #(
     // APB REGISTERS
 
     logic        ctrl_adapt;
+    logic [7:0]  margin;
     logic [15:0] good_limit;
     logic [6:0]  profile [16];            // {mu, constellation}
 
@@ -122,6 +126,7 @@ module cmb_apb_regs #(
     always_ff @(posedge pclk_apb) begin
         if (!presetn_retimed) begin
             ctrl_adapt <= 1'b1;
+            margin <= '0;
             good_limit <= 16'h0010;
             for (int p = 0; p < 16; p++) begin
                 profile[p] <= 7'h44;
@@ -130,6 +135,9 @@ module cmb_apb_regs #(
             if (hit_ctrl) begin
                 ctrl_adapt <= pwdata_registered[0];
             end
+            if (hit_margin) begin
+                margin <= pwdata_registered[7:0];
+            end
             if (hit_good_limit) begin
                 good_limit <= pwdata_registered[15:0];
             end
@@ -145,6 +153,8 @@ module cmb_apb_regs #(
             register_read_data = 32'h434D4210 + 32'(TAPS);
         end else if (hit_ctrl) begin
             register_read_data[0] = ctrl_adapt;
+        end else if (hit_margin) begin
+            register_read_data[7:0] = margin;
         end else if (hit_good_limit) begin
             register_read_data[15:0] = good_limit;
         end else if (hit_profile) begin
@@ -287,11 +297,13 @@ module cmb_apb_regs #(
         if (!rst_n) begin
             reload         <= 1'b1;
             cfg_adapt      <= 1'b1;
+            cfg_margin     <= '0;
             cfg_good_limit <= 16'h0010;
             cfg_profiles   <= {16{7'h44}};
         end else begin
             reload         <= 1'b0;
             cfg_adapt      <= ctrl_adapt;
+            cfg_margin     <= margin;
             cfg_good_limit <= good_limit;
             for (int p = 0; p < 16; p++) begin
                 cfg_profiles[7*p +: 7] <= profile[p];
diff --git a/rtl/cmb_error.sv b/rtl/cmb_error.sv
index 1bc3348..1fcc489 100644
--- a/rtl/cmb_error.sv
+++ b/rtl/cmb_error.sv
@@ -9,6 +9,8 @@ module cmb_error (
     input  logic [2:0]  c0_constellation,
     input  logic [3:0]  c0_mu,
     input  logic        c0_adapt,
+    input  logic        head_frame_start,
+    input  logic [7:0]  cfg_margin,
     input  logic [7:0]  c2_half,
     input  logic [2:0]  tentative_subset,
     output logic        quality_valid,
@@ -187,6 +189,32 @@ module cmb_error (
         quality_marginal = marginal[0] || marginal[1];
     end
 
+    // FRAME THRESHOLD
+    // Loaded at the frame-start step, where the good-frame count also restarts, so a frame's
+    // threshold judges the errors that its count sees (from 13 symbols before its start).
+    logic [7:0] margin_frame;
+
+    always_ff @(posedge clk_step or negedge rst_n) begin
+        if (!rst_n) begin
+            margin_frame <= '0;
+        end else if (head_frame_start) begin
+            margin_frame <= cfg_margin;
+        end
+    end
+
+    // MARGIN CHECK
+    logic signed [ERROR_WIDTH-1:0] threshold;
+    logic                          beyond [AXES];
+    logic                          freeze;
+
+    always_comb begin
+        threshold = ERROR_WIDTH'(margin_frame);
+        for (int axis = 0; axis < AXES; axis++) begin
+            beyond[axis] = (c10_error[axis] > threshold) || (c10_error[axis] < -threshold);
+        end
+        freeze = (margin_frame != '0) && (beyond[0] || beyond[1]);
+    end
+
     // C11 UPDATE CONTROL
     logic       c11_update;
     logic       c11_gen;
@@ -202,7 +230,7 @@ module cmb_error (
             c11_sign_q <= 1'b0;
             c11_mu <= '0;
         end else begin
-            c11_update <= c10_valid && c10_adapt;
+            c11_update <= c10_valid && c10_adapt && !freeze;
             c11_gen <= c10_gen;
             c11_sign_i <= c10_error_i[ERROR_WIDTH-1];
             c11_sign_q <= c10_error_q[ERROR_WIDTH-1];
diff --git a/rtl/gakyid_cmb.sv b/rtl/gakyid_cmb.sv
index 3f072b6..cf23861 100644
--- a/rtl/gakyid_cmb.sv
+++ b/rtl/gakyid_cmb.sv
@@ -291,6 +291,7 @@ module gakyid_cmb #(
     logic [111:0] cfg_profiles;
     logic         cfg_adapt;
     logic [15:0]  cfg_good_limit;
+    logic [7:0]   cfg_margin;
     logic         symbol_event;
     logic         bank_request;
     logic [11:0]  bank_address;
@@ -328,6 +329,7 @@ module gakyid_cmb #(
         .cfg_profiles     (cfg_profiles),
         .cfg_adapt        (cfg_adapt),
         .cfg_good_limit   (cfg_good_limit),
+        .cfg_margin       (cfg_margin),
         .skew_event       (skew_event),
         .slip_event       (slip_event),
         .frame_event      (frame_event),
@@ -591,6 +593,8 @@ module gakyid_cmb #(
         .c0_constellation (c0_constellation),
         .c0_mu            (c0_mu),
         .c0_adapt         (c0_adapt),
+        .head_frame_start (head_frame_start),
+        .cfg_margin       (cfg_margin),
         .c2_half          (c2_half),
         .tentative_subset (tentative_subset),
         .quality_valid    (quality_valid),
