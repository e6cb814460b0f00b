--- a/rtl/rld_pkg.sv
+++ b/rtl/rld_pkg.sv
@@ -27,6 +27,7 @@
   localparam int CFG_ERROR_IRQ_ENABLE = 2;
   localparam int CFG_CLEAR_DONE = 3;
   localparam int CFG_CLEAR_ERROR = 4;
+  localparam int CFG_IRQ_MASK = 5;
 
   // run queue entry, 64 bits
   // base_bytes: patched base, bytes of the base value (1 to 8); delta, bytes of the base varint (1 to 10)
--- a/rtl/rld_status.sv
+++ b/rtl/rld_status.sv
@@ -22,6 +22,7 @@
   logic [3:0] error_irq_enable;
   logic [3:0] done_interrupt;
   logic [3:0] error_interrupt;
+  logic [3:0] irq_mask;
 
   // events from the egress and the packers
   always_ff @(posedge clk) begin
@@ -46,8 +47,10 @@
 
   // a clear and a packet end of one stream never arrive together, because a
   // configuration item waits for the stream's earlier beats to be sent
-  // each interrupt is decided by the enables in force at its packet's end, so
-  // a later configuration never masks it; only a clear removes it
+  // each interrupt is decided by the enables in force at its packet's end;
+  // only a clear removes it, and the mask only keeps it from irq. the mask
+  // changes on the edge of the enables and clears, so that a packet that
+  // clears and unmasks never shows irq for a cycle
   always_ff @(posedge clk) begin
     if (rst) begin
       stat_done <= '0;
@@ -56,11 +59,13 @@
       error_irq_enable <= '0;
       done_interrupt <= '0;
       error_interrupt <= '0;
+      irq_mask <= '0;
     end else begin
       for (int s = 0; s < 4; s++) begin
         if (config_event[s]) begin
           done_irq_enable[s] <= config_value[s][CFG_DONE_IRQ_ENABLE];
           error_irq_enable[s] <= config_value[s][CFG_ERROR_IRQ_ENABLE];
+          irq_mask[s] <= config_value[s][CFG_IRQ_MASK];
           stat_done[s] <= (stat_done[s] | done_event[s]) & ~config_value[s][CFG_CLEAR_DONE];
           stat_error[s] <= (stat_error[s] | error_event[s]) & ~config_value[s][CFG_CLEAR_ERROR];
           done_interrupt[s] <= (done_interrupt[s] | (done_event[s] & done_irq_enable[s])) & ~config_value[s][CFG_CLEAR_DONE];
@@ -81,7 +86,7 @@
       irq <= 1'b0;
     end else begin
       stat_busy <= busy;
-      irq <= |(done_interrupt | error_interrupt);
+      irq <= |((done_interrupt | error_interrupt) & ~irq_mask);
     end
   end
 
