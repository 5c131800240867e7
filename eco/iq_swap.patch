diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-25 18:58:30.587968709 +0000
+++ b/rtl/csr.sv	2026-12-25 18:58:35.151167310 +0000
@@ -36,6 +36,7 @@
   output logic               cfg_fb_en,
   output logic               cfg_cap_en,
   output logic               cfg_adapt_auto,
+  output logic               cfg_iq_swap,
   output logic               cmd_adapt,
   output logic [31:0]        cfg_resp_delay,
   output logic [15:0]        cfg_path_trim,
@@ -111,7 +112,7 @@
   localparam logic [4:0] ADDR_ADAPT_PEAK   = 5'h12;
   localparam logic [4:0] ADDR_ADAPT_CYCLES = 5'h13;
 
-  logic [3:0]  ctrl;
+  logic [4:0]  ctrl;
   logic [11:0] irq_status;
   logic [11:0] irq_enable;
   logic [11:0] irq_events;
@@ -197,7 +198,7 @@
     reg_rdata = '0;
     case (reg_addr)
       ADDR_ID:           reg_rdata = ID_VALUE;
-      ADDR_CTRL:         reg_rdata[3:0] = ctrl;
+      ADDR_CTRL:         reg_rdata[4:0] = ctrl;
       ADDR_STATUS:       reg_rdata[10:0] = {msg_open, full_halves, tbl_wait, cap_valid, fb_locked, loop_valid, adapt_active, burst_active, armed, time_valid};
       ADDR_IRQ_STATUS:   reg_rdata[11:0] = irq_status;
       ADDR_IRQ_ENABLE:   reg_rdata[11:0] = irq_enable;
@@ -239,7 +240,7 @@
       cfg_clamp <= '0;
     end else if (reg_write) begin
       case (reg_addr)
-        ADDR_CTRL:        ctrl <= acc_wdata[3:0];
+        ADDR_CTRL:        ctrl <= acc_wdata[4:0];
         ADDR_IRQ_ENABLE:  irq_enable <= acc_wdata[11:0];
         ADDR_RESP_DELAY:  cfg_resp_delay <= acc_wdata;
         ADDR_PATH_TRIM:   cfg_path_trim <= acc_wdata[15:0];
@@ -269,6 +270,7 @@
   assign cfg_fb_en = ctrl[1];
   assign cfg_cap_en = ctrl[2];
   assign cfg_adapt_auto = ctrl[3];
+  assign cfg_iq_swap = ctrl[4];
   assign cmd_adapt = reg_write && reg_addr == ADDR_COMMAND && acc_wdata[0];
 
   // loopback delay, 16 (lag - 10) - L with the latency kept with the capture
diff -ruN a/rtl/dac_port.sv b/rtl/dac_port.sv
--- a/rtl/dac_port.sv	2026-12-25 18:58:30.588035134 +0000
+++ b/rtl/dac_port.sv	2026-12-25 18:58:35.159782625 +0000
@@ -2,6 +2,9 @@
   input  logic        clk,
   input  logic        rst_n,
 
+  // CTRL.IQ_SWAP, taken between bursts
+  input  logic        iq_swap,
+
   // predistorter output
   input  logic        y_valid,
   input  logic [13:0] y_i,
@@ -13,6 +16,17 @@
   output logic [13:0] dac_q
 );
 
+  logic burst_swap;
+
+  // the burst's copy of IQ_SWAP loads only while no burst sample arrives
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      burst_swap <= 1'b0;
+    end else if (!y_valid) begin
+      burst_swap <= iq_swap;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       dac_valid <= 1'b0;
@@ -20,8 +34,8 @@
       dac_q <= '0;
     end else begin
       dac_valid <= y_valid;
-      dac_i <= y_valid ? y_i : '0;
-      dac_q <= y_valid ? y_q : '0;
+      dac_i <= y_valid ? (burst_swap ? y_q : y_i) : '0;
+      dac_q <= y_valid ? (burst_swap ? y_i : y_q) : '0;
     end
   end
 
diff -ruN a/rtl/inbound_tx.sv b/rtl/inbound_tx.sv
--- a/rtl/inbound_tx.sv	2026-12-25 18:58:30.588135622 +0000
+++ b/rtl/inbound_tx.sv	2026-12-25 18:58:35.151381903 +0000
@@ -198,6 +198,7 @@
   logic        cfg_fb_en;
   logic        cfg_cap_en;
   logic        cfg_adapt_auto;
+  logic        cfg_iq_swap;
   logic        cmd_adapt;
   logic [31:0] cfg_resp_delay;
   logic [15:0] cfg_path_trim;
@@ -324,6 +325,7 @@
     .cfg_fb_en           (cfg_fb_en),
     .cfg_cap_en          (cfg_cap_en),
     .cfg_adapt_auto      (cfg_adapt_auto),
+    .cfg_iq_swap         (cfg_iq_swap),
     .cmd_adapt           (cmd_adapt),
     .cfg_resp_delay      (cfg_resp_delay),
     .cfg_path_trim       (cfg_path_trim),
@@ -493,6 +495,7 @@
   dac_port u_dac_port (
     .clk       (clk_dac),
     .rst_n     (rst_dac_sync_n),
+    .iq_swap   (cfg_iq_swap),
     .y_valid   (y_valid),
     .y_i       (y_i),
     .y_q       (y_q),
