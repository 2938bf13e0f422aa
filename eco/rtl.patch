--- a/rtl/ipc_apb_regs.sv
+++ b/rtl/ipc_apb_regs.sv
@@ -68,10 +68,10 @@
   localparam logic [11:0] REG_ASN_INVAL = 12'h02C;
   localparam logic [11:0] REG_DESC_SYNC = 12'h030;
   localparam logic [11:0] REG_ES_FILL = 12'h034;
-  localparam logic [11:0] REG_COUNTERS = 12'h040;    // seven counters from here, 4 bytes apart
+  localparam logic [11:0] REG_COUNTERS = 12'h040;    // eight counters from here, 4 bytes apart
 
   localparam logic [31:0] ID_VALUE = 32'h4950_4301;
-  localparam int COUNTERS = 7;
+  localparam int COUNTERS = 8;
 
   // INTAKE COMMAND CODES
   localparam logic [1:0] ICMD_SRC_STATE = 2'd0;
@@ -352,7 +352,7 @@
   end
 
   // DECODE
-  assign is_counter = access_addr >= REG_COUNTERS && access_addr <= REG_COUNTERS + 12'h018
+  assign is_counter = access_addr >= REG_COUNTERS && access_addr <= REG_COUNTERS + 12'h01C
                       && access_addr[1:0] == 2'b00;
   assign counter_index = access_addr[4:2];
   assign is_intake_command = access_addr == REG_SRC_STATE || access_addr == REG_SRC_QUERY
@@ -465,6 +465,8 @@
 
   // COUNTERS
   // The pulses come from units all over the block, so their sum is registered before it reaches the adders.
+  // The match stage's drop pulse stands for exactly the drops of a thread out of range, a direct
+  // presentation's or an escalation's, so it feeds both CNT_DROP and CNT_DROP_THREAD (release 1.1).
   always_ff @(posedge root_clk) begin
     if (!rst_n) begin
       increment[0] <= 2'd0;
@@ -474,6 +476,7 @@
       increment[4] <= 2'd0;
       increment[5] <= 2'd0;
       increment[6] <= 2'd0;
+      increment[7] <= 2'd0;
     end else begin
       increment[0] <= {1'b0, cnt_notify};
       increment[1] <= {1'b0, cnt_eoi_err};
@@ -482,6 +485,7 @@
       increment[4] <= 2'(cnt_memerr_intake) + 2'(cnt_memerr_qw) + 2'(cnt_memerr_port);
       increment[5] <= {1'b0, cnt_present};
       increment[6] <= {1'b0, cnt_escalate};
+      increment[7] <= {1'b0, cnt_drop_match};
     end
   end
 
