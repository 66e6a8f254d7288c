diff -ru a/rtl/hpg_regs.sv b/rtl/hpg_regs.sv
--- a/rtl/hpg_regs.sv	2026-12-26 22:00:00.723754214 +0000
+++ b/rtl/hpg_regs.sv	2026-12-26 22:00:00.878403439 +0000
@@ -29,6 +29,7 @@
   input  logic             sweep_running,
   input  logic             trigger_held,
   input  logic [7:0]       overruns,
+  input  logic             sweep_start,
 
   output logic             commit_pending,
   output logic [47:0]      commit_coef,
@@ -50,7 +51,7 @@
   input  logic [63:0]      curve_read_data
 );
 
-  localparam logic [31:0] ID_VALUE       = 32'h4850_4701;
+  localparam logic [31:0] ID_VALUE       = 32'h4850_4702;
   localparam logic [11:0] ADDR_ID        = 12'h000;
   localparam logic [11:0] ADDR_COMMAND   = 12'h001;
   localparam logic [11:0] ADDR_STATUS    = 12'h002;
@@ -58,6 +59,7 @@
   localparam logic [11:0] ADDR_BETA      = 12'h004;
   localparam logic [11:0] ADDR_KX        = 12'h005;
   localparam logic [11:0] ADDR_KY        = 12'h006;
+  localparam logic [11:0] ADDR_SWEEPS    = 12'h007;
   localparam logic [11:0] ADDR_TEMP_0    = 12'h008;
   localparam logic [11:0] ADDR_TEMP_11   = 12'h013;
   localparam logic [11:0] ADDR_COORD_PTR = 12'h020;
@@ -82,6 +84,7 @@
   logic         staged_curve_valid;
   logic [31:0]  latched_curve;
   logic         error;
+  logic [15:0]  sweeps;
   logic         waiting;
 
   logic         decoded;
@@ -92,6 +95,7 @@
   logic         is_beta;
   logic         is_kx;
   logic         is_ky;
+  logic         is_sweeps;
   logic         is_temp;
   logic         is_pointer;
   logic         is_coord_lo;
@@ -135,6 +139,7 @@
     is_beta     <= access_addr == ADDR_BETA;
     is_kx       <= access_addr == ADDR_KX;
     is_ky       <= access_addr == ADDR_KY;
+    is_sweeps   <= access_addr == ADDR_SWEEPS;
     is_temp     <= (access_addr >= ADDR_TEMP_0) && (access_addr <= ADDR_TEMP_11);
     is_pointer  <= access_addr == ADDR_COORD_PTR;
     is_coord_lo <= access_addr == ADDR_COORD_LO;
@@ -220,6 +225,7 @@
         is_beta:                    read_value = {16'd0, beta};
         is_kx:                      read_value = {16'd0, kx};
         is_ky:                      read_value = {16'd0, ky};
+        is_sweeps:                  read_value = {16'd0, sweeps};
         is_temp:                    read_value = {24'd0, temperatures[temp_index]};
         is_pointer:                 read_value = {16'd0, pointer_tile, 1'b0, pointer_word};
         is_coord_hi:                read_value = {19'd0, latched_r};
@@ -282,6 +288,19 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Sweep count
+  // ---------------------------------------------------------------------------
+
+  // Only the compute reset clears the count, and it wraps from 0xFFFF to 0.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sweeps <= '0;
+    end else if (sweep_start) begin
+      sweeps <= sweeps + 16'd1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Beam, elements and temperatures
   // ---------------------------------------------------------------------------
diff -ru a/rtl/hpg_top.sv b/rtl/hpg_top.sv
--- a/rtl/hpg_top.sv	2026-12-26 22:00:00.723792354 +0000
+++ b/rtl/hpg_top.sv	2026-12-26 22:00:00.878629409 +0000
@@ -217,6 +217,7 @@
     .sweep_running     (sweep_running),
     .trigger_held      (trigger_held),
     .overruns          (overruns),
+    .sweep_start       (sweep_start),
     .commit_pending    (commit_pending),
     .commit_coef       (commit_coef),
     .coef_sent         (coef_sent),
