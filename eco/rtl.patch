diff --git a/rtl/mre.v b/rtl/mre.v
index 87207a1..779174a 100644
--- a/rtl/mre.v
+++ b/rtl/mre.v
@@ -94,6 +94,8 @@ module mre #(
   wire [READS*9-1:0]   result_masked;
   wire [255:0]         result_segmap;
   wire [31:0]          result_cycles;
+  wire [15:0]          erased_count;
+  wire                 merged_taken;
   wire [2:0]           run_n;
   wire                 seq_read;
   wire                 seq_pass2;
@@ -387,6 +389,19 @@ module mre #(
     .popped    (popped)
   );
 
+  // ERASURE COUNT
+  // On the FIFO's own clock, which no unit gate stops, so the clear at START
+  // and the last words' adds are never lost.
+  assign merged_taken = mrg_valid & mrg_ready;
+
+  mre_erasure_count u_erasure_count (
+    .clk   (clk_fifo),
+    .clear (capture_flags_clear),
+    .take  (merged_taken),
+    .flags ({mrg_data[47], mrg_data[39], mrg_data[31], mrg_data[23], mrg_data[15], mrg_data[7]}),
+    .count (erased_count)
+  );
+
   // SEQUENCER
   mre_sequencer #(
     .READS (READS)
@@ -498,6 +513,7 @@ module mre #(
     .core_masked       (result_masked),
     .core_segmap       (result_segmap),
     .core_cycles       (result_cycles),
+    .core_erased       (erased_count),
     .core_bist_fail    (bist_result)
   );
 
diff --git b/rtl/mre_erasure_count.v b/rtl/mre_erasure_count.v
new file mode 100644
index 0000000..c72827a
--- /dev/null
+++ b/rtl/mre_erasure_count.v
@@ -0,0 +1,37 @@
+// Erasure flags of the merged words taken in a run, counted for the ERASED register.
+module mre_erasure_count (
+  input             clk,
+  input             clear,
+  input             take,
+  input      [5:0]  flags,
+  output reg [15:0] count
+);
+
+  reg [5:0] flags_seen;
+  reg       taken;
+
+  wire [2:0] flag_count;
+
+  // WORD TAKEN
+  // The port's flags and take are registered first, so the add of the last
+  // word lands on the edge at which the sequencer raises done.
+  always @(posedge clk) begin
+    flags_seen <= flags;
+    taken <= take;
+  end
+
+  assign flag_count = {2'd0, flags_seen[0]} + {2'd0, flags_seen[1]} + {2'd0, flags_seen[2]}
+                    + {2'd0, flags_seen[3]} + {2'd0, flags_seen[4]} + {2'd0, flags_seen[5]};
+
+  // COUNT
+  // No reset, like the cycle count: the register port copies it only at the
+  // end of a START, which clears it first.
+  always @(posedge clk) begin
+    if (clear) begin
+      count <= 16'd0;
+    end else if (taken) begin
+      count <= count + {13'd0, flag_count};
+    end
+  end
+
+endmodule
diff --git a/rtl/mre_regs.v b/rtl/mre_regs.v
index 66eb97b..7a0365c 100644
--- a/rtl/mre_regs.v
+++ b/rtl/mre_regs.v
@@ -34,6 +34,7 @@ module mre_regs #(
   input  [READS*9-1:0]      core_masked,
   input  [255:0]            core_segmap,
   input  [31:0]             core_cycles,
+  input  [15:0]             core_erased,
   input  [19:0]             core_bist_fail
 );
 
@@ -44,6 +45,7 @@ module mre_regs #(
   localparam [7:0] ADDRESS_CYCLES = 8'h04;
   localparam [7:0] ADDRESS_BIST_FAIL = 8'h05;
   localparam [7:0] ADDRESS_CAPTURE = 8'h06;
+  localparam [7:0] ADDRESS_ERASED = 8'h07;
 
   localparam [1:0] OPERATION_START = 2'd1;
   localparam [1:0] OPERATION_BIST = 2'd2;
@@ -52,7 +54,8 @@ module mre_regs #(
   localparam [1:0] HANDSHAKE_REQUEST = 2'd1;
   localparam [1:0] HANDSHAKE_RELEASE = 2'd2;
 
-  localparam [31:0] IDENTITY = 32'h4D524500 + READS;
+  localparam [3:0] REVISION = 4'd1;
+  localparam [31:0] IDENTITY = 32'h4D524500 + 16 * REVISION + READS;
 
   integer read;
 
@@ -82,6 +85,7 @@ module mre_regs #(
   reg        unstarted_copy;
   reg [255:0] segmap_copy;
   reg [31:0] cycles_copy;
+  reg [15:0] erased_copy;
   reg [19:0] bist_fail_copy;
 
   reg [31:0] read_value;
@@ -270,6 +274,7 @@ module mre_regs #(
       unstarted_copy <= 1'b0;
       segmap_copy <= 256'd0;
       cycles_copy <= 32'd0;
+      erased_copy <= 16'd0;
     end else if (finish & ~status_last_bist) begin
       for (read = 0; read < READS; read = read + 1) begin
         count_copy[read] <= core_counts[13*read+:13];
@@ -281,6 +286,7 @@ module mre_regs #(
       unstarted_copy <= core_unstarted;
       segmap_copy <= core_segmap;
       cycles_copy <= core_cycles;
+      erased_copy <= core_erased;
     end
   end
 
@@ -310,6 +316,7 @@ module mre_regs #(
       ADDRESS_CYCLES: read_value = cycles_copy;
       ADDRESS_BIST_FAIL: read_value = {12'd0, bist_fail_copy};
       ADDRESS_CAPTURE: read_value = capture_value;
+      ADDRESS_ERASED: read_value = {16'd0, erased_copy};
       default: begin
         if ((cfg_addr[7:3] == 5'b00001) & (cfg_addr[2:0] < READS)) begin
           read_value = {19'd0, count_copy[cfg_addr[2:0]]};
