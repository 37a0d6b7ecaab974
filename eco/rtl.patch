diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -21,6 +21,7 @@
 
   // CONFIGURATION
   output logic        issue_enable,
+  output logic        strict_order,
   output logic [2:0]  probe_count,
   output logic [31:0] credit_init,
 
@@ -56,7 +57,7 @@
   input  logic [4:0]  posted_in_use
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h10CB_0001 | (32'(POSTED_DEPTH) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h10CB_0002 | (32'(POSTED_DEPTH) << 8);
   localparam logic [31:0] CREDIT_INIT_RESET = {2'd0, 6'd32, 2'd0, 6'd32, 4'd0, 4'd8, 3'd0, 5'(POSTED_DEPTH)};
 
   // ADDRESS PHASE
@@ -167,6 +168,7 @@
 
   // REGISTER NEXT STATE
   logic        issue_enable_next;
+  logic        strict_order_next;
   logic [2:0]  probe_count_next;
   logic [31:0] credit_init_next;
   logic [6:0]  error_status;
@@ -188,6 +190,7 @@
   logic        link_done_seen;
 
   assign issue_enable_next = write_ctrl ? ahb_hwdata[0] : issue_enable;
+  assign strict_order_next = write_ctrl ? ahb_hwdata[1] : strict_order;
   assign probe_count_next = write_probe ? ahb_hwdata[2:0] : probe_count;
   assign credit_init_next = write_credit ? (ahb_hwdata & 32'h3F3F_0F1F) : credit_init;
 
@@ -223,6 +226,7 @@
   always_ff @(posedge clk or negedge domain_rst_n) begin
     if (!domain_rst_n) begin
       issue_enable <= 1'b1;
+      strict_order <= 1'b0;
       probe_count <= 3'd2;
       credit_init <= CREDIT_INIT_RESET;
       error_status <= 7'd0;
@@ -237,6 +241,7 @@
       inject_link_arm <= 1'b0;
     end else begin
       issue_enable <= issue_enable_next;
+      strict_order <= strict_order_next;
       probe_count <= probe_count_next;
       credit_init <= credit_init_next;
       error_status <= error_status_next;
@@ -266,7 +271,7 @@
   logic [31:0] held_value;
 
   assign word_value[0] = ID_VALUE;
-  assign word_value[1] = {31'd0, issue_enable};
+  assign word_value[1] = {30'd0, strict_order, issue_enable};
   assign word_value[2] = {29'd0, probe_count};
   assign word_value[3] = credit_init;
   assign word_value[4] = {25'd0, error_status};
diff -ruN a/rtl/issoire_iocb.sv b/rtl/issoire_iocb.sv
--- a/rtl/issoire_iocb.sv
+++ b/rtl/issoire_iocb.sv
@@ -125,6 +125,7 @@
   logic        link_side_zero;
   logic        drained;
   logic        issue_enable;
+  logic        strict_order;
   logic [2:0]  probe_count;
   logic [31:0] credit_init;
 
@@ -431,6 +432,7 @@
     .normal                 (fabric_normal),
     .flush                  (fabric_flush),
     .clear                  (fabric_clear),
+    .strict_order           (strict_order),
     .posted_fifo_empty      (posted_fifo_empty),
     .posted_fifo_data       (posted_fifo_data),
     .posted_fifo_pop        (posted_fifo_pop),
@@ -809,6 +811,7 @@
     .ahb_hresp             (ahb_hresp),
     .ahb_hrdata            (ahb_hrdata),
     .issue_enable          (issue_enable),
+    .strict_order          (strict_order),
     .probe_count           (probe_count),
     .credit_init           (credit_init),
     .inject_response_armed (inject_response_armed),
diff -ruN a/rtl/ordering_unit.sv b/rtl/ordering_unit.sv
--- a/rtl/ordering_unit.sv
+++ b/rtl/ordering_unit.sv
@@ -12,6 +12,7 @@
   input  logic                    normal,
   input  logic                    flush,
   input  logic                    clear,
+  input  logic                    strict_order,
 
   // COMMAND CROSSINGS
   input  logic                    posted_fifo_empty,
@@ -292,9 +293,14 @@
 
   assign np_enqueue = normal & np_pop_valid & (np_count != 4'(NP_DEPTH)) & stamp_reached;
 
-  // Older writes of the same stream, from the valid bits of the next cycle
+  // Older writes of the same stream, from the valid bits of the next cycle. Under
+  // strict order a request is queued as one without PassPW.
+  logic pass_posted;
+
+  assign pass_posted = np_pop_data[51] & ~strict_order;
+
   for (genvar entry = 0; entry < POSTED_DEPTH; entry++) begin : g_depend
-    assign depend_new[entry] = ~np_pop_data[51] & posted_valid_keep[entry]
+    assign depend_new[entry] = ~pass_posted & posted_valid_keep[entry]
                              & (posted_unit[entry] == np_pop_data[44:40]);
   end
 
