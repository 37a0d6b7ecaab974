diff -ruN a/tb/iocb_fabric_agent.sv b/tb/iocb_fabric_agent.sv
--- a/tb/iocb_fabric_agent.sv
+++ b/tb/iocb_fabric_agent.sv
@@ -216,7 +216,8 @@
     end
   endfunction
 
-  // Requests without PassPW must follow the write-done of every older posted write of their stream.
+  // Requests without PassPW, and those queued under STRICT_ORDER, must follow the write-done of every older
+  // posted write of their stream.
   function automatic void check_passing(int k, realtime launch);
     int keep [$];
     int q;
@@ -227,7 +228,7 @@
       q = posted_open[i];
       if (done_of[q] && done_time_of[q] < launch) continue;
       keep.push_back(q);
-      if (!pkt_of[k].pass_pw && arrival_of[q] < arrival_of[k] && pkt_of[q].unit_id == pkt_of[k].unit_id &&
+      if (must_follow_posted(k) && arrival_of[q] < arrival_of[k] && pkt_of[q].unit_id == pkt_of[k].unit_id &&
           epoch_of[q] == epoch_of[k])
         fail($sformatf("request %0d (unit %0d) sent before the write-done of older posted write %0d", k,
                        pkt_of[k].unit_id, q));
diff -ruN a/tb/iocb_tb_pkg.sv b/tb/iocb_tb_pkg.sv
--- a/tb/iocb_tb_pkg.sv
+++ b/tb/iocb_tb_pkg.sv
@@ -7,6 +7,11 @@
   localparam int NP_QUEUE_DEPTH = 8;
   localparam realtime LCLK_PERIOD = 10.0;
 
+  // A non-posted command enters its queue within a few hundred ns of its command beat, behind at most
+  // POSTED_DEPTH posted commands in the crossing. The bench leaves the ordering of a request free when
+  // STRICT_ORDER changed less than this time after its command beat.
+  localparam realtime STRICT_SETTLE_NS = 1000.0;
+
   // LINK CODES
   localparam logic [2:0] KIND_POSTED = 3'd1;
   localparam logic [2:0] KIND_NPWRITE = 3'd2;
@@ -36,6 +41,7 @@
   localparam logic [11:0] REG_RESPONSE_COUNT = 12'h024;
   localparam logic [11:0] REG_ERR_INJECT = 12'h028;
   localparam logic [11:0] REG_STATUS = 12'h02C;
+  localparam logic [7:0]  ID_REVISION = 8'h02;
 
   localparam int ERR_CORRECTED = 0;
   localparam int ERR_POISON_FABRIC = 1;
@@ -88,6 +94,7 @@
   int          arrival_counter = 0;
   int          ticket_counter = 0;
   int          src_counter [32] = '{default: 0};
+  bit          strict_order = 0;              // CTRL.STRICT_ORDER as last written
 
   // REQUESTS BY TICKET
   packet_t     send_queue [$];
@@ -98,6 +105,7 @@
   bit          issued_of [int];
   bit          done_of [int];
   realtime     accept_time_of [int];
+  int          strict_of [int];               // STRICT_ORDER at queue entry: 0, 1, or -1 when unknown
   realtime     issue_time_of [int];
   realtime     done_time_of [int];
   logic [7:0]  poison_expect_of [int];
@@ -379,6 +387,7 @@
       issued_of[k] = 0;
       done_of[k] = 0;
       accept_time_of[k] = t;
+      strict_of[k] = strict_order;
       fab_beats_of[k] = 0;
       fab_poison_of[k] = 0;
       poison_expect_of[k] = 0;
@@ -452,11 +461,27 @@
       overflow_sent = 0;
       responses_exact = 1;
       probe_count = 2;
+      strict_order = 0;
       credit_max = '{posted_depth, 32, 8, 32};
       inject_link_target = 0;
       inject_rsp_beat = -1;
     endfunction
 
+    // Requests whose command beat came shortly before the change may have entered the queue either side of it.
+    static function void note_strict_order(bit value, realtime t);
+      if (value == strict_order) return;
+      strict_order = value;
+      foreach (np_order[i])
+        if (accept_time_of[np_order[i]] > t - STRICT_SETTLE_NS) strict_of[np_order[i]] = -1;
+    endfunction
+
+    // A request without PassPW, or one queued while STRICT_ORDER was 1, follows the write-done of every older
+    // posted write of its stream.
+    static function bit must_follow_posted(int k);
+      if (!pkt_of[k].pass_pw) return 1;
+      return strict_of.exists(k) && strict_of[k] == 1;
+    endfunction
+
     static function bit is_issued(int k);
       return issued_of.exists(k) && issued_of[k];
     endfunction
@@ -598,6 +623,14 @@
     iocb_model::note_hub_reset();
   endfunction
 
+  function automatic void note_strict_order(bit value, realtime t);
+    iocb_model::note_strict_order(value, t);
+  endfunction
+
+  function automatic bit must_follow_posted(int k);
+    return iocb_model::must_follow_posted(k);
+  endfunction
+
   function automatic bit is_issued(int k);
     return iocb_model::is_issued(k);
   endfunction
diff -ruN a/tb/issoire_iocb_tb.sv b/tb/issoire_iocb_tb.sv
--- a/tb/issoire_iocb_tb.sv
+++ b/tb/issoire_iocb_tb.sv
@@ -291,7 +291,7 @@
   task automatic read_posted_depth();
     logic [31:0] id;
     reg_read(REG_ID, id);
-    if (id[31:16] != 16'h10CB || id[7:0] != 8'h01 || id[15:8] < 8 || id[15:8] > 24)
+    if (id[31:16] != 16'h10CB || id[7:0] != ID_REVISION || id[15:8] < 8 || id[15:8] > 24)
       fail($sformatf("ID reads %h", id));
     posted_depth = id[15:8];
     np_tag_count = 64 - posted_depth;
@@ -621,6 +621,140 @@
     end
   endtask
 
+  // STRICT ORDER
+  task automatic set_ctrl(logic [31:0] value);
+    reg_write(REG_CTRL, value);
+    note_strict_order(value[1], $realtime);
+  endtask
+
+  // Three posted writes of one stream with their write-dones held, then a PassPW read and a PassPW
+  // non-posted write of the same stream and a PassPW read of another stream.
+  task automatic strict_case(bit strict, bit write_ctrl, int unit_id, int first_line);
+    packet_t writes [$];
+    packet_t other;
+    packet_t r;
+    packet_t w;
+    realtime first_done;
+    if (write_ctrl) set_ctrl(strict ? 32'h3 : 32'h1);
+    hold_posted_done = 1;
+    release_done_ticket = -1;
+    writes = {};
+    for (int i = 0; i < 3; i++) begin
+      writes.push_back(posted_write(unit_id, line_address(first_line + i), 7));
+      send(writes[i]);
+    end
+    other = read_request(unit_id + 1, line_address(first_line + 1), 7, 1);
+    r = read_request(unit_id, line_address(first_line + 1), 7, 1);
+    w = np_write(unit_id, line_address(first_line + 3), 0, 8'hF0, 1);
+    send(other);
+    send(r);
+    send(w);
+    wait_fabric_beats(writes[2].ticket, 8);
+    wait_issued(other.ticket, 5);
+    if (strict) begin
+      fclk_cycles(200);
+      if (is_issued(r.ticket) || is_issued(w.ticket))
+        fail("STRICT_ORDER: PassPW request sent before the write-done of the posted writes of its stream");
+
+      // the last two write-dones alone must not release it
+      release_done_ticket = writes[2].ticket;
+      wait_done(writes[2].ticket);
+      release_done_ticket = writes[1].ticket;
+      wait_done(writes[1].ticket);
+      fclk_cycles(100);
+      if (is_issued(r.ticket)) fail("STRICT_ORDER: read sent before the write-done of the oldest posted write");
+    end else begin
+      wait_issued(r.ticket, 5);
+      wait_issued(w.ticket, 5);
+      if (is_done(writes[0].ticket)) fail("bench: write-done sent while held");
+    end
+    hold_posted_done = 0;
+    release_done_ticket = -1;
+    wait_quiet(50);
+    if (strict) begin
+      if (line_of[r.ticket] !== packet_line(writes[1].ticket))
+        fail("STRICT_ORDER: read did not return the data of the posted write ahead of it");
+      note($sformatf("STRICT_ORDER 1: read sent %0.1f fclk cycles after the last write-done",
+                     (issue_time_of[r.ticket] - done_time_of[writes[0].ticket]) / fclk_period));
+    end else begin
+      first_done = done_time_of[writes[0].ticket];
+      foreach (writes[i]) if (done_time_of[writes[i].ticket] < first_done) first_done = done_time_of[writes[i].ticket];
+      note($sformatf("STRICT_ORDER 0: read sent %0.1f fclk cycles before the first write-done",
+                     (first_done - issue_time_of[r.ticket]) / fclk_period));
+    end
+  endtask
+
+  // The bit is taken when a request enters the non-posted queue, so a change leaves queued requests as they
+  // were ordered.
+  task automatic strict_change_case(int unit_id, int first_line);
+    packet_t w;
+    packet_t r1;
+    packet_t r2;
+    packet_t r3;
+    packet_t r4;
+    int base;
+
+    // queued with the bit at 1, then the bit cleared
+    set_ctrl(32'h3);
+    hold_posted_done = 1;
+    w = posted_write(unit_id, line_address(first_line), 7);
+    r1 = read_request(unit_id, line_address(first_line), 7, 1);
+    send(w);
+    send(r1);
+    wait_fabric_beats(w.ticket, 8);
+    lclk_cycles(120);
+    set_ctrl(32'h1);
+    r2 = read_request(unit_id, line_address(first_line), 3, 1);
+    send(r2);
+    fclk_cycles(200);
+    if (is_issued(r1.ticket)) fail("STRICT_ORDER cleared: read queued under the bit sent before the write-done");
+    hold_posted_done = 0;
+    wait_quiet(50);
+    if (line_of[r1.ticket] !== packet_line(w.ticket))
+      fail("STRICT_ORDER cleared: read did not return the data of the posted write ahead of it");
+
+    // queued with the bit at 0 and ISSUE_ENABLE at 0, then the bit set
+    set_ctrl(32'h0);
+    base = posted_on_fabric + np_on_fabric;
+    hold_posted_done = 1;
+    w = posted_write(unit_id, line_address(first_line + 1), 7);
+    send(w);
+    send(posted_write(unit_id, line_address(first_line + 2), 7));
+    r3 = read_request(unit_id, line_address(first_line + 1), 7, 1);
+    send(r3);
+    wait_until_sent();
+    lclk_cycles(120);
+    set_ctrl(32'h2);
+    r4 = read_request(unit_id, line_address(first_line + 2), 7, 1);
+    send(r4);
+    wait_until_sent();
+    fclk_cycles(200);
+    if (posted_on_fabric + np_on_fabric != base) fail("requests sent to the fabric with ISSUE_ENABLE at 0 and STRICT_ORDER at 1");
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL with STRICT_ORDER alone");
+    reg_expect(REG_STATUS, 32'h1F00_0000, 2 << 24, "POSTED_IN_USE with ISSUE_ENABLE at 0");
+    set_ctrl(32'h3);
+    wait_issued(r3.ticket, 5);
+    if (is_done(w.ticket)) fail("bench: write-done sent while held");
+    fclk_cycles(200);
+    if (is_issued(r4.ticket)) fail("STRICT_ORDER set: read queued after the change sent before the write-done");
+    hold_posted_done = 0;
+    wait_quiet(50);
+    set_ctrl(32'h1);
+  endtask
+
+  task automatic strict_order_cases();
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after power-on");
+    rsp_policy = 1;
+    wdone_delay_min = 2;
+    wdone_delay_max = 10;
+    strict_case(1, 1, 24, 220);
+    strict_case(0, 1, 24, 224);
+    strict_case(1, 1, 26, 228);
+    strict_change_case(28, 232);
+    check_idle("strict order");
+    check_errors("strict order");
+  endtask
+
   task automatic test_ordering();
     packet_t p;
     int passed;
@@ -674,6 +808,7 @@
     dr2_sweep();
     check_idle("ordering");
     check_errors("ordering");
+    strict_order_cases();
   endtask
 
   // PROBE MERGE
@@ -1299,6 +1434,25 @@
       check_idle("hub reset");
       check_errors("hub reset");
     end
+
+    // STRICT_ORDER cleared by a hub reset in mid-traffic
+    set_ctrl(32'h3);
+    for (int i = 0; i < 60; i++) send(random_packet(440, 8, 4, 50, 30));
+    lclk_cycles(200);
+    @(negedge fclk);
+    #1.3;
+    fclk_rst_n = 0;
+    hub_reset_active = 1;
+    note_hub_reset();
+    fclk_cycles(5);
+    @(negedge fclk);
+    fclk_rst_n = 1;
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after a hub reset with STRICT_ORDER at 1");
+    wait_link_up(0);
+    wait_quiet(50);
+    strict_case(0, 0, 24, 470);
+    check_idle("STRICT_ORDER after the hub reset");
+    check_errors("STRICT_ORDER after the hub reset");
   endtask
 
   // REGISTERS
@@ -1325,7 +1479,7 @@
     int base;
 
     // reset values
-    reg_expect(REG_ID, 32'hFFFF_FFFF, {16'h10CB, 8'(posted_depth), 8'h01}, "ID");
+    reg_expect(REG_ID, 32'hFFFF_FFFF, {16'h10CB, 8'(posted_depth), ID_REVISION}, "ID");
     reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL reset");
     reg_expect(REG_PROBE_COUNT, 32'h7, 32'h2, "PROBE_COUNT reset");
     reg_expect(REG_CREDIT_INIT, 32'h3F3F_0F1F, credit_init_reset(), "CREDIT_INIT reset");
@@ -1346,7 +1500,7 @@
     reg_write(12'hFFC, 32'hA5A5_A5A5);
     reg_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped address");
     reg_write(REG_ID, 32'h0);
-    reg_expect(REG_ID, 32'hFFFF_FFFF, {16'h10CB, 8'(posted_depth), 8'h01}, "ID after a write");
+    reg_expect(REG_ID, 32'hFFFF_FFFF, {16'h10CB, 8'(posted_depth), ID_REVISION}, "ID after a write");
     reg_write(REG_STATUS, 32'h0);
     reg_write(REG_POSTED_COUNT, 32'h1234);
     reg_write(REG_NONPOSTED_COUNT, 32'h1234);
@@ -1429,6 +1583,29 @@
     credit_init_case(credit_init_reset(), posted_depth, 8, 32, 32);
     reg_expect(REG_STATUS, 32'h7, 32'h3, "STATUS");
     check_errors("registers");
+
+    // STRICT_ORDER beside ISSUE_ENABLE
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL before STRICT_ORDER is written");
+    set_ctrl(32'h3);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL with STRICT_ORDER");
+    set_ctrl(32'hFFFF_FFFC);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writing the unused bits");
+    set_ctrl(32'hFFFF_FFFE);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL with STRICT_ORDER and ISSUE_ENABLE at 0");
+    base = posted_on_fabric + np_on_fabric;
+    for (int i = 0; i < 3; i++) send(posted_write(1, line_address(480 + i), 7));
+    send(read_request(1, line_address(480), 7, 1));
+    send(read_request(2, line_address(486), 7));
+    wait_until_sent();
+    fclk_cycles(200);
+    if (posted_on_fabric + np_on_fabric != base)
+      fail("requests sent to the fabric with ISSUE_ENABLE at 0 and STRICT_ORDER at 1");
+    set_ctrl(32'h3);
+    wait_quiet(50);
+    set_ctrl(32'h1);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after clearing STRICT_ORDER");
+    check_idle("STRICT_ORDER registers");
+    check_errors("STRICT_ORDER registers");
   endtask
 
   // RANDOM
@@ -1475,6 +1652,21 @@
     wait_quiet(200);
     check_idle("random");
     check_errors("random");
+
+    // STRICT_ORDER changed at random points of the traffic, with write-dones late enough that PassPW requests
+    // meet outstanding posted writes of their stream
+    wdone_delay_min = 10;
+    wdone_delay_max = 60;
+    for (int i = 0; i < 400; i++) begin
+      send(random_packet(500, 12, 5, 40, 35));
+      if ($urandom_range(0, 9) == 0) random_dirty(500, 12);
+      if ($urandom_range(0, 24) == 0) set_ctrl(strict_order ? 32'h1 : 32'h3);
+      if (send_queue.size() > 24) wait_until_sent();
+    end
+    set_ctrl(32'h1);
+    wait_quiet(200);
+    check_idle("random with STRICT_ORDER changes");
+    check_errors("random with STRICT_ORDER changes");
   endtask
 
   // MAIN
