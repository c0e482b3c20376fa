--- a/rtl/wdb_drain_sched.sv
+++ b/rtl/wdb_drain_sched.sv
@@ -306,7 +306,7 @@
 
   assign offer_line = 7'(choice_line_q);
   assign offer_partial = ~choice_full;
-  assign offer_parity = ^{choice_replay_q, offer_partial, offer_line, choice_addr};
+  assign offer_parity = ~^{choice_replay_q, offer_partial, offer_line, choice_addr};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -344,8 +344,8 @@
   offer_stable: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
     (cs_offer_valid & ~cs_offer_ready) |=> (cs_offer_valid & $stable(cs_offer)));
 
-  offer_parity_even: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
-    cs_offer_valid |-> ~(^cs_offer));
+  offer_parity_odd: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
+    cs_offer_valid |-> ^cs_offer);
 
   offer_one_line: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
     $onehot0(offer_mark));
--- a/rtl/wdb_apb_regs.sv
+++ b/rtl/wdb_apb_regs.sv
@@ -35,7 +35,7 @@
   logic checks_on = 1'b0;
   always @(posedge apb_pclk) if (apb_rst_n === 1'b0) checks_on <= 1'b1;
 
-  localparam logic [31:0] ID_VALUE = 32'h5744_4231;
+  localparam logic [31:0] ID_VALUE = 32'h5744_4232;
   localparam int WINDOW_MAX = 48;
 
   // Synchronize core-domain levels
