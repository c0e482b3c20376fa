--- a/tb/wdb_tb_pkg.sv
+++ b/tb/wdb_tb_pkg.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_STATUS = 12'h004;
   localparam logic [11:0] REG_LINES = 12'h008;
-  localparam logic [31:0] ID_VALUE = 32'h5744_4231;
+  localparam logic [31:0] ID_VALUE = 32'h5744_4232;
   localparam logic [11:0] REG_CTRL = 12'h00;
   localparam logic [11:0] REG_WINDOW = 12'h04;
   localparam logic [11:0] REG_THRESHOLD = 12'h08;
@@ -123,11 +123,11 @@
     return bits;
   endfunction
 
-  // Offer word with even parity
+  // Offer word with odd parity
   function automatic logic [47:0] offer_word(int line, logic [37:0] address, bit partial, bit replay);
     /* verilator no_inline_task */
     logic [46:0] body = {replay, partial, 7'(line), address};
-    return {^body, body};
+    return {~^body, body};
   endfunction
 
   function automatic string state_name(line_state_e state);
--- a/tb/wdb_bench_pkg.sv
+++ b/tb/wdb_bench_pkg.sv
@@ -853,9 +853,9 @@
       string text;
       wdb_channel_model reference = new(9);
       reference.zero_latency = 1;
-      file = $fopen("tests/cases/burst_vectors.txt", "r");
+      file = $fopen("build/eco/src/tests/cases/burst_vectors.txt", "r");
       if (file == 0) begin
-        fail("tests/cases/burst_vectors.txt not found; run the bench from the project root");
+        fail("build/eco/src/tests/cases/burst_vectors.txt not found; run make eco-src and the bench from the project root");
       end else begin
         while (!$feof(file)) begin
           logic [255:0] data;
@@ -877,9 +877,9 @@
       end
       if (crc8_check() !== 8'hFB) fail("CRC-8 of 123456789 is not FB");
 
-      file = $fopen("tests/cases/channel_trace.txt", "r");
+      file = $fopen("build/eco/src/tests/cases/channel_trace.txt", "r");
       if (file == 0) begin
-        fail("tests/cases/channel_trace.txt not found");
+        fail("build/eco/src/tests/cases/channel_trace.txt not found");
       end else begin
         int cycles = 0;
         reference.reset(0, 1, 5, 0, 0);
--- a/tests/unit/chan_tb.sv
+++ b/tests/unit/chan_tb.sv
@@ -394,7 +394,7 @@
     line = int'(cs_offer[44:38]);
     replay = cs_offer[46];
     partial = cs_offer[45];
-    if (^cs_offer !== 1'b0) fail("offer parity is odd");
+    if (^cs_offer !== 1'b1) fail("offer parity is even");
     if (line >= LINES) begin
       fail($sformatf("offer names line %0d", line));
       return;
@@ -1063,6 +1063,7 @@
     model_reset();
     $display("  reset with %0d lines held by the scheduler", cs_line.size());
     wait_cycles(3);
+    if (cs_offer_valid !== 1'b0 || cs_offer !== '0) fail("offer register is not cleared by the reset");
     rst_n = 1'b1;
     model_on = 1'b1;
     wait_cycles(2000);
--- a/tests/unit/top_apb_tb.sv
+++ b/tests/unit/top_apb_tb.sv
@@ -299,7 +299,7 @@
     apb_presetn = 1'b1;
     wait_run("power-up");
     check_core_config("power-up");
-    apb_expect(12'h000, 32'h5744_4231);
+    apb_expect(12'h000, 32'h5744_4232);
     apb_expect(12'h008, 32'(LINES));
     wait_status_idle("power-up");
     check_apb_config("power-up");
@@ -439,7 +439,7 @@
     check(!cfg_run, "cfg_run high while APB is stale");
     check_core_config("in APB reset");
     set_soft_defaults();
-    apb_expect(12'h000, 32'h5744_4231);
+    apb_expect(12'h000, 32'h5744_4232);
     wait_run("APB reset");
     check_core_config("APB reset");
     wait_status_idle("APB reset");
@@ -453,7 +453,7 @@
     #1;
     apb_presetn = 1'b1;
     apb_access(1'b0, 12'h000, '0, rdata, error, waits);
-    check(!error && rdata == 32'h5744_4231, $sformatf("ID read right after APB reset gave %0h", rdata));
+    check(!error && rdata == 32'h5744_4232, $sformatf("ID read right after APB reset gave %0h", rdata));
     apb_access(1'b1, channel_addr(0, 2), 32'd9, rdata, error, waits);
     check(!error, "write right after APB reset failed");
     soft_threshold[0] = 8'd9;
