--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -73,7 +73,7 @@
   localparam logic [9:0]  ADDR_BIN_DATA_LO = 10'h00D;
   localparam logic [9:0]  ADDR_BIN_DATA_HI = 10'h00E;
   localparam logic [5:0]  ADDR_RESULTS     = 6'h01;
-  localparam logic [31:0] BLOCK_ID         = 32'h4353_0100;
+  localparam logic [31:0] BLOCK_ID         = 32'h4353_0101;
 
   typedef enum logic [2:0] {
     BUS_IDLE      = 3'd0,
@@ -96,8 +96,8 @@
   logic [2:0]       qshift;
   logic [4:0]       eshift;
   logic [4:0]       sss_shift;
-  logic             irq_enable;
-  logic             irq_status;
+  logic [1:0]       irq_enable;
+  logic [1:0]       irq_status;
   logic [12:0]      bin_addr;
   logic [31:0]      bin_high;
   logic [7:0][31:0] result_high;
@@ -114,6 +114,7 @@
   logic             view_aborted;
   logic [2:0]       view_phase;
   logic             status_fresh;
+  logic             view_valid;
 
   // Access decode
   logic [9:0]       word;
@@ -125,6 +126,10 @@
   logic             known;
   logic             config_bad;
   logic             abort_pending;
+  logic             abort_pending_next;
+  logic             abort_wait;
+  logic             abort_fresh;
+  logic             start_held;
   logic [31:0]      read_data;
   logic             complete;
   logic             error;
@@ -143,7 +148,12 @@
   // one wait state
   assign setup_phase  = psel && !penable;
   assign missed_setup = psel && penable && !pready && (state == BUS_IDLE);
-  assign access_start = setup_phase || missed_setup;
+  assign access_start = (setup_phase || missed_setup) && !start_held;
+
+  // A START written after an ABORT is not decoded until the status view has
+  // seen the search stop, so that ABORTED reaches IRQ_STATUS before the next
+  // START clears it. The access phase repeats as a missed setup meanwhile.
+  assign start_held = abort_wait && is_ctrl && pwrite && pwdata[0] && !pwdata[1];
 
   always_comb begin
     case (word)
@@ -175,8 +185,8 @@
       ADDR_QSHIFT:      read_data = {29'd0, qshift};
       ADDR_ESHIFT:      read_data = {27'd0, eshift};
       ADDR_SSS_SHIFT:   read_data = {27'd0, sss_shift};
-      ADDR_IRQ_ENABLE:  read_data = {31'd0, irq_enable};
-      ADDR_IRQ_STATUS:  read_data = {31'd0, irq_status};
+      ADDR_IRQ_ENABLE:  read_data = {30'd0, irq_enable};
+      ADDR_IRQ_STATUS:  read_data = {30'd0, irq_status};
       ADDR_BIN_ADDR:    read_data = {19'd0, bin_addr};
       ADDR_BIN_DATA_HI: read_data = bin_high;
       default:          read_data = (is_result && word[0]) ? result_high[word[3:1]] : 32'd0;
@@ -336,13 +346,43 @@
 
   // ABORT completes at once and waits here for the command crossing. A START
   // written after it goes out behind it.
+  always_comb begin
+    if (access_start && pwrite && is_ctrl && pwdata[1] && core_up) begin
+      abort_pending_next = 1'b1;
+    end else if (command_ready) begin
+      abort_pending_next = 1'b0;
+    end else begin
+      abort_pending_next = abort_pending;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       abort_pending <= 1'b0;
-    end else if (access_start && pwrite && is_ctrl && pwdata[1] && core_up) begin
-      abort_pending <= 1'b1;
-    end else if (command_ready) begin
-      abort_pending <= 1'b0;
+    end else begin
+      abort_pending <= abort_pending_next;
+    end
+  end
+
+  // From an ABORT until a snapshot requested after its handshake shows BUSY
+  // low. The handshake is over once the command crossing is ready again.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      abort_wait <= 1'b0;
+    end else if (abort_pending_next) begin
+      abort_wait <= 1'b1;
+    end else if (!core_up || (status_done && abort_fresh && !status_response[0])) begin
+      abort_wait <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      abort_fresh <= 1'b0;
+    end else if (!abort_wait) begin
+      abort_fresh <= 1'b0;
+    end else if (!abort_pending && command_ready && status_ready) begin
+      abort_fresh <= 1'b1;
     end
   end
 
@@ -386,6 +426,16 @@
     end
   end
 
+  // The first snapshot after a register file reset only loads the view, since
+  // the core may hold DONE or ABORTED of a search that ended before it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      view_valid <= 1'b0;
+    end else if (status_done) begin
+      view_valid <= 1'b1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Registers
   // --------------------------------------------------------------------------
@@ -398,7 +448,7 @@
       qshift     <= 3'd0;
       eshift     <= 5'd16;
       sss_shift  <= 5'd16;
-      irq_enable <= 1'b0;
+      irq_enable <= 2'd0;
       bin_addr   <= 13'd0;
     end else if (access_start && pwrite) begin
       case (word)
@@ -408,21 +458,32 @@
         ADDR_QSHIFT:     qshift     <= pwdata[2:0];
         ADDR_ESHIFT:     eshift     <= pwdata[4:0];
         ADDR_SSS_SHIFT:  sss_shift  <= pwdata[4:0];
-        ADDR_IRQ_ENABLE: irq_enable <= pwdata[0];
+        ADDR_IRQ_ENABLE: irq_enable <= pwdata[1:0];
         ADDR_BIN_ADDR:   bin_addr   <= pwdata[12:0];
         default:         ;
       endcase
     end
   end
 
-  // A search that completes sets IRQ_STATUS ahead of a clearing write
+  // A search that completes or aborts sets its IRQ_STATUS bit ahead of a
+  // clearing write
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 1'b0;
-    end else if (status_done && status_response[1] && !view_done && core_up) begin
-      irq_status <= 1'b1;
+      irq_status[0] <= 1'b0;
+    end else if (status_done && status_response[1] && !view_done && core_up && view_valid) begin
+      irq_status[0] <= 1'b1;
     end else if (access_start && pwrite && (word == ADDR_IRQ_STATUS) && pwdata[0]) begin
-      irq_status <= 1'b0;
+      irq_status[0] <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_status[1] <= 1'b0;
+    end else if (status_done && status_response[2] && !view_aborted && core_up && view_valid) begin
+      irq_status[1] <= 1'b1;
+    end else if (access_start && pwrite && (word == ADDR_IRQ_STATUS) && pwdata[1]) begin
+      irq_status[1] <= 1'b0;
     end
   end
 
@@ -430,7 +491,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_status && irq_enable;
+      irq <= |(irq_status & irq_enable);
     end
   end
 
