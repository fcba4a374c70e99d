--- a/tb/matlock_nce_tb.sv
+++ b/tb/matlock_nce_tb.sv
@@ -12,7 +12,7 @@
   localparam int MAX_LENGTH = 128;
   localparam real HCLK_PERIOD_NS = 2.5;
   localparam real HCLK_OFFSET_NS = 0.3;
-  localparam logic [31:0] ID_VALUE = 32'h4E43_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4E43_4502;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONFIG = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
@@ -32,6 +32,9 @@
   localparam int STALL_CYCLES = 1500;   // a wait gives up after this long with no beat and no result
   localparam int MAX_REPORTS = 30;
   localparam int LATENCY_LIMIT = 40;    // cycles from the last input beat accepted to the first result beat
+  localparam int CLOSE_TO_BEAT = 5;     // cycles from a bundle's first close to its beat 0, with the port free
+  localparam int CLOSE_SPREAD = 7;      // cycles from a bundle's first close to its last
+  localparam int SYNC_STAGES = 2;       // flops of each handshake synchronizer
 
   // DUT PORTS
   logic clk = 1'b0;
@@ -156,7 +159,9 @@
     longint first_taken;
     longint last_taken;
     longint first_result;
+    longint last_result;
     longint low_before_result;  // last edge that sampled res_ready low, up to the first result beat
+    bit port_free;         // beat 0 waited neither for res_ready nor for the beats of an earlier bundle
     weight_table_t weights;
   } bundle_t;
 
@@ -226,6 +231,7 @@
   int bundles_closed = 0;
   bit sticky_error = 1'b0;
   longint res_ready_low_edge = -1;   // last clk edge that sampled res_ready low
+  longint last_beat_edge = -1;       // last clk edge that took a result beat
   weight_table_t weight_mirror;
   logic [127:0] expected_beats [6];
 
@@ -317,7 +323,9 @@
     bundle.first_taken = -1;
     bundle.last_taken = -1;
     bundle.first_result = -1;
+    bundle.last_result = -1;
     bundle.low_before_result = -1;
+    bundle.port_free = 1'b0;
     bundle.weights = weight_mirror;
     bundles.push_back(bundle);
     for (int s = 0; s < 3; s++)
@@ -369,6 +377,11 @@
     return bundles[b].first[s] + bundles[b].count[s];
   endfunction
 
+  // The stream's beat of the bundle's last element, dropped beats aside
+  function automatic longint last_element_taken(input int b, input int s);
+    return beat_at(s, bundles[b].first[s] + bundles[b].length - 1).taken;
+  endfunction
+
   function automatic int bundle_of_next(input int s);
     if (next_beat[s] >= beat_count(s))
       return bundles.size();
@@ -417,6 +430,7 @@
       expected_result(b, result_seq, expected_beats);
       bundles[b].first_result = edge_count;
       bundles[b].low_before_result = res_ready_low_edge;
+      bundles[b].port_free = res_ready_low_edge < edge_count - 1 && last_beat_edge < edge_count - 1;
     end
     if (data !== expected_beats[result_beat])
       fail($sformatf("bundle %0d (length %0d) beat %0d: expected %h, got %h", b, bundles[b].length, result_beat,
@@ -424,9 +438,11 @@
     if (last !== (result_beat == 5))
       fail($sformatf("bundle %0d beat %0d: res_last %b", b, result_beat, last));
     last_progress = edge_count;
+    last_beat_edge = edge_count;
     result_beat++;
     if (result_beat == 6) begin
       bundles[b].done = 1'b1;
+      bundles[b].last_result = edge_count;
       result_beat = 0;
       result_seq++;
       bundles_closed++;
@@ -665,6 +681,8 @@
     bit abandoned;
     logic [31:0] rdata;
     int waits;
+    longint core_first;    // clk edges between which the core can have taken the request
+    longint core_last;
   } ahb_result_t;
 
   ahb_request_t ahb_queue [$];
@@ -678,6 +696,7 @@
   bit data_active = 1'b0;
   ahb_request_t data_request;
   bit data_error_first = 1'b0;
+  bit data_first_cycle = 1'b0;
   bit withdraw_on_error = 1'b0;
   int data_waits = 0;
   int other_wait_left = 0;
@@ -688,6 +707,7 @@
   logic seen_hready = 1'b1;
   logic seen_hresp = 1'b0;
   logic [31:0] seen_hrdata = '0;
+  longint hclk_clk_edges [SYNC_STAGES + 2] = '{default: 0};   // clk edges counted at recent hclk edges, newest first
 
   assign hready = data_phase_other ? other_ready : (data_phase_own ? hreadyout : 1'b1);
 
@@ -697,6 +717,7 @@
     ahb_results[data_request.id].rdata = rdata;
     ahb_results[data_request.id].abandoned = abandoned;
     ahb_results[data_request.id].waits = data_waits;
+    ahb_results[data_request.id].core_last = hclk_clk_edges[SYNC_STAGES + 1];
     data_active = 1'b0;
   endfunction
 
@@ -708,6 +729,10 @@
       address_on_bus = 1'b0;
       return;
     end
+    // A write's data is on the bus only in the first cycle of its data phase, so its request leaves an edge later.
+    if (data_active && data_first_cycle && data_request.write)
+      ahb_results[data_request.id].core_first = hclk_clk_edges[0] + SYNC_STAGES + 1;
+    data_first_cycle = 1'b0;
     if (data_active) begin
       if (data_request.other) begin
         if (seen_hready)
@@ -749,6 +774,8 @@
       data_waits = 0;
       other_wait_left = address_request.other_waits;
       ahb_results[address_request.id].started = 1'b1;
+      ahb_results[address_request.id].core_first = hclk_clk_edges[0] + SYNC_STAGES + 1;
+      data_first_cycle = 1'b1;
       if (fabric_reset_on_start > 0) begin
         fabric_reset_request = fabric_reset_on_start;
         fabric_reset_on_start = 0;
@@ -804,6 +831,14 @@
     end
   endfunction
 
+  // The request leaves no earlier than the edge that ends the address phase, and the core acts on the edge after
+  // it has passed the synchronizer. The acknowledge passes the other synchronizer before hreadyout, a register,
+  // rises for the last cycle of the data phase. At these periods no clk edge falls on an hclk edge, so the counts
+  // taken here are exact.
+  always @(posedge hclk)
+    for (int i = SYNC_STAGES + 1; i >= 0; i--)
+      hclk_clk_edges[i] = (i == 0) ? edge_count : hclk_clk_edges[i - 1];
+
   always @(negedge hclk) begin
     ahb_commit();
     if (seen_hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
@@ -835,6 +870,8 @@
     result.abandoned = 1'b0;
     result.rdata = '0;
     result.waits = 0;
+    result.core_first = -1;
+    result.core_last = -1;
     ahb_results.push_back(result);
     ahb_queue.push_back(request);
     id = request.id;
@@ -968,6 +1005,132 @@
     fail("core registers still answer ERROR long after the core reset");
   endtask
 
+  // BUNDLES CLEAR
+  task automatic clear_bundles(input logic [31:0] value, input string what);
+    bit error;
+    reg_write(ADDR_BUNDLES, value, error);
+    if (error)
+      fail($sformatf("%s: clear of BUNDLES answered ERROR", what));
+    else
+      bundles_closed = 0;
+  endtask
+
+  // A bundle that closes within a few cycles of a clear or a read can fall on either side of it, and the ports do
+  // not show which. Accesses made in traffic are therefore logged with the edges at which the core can have taken
+  // them, and judged once the streams have drained.
+  typedef struct {
+    bit clear;
+    longint first;
+    longint last;
+    logic [31:0] value;
+  } count_access_t;
+
+  count_access_t count_accesses [$];
+
+  task automatic access_count(input bit clear);
+    int id;
+    count_access_t access;
+    ahb_post(clear, ADDR_BUNDLES, SIZE_WORD, $urandom, id);
+    ahb_wait(id);
+    if (ahb_results[id].error || ahb_results[id].abandoned) begin
+      fail($sformatf("BUNDLES %s in traffic answered %s", access_name(clear), outcome(id)));
+      return;
+    end
+    access.clear = clear;
+    access.first = ahb_results[id].core_first;
+    access.last = ahb_results[id].core_last;
+    access.value = ahb_results[id].rdata;
+    count_accesses.push_back(access);
+  endtask
+
+  // A bundle closes after its last element is taken and before its last beat leaves. When its beat 0 waited for
+  // nothing at the port, its closes began CLOSE_TO_BEAT cycles before that beat and ended CLOSE_SPREAD later.
+  function automatic longint close_first(input int b);
+    longint earliest;
+    earliest = -1;
+    for (int s = 0; s < 3; s++)
+      if (last_element_taken(b, s) + 1 > earliest)
+        earliest = last_element_taken(b, s) + 1;
+    if (bundles[b].port_free && bundles[b].first_result - CLOSE_TO_BEAT > earliest)
+      earliest = bundles[b].first_result - CLOSE_TO_BEAT;
+    return earliest;
+  endfunction
+
+  function automatic longint close_last(input int b);
+    longint latest;
+    latest = bundles[b].last_result - 1;
+    if (bundles[b].port_free && bundles[b].first_result - CLOSE_TO_BEAT + CLOSE_SPREAD < latest)
+      latest = bundles[b].first_result - CLOSE_TO_BEAT + CLOSE_SPREAD;
+    return latest;
+  endfunction
+
+  // Counts of bundles that can have closed after a clear and by a read, given the edges at which the core can
+  // have taken each. A bundle that closes in the cycle of the clear is not counted, and one that closes in the
+  // cycle of the read may be.
+  function automatic void count_range(input longint clear_first, input longint clear_last, input longint read_first,
+                                      input longint read_last, output int low, output int high);
+    low = 0;
+    high = 0;
+    foreach (bundles[b])
+      if (bundles[b].done && !bundles[b].lost) begin
+        if (close_first(b) > clear_last && close_last(b) < read_first)
+          low++;
+        if (close_last(b) > clear_first && close_first(b) <= read_last)
+          high++;
+      end
+  endfunction
+
+  function automatic bit count_within(input logic [31:0] value, input int low, input int high);
+    return value[31:16] == '0 && int'(value[15:0]) >= low && int'(value[15:0]) <= high;
+  endfunction
+
+  task automatic judge_count_accesses(input string what);
+    longint clear_first;
+    longint clear_last;
+    int low;
+    int high;
+    int reads;
+    int either_side;
+    logic [31:0] data;
+    bit error;
+    clear_first = -1;
+    clear_last = -1;
+    reads = 0;
+    either_side = 0;
+    foreach (count_accesses[i]) begin
+      if (count_accesses[i].clear) begin
+        clear_first = count_accesses[i].first;
+        clear_last = count_accesses[i].last;
+      end else if (clear_first >= 0) begin
+        count_range(clear_first, clear_last, count_accesses[i].first, count_accesses[i].last, low, high);
+        reads++;
+        if (high > low)
+          either_side++;
+        if (!count_within(count_accesses[i].value, low, high))
+          fail($sformatf("%s: BUNDLES read %h in traffic, taken at edges %0d to %0d, expected %0d to %0d", what,
+                         count_accesses[i].value, count_accesses[i].first, count_accesses[i].last, low, high));
+      end
+    end
+    if (clear_first < 0) begin
+      fail($sformatf("%s: no clear of BUNDLES in traffic", what));
+      return;
+    end
+
+    // the count once every bundle has closed
+    count_range(clear_first, clear_last, edge_count, edge_count, low, high);
+    if (high > low)
+      either_side++;
+    reg_read(ADDR_BUNDLES, data, error);
+    if (error || !count_within(data, low, high))
+      fail($sformatf("%s: BUNDLES reads %h (error %b) after a clear taken at edges %0d to %0d, expected %0d to %0d",
+                     what, data, error, clear_first, clear_last, low, high));
+    else
+      bundles_closed = int'(data[15:0]);
+    $display("%s: %0d BUNDLES accesses in traffic, %0d counts judged, %0d of them with a close on either side", what,
+             count_accesses.size(), reads + 1, either_side);
+    count_accesses.delete();
+  endtask
+
   // WAITING
   task automatic wait_clk(input int cycles);
     repeat (cycles) @(posedge clk);
@@ -1030,6 +1193,15 @@
     end
   endtask
 
+  task automatic wait_elements_taken(input int b);
+    last_progress = edge_count;
+    for (int s = 0; s < 3; s++)
+      while (last_element_taken(b, s) < 0) begin
+        wait_clk(1);
+        check_progress($sformatf("waiting for the elements of bundle %0d", b));
+      end
+  endtask
+
   function automatic void release_all();
     for (int s = 0; s < 3; s++)
       stop_at[s] = beat_count(s);
@@ -1263,7 +1435,7 @@
     res_ready_percent = 60;
     wait_drained();
 
-    // back-to-back short bundles with res_ready high
+    // back-to-back short bundles with res_ready high, BUNDLES cleared and read while they close
     first = bundles.size();
     res_ready_percent = 100;
     for (int i = 0; i < 24; i++) begin
@@ -1271,7 +1443,13 @@
       add_bundle(length, length, length);
     end
     release_all();
+    for (int i = 0; i < 5; i++) begin
+      wait_clk($urandom_range(12, 0));
+      access_count(1'b1);
+      access_count(1'b0);
+    end
     wait_drained();
+    judge_count_accesses("backpressure");
     $display("backpressure: worst latency of %0d back-to-back bundles of 1 or 2 elements, %0d cycles",
              bundles.size() - first, worst_latency(first));
     if (judged_bundles(first) != bundles.size() - first)
@@ -1450,6 +1628,7 @@
     check_error(1'b0, ADDR_WEIGHT, SIZE_WORD, "core in reset");
     check_error(1'b1, ADDR_WEIGHT + 12'h4, SIZE_WORD, "core in reset");
     check_error(1'b0, ADDR_STATUS, SIZE_WORD, "core in reset");
+    check_error(1'b1, ADDR_BUNDLES, SIZE_WORD, "core in reset");
     check_fabric_read(ADDR_ID, ID_VALUE, "ID in core reset");
     check_fabric_read(ADDR_CONFIG, {28'h0, 4'(lanes)}, "CONFIG in core reset");
     if (rst_n !== 1'b0)
@@ -1637,11 +1816,12 @@
     check_error(1'b1, ADDR_WEIGHT + 12'hC, SIZE_HALF, "halfword write");
     check_error(1'b1, ADDR_STATUS, SIZE_BYTE, "byte write");
 
-    // Writes to read-only registers must change nothing, and either response is accepted.
+    // Writes to read-only registers must change nothing, and either response is accepted. A word write to BUNDLES
+    // is a clear.
     reg_write(ADDR_ID, $urandom, error);
     $display("weights: write to ID answered %s", response_name(error));
     reg_write(ADDR_CONFIG, $urandom, error);
-    reg_write(ADDR_BUNDLES, 32'hFFFF_FFFF, error);
+    clear_bundles(32'hFFFF_FFFF, "after reset");
     check_fabric_read(ADDR_ID, ID_VALUE, "ID after a write");
     check_fabric_read(ADDR_CONFIG, {28'h0, 4'(lanes)}, "CONFIG after a write");
     check_read(ADDR_BUNDLES, 32'h0, "BUNDLES after a write");
@@ -1654,6 +1834,19 @@
     release_all();
     wait_drained();
 
+    // BUNDLES cleared while idle, with the result unit's clock gate closed, then counted from 0
+    check_error(1'b1, ADDR_BUNDLES, SIZE_BYTE, "byte write");
+    check_error(1'b1, ADDR_BUNDLES, SIZE_HALF, "halfword write");
+    check_read(ADDR_BUNDLES, {16'h0, 16'(bundles_closed)}, "BUNDLES after sub-word writes");
+    if (bundles_closed == 0)
+      fail("BUNDLES is 0 before the clear while idle");
+    clear_bundles(32'h0, "idle");
+    check_read(ADDR_BUNDLES, 32'h0, "BUNDLES after a clear while idle");
+    add_clean_bundles('{2, 1, 7});
+    release_all();
+    wait_drained();
+    check_read(ADDR_BUNDLES, 32'h3, "BUNDLES counted from a clear while idle");
+
     // busy with a bundle open on all streams
     first = bundles.size();
     add_clean_bundles('{12});
@@ -1708,8 +1901,13 @@
     check_read(ADDR_STATUS, 32'h0, "STATUS with a result waiting");
     index = $urandom_range(31, 0);
     write_weight(index, ~weight_mirror[index], 1'b0);
+
+    // STATUS showed the waiting bundle closed, so a clear now leaves 0 after its result has left
+    clear_bundles($urandom, "result waiting");
     res_hold = 1'b0;
     wait_drained();
+    bundles_closed = 0;
+    check_read(ADDR_BUNDLES, 32'h0, "BUNDLES after a clear with a closed bundle waiting");
     add_clean_bundles('{10});
     release_all();
     wait_drained();
@@ -1794,6 +1992,11 @@
     if (bundles_closed <= BUNDLES_WRAP)
       fail($sformatf("only %0d bundles closed, BUNDLES has not wrapped", bundles_closed));
     check_registers("BUNDLES wrapped");
+    clear_bundles($urandom, "wrapped");
+    add_clean_bundles('{5});
+    release_all();
+    wait_drained();
+    check_registers("BUNDLES cleared after the wrap");
   endtask
 
   task automatic randomize_policy();
@@ -1824,7 +2027,16 @@
     for (int i = 0; i < 8; i++)
       add_random_bundle();
     release_all();
+
+    // BUNDLES cleared and read about when every other bundle closes
+    for (int b = first + 1; b < bundles.size(); b += 2) begin
+      wait_elements_taken(b);
+      wait_clk($urandom_range(40, 20));
+      access_count(1'b1);
+      access_count(1'b0);
+    end
     wait_drained();
+    judge_count_accesses("mixed");
     if (judged_bundles(first) != bundles.size() - first)
       fail($sformatf("only %0d of %0d bundles judged with res_ready high", judged_bundles(first),
                      bundles.size() - first));
