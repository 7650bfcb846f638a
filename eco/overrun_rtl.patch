--- a/rtl/jd_regs.sv
+++ b/rtl/jd_regs.sv
@@ -31,21 +31,29 @@
   localparam logic [5:0] ADDR_IRQ_STATUS = 6'h04;
   localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h05;
 
-  localparam logic [31:0] ID_VALUE = {16'h4A44, 8'd2, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4A44, 8'd3, 8'(LANES)};
 
   logic [15:0] config_thr;
   logic [15:0] config_floor;
   logic [31:0] last_codes;
   logic [31:0] last_field;
   logic        irq_status;
+  logic        irq_overrun;
   logic        irq_enable;
+  logic        irq_overrun_enable;
   logic        access;
   logic        write_access;
   logic [5:0]  word;
   logic [31:0] read_value;
   logic        status_take;
+  logic        status_write;
+  logic        status_clear;
+  logic        overrun_clear;
+  logic        enable_write;
   logic        irq_status_next;
+  logic        irq_overrun_next;
   logic        irq_enable_next;
+  logic        irq_overrun_enable_next;
   logic        cfg_ready;
   logic        unused_bits;
 
@@ -61,8 +69,8 @@
       ADDR_CONFIG:     read_value = {config_floor, config_thr};
       ADDR_LAST_CODES: read_value = last_codes;
       ADDR_LAST_FIELD: read_value = last_field;
-      ADDR_IRQ_STATUS: read_value = {31'd0, irq_status};
-      ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable};
+      ADDR_IRQ_STATUS: read_value = {30'd0, irq_overrun, irq_status};
+      ADDR_IRQ_ENABLE: read_value = {30'd0, irq_overrun_enable, irq_enable};
       default:         read_value = '0;
     endcase
   end
@@ -88,19 +96,31 @@
     end
   end
 
-  // a status arriving with a clear keeps the bit set
-  assign irq_status_next = status_take | (irq_status & ~(write_access && word == ADDR_IRQ_STATUS && reg_wdata[0]));
-  assign irq_enable_next = (write_access && word == ADDR_IRQ_ENABLE) ? reg_wdata[0] : irq_enable;
+  assign status_write = write_access && word == ADDR_IRQ_STATUS;
+  assign status_clear = status_write && reg_wdata[0];
+  assign overrun_clear = status_write && reg_wdata[1];
+  assign enable_write = write_access && word == ADDR_IRQ_ENABLE;
+
+  // a status arriving with a clear keeps the bit set; one arriving while the
+  // bit is still set, and not being cleared, is an overrun
+  assign irq_status_next = status_take | (irq_status & ~status_clear);
+  assign irq_overrun_next = (status_take & irq_status & ~status_clear) | (irq_overrun & ~overrun_clear);
+  assign irq_enable_next = enable_write ? reg_wdata[0] : irq_enable;
+  assign irq_overrun_enable_next = enable_write ? reg_wdata[1] : irq_overrun_enable;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_status <= 1'b0;
+      irq_overrun <= 1'b0;
       irq_enable <= 1'b0;
+      irq_overrun_enable <= 1'b0;
       done_irq <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
+      irq_overrun <= irq_overrun_next;
       irq_enable <= irq_enable_next;
-      done_irq <= irq_status_next & irq_enable_next;
+      irq_overrun_enable <= irq_overrun_enable_next;
+      done_irq <= (irq_status_next & irq_enable_next) | (irq_overrun_next & irq_overrun_enable_next);
     end
   end
 
