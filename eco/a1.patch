--- a/rtl/tl_regs_file.sv
+++ b/rtl/tl_regs_file.sv
@@ -32,7 +32,7 @@
 );
 
   localparam logic [23:0] BLOCK_ID = 24'h4B50_01;
-  localparam logic [7:0] STEPPING = 8'h00;
+  localparam logic [7:0] STEPPING = 8'h01;
 
   localparam logic [7:0] ADDR_ID             = 8'h00;
   localparam logic [7:0] ADDR_RX_TEMPLATE_EN = 8'h01;
--- a/rtl/tl_replay.sv
+++ b/rtl/tl_replay.sv
@@ -55,12 +55,16 @@
   assign ack_accept = tx_ack_valid && !tx_ack_nak && ack_in_window;
   assign nak_accept = tx_ack_valid && tx_ack_nak && ack_in_window;
 
-  // time-out
+  // time-out, off while REPLAY_TIMEOUT is 0
   logic [15:0] timer;
   logic [15:0] timer_limit;
+  logic        timeout_enable;
   logic        timeout;
 
-  assign timeout = (unacked != 8'd0) && !(tx_ack_valid && ack_in_window) && timer == timer_limit;
+  // The count runs on while the time-out is off, so the first time-out after a nonzero value is
+  // written can come up to 65,536 cycles later than that value.
+  assign timeout_enable = cfg_replay_timeout != 16'd0;
+  assign timeout = timeout_enable && (unacked != 8'd0) && !(tx_ack_valid && ack_in_window) && timer == timer_limit;
 
   // replay start and repeat count
   logic       start;
@@ -122,7 +126,6 @@
       else if (nak_accept)
         oldest <= tx_ack_seq;
 
-      // 0 acts as 65536
       timer_limit <= cfg_replay_timeout - 16'd1;
       if (unacked == 8'd0 || (tx_ack_valid && ack_in_window) || start)
         timer <= '0;
--- a/tb/knickpoint_tl_tb.sv
+++ b/tb/knickpoint_tl_tb.sv
@@ -592,8 +592,13 @@
   task automatic test_replay();
     int naks_before;
     int timeouts_before;
+    int resent_before;
+    int jumps_before;
+    int waited;
+    int more;
     bit [7:0] target;
     bit [31:0] value;
+    bit [31:0] replays_before;
     host.own_timeout = 120;
     host.every_cycle = 0;
     memory.rd_delay_min = 1;
@@ -765,6 +770,147 @@
     end
     cycles(40);
     expect_counters("replay");
+
+    // time-out off: acknowledgements held back past 65,536 cycles with flits outstanding
+    watchdog_cycles = cycle + 400000;
+    regs.write(8'h07, 0);
+    regs.read(8'h0E, replays_before);
+    host.ack_enable = 0;
+    host.issue(0, 1, 40'h71000);
+    host.issue(0, 2, 40'h71010);
+    wait_idle(1000, "reads with acknowledgements held back");
+    if (unacked() == 0)
+      model.fail("time-out off: no flit left unacknowledged for the hold");
+    resent_before = host.flits_resent;
+    cycles(66000);
+    if (host.flits_resent != resent_before)
+      model.fail($sformatf("time-out off: %0d flits sent again while acknowledgements were held back",
+                           host.flits_resent - resent_before));
+    regs.read(8'h0E, value);
+    if (value !== replays_before)
+      model.fail($sformatf("time-out off: TX_REPLAYS reads %h after the hold, expected %h", value, replays_before));
+
+    // a nak still replays
+    naks_before = host.naks_in_window;
+    jumps_before = host.replay_jumps;
+    host.send_nak(host.released);
+    cycles(100);
+    if (host.replay_jumps == jumps_before)
+      model.fail("time-out off: no replay after a nak");
+    regs.read(8'h0E, value);
+    if (value !== {replays_before[31:16], 16'(replays_before[15:0] + host.naks_in_window - naks_before)})
+      model.fail($sformatf("time-out off: TX_REPLAYS reads %h after a nak, expected %0d more by nak and none by time-out",
+                           value, host.naks_in_window - naks_before));
+    host.ack_enable = 1;
+    cycles(60);
+
+    // The last flit of a burst is lost, and the host, which has acknowledged the flit before it, sees
+    // no gap and sends no nak. Only a nonzero REPLAY_TIMEOUT brings the flit back.
+    host.progress_limit = 140000;
+    host.lose_response = 1;
+    host.issue(0, 2, 40'h72000);
+    waited = 0;
+    while (host.lose_response && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    cycles(100);
+    if (host.lose_response)
+      model.fail("time-out off: no flit with a response to lose");
+    else if (host.blk_newest != host.lost_seq || host.released != host.lost_seq)
+      model.fail($sformatf("time-out off: lost flit %0d is not the last one sent (newest %0d, acknowledged up to %0d)",
+                           host.lost_seq, host.blk_newest, 8'(host.released - 1)));
+    resent_before = host.flits_resent;
+    while (cycle - host.last_ack_sent < 66000)
+      @(posedge clk);
+    if (host.flits_resent != resent_before)
+      model.fail($sformatf("time-out off: lost flit %0d sent again with no nak", host.lost_seq));
+    regs.read(8'h0E, value);
+    if (value[31:16] !== replays_before[31:16])
+      model.fail($sformatf("time-out off: TX_REPLAYS reads %h after the lost flit, expected %h in bits 31:16", value,
+                           replays_before[31:16]));
+
+    // a nonzero value brings the lost flit back, though the count may first have to wrap
+    timeouts_before = host.replays_by_timeout;
+    regs.write(8'h07, 32'd200);
+    waited = 0;
+    while (host.replays_by_timeout == timeouts_before && waited < 65536 + 400) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (host.replays_by_timeout == timeouts_before)
+      model.fail($sformatf("time-out off: lost flit %0d not replayed within %0d cycles of writing REPLAY_TIMEOUT 200",
+                           host.lost_seq, waited));
+    wait_idle(1000, "lost flit replayed");
+    host.progress_limit = 4000;
+
+    // time-outs go on at the new value
+    host.ack_enable = 0;
+    host.issue(0, 1, 40'h72100);
+    cycles(700);
+    host.ack_enable = 1;
+    wait_idle(1000, "time-outs at 200");
+    if (host.replays_by_timeout - timeouts_before < 3)
+      model.fail($sformatf("%0d time-out replays at REPLAY_TIMEOUT 200, expected at least 3",
+                           host.replays_by_timeout - timeouts_before));
+    regs.read(8'h0E, value);
+    if (value[31:16] !== 16'(replays_before[31:16] + host.replays_by_timeout - timeouts_before))
+      model.fail($sformatf("TX_REPLAYS reads %h, expected %0d more by time-out", value,
+                           host.replays_by_timeout - timeouts_before));
+    cycles(60);
+
+    // REPLAY_TIMEOUT 1: a replay one cycle after a flit is left unacknowledged, and again in every cycle
+    regs.write(8'h07, 32'd1);
+    regs.read(8'h0E, replays_before);
+    timeouts_before = host.replays_by_timeout;
+    host.ack_enable = 0;
+    host.issue(0, 1, 40'h72200);
+    waited = 0;
+    while (unacked() == 0 && waited < 400) begin
+      @(posedge clk);
+      waited++;
+    end
+    cycles(20);
+    if (host.replays_by_timeout == timeouts_before)
+      model.fail("no time-out replay within 20 cycles at REPLAY_TIMEOUT 1");
+    regs.write(8'h07, 32'd512);
+    host.ack_enable = 1;
+    wait_idle(1000, "time-outs at 1");
+    regs.read(8'h0E, value);
+    more = int'(value[31:16]) - int'(replays_before[31:16]);
+    if (more == 0 || more < host.replays_by_timeout - timeouts_before)
+      model.fail($sformatf("TX_REPLAYS reads %h after time-outs at REPLAY_TIMEOUT 1, expected at least %0d more by time-out",
+                           value, host.replays_by_timeout - timeouts_before));
+    expect_register(8'h09, 1, "repeated time-outs at REPLAY_TIMEOUT 1");
+    regs.write(8'h09, 1);
+    cycles(60);
+
+    // REPLAY_TIMEOUT 0xFFFF: one replay, 65,535 cycles after the first flit left unacknowledged
+    regs.write(8'h07, 32'hFFFF);
+    timeouts_before = host.replays_by_timeout;
+
+    // The host armed its time-out check while the link was idle, for a flit acknowledged since, and
+    // would take the replay at 65,535 cycles for one that nothing started.
+    host.timeout_armed = 0;
+    host.ack_enable = 0;
+    host.issue(0, 1, 40'h72300);
+    waited = 0;
+    while (unacked() == 0 && waited < 400) begin
+      @(posedge clk);
+      waited++;
+    end
+    while (host.replays_by_timeout == timeouts_before && cycle - host.unacked_since < 65535 + 100)
+      @(posedge clk);
+    waited = cycle - host.unacked_since;
+    if (host.replays_by_timeout == timeouts_before)
+      model.fail($sformatf("no time-out replay within %0d cycles at REPLAY_TIMEOUT 0xFFFF", waited));
+    else if (waited < 65535 - 20)
+      model.fail($sformatf("time-out replay after %0d cycles at REPLAY_TIMEOUT 0xFFFF", waited));
+    $display("time-out replay at REPLAY_TIMEOUT 0xFFFF after %0d cycles", waited);
+    host.ack_enable = 1;
+    wait_idle(1000, "time-out at 0xFFFF");
+    regs.write(8'h07, 32'd64);
+    expect_register(8'h09, 0, "link error after one time-out at 0xFFFF");
   endtask
 
   // scarce credits of every kind, and four-header flits against a stalled command channel
@@ -1330,7 +1476,7 @@
 
   // every register, clamping and the handshake
   task automatic test_regs();
-    bit [31:0] reset_values [15] = '{32'h4B50_0100, 32'hFFFF, 32'hFFFF, 32'd32, 32'd128, 32'd64, 32'd4, 32'd512,
+    bit [31:0] reset_values [15] = '{BLOCK_ID, 32'hFFFF, 32'hFFFF, 32'd32, 32'd128, 32'd64, 32'd4, 32'd512,
                                      0, 0, 0, 0, 0, 0, 0};
     bit [31:0] masks [15] = '{0, 32'hFFFF, 32'hFFFF, 32'h3F, 32'hFF, 32'h7F, 32'hF, 32'hFFFF, 32'h3F,
                               0, 0, 0, 0, 0, 0};
@@ -1346,7 +1492,7 @@
       expect_register(unlisted[i], 0, "unlisted address");
     end
     regs.write(8'h00, 32'h1234_5678);
-    expect_register(8'h00, 32'h4B50_0100, "ID after a write");
+    expect_register(8'h00, BLOCK_ID, "ID after a write");
     for (int a = 1; a <= 8; a++) begin
       regs.write(8'(a), 32'hA5A5_5A5A);
       expect_register(8'(a), 32'hA5A5_5A5A & masks[a], "read back");
@@ -1620,7 +1766,7 @@
     test_mode = 1;
     monitor.bypass = 1;
     start();
-    expect_register(8'h00, 32'h4B50_0100, "ID in test mode");
+    expect_register(8'h00, BLOCK_ID, "ID in test mode");
     regs.write(8'h03, 32'd24);
     expect_register(8'h03, 32'd24, "CMD_CREDITS read back in test mode");
     regs.write(8'h03, 32'd32);
--- a/tb/tb_host.sv
+++ b/tb/tb_host.sv
@@ -53,6 +53,7 @@
   int        ready_permille = 1000;
   bit        ready_low = 0;
   int        own_timeout = 200;
+  bit        lose_response = 0;
   int        lanes = 4;
 
   // requests
@@ -117,6 +118,8 @@
   int         naks_in_window = 0;
   int         replays_by_timeout = 0;
   int         replay_jumps = 0;
+  int         flits_resent = 0;
+  bit [7:0]   lost_seq = 0;
   bit         check_choice = 0;
   int         templates_seen [16];
   int         rx_sent [16];
@@ -588,6 +591,8 @@
     bit sent_before;
     fresh = blk_started ? seq == 8'(blk_newest + 1) : seq == 0;
     sent_before = blk_started && 8'(blk_newest - seq) < 128;
+    if (sent_before)
+      flits_resent++;
     cause = 0;
     if (sent_before) begin
       foreach (nak_targets[i]) begin
@@ -647,7 +652,9 @@
 
   // a time-out may start a replay from the oldest flit once the link has been quiet long enough
   task automatic arm_timeout();
-    if (!timeout_armed && blk_started && cycle - timeout_reference >= model.replay_timeout - 10) begin
+    if (model.replay_timeout == 0)
+      timeout_armed = 0;
+    else if (!timeout_armed && blk_started && cycle - timeout_reference >= model.replay_timeout - 10) begin
       timeout_armed = 1;
       timeout_target = released;
       armed_transfers = 0;
@@ -671,6 +678,13 @@
     tx_transfers++;
     last_transfer = cycle;
     wire_check(ltx_seq, ltx_flit);
+
+    // the first flit with responses is lost on its first transmission
+    if (lose_response && tx_r_count(ltx_flit[3:0]) > 0 && ltx_seq == rx_expected) begin
+      lose_response = 0;
+      lost_seq = ltx_seq;
+      return;
+    end
     if (drop_next_to_host > 0) begin
       drop_next_to_host--;
       return;
@@ -790,7 +804,11 @@
   task automatic check_timeout();
     bit [7:0] span;
     span = blk_newest - released + 1;
-    if (!blk_started || model.replay_timeout > 4000)
+    if (!blk_started || model.replay_timeout == 0 || model.replay_timeout > 4000)
+      return;
+
+    // the first time-out after the time-out is turned on may come up to 65,536 cycles late
+    if (cycle - model.timeout_on_cycle < 65536 + model.replay_timeout)
       return;
     if (!in_window(released))
       return;
--- a/tb/tl_ref_model.sv
+++ b/tb/tl_ref_model.sv
@@ -45,6 +45,9 @@
     bit       tag_untrusted;
   } read_t;
 
+  // ID register of stepping A1
+  localparam bit [31:0] BLOCK_ID = 32'h4B50_0101;
+
   // acknowledgement kinds of a received flit
   localparam int ACK_NONE = 0;
   localparam int ACK_POSITIVE = 1;
@@ -124,7 +127,9 @@
     int        wr_credit_limit;
     int        replay_window;
     int        replay_limit;
+    // 0 while the time-out replay is off
     int        replay_timeout;
+    int        timeout_on_cycle;
 
     // receive sequence state
     bit [7:0] rx_expected;
@@ -233,6 +238,7 @@
       replay_window = 64;
       replay_limit = 4;
       replay_timeout = 512;
+      timeout_on_cycle = -1000000;
       rx_expected = 0;
       rx_nak_pending = 0;
       naks_sent = 0;
@@ -308,7 +314,11 @@
         end
         8'h05: replay_window = (data[6:0] == 0 || data[6:0] > 64) ? 64 : data[6:0];
         8'h06: replay_limit = data[3:0];
-        8'h07: replay_timeout = data[15:0] == 0 ? 65536 : data[15:0];
+        8'h07: begin
+          if (replay_timeout == 0 && data[15:0] != 0)
+            timeout_on_cycle = cycle;
+          replay_timeout = data[15:0];
+        end
         8'h08: inject = data[5:0];
         8'h09: if (data[0]) link_error = 0;
         8'h0A: begin table_corrected = 0; table_uncorrected = 0; end
