diff --git a/rtl/ebs_apb_regs.sv b/rtl/ebs_apb_regs.sv
index fac61fb..d9358d3 100644
--- a/rtl/ebs_apb_regs.sv
+++ b/rtl/ebs_apb_regs.sv
@@ -26,7 +26,7 @@ module ebs_apb_regs
 
   // ID: the design code and major number, and the revision in bits 7:0
   localparam logic [23:0] ID_CODE = 24'hEB5C_01;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   typedef enum logic {
     IDLE,
diff --git a/rtl/ebs_counters.sv b/rtl/ebs_counters.sv
index 4ad0f3b..421f682 100644
--- a/rtl/ebs_counters.sv
+++ b/rtl/ebs_counters.sv
@@ -67,13 +67,15 @@ module ebs_counters
     end
 
     // error flag
-    // A fragment or crc error in the cycle of a clear leaves the flag set, so that no error is lost.
+    // Set in the cycle in which counter 3 (frag_errors), 4 (crc_errors) or 5
+    // (asg_misses) counts. A set in the cycle of a clear leaves the flag set,
+    // so that no error is lost.
     logic error_flag;
 
     always_ff @(posedge clk or negedge rst_n[port]) begin
       if (!rst_n[port]) begin
         error_flag <= 1'b0;
-      end else if (events[port][3] || events[port][4]) begin
+      end else if (events[port][3] || events[port][4] || events[port][5]) begin
         error_flag <= 1'b1;
       end else if (clear[port]) begin
         error_flag <= 1'b0;
diff --git a/tb/ebs_tb.sv b/tb/ebs_tb.sv
index 3aeec04..db54655 100644
--- a/tb/ebs_tb.sv
+++ b/tb/ebs_tb.sv
@@ -1167,11 +1167,12 @@ module ebs_tb;
   endtask
 
   // counters read back against the reference's bounds
-  task automatic check_counters(string what, int port_mask = 8'hFF);
+  task automatic check_counters(string what, int port_mask = 8'hFF, int counter_mask = 6'h3F);
     for (int p = 0; p < PORTS; p++) begin
       if (!port_mask[p]) continue;
       for (int k = 0; k < COUNTERS; k++) begin
         logic [31:0] value;
+        if (!counter_mask[k]) continue;
         apb_read(count_address(p, k), value);
         if (longint'(value) < count_low[p][k] || longint'(value) > count_high[p][k]) begin
           if (count_low[p][k] == count_high[p][k])
@@ -1181,6 +1182,26 @@ module ebs_tb;
         end
       end
     end
+    check_flags_by_counts(what, port_mask);
+  endtask
+
+  // ERR_FLAGS from the same bounds: bit n is set once counter 3, 4 or 5 of port n has counted since the last clear
+  task automatic check_flags_by_counts(string what, int port_mask);
+    logic [31:0] value;
+    apb_read(ADDR_ERROR_FLAGS, value);
+    if (value[31:8] !== 24'h0) fail($sformatf("%s: ERR_FLAGS bits 31:8 read %06h", what, value[31:8]));
+    for (int p = 0; p < PORTS; p++) begin
+      longint low;
+      longint high;
+      if (!port_mask[p]) continue;
+      low = count_low[p][FRAG_ERRORS] + count_low[p][CRC_ERRORS] + count_low[p][ASG_MISSES];
+      high = count_high[p][FRAG_ERRORS] + count_high[p][CRC_ERRORS] + count_high[p][ASG_MISSES];
+      checks++;
+      if (value[p] !== 1'b1 && low > 0)
+        fail($sformatf("%s: ERR_FLAGS bit %0d reads %0b, while counters 3 to 5 of its port counted %0d since the clear", what, p, value[p], low));
+      if (value[p] !== 1'b0 && high == 0)
+        fail($sformatf("%s: ERR_FLAGS bit %0d reads %0b, while counters 3 to 5 of its port counted nothing since the clear", what, p, value[p]));
+    end
   endtask
 
   task automatic clear_counters(logic [7:0] ports);
diff --git a/tb/ebs_tb_flags.svh b/tb/ebs_tb_flags.svh
index 5391abd..8a815c0 100644
--- a/tb/ebs_tb_flags.svh
+++ b/tb/ebs_tb_flags.svh
@@ -36,15 +36,61 @@
     drain("crc errors for the error flags");
   endtask
 
+  // one fragment of an event that was never triggered on each port of the mask, each an assignment miss
+  task automatic send_misses(logic [7:0] ports);
+    shape_t shape;
+    int mark;
+    int tags [$];
+    for (int p = 0; p < PORTS; p++) begin
+      if (!ports[p]) continue;
+      shape = plain_shape(random_range(2, 12));
+      tags.push_back(push_fragment(p, next_event, shape, mark));
+      next_event++;
+    end
+    drain("assignment misses for the error flags");
+    foreach (tags[i]) expect_outcome(tags[i], OUTCOME_MISS, -1, "fragment for the error flags");
+  endtask
+
+  function automatic void push_timed_miss(int port, int gap);
+    shape_t shape;
+    int mark;
+    shape = plain_shape(2);
+    shape.gap_before = gap;
+    void'(push_fragment(port, next_event, shape, mark));
+    next_event++;
+  endfunction
+
   task automatic expect_error_flags(logic [7:0] expected, string what);
     apb_expect(ADDR_ERROR_FLAGS, {24'h0, expected}, {what, ": ERR_FLAGS"});
   endtask
 
-  // A clear of every port is written while one error word per port goes in, one cycle apart, from port
-  // first on. Every ingress takes the same number of cycles from its pins to its counters, so where the
-  // frag_errors count of one port reads 0 and that of the next port in the order reads 1, the first of
-  // them had its error in the cycle of the clear.
-  task automatic clear_meets_error(int first, int lead, output int zeros, inout logic [7:0] met);
+  // CNT_CLR of one port at a time, in a random order, from every flag set
+  task automatic clear_flags_by_port(string what);
+    logic [7:0] expected;
+    int order [$];
+    expected = 8'hFF;
+    for (int p = 0; p < PORTS; p++) order.push_back(p);
+    for (int i = PORTS - 1; i > 0; i--) begin
+      int j;
+      int kept;
+      j = random_range(0, i);
+      kept = order[i];
+      order[i] = order[j];
+      order[j] = kept;
+    end
+    foreach (order[i]) begin
+      clear_counters(8'(1 << order[i]));
+      expected[order[i]] = 1'b0;
+      expect_error_flags(expected, $sformatf("CNT_CLR of port %0d after %s", order[i], what));
+    end
+  endtask
+
+  // A clear of every port is written while one error word, or one fragment that misses its assignment, goes
+  // in on each port, one cycle apart, from port first on. Every ingress takes the same number of cycles from
+  // its pins to its counters, so where the count of one port reads 0 and that of the next port in the order
+  // reads 1, the first of them had its error or miss in the cycle of the clear. The clear also resets what
+  // an earlier try left in every count and flag, so a try needs no clear before it.
+  task automatic clear_meets_event(int counter, int first, int lead, output int zeros, inout logic [7:0] met);
     logic [31:0] data;
     bit error;
     bit aborted;
@@ -53,20 +99,26 @@
     int port;
     logic [7:0] flags;
     logic [7:0] counts;
-    clear_counters(8'hFF);
+    string name;
+    string words;
+    name = (counter == ASG_MISSES) ? "asg_misses" : "frag_errors";
+    words = (counter == ASG_MISSES) ? "fragments that miss" : "error words";
     id = apb_post(1'b1, ADDR_COUNTER_CLEAR, 32'h0000_00FF);
     @(posedge apb_psel);
     wait_cycles(1);
-    for (int i = 0; i < PORTS; i++) push_timed_stray((first + i) % PORTS, lead + i);
+    for (int i = 0; i < PORTS; i++) begin
+      if (counter == ASG_MISSES) push_timed_miss((first + i) % PORTS, lead + i);
+      else push_timed_stray((first + i) % PORTS, lead + i);
+    end
     apb_wait(id, data, error, aborted, access_cycles);
-    if (error || aborted) fail("CNT_CLR write beside error words ended with pslverr");
+    if (error || aborted) fail($sformatf("CNT_CLR write beside %s ended with pslverr", words));
     wait_cycles(lead + PORTS + 20);
     apb_read(ADDR_ERROR_FLAGS, data);
     flags = data[7:0];
     if (data[31:8] !== 24'h0) fail($sformatf("ERR_FLAGS bits 31:8 read %06h", data[31:8]));
     for (int p = 0; p < PORTS; p++) begin
-      apb_read(count_address(p, FRAG_ERRORS), data);
-      if (data > 1) fail($sformatf("frag_errors of port %0d reads %0d after one error word", p, data));
+      apb_read(count_address(p, counter), data);
+      if (data > 1) fail($sformatf("%s of port %0d reads %0d after one of %s", name, p, data, words));
       counts[p] = data[0];
     end
 
@@ -74,7 +126,7 @@
     while (zeros < PORTS && counts[(first + zeros) % PORTS] == 1'b0) zeros++;
     for (int i = zeros; i < PORTS; i++) begin
       if (counts[(first + i) % PORTS] != 1'b1)
-        fail($sformatf("frag_errors after a clear beside error words: %02h is not in the order of the words from port %0d", counts, first));
+        fail($sformatf("%s after a clear beside %s: %02h is not in the order of the words from port %0d", name, words, counts, first));
     end
     for (int i = 0; i < PORTS; i++) begin
       bit expected;
@@ -83,14 +135,58 @@
       if (zeros == PORTS && i == PORTS - 1) continue;
       expected = (i >= zeros - 1);
       if (flags[port] != expected) begin
-        if (i == zeros - 1) fail($sformatf("ERR_FLAGS bit %0d is 0 after its error met the clear in one cycle", port));
-        else fail($sformatf("ERR_FLAGS bit %0d is %0b after a clear beside error words, expected %0b", port, flags[port], expected));
+        if (i == zeros - 1)
+          fail($sformatf("ERR_FLAGS bit %0d is 0 after its %s met the clear in one cycle", port,
+                         counter == ASG_MISSES ? "assignment miss" : "error"));
+        else fail($sformatf("ERR_FLAGS bit %0d is %0b after a clear beside %s, expected %0b", port, flags[port], words, expected));
       end
     end
-    note($sformatf("clear beside error words from port %0d at lead %0d: frag_errors %02h, ERR_FLAGS %02h", first, lead, counts, flags));
+    note($sformatf("clear beside %s from port %0d at lead %0d: %s %02h, ERR_FLAGS %02h", words, first, lead, name, counts, flags));
     if (zeros > 0 && zeros < PORTS) met[(first + zeros - 1) % PORTS] = 1'b1;
   endtask
 
+  // a clear and an error or a miss in one cycle, on every port
+  // The crossing of the clear moves it by a cycle from one try to the next, so the order puts a port
+  // still to be met at the place of the last meeting, and others beside it where it can, and lead moves
+  // only when that place nears an end.
+  task automatic clear_meets_every_port(int counter);
+    logic [7:0] met;
+    int lead;
+    int guess;
+    int zeros;
+    int tries;
+    int first;
+    met = 8'h00;
+    lead = 2;
+    guess = 3;
+    for (tries = 0; tries < 24 && met != 8'hFF; tries++) begin
+      int best;
+      best = -1;
+      for (int f = 0; f < PORTS; f++) begin
+        int score;
+        score = 0;
+        for (int i = guess - 1; i <= guess + 1; i++) begin
+          if (!met[(f + i) % PORTS]) score += (i == guess) ? 4 : 1;
+        end
+        if (score > best) begin
+          best = score;
+          first = f;
+        end
+      end
+      if (lead < 0) begin
+        fail("bench: a clear beside error words or misses comes before any of them can reach the counters");
+        break;
+      end
+      clear_meets_event(counter, first, lead, zeros, met);
+      if (zeros < 2 || zeros > PORTS - 2) lead = lead + zeros - 4;
+      else guess = zeros - 1;
+    end
+    checks++;
+    if (met != 8'hFF)
+      fail($sformatf("bench: clear and %s met in one cycle only on ports %02h in %0d tries",
+                     counter == ASG_MISSES ? "assignment miss" : "error", met, tries));
+  endtask
+
   // the first reads after a core reset end with pslverr until the core is out of reset
   task automatic first_flags_after_reset(string what);
     logic [31:0] data;
@@ -168,13 +264,6 @@
 
   task automatic check_error_flags();
     logic [7:0] expected;
-    logic [7:0] met;
-    int order [$];
-    int lead;
-    int guess;
-    int zeros;
-    int tries;
-    int first;
 
     // set by fragment errors, held over clean traffic, and never written
     expect_error_flags(8'h00, "before any error");
@@ -191,23 +280,21 @@
     expect_error_flags(8'h55, "clean traffic after fragment errors");
     send_fragment_errors(8'hAA);
     expect_error_flags(8'hFF, "fragment errors on odd ports");
+    clear_flags_by_port("fragment errors");
 
-    // cleared by CNT_CLR, one port at a time
-    expected = 8'hFF;
-    for (int p = 0; p < PORTS; p++) order.push_back(p);
-    for (int i = PORTS - 1; i > 0; i--) begin
-      int j;
-      int kept;
-      j = random_range(0, i);
-      kept = order[i];
-      order[i] = order[j];
-      order[j] = kept;
-    end
-    foreach (order[i]) begin
-      clear_counters(8'(1 << order[i]));
-      expected[order[i]] = 1'b0;
-      expect_error_flags(expected, $sformatf("CNT_CLR of port %0d", order[i]));
-    end
+    // set by assignment misses, held over clean traffic, cleared by CNT_CLR
+    send_misses(8'h55);
+    expect_error_flags(8'h55, "assignment misses on even ports");
+    send_misses(8'hAA);
+    expect_error_flags(8'hFF, "assignment misses on odd ports");
+    check_counters("assignment misses on every port", 8'hFF, 1 << ASG_MISSES);
+    traffic_defaults();
+    traffic_on = 1'b1;
+    wait_cycles(150);
+    traffic_stop();
+    drain("clean traffic after assignment misses");
+    expect_error_flags(8'hFF, "clean traffic after assignment misses");
+    clear_flags_by_port("assignment misses");
 
     // set by crc errors
     send_crc_errors(8'hAA);
@@ -219,36 +306,9 @@
     flags_by_lost_words();
     flags_by_idle_timeouts();
 
-    // a clear and an error in one cycle, on every port
-    // The crossing of the clear moves it by a cycle from one try to the next, so the order puts ports
-    // still to be met around the place of the last meeting, and lead moves only when that nears an end.
-    met = 8'h00;
-    lead = 2;
-    guess = 3;
-    for (tries = 0; tries < 24 && met != 8'hFF; tries++) begin
-      int best;
-      best = -1;
-      for (int f = 0; f < PORTS; f++) begin
-        int score;
-        score = 0;
-        for (int i = guess - 1; i <= guess + 1; i++) begin
-          if (!met[(f + i) % PORTS]) score += (i == guess) ? 3 : 2;
-        end
-        if (score > best) begin
-          best = score;
-          first = f;
-        end
-      end
-      if (lead < 0) begin
-        fail("bench: a clear beside error words comes before any error word can reach the counters");
-        break;
-      end
-      clear_meets_error(first, lead, zeros, met);
-      if (zeros < 2 || zeros > PORTS - 2) lead = lead + zeros - 4;
-      else guess = zeros - 1;
-    end
-    checks++;
-    if (met != 8'hFF) fail($sformatf("bench: clear and error met in one cycle only on ports %02h in %0d tries", met, tries));
+    // a clear that meets an error or a miss in one cycle, on every port
+    clear_meets_every_port(FRAG_ERRORS);
+    clear_meets_every_port(ASG_MISSES);
 
     // kept over presetn, read in the first access after it
     clear_counters(8'hFF);
@@ -261,9 +321,12 @@
     resets_applied++;
     expect_error_flags(expected, "first access after presetn");
 
-    // cleared by rst_n in mid-traffic
+    // cleared by rst_n in mid-traffic, with a miss counted on every port before it
+    send_misses(8'hFF);
+    expect_error_flags(8'hFF, "assignment misses on every port before rst_n");
     random_traffic_mix();
     traffic_error_percent = 40;
+    traffic_miss_percent = 20;
     traffic_on = 1'b1;
     wait_cycles(400);
     traffic_stop();
diff --git a/tb/ebs_tb_pkg.sv b/tb/ebs_tb_pkg.sv
index 7d7d7cf..ed92f36 100644
--- a/tb/ebs_tb_pkg.sv
+++ b/tb/ebs_tb_pkg.sv
@@ -10,7 +10,7 @@ package ebs_tb_pkg;
   localparam int TABLE_DEPTH = 64;
   localparam int IDLE_LIMIT_RESET = 64;
   localparam int COUNTERS = 6;
-  localparam logic [31:0] ID_VALUE = 32'hEB5C_0101;
+  localparam logic [31:0] ID_VALUE = 32'hEB5C_0102;
 
   // port word
   localparam int BIT_SOF = 34;
