diff -ru a/rtl/psf.sv b/rtl/psf.sv
--- a/rtl/psf.sv	2026-12-21 23:24:06.401215695 +0000
+++ b/rtl/psf.sv	2026-12-21 23:30:59.373411840 +0000
@@ -103,6 +103,8 @@
     .access_rdata (access_rdata)
   );
 
+  logic            write_valid;
+
   psf_csr u_csr (
     .clk          (clk),
     .rst          (rst),
@@ -116,6 +118,7 @@
     .stall        (stall),
     .hold         (hold),
     .lane_taken   ({lane1_valid && lane1_ready, lane0_valid && lane0_ready}),
+    .import_beat  (write_valid),
     .start        (run_start),
     .clear_counts (clear_counts),
     .import_ready (import_ready),
@@ -129,7 +132,6 @@
   // Import and store
   // ==========================================================================
 
-  logic            write_valid;
   logic [2:0]      write_bank;
   logic [7:0]      write_word;
   logic [63:0]     write_data;
diff -ru a/rtl/psf_csr.sv b/rtl/psf_csr.sv
--- a/rtl/psf_csr.sv	2026-12-21 23:24:06.401314139 +0000
+++ b/rtl/psf_csr.sv	2026-12-21 23:30:59.373586557 +0000
@@ -15,6 +15,7 @@
   input  logic        stall,
   input  logic        hold,
   input  logic [1:0]  lane_taken,
+  input  logic        import_beat,
   output logic        start,
   output logic        clear_counts,
   output logic        import_ready,
@@ -33,6 +34,7 @@
   localparam logic [5:0] ADDR_STALL_CYCLES = 6'h08;
   localparam logic [5:0] ADDR_HOLD_CYCLES  = 6'h09;
   localparam logic [5:0] ADDR_PAIR_COUNT   = 6'h0A;
+  localparam logic [5:0] ADDR_IMPORT_COUNT = 6'h0B;
 
   // Add 0, 1 or 2 and stop at all ones. Bit 0 takes the step's low bit and
   // bits 31:1 add one carry. The carry masks are a prefix AND tree of five
@@ -235,6 +237,23 @@
   end
 
   // ==========================================================================
+  // Import count
+  // ==========================================================================
+
+  // The import unit's registered beat is counted, the same one that writes
+  // the store and the cell counts, so a clear in the cycle after a beat wins
+  // over it in both.
+  logic [15:0] import_count;
+
+  always_ff @(posedge clk) begin
+    if (rst || clear_counts) begin
+      import_count <= '0;
+    end else if (import_beat && import_count != 16'hFFFF) begin
+      import_count <= import_count + 16'd1;
+    end
+  end
+
+  // ==========================================================================
   // Read data
   // ==========================================================================
 
@@ -248,6 +267,7 @@
       ADDR_STALL_CYCLES: access_rdata = stall_cycles;
       ADDR_HOLD_CYCLES:  access_rdata = hold_cycles;
       ADDR_PAIR_COUNT:   access_rdata = pair_count;
+      ADDR_IMPORT_COUNT: access_rdata = {16'd0, import_count};
       default:           access_rdata = 32'd0;
     endcase
   end
