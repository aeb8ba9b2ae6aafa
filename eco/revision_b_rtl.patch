diff --git a/rtl/ebr_bank.sv b/rtl/ebr_bank.sv
index 9dfe0d6..b9579aa 100644
--- a/rtl/ebr_bank.sv
+++ b/rtl/ebr_bank.sv
@@ -11,6 +11,7 @@ module ebr_bank
   input  logic [1:0]       head_parity,
   input  logic [1:0]       head_draining,
   input  logic [1:0][63:0] head_data,
+  input  logic [1:0][FIFO_COUNT_BITS-1:0] head_occupancy,
   output logic [1:0]       pop,
   output logic             overflow_drop,
 
@@ -43,6 +44,7 @@ module ebr_bank
     .rst_n(rst_n),
     .head_valid(head_valid),
     .head_draining(head_draining),
+    .head_occupancy(head_occupancy),
     .grant(grant)
   );
 
diff --git a/rtl/ebr_bank_arbiter.sv b/rtl/ebr_bank_arbiter.sv
index 5c5f17a..5028584 100644
--- a/rtl/ebr_bank_arbiter.sv
+++ b/rtl/ebr_bank_arbiter.sv
@@ -1,28 +1,54 @@
-module ebr_bank_arbiter (
-  input  logic       clk,
-  input  logic       rst_n,
-  input  logic [1:0] head_valid,
-  input  logic [1:0] head_draining,
-  output logic [1:0] grant
+module ebr_bank_arbiter
+  import ebr_pkg::*;
+(
+  input  logic                            clk,
+  input  logic                            rst_n,
+  input  logic [1:0]                      head_valid,
+  input  logic [1:0]                      head_draining,
+  input  logic [1:0][FIFO_COUNT_BITS-1:0] head_occupancy,
+  output logic [1:0]                      grant
 );
 
   logic [1:0] candidate;
+  logic       both_heads;
+  logic       same_kind;
+  logic       drain_decides;
+  logic [1:0] three_quarter;
+  logic       fill_decides;
+  logic       favoured;
+  logic       debt_kept;
   logic       rr_next;
+  logic       owed;
 
   // draining heads first, head_draining implies head_valid
   assign candidate = (head_draining != 2'b00) ? head_draining : head_valid;
+  assign both_heads = head_valid == 2'b11;
+  assign same_kind = both_heads && (head_draining[0] == head_draining[1]);
+  assign drain_decides = both_heads && (head_draining[0] != head_draining[1]);
 
-  // round-robin between heads of the same kind
-  assign grant[0] = candidate[0] && (!candidate[1] || !rr_next);
-  assign grant[1] = candidate[1] && (!candidate[0] || rr_next);
+  // The owed and three-quarter rules act only through favoured, which comes from
+  // flops alone, so the heads reach the grant through no more gates than with
+  // round-robin. A netlist change can keep the grant gates and feed them favoured
+  // in place of rr_next.
+  assign three_quarter[0] = head_occupancy[0] >= FIFO_COUNT_BITS'(FIFO_THREE_QUARTERS);
+  assign three_quarter[1] = head_occupancy[1] >= FIFO_COUNT_BITS'(FIFO_THREE_QUARTERS);
+  assign fill_decides = !owed && (three_quarter[0] != three_quarter[1]);
+  assign favoured = fill_decides ? three_quarter[1] : rr_next;
+
+  // owed grant, three-quarter full, round-robin between heads of the same kind
+  assign grant[0] = candidate[0] && (!candidate[1] || !favoured);
+  assign grant[1] = candidate[1] && (!candidate[0] || favoured);
+
+  // a drain grant leaves the debt and rr_next as they are
+  assign debt_kept = owed && drain_decides;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rr_next <= 1'b0;
-    end else if (grant[0]) begin
-      rr_next <= 1'b1;
-    end else if (grant[1]) begin
-      rr_next <= 1'b0;
+      owed <= 1'b0;
+    end else if (head_valid != 2'b00 && !debt_kept) begin
+      rr_next <= grant[0];
+      owed <= same_kind && fill_decides;
     end
   end
 
diff --git a/rtl/ebr_partition.sv b/rtl/ebr_partition.sv
index 7ccdeba..60a1311 100644
--- a/rtl/ebr_partition.sv
+++ b/rtl/ebr_partition.sv
@@ -35,6 +35,7 @@ module ebr_partition (
   logic [11:0]          fifo_head_parity;
   logic [11:0]          fifo_head_draining;
   logic [11:0][63:0]    fifo_head_data;
+  logic [11:0][ebr_pkg::FIFO_COUNT_BITS-1:0] fifo_occupancy;
   logic [11:0]          fifo_full_drop;
   logic [5:0][1:0]      bank_pop;
   logic [5:0]           bank_overflow_drop;
@@ -89,7 +90,8 @@ module ebr_partition (
         .head_valid(fifo_head_valid[2*s+l]),
         .head_parity(fifo_head_parity[2*s+l]),
         .head_draining(fifo_head_draining[2*s+l]),
-        .head_data(fifo_head_data[2*s+l])
+        .head_data(fifo_head_data[2*s+l]),
+        .occupancy(fifo_occupancy[2*s+l])
       );
     end
   end
@@ -106,6 +108,7 @@ module ebr_partition (
         .head_parity({fifo_head_parity[4*k+2+l], fifo_head_parity[4*k+l]}),
         .head_draining({fifo_head_draining[4*k+2+l], fifo_head_draining[4*k+l]}),
         .head_data({fifo_head_data[4*k+2+l], fifo_head_data[4*k+l]}),
+        .head_occupancy({fifo_occupancy[4*k+2+l], fifo_occupancy[4*k+l]}),
         .pop(bank_pop[2*k+l]),
         .overflow_drop(bank_overflow_drop[2*k+l]),
         .read_slot(read_slot[l]),
diff --git a/rtl/ebr_pkg.sv b/rtl/ebr_pkg.sv
index 1c9f543..0d047b4 100644
--- a/rtl/ebr_pkg.sv
+++ b/rtl/ebr_pkg.sv
@@ -7,6 +7,8 @@ package ebr_pkg;
   localparam int LOCAL_REGIONS = 2;
   localparam int BANKS_PER_REGION = 3;
   localparam int FIFO_DEPTH = 10;
+  localparam int FIFO_COUNT_BITS = $clog2(FIFO_DEPTH + 1);
+  localparam int FIFO_THREE_QUARTERS = (3 * FIFO_DEPTH + 3) / 4;
   localparam int HALF_ENTRIES = 64;
   localparam int MUON_REGION_LIMIT = 16;
   localparam int EVENT_MIN_CYCLES = 150;
diff --git a/rtl/ebr_sector_fifo.sv b/rtl/ebr_sector_fifo.sv
index 65a4744..a3cf076 100644
--- a/rtl/ebr_sector_fifo.sv
+++ b/rtl/ebr_sector_fifo.sv
@@ -16,12 +16,14 @@ module ebr_sector_fifo
   output logic        head_valid,
   output logic        head_parity,
   output logic        head_draining,
-  output logic [63:0] head_data
+  output logic [63:0] head_data,
+
+  // fill level, for the bank arbiter
+  output logic [FIFO_COUNT_BITS-1:0] occupancy
 );
 
-  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
+  localparam int COUNT_BITS = FIFO_COUNT_BITS;
 
-  logic [COUNT_BITS-1:0]       occupancy;
   logic [FIFO_DEPTH-1:0]       write_pointer;
   logic [FIFO_DEPTH-1:0]       read_pointer;
   logic [FIFO_DEPTH-1:0]       next_pointer;
