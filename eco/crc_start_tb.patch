--- a/tb/wdb_tb_pkg.sv
+++ b/tb/wdb_tb_pkg.sv
@@ -49,7 +49,7 @@
     LINE_REPLAY
   } line_state_e;
 
-  // CRC-8, polynomial 0x07, MSB first
+  // CRC-8, polynomial 0x07, start 0xFF, MSB first
   function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] value);
     /* verilator no_inline_task */
     crc = crc ^ value;
@@ -61,7 +61,7 @@
 
   function automatic logic [7:0] crc8(logic [255:0] data);
     /* verilator no_inline_task */
-    logic [7:0] crc = 8'h00;
+    logic [7:0] crc = 8'hFF;
     for (int k = 0; k < 32; k++) begin
       crc = crc8_byte(crc, data[8*k +: 8]);
     end
--- a/tb/wdb_bench_pkg.sv
+++ b/tb/wdb_bench_pkg.sv
@@ -840,7 +840,7 @@
     endfunction
 
     function logic [7:0] crc8_check();
-      logic [7:0] crc = 8'h00;
+      logic [7:0] crc = 8'hFF;
       string text = "123456789";
       for (int i = 0; i < text.len(); i++) crc = crc8_byte(crc, text[i]);
       return crc;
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
@@ -875,11 +875,11 @@
         end
         $fclose(file);
       end
-      if (crc8_check() !== 8'hF4) fail("CRC-8 of 123456789 is not F4");
+      if (crc8_check() !== 8'hFB) fail("CRC-8 of 123456789 is not FB");
 
-      file = $fopen("tests/cases/channel_trace.txt", "r");
+      file = $fopen("build/eco/src/tests/cases/channel_trace.txt", "r");
       if (file == 0) begin
-        fail("tests/cases/channel_trace.txt not found");
+        fail("build/eco/src/tests/cases/channel_trace.txt not found");
       end else begin
         int cycles = 0;
         reference.reset(0, 1, 5, 0, 0);
