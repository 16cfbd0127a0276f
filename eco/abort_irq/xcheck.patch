--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -191,7 +191,7 @@
     checking   = 1'b1;
 
     repeat (20) @(posedge pclk);
-    expect_read(ADDR_ID,         1'b0, 32'h4353_0100, 1'b1);
+    expect_read(ADDR_ID,         1'b0, 32'h4353_0101, 1'b1);
     expect_read(ADDR_STATUS,     1'b0, 32'h0000_0000, 1'b1);
     expect_read(ADDR_WIN_LEN,    1'b0, 32'h0000_0040, 1'b1);
     expect_read(ADDR_IRQ_STATUS, 1'b0, 32'h0000_0000, 1'b1);
