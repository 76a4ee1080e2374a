diff --git a/model/rds_model_pkg.sv b/model/rds_model_pkg.sv
index 3658d88..1188dfb 100644
--- a/model/rds_model_pkg.sv
+++ b/model/rds_model_pkg.sv
@@ -36,6 +36,7 @@ package rds_model_pkg;
   localparam int REG_EPOCH = 'h02;
   localparam int REG_FLOOR_LO = 'h03;
   localparam int REG_FLOOR_HI = 'h04;
+  localparam int REG_RETRY_MODE = 'h05;
   localparam int REG_THRESHOLD_LO = 'h08;
   localparam int REG_STATUS = 'h10;
   localparam int REG_CURRENT_EPOCH = 'h11;
@@ -50,6 +51,12 @@ package rds_model_pkg;
   localparam int STATUS_FIRST_COPY_EDGE = 5;
   localparam int STATUS_COPY_AGE = 6;
 
+  // RETRY MODE SPAN
+  // After the ring edge W that takes a RETRY_MODE write, a read granted no later than RETRY_OLD_NS
+  // counts with the old value, and one accepted RETRY_NEW_NS or more after W with the new one.
+  localparam real RETRY_OLD_NS = 12.0;
+  localparam real RETRY_NEW_NS = 37.0;
+
   // ORDERING STREAMS
   // Streams 0 to 3 are the read ports, 4 the program/erase port, 5 the bulk port.
   localparam int STREAM_PE = 4;
@@ -67,6 +74,13 @@ package rds_model_pkg;
 
   typedef int int_queue_t[$];
 
+  // A RETRY_MODE change applies to every read granted at or after one edge in [first, last]
+  typedef struct packed {
+    longint first;
+    longint last;
+    logic mode;
+  } retry_change_t;
+
   // FIELDS
   function automatic int bank_of(int block);
     return block % BANKS;
@@ -209,6 +223,7 @@ package rds_model_pkg;
     int floor_value;
     int threshold[4];
     int staging;
+    int retry_mode;
 
     function new();
       reset();
@@ -219,6 +234,7 @@ package rds_model_pkg;
       floor_value = FLOOR_DEFAULT;
       threshold = THRESHOLD_DEFAULT;
       staging = 0;
+      retry_mode = 0;
     endfunction
 
     // Returns 1 when the write starts a sweep pass
@@ -229,6 +245,7 @@ package rds_model_pkg;
         REG_EPOCH: if (data < EPOCHS) epoch = data;
         REG_FLOOR_LO: staging = data;
         REG_FLOOR_HI: floor_value = (data % 2) * 256 + staging;
+        REG_RETRY_MODE: retry_mode = data % 2;
         default: begin
           if (address >= REG_THRESHOLD_LO && address < REG_THRESHOLD_LO + 8) begin
             k = (address - REG_THRESHOLD_LO) / 2;
@@ -251,6 +268,7 @@ package rds_model_pkg;
         REG_EPOCH: return epoch;
         REG_FLOOR_LO: return floor_value % 256;
         REG_FLOOR_HI: return floor_value / 256;
+        REG_RETRY_MODE: return retry_mode;
         REG_STATUS, REG_CURRENT_EPOCH, REG_QUEUE_ENTRIES, REG_DROPPED, REG_EVICTED, REG_SWEEP_PASSES:
           return -1;
         default: begin
@@ -406,6 +424,8 @@ package rds_model_pkg;
     int threshold[4];           // core configuration as the bench believes it applied
     int floor_value;
     int epoch;
+    int retry_start;            // RETRY_MODE before the first change
+    retry_change_t retry_changes[$];
 
     // counts and stamps: possible values at the anchor, ops since
     bit count_known[BLOCKS];
@@ -438,6 +458,7 @@ package rds_model_pkg;
       threshold = THRESHOLD_DEFAULT;
       floor_value = FLOOR_DEFAULT;
       epoch = 0;
+      retry_start = 0;
       for (int b = 0; b < BLOCKS; b++) begin
         count_known[b] = 0;
         stamp_known[b] = 0;
@@ -502,6 +523,56 @@ package rds_model_pkg;
       return op;
     endfunction
 
+    // RETRY WEIGHTING
+    function void retry_change(int mode, longint first, longint last);
+      retry_change_t change;
+      change.first = first;
+      change.last = last;
+      change.mode = mode[0];
+      retry_changes.push_back(change);
+    endfunction
+
+    // A change whose transfer had no known end (a ring reset) ends at the given edge
+    function void retry_close(longint last);
+      foreach (retry_changes[i])
+        if (retry_changes[i].last > last)
+          retry_changes[i].last = last;
+    endfunction
+
+    function int retry_mode_before(int index);
+      return index == 0 ? retry_start : int'(retry_changes[index - 1].mode);
+    endfunction
+
+    // Whether a read granted within [lo, hi] may be counted with the bit clear, and with it set
+    function void retry_modes(longint lo, longint hi, output bit clear, output bit set);
+      int count;
+      clear = 0;
+      set = 0;
+      count = retry_changes.size();
+      for (int k = 0; k <= count; k++)
+        if ((k == 0 || hi >= retry_changes[k - 1].first) && (k == count || lo < retry_changes[k].last)) begin
+          if (retry_mode_before(k) != 0)
+            set = 1;
+          else
+            clear = 1;
+        end
+    endfunction
+
+    // Lowest and highest counted weight of a read op
+    function void read_weights(store_op_t op, output int low, output int high);
+      bit clear;
+      bit set;
+      low = int'(op.value);
+      high = low;
+      if (!op.retry)
+        return;
+      retry_modes(op.lo, op_hi(op), clear, set);
+      if (!clear)
+        low = 2 * low;
+      if (set)
+        high = 2 * high;
+    endfunction
+
     // ACCEPTED TRANSFERS
     function void read_event(int port, int block, int weight, bit retry, longint cycle, bit prompt = 0);
       store_op_t op;
@@ -593,6 +664,13 @@ package rds_model_pkg;
       int total;
       store_op_t reset_op;
       int reset_index;
+      int low_weight[$];
+      int high_weight[$];
+      int low;
+      int high;
+      bit spread;
+      bit run[int];
+      bit next_run[int];
 
       history = count_history[block];
       foreach (history[i])
@@ -637,8 +715,17 @@ package rds_model_pkg;
             continue;
           prefix.delete();
           prefix.push_back(0);
-          foreach (reads[i])
-            prefix.push_back(prefix[i] + int'(history[reads[i]].value));
+          low_weight.delete();
+          high_weight.delete();
+          spread = 0;
+          foreach (reads[i]) begin
+            read_weights(history[reads[i]], low, high);
+            low_weight.push_back(low);
+            high_weight.push_back(high);
+            if (low != high)
+              spread = 1;
+            prefix.push_back(prefix[i] + low);
+          end
 
           // run start: after the chosen reset
           low_start = 0;
@@ -675,9 +762,32 @@ package rds_model_pkg;
           end
 
           port_sums.delete();
-          for (int s = low_start; s <= high_start; s++)
-            for (int e = low_end; e <= high_end; e++)
-              add_value(port_sums, e > s ? prefix[e] - prefix[s] : 0);
+          if (!spread) begin
+            for (int s = low_start; s <= high_start; s++)
+              for (int e = low_end; e <= high_end; e++)
+                add_value(port_sums, e > s ? prefix[e] - prefix[s] : 0);
+          end else begin
+            // a read near a RETRY_MODE change adds either weight, so each run gives a set of sums
+            for (int s = low_start; s <= high_start; s++) begin
+              if (low_end < s && low_end <= high_end)
+                add_value(port_sums, 0);
+              run.delete();
+              run[0] = 1;
+              for (int e = s; e <= high_end; e++) begin
+                if (e >= low_end)
+                  foreach (run[v])
+                    add_value(port_sums, v);
+                if (e < reads.size()) begin
+                  next_run.delete();
+                  foreach (run[v]) begin
+                    add_value(next_run, saturate(v + low_weight[e]));
+                    add_value(next_run, saturate(v + high_weight[e]));
+                  end
+                  run = next_run;
+                end
+              end
+            end
+          end
           next_sums.delete();
           foreach (sums[a])
             foreach (port_sums[b]) begin
@@ -894,6 +1004,8 @@ package rds_model_pkg;
     function int count_ceiling(int block);
       int base;
       int reads;
+      int low;
+      int high;
       if (!count_known[block])
         return COUNT_MAX;
       base = 0;
@@ -902,9 +1014,10 @@ package rds_model_pkg;
           base = count_anchor[block][i];
       reads = 0;
       foreach (count_history[block][i]) begin
-        if (count_history[block][i].kind == OP_READ)
-          reads += int'(count_history[block][i].value);
-        else if (count_history[block][i].kind == OP_BULK && int'(count_history[block][i].value) > base)
+        if (count_history[block][i].kind == OP_READ) begin
+          read_weights(count_history[block][i], low, high);
+          reads += high;
+        end else if (count_history[block][i].kind == OP_BULK && int'(count_history[block][i].value) > base)
           base = int'(count_history[block][i].value);
       end
       return saturate(base + reads);
diff --git a/tb/rds_bench_pkg.sv b/tb/rds_bench_pkg.sv
index fcc4384..2a983c2 100644
--- a/tb/rds_bench_pkg.sv
+++ b/tb/rds_bench_pkg.sv
@@ -14,6 +14,7 @@ package rds_bench_pkg;
     real ring_start_ns = 3.002;    // time of the first ring_clk edge
     real ring_period_ns = 10.0;
     string test_name = "workload";
+    string next_test = "";         // +then: a second test in the same run
     int seed = 1;
     real watchdog_ns = 400000.0;
 
@@ -543,6 +544,7 @@ package rds_bench_pkg;
       logic [7:0] expected;
       int value;
       bit capture;
+      int retry_mode;
       edge_number = vif.ring_cycle;
       capture = 0;
       expected = ring_drive.data;
@@ -557,6 +559,8 @@ package rds_bench_pkg;
         ring_state = 0;
         if (ring_handled_reset != vif.ring_f2) begin
           ring_handled_reset = vif.ring_f2;
+          if (ring.retry_mode != 0)
+            model.retry_change(0, retry_landed(), FOREVER);
           ring.reset();
           ring_resets++;
         end
@@ -577,8 +581,11 @@ package rds_bench_pkg;
                      !ring_addressed ? "passes" : ring_write_packet ? "write" : "read", ring_register,
                      ring_drive.data, vif.ring_out_data);
           if (ring_addressed && ring_write_packet) begin
+            retry_mode = ring.retry_mode;
             if (ring.write(ring_register, int'(ring_drive.data)))
               ring_sweep_starts++;
+            if (ring.retry_mode != retry_mode)
+              model.retry_change(ring.retry_mode, retry_first(), retry_last());
             ring_last_write_ns = $realtime;
             ring_answer[ring_drive.tag] = int'(ring_drive.data);
           end else if (ring_addressed) begin
@@ -613,6 +620,26 @@ package rds_bench_pkg;
       vif.ring_in_data = ring_drive.data;
     endfunction
 
+    // First read grant that may see a change made at the ring edge half a ring cycle before this step.
+    // The core captures at an edge after that ring edge, and reads granted from the next edge on count
+    // with the new value.
+    function automatic longint retry_landed();
+      return vif.cycle - longint'($ceil(ring_period_ns / 2.0 / period_ns)) + 1;
+    endfunction
+
+    // Grant edges of a RETRY_MODE write taken at the ring edge W half a ring cycle before this step.
+    // The new value may apply from the first edge that can lie more than RETRY_OLD_NS after W. It
+    // applies to every read accepted at an edge that must lie RETRY_NEW_NS or more after W, and such a
+    // read is granted one edge later at the earliest. Each bound gives one edge more, for a core edge
+    // that coincides with this step.
+    function automatic longint retry_first();
+      return vif.cycle + longint'($floor((RETRY_OLD_NS - ring_period_ns / 2.0) / period_ns));
+    endfunction
+
+    function automatic longint retry_last();
+      return vif.cycle + longint'($ceil((RETRY_NEW_NS - ring_period_ns / 2.0) / period_ns)) + 3;
+    endfunction
+
     function automatic int ring_packet(bit write, int node, bit done, int address, int data);
       ring_byte_t item;
       int tag;
@@ -665,6 +692,7 @@ package rds_bench_pkg;
       repeat (24) @(posedge vif.ring_clk);
       model.threshold = ring.threshold;
       model.floor_value = ring.floor_value;
+      model.retry_close(vif.cycle);
     endtask
 
     task automatic set_threshold(int level, int value);
@@ -1052,6 +1080,7 @@ package rds_bench_pkg;
     // Settings are read before any delay, since the clocks take them at time zero
     function void configure();
       void'($value$plusargs("test=%s", test_name));
+      void'($value$plusargs("then=%s", next_test));
       void'($value$plusargs("seed=%d", seed));
       void'($value$plusargs("period_ns=%f", period_ns));
       verbose = $test$plusargs("verbose");
@@ -1066,6 +1095,11 @@ package rds_bench_pkg;
                ring_phase_ns);
       power_on();
       run_test();
+      if (next_test != "") begin
+        test_name = next_test;
+        $display("test %s follows", test_name);
+        run_test();
+      end
       finish_bench();
     endtask
   endclass
diff --git a/tb/rds_tests_pkg.sv b/tb/rds_tests_pkg.sv
index 01d7f97..b1ef7ed 100644
--- a/tb/rds_tests_pkg.sv
+++ b/tb/rds_tests_pkg.sv
@@ -4,6 +4,22 @@ package rds_tests_pkg;
   import rds_model_pkg::*;
   import rds_bench_pkg::*;
 
+  // Up to three reads of one block, sent so that they form one op. The arrays are sized to a power of
+  // two: with a bounds check on a variable index, the simulator cannot write an element.
+  class retry_op;
+    int block;
+    int base;
+    int size;
+    int port[4];
+    int offset[4];
+    int weight[4];
+    bit retry[4];
+    int id[4];
+    longint lo[4];              // grant window of each read
+    longint hi[4];
+    bit doubled[4];             // as read back from the count
+  endclass
+
   class rds_tests extends rds_bench;
     function new(virtual rds_pins pins);
       super.new(pins);
@@ -1716,6 +1732,616 @@ package rds_tests_pkg;
       settle("random end", 1);
     endtask
 
+    // RETRY WEIGHTING
+    function automatic retry_op retry_make(int block, int base, int size, int pattern, int ports[3],
+                                           int offsets[3], int weights[3]);
+      retry_op op;
+      op = new();
+      op.block = block;
+      op.base = base;
+      op.size = size;
+      for (int i = 0; i < 3; i++) begin
+        op.port[i] = ports[i];
+        op.offset[i] = offsets[i];
+        op.weight[i] = weights[i];
+        op.retry[i] = pattern[i];
+      end
+      return op;
+    endfunction
+
+    function automatic int retry_expected(retry_op op, int mode);
+      int total;
+      total = op.base;
+      for (int i = 0; i < op.size; i++)
+        total += op.retry[i] && mode ? 2 * op.weight[i] : op.weight[i];
+      return saturate(total);
+    endfunction
+
+    // Bit 32 set when the op must report a crossing, with the refresh word below it
+    function automatic logic [32:0] retry_crossing(retry_op op, int mode);
+      int count;
+      int level;
+      bit retry;
+      count = retry_expected(op, mode);
+      level = -1;
+      retry = 0;
+      for (int k = 0; k < 4; k++)
+        if (model.threshold[k] != 0 && op.base < model.threshold[k] && model.threshold[k] <= count)
+          level = k;
+      for (int i = 0; i < op.size; i++)
+        retry |= op.retry[i];
+      if (level < 0)
+        return '0;
+      return {1'b1, refresh_word(op.block, crossing_score(level, count), retry, 1)};
+    endfunction
+
+    function automatic int retry_flags(retry_op op);
+      int flags;
+      flags = 0;
+      for (int i = 0; i < op.size; i++)
+        flags[i] = op.retry[i];
+      return flags;
+    endfunction
+
+    function automatic string retry_text(retry_op op);
+      string text;
+      text = $sformatf("block 0x%04h from %0d:", op.block, op.base);
+      for (int i = 0; i < op.size; i++)
+        text = {text, $sformatf(" %s %0d", op.retry[i] ? "retry" : "plain", op.weight[i])};
+      return text;
+    endfunction
+
+    // Presets the blocks, sends every op on its own bank slot in time, and checks each count and
+    // crossing exactly against the mode that was set well before. With idle set, the preset is made
+    // under the other value and RETRY_MODE is written after it, so that the lanes of the batch stay
+    // unclocked through the change. Their ops must then be on banks of their own.
+    task automatic retry_batch(retry_op ops[$], int mode, string where, bit idle = 0);
+      int values [int];
+      int log_start;
+      int value;
+      bit single;
+      longint start;
+      logic [32:0] expected;
+      logic [31:0] seen [$];
+      foreach (ops[i])
+        values[ops[i].block] = ops[i].base;
+      if (idle) begin
+        ring_write(REG_RETRY_MODE, 1 - mode);
+        config_settle();
+      end
+      preset_counts(values, where);
+      if (idle) begin
+        ring_write(REG_RETRY_MODE, mode);
+        config_settle();
+        cycles(200);
+
+        // a sweep pass would clock every lane
+        ring_read(REG_STATUS, value);
+        check(value >= 0 && value[1] == 1'b0, $sformatf("%s: STATUS 0x%02h, sweeper not parked", where, value));
+      end
+      drain_refresh(where);
+      log_start = refresh_log.size();
+      start = vif.cycle + 4;
+      foreach (ops[i])
+        for (int j = 0; j < ops[i].size; j++)
+          void'(send_read(ops[i].port[j], ops[i].block, ops[i].weight[j], ops[i].retry[j],
+                          start + 6 * i + ops[i].offset[j]));
+      settle(where);
+      foreach (ops[i]) begin
+        single = model.count_single(ops[i].block, value);
+        check(single && value == retry_expected(ops[i], mode),
+              $sformatf("%s: %s with RETRY_MODE %0d gave %0d, expected %0d", where, retry_text(ops[i]), mode,
+                        value, retry_expected(ops[i], mode)));
+        seen.delete();
+        for (int r = log_start; r < refresh_log.size(); r++)
+          if (refresh_log[r].data[24] && int'(refresh_log[r].data[13:0]) == ops[i].block)
+            seen.push_back(refresh_log[r].data);
+        expected = retry_crossing(ops[i], mode);
+        if (expected[32])
+          check(seen.size() == 1 && seen[0] == expected[31:0],
+                $sformatf("%s: %s with RETRY_MODE %0d: %0d crossings (first 0x%08h), expected 0x%08h", where,
+                          retry_text(ops[i]), mode, seen.size(), seen.size() > 0 ? seen[0] : 0, expected[31:0]));
+        else
+          check(seen.size() == 0,
+                $sformatf("%s: %s with RETRY_MODE %0d: crossing 0x%08h, expected none", where, retry_text(ops[i]),
+                          mode, seen.size() > 0 ? seen[0] : 0));
+      end
+    endtask
+
+    // Every sequence of one to three plain or retry reads in one op, with four weight and timing sets
+    function automatic void retry_mixes(ref retry_op ops[$], input int word);
+      int ports [4][3] = '{'{0, 1, 2}, '{1, 2, 3}, '{3, 0, 1}, '{2, 2, 3}};
+      int offsets [4][3] = '{'{0, 1, 2}, '{0, 0, 0}, '{0, 0, 1}, '{0, 1, 1}};
+      int weights [3];
+      int a;
+      int index;
+      index = 0;
+      for (int size = 1; size <= 3; size++)
+        for (int pattern = 0; pattern < (1 << size); pattern++)
+          for (int variant = 0; variant < 4; variant++) begin
+            a = 1 + $urandom % 127;
+            case (variant)
+              0: weights = '{WEIGHT_MAX, WEIGHT_MAX, WEIGHT_MAX};
+              1: weights = '{a, 2 * a + 1, 4 * a + 3};
+              2: for (int i = 0; i < 3; i++)
+                   weights[i] = $urandom % 512;
+              default: begin
+                weights[0] = 1 + $urandom % 511;
+                weights[1] = WEIGHT_MAX;
+                weights[2] = 1 + $urandom % 511;
+              end
+            endcase
+            ops.push_back(retry_make(make_block(word + index / 16, index % 4, index % 16),
+                                     model.threshold[0] - 1 - $urandom % 2000, size, pattern, ports[variant],
+                                     offsets[variant], weights));
+            index++;
+          end
+    endfunction
+
+    // Cases that cross a threshold or saturate only when the retry weight is doubled
+    function automatic void retry_edges(ref retry_op ops[$], input int word);
+      int ports [3] = '{0, 1, 2};
+      int offsets [3] = '{0, 1, 2};
+      int t0;
+      int t1;
+      int t2;
+      int t3;
+      t0 = model.threshold[0];
+      t1 = model.threshold[1];
+      t2 = model.threshold[2];
+      t3 = model.threshold[3];
+
+      // thresholds
+      ops.push_back(retry_make(make_block(word, 0, 0), t0 - 600, 1, 'b1, ports, offsets, '{400, 0, 0}));
+      ops.push_back(retry_make(make_block(word, 0, 1), t1 - 500, 2, 'b10, ports, offsets, '{100, 300, 0}));
+      ops.push_back(retry_make(make_block(word, 0, 2), t2 - 2000, 3, 'b111, ports, offsets,
+                               '{WEIGHT_MAX, WEIGHT_MAX, WEIGHT_MAX}));
+      ops.push_back(retry_make(make_block(word, 0, 3), t0 - 100, 1, 'b1, ports, offsets, '{400, 0, 0}));
+      ops.push_back(retry_make(make_block(word, 0, 4), t0 - 1022, 1, 'b1, ports, offsets, '{WEIGHT_MAX, 0, 0}));
+      ops.push_back(retry_make(make_block(word, 0, 5), t0 - 1023, 1, 'b1, ports, offsets, '{WEIGHT_MAX, 0, 0}));
+      ops.push_back(retry_make(make_block(word, 0, 6), t1 - 1200, 3, 'b101, ports, offsets, '{300, 0, 300}));
+
+      // saturation
+      ops.push_back(retry_make(make_block(word, 1, 0), COUNT_MAX - 600, 1, 'b1, ports, offsets, '{WEIGHT_MAX, 0, 0}));
+      ops.push_back(retry_make(make_block(word, 1, 1), COUNT_MAX - 2000, 3, 'b111, ports, offsets,
+                               '{WEIGHT_MAX, WEIGHT_MAX, WEIGHT_MAX}));
+      ops.push_back(retry_make(make_block(word, 1, 2), COUNT_MAX - 3066, 3, 'b111, ports, offsets,
+                               '{WEIGHT_MAX, WEIGHT_MAX, WEIGHT_MAX}));
+      ops.push_back(retry_make(make_block(word, 1, 3), COUNT_MAX - 3067, 3, 'b111, ports, offsets,
+                               '{WEIGHT_MAX, WEIGHT_MAX, WEIGHT_MAX}));
+      ops.push_back(retry_make(make_block(word, 1, 4), COUNT_MAX - 2555, 3, 'b110, ports, offsets,
+                               '{WEIGHT_MAX, WEIGHT_MAX, WEIGHT_MAX}));
+      ops.push_back(retry_make(make_block(word, 1, 5), COUNT_MAX - 2556, 3, 'b110, ports, offsets,
+                               '{WEIGHT_MAX, WEIGHT_MAX, WEIGHT_MAX}));
+      ops.push_back(retry_make(make_block(word, 1, 6), COUNT_MAX - 1, 1, 'b1, ports, offsets, '{1, 0, 0}));
+      ops.push_back(retry_make(make_block(word, 1, 7), COUNT_MAX - 5, 3, 'b111, ports, offsets,
+                               '{WEIGHT_MAX, WEIGHT_MAX, WEIGHT_MAX}));
+      ops.push_back(retry_make(make_block(word, 1, 8), COUNT_MAX, 2, 'b11, ports, offsets, '{WEIGHT_MAX, 1, 0}));
+      ops.push_back(retry_make(make_block(word, 1, 9), t3 - 1500, 3, 'b011, ports, offsets, '{300, 500, 200}));
+    endfunction
+
+    // One op on each of eight banks, the first event of each on a lane that sat idle through the change
+    function automatic void retry_idle_lanes(ref retry_op ops[$], input int word);
+      int ports [3] = '{0, 1, 2};
+      int offsets [3] = '{0, 1, 2};
+      ops.push_back(retry_make(make_block(word, 0, 0), 'h0100, 1, 'b1, ports, offsets, '{300, 0, 0}));
+      ops.push_back(retry_make(make_block(word, 1, 1), 'h0100, 3, 'b111, ports, offsets,
+                               '{WEIGHT_MAX, WEIGHT_MAX, WEIGHT_MAX}));
+      ops.push_back(retry_make(make_block(word, 2, 2), 'h0100, 2, 'b01, ports, offsets, '{50, 100, 0}));
+      ops.push_back(retry_make(make_block(word, 3, 3), 'h0100, 2, 'b10, ports, offsets, '{100, 50, 0}));
+      ops.push_back(retry_make(make_block(word, 0, 4), model.threshold[0] - 600, 1, 'b1, '{3, 0, 0}, offsets,
+                               '{400, 0, 0}));
+      ops.push_back(retry_make(make_block(word, 1, 5), COUNT_MAX - 600, 1, 'b1, '{1, 0, 0}, offsets,
+                               '{WEIGHT_MAX, 0, 0}));
+      ops.push_back(retry_make(make_block(word, 2, 6), 'h0100, 3, 'b111, '{3, 2, 1}, '{0, 0, 0},
+                               '{WEIGHT_MAX, WEIGHT_MAX, WEIGHT_MAX}));
+      ops.push_back(retry_make(make_block(word, 3, 7), 'h0100, 1, 'b1, '{2, 0, 0}, offsets, '{1, 0, 0}));
+    endfunction
+
+    // RETRY MODE IN MID-TRAFFIC
+    // Every cycle port 0 starts an op that ports 1 and 2 join one and two cycles later, on a bank of
+    // its own, while port 3 sends single reads to the opposite banks. RETRY_MODE is written four times
+    // in the stream. Weights a, 2a+1 and 4a+3 tell from the count which reads of an op were doubled.
+    task automatic retry_switch(string where);
+      retry_op ops[$];
+      int values [int];
+      int value;
+      int extra;
+      int found;
+      int sum;
+      int first_change;
+      int straddled;
+      bit doubled_any;
+      bit single_any;
+      int near;
+      longint start;
+      longint low;
+      longint high;
+      retry_op op;
+      store_op_t history[$];
+      int a;
+      int weight;
+      first_change = model.retry_changes.size();
+      for (int i = 0; i < 640; i++) begin
+        a = 1 + $urandom % 127;
+        weight = 1 + $urandom % 511;
+        op = retry_make(make_block(100 + i / 16, 0, i % 16), $urandom % 'h0800, 3, ($urandom | $urandom) % 8,
+                        '{0, 1, 2}, '{0, 1, 2}, '{a, 2 * a + 1, 4 * a + 3});
+        op.offset[0] = i;
+        op.offset[1] = i + 1;
+        op.offset[2] = i + 2;
+        ops.push_back(op);
+        op = retry_make(make_block(150 + i / 16, 1, (i + 8) % 16), $urandom % 'h0800, 1, $urandom % 4 != 0,
+                        '{3, 0, 0}, '{i, 0, 0}, '{weight, 0, 0});
+        ops.push_back(op);
+      end
+      foreach (ops[i])
+        values[ops[i].block] = ops[i].base;
+      preset_counts(values, where);
+      start = vif.cycle + 10;
+      foreach (ops[i])
+        for (int j = 0; j < ops[i].size; j++)
+          ops[i].id[j] = send_read(ops[i].port[j], ops[i].block, ops[i].weight[j], ops[i].retry[j],
+                                   start + ops[i].offset[j]);
+
+      // four changes while the stream runs
+      cycles(60);
+      ring_write(REG_RETRY_MODE, 1);
+      cycles(100 + $urandom % 20);
+      ring_write(REG_RETRY_MODE, 0);
+      cycles(100 + $urandom % 20);
+      ring_write(REG_RETRY_MODE, 1);
+      cycles(100 + $urandom % 20);
+      ring_write(REG_RETRY_MODE, 0);
+      wait_idle(where);
+      cycles(model.window + 8);
+      check(model.retry_changes.size() == first_change + 4,
+            $sformatf("%s: %0d RETRY_MODE changes seen at the ring", where, model.retry_changes.size() - first_change));
+
+      // grant windows of each read, before the settle folds the history away
+      foreach (ops[i])
+        for (int j = 0; j < ops[i].size; j++) begin
+          ops[i].lo[j] = -1;
+          history = model.count_history[ops[i].block];
+          foreach (history[h])
+            if (history[h].kind == OP_READ && int'(history[h].stream) == ops[i].port[j] &&
+                history[h].lo == accept_cycle[ops[i].id[j]] + 1) begin
+              ops[i].lo[j] = history[h].lo;
+              ops[i].hi[j] = model.op_hi(history[h]);
+            end
+          check(ops[i].lo[j] >= 0, $sformatf("%s: read %0d of block 0x%04h not in the model", where, j, ops[i].block));
+        end
+      settle(where);
+
+      // which retry reads were doubled: the weights give every subset its own sum
+      foreach (ops[i]) begin
+        void'(model.count_single(ops[i].block, value));
+        extra = value - ops[i].base;
+        for (int j = 0; j < ops[i].size; j++)
+          extra -= ops[i].weight[j];
+        found = -1;
+        for (int subset = 0; subset < (1 << ops[i].size); subset++) begin
+          sum = 0;
+          for (int j = 0; j < ops[i].size; j++)
+            if (subset[j])
+              sum += ops[i].weight[j];
+          if (sum == extra && (subset & ~retry_flags(ops[i])) == 0)
+            found = subset;
+        end
+        if (found < 0) begin
+          fail($sformatf("%s: %s counted %0d, which no choice of doubled retry reads gives", where,
+                         retry_text(ops[i]), value));
+          continue;
+        end
+        for (int j = 0; j < ops[i].size; j++)
+          ops[i].doubled[j] = found[j];
+      end
+
+      // each change must split the reads at one grant edge within its window, merged ops too
+      straddled = 0;
+      foreach (ops[i]) begin
+        doubled_any = 0;
+        single_any = 0;
+        for (int j = 0; j < ops[i].size; j++)
+          if (ops[i].retry[j]) begin
+            doubled_any |= ops[i].doubled[j];
+            single_any |= !ops[i].doubled[j];
+          end
+        if (doubled_any && single_any)
+          straddled++;
+      end
+      for (int c = first_change; c < model.retry_changes.size(); c++) begin
+        low = model.retry_changes[c].first;
+        high = model.retry_changes[c].last;
+        near = 0;
+        foreach (ops[i])
+          for (int j = 0; j < ops[i].size; j++)
+            if (ops[i].retry[j] && ops[i].hi[j] >= model.retry_changes[c].first &&
+                ops[i].lo[j] < model.retry_changes[c].last) begin
+              near++;
+              if (ops[i].doubled[j] == model.retry_changes[c].mode) begin
+                if (ops[i].hi[j] < high)
+                  high = ops[i].hi[j];
+              end else if (ops[i].lo[j] + 1 > low) begin
+                low = ops[i].lo[j] + 1;
+              end
+            end
+        if (low > high)
+          fail($sformatf("%s: RETRY_MODE change to %0d written for grants %0d to %0d: no single edge splits the %0d reads near it (old value up to %0d, new value from %0d)",
+                         where, model.retry_changes[c].mode, model.retry_changes[c].first,
+                         model.retry_changes[c].last, near, low - 1, high));
+        else
+          $display("%s: RETRY_MODE change to %0d applies from a grant at %0d to %0d (window %0d to %0d, %0d reads)",
+                   where, model.retry_changes[c].mode, low, high, model.retry_changes[c].first,
+                   model.retry_changes[c].last, near);
+        check(near > 0, $sformatf("%s: no retry read near RETRY_MODE change %0d", where, c - first_change));
+      end
+      $display("%s: %0d ops held both values", where, straddled);
+    endtask
+
+    // RETRY MODE AT IDLE AND BUSY LANES
+    // Port 0 starts an op every cycle on banks 0 to 7 in turn, so the lane of each op has been idle for
+    // the two cycles before its grant, while port 1 keeps banks 8 and 9 busy with an op every second
+    // cycle. Every read is a retry read of a block of its own that meets no contention, so it is granted
+    // one cycle after it is accepted, and every grant edge holds one read of each kind. An idle lane
+    // must take each change at the same edge as a busy one.
+    task automatic retry_wake(string where, int word);
+      retry_op ops[$];
+      int values [int];
+      int value;
+      int first_change;
+      int stalled;
+      int block;
+      int weight;
+      int near [4];
+      longint low [4];
+      longint high [4];
+      longint start;
+      first_change = model.retry_changes.size();
+      for (int i = 0; i < 600; i++)
+        for (int port = 0; port < 2; port++) begin
+          if (port == 0)
+            block = make_block(word + i / 8, 0, i % 8);
+          else
+            block = make_block(word + (i / 2) % 80, i / 160, 8 + i % 2);
+          weight = 1 + $urandom % 511;
+          ops.push_back(retry_make(block, $urandom % 'h0800, 1, 'b1, '{port, 0, 0}, '{i, 0, 0}, '{weight, 0, 0}));
+        end
+      foreach (ops[n])
+        values[ops[n].block] = ops[n].base;
+      preset_counts(values, where);
+
+      // a sweep pass would clock every lane
+      ring_read(REG_STATUS, value);
+      check(value >= 0 && value[1] == 1'b0, $sformatf("%s: STATUS 0x%02h, sweeper not parked", where, value));
+
+      start = vif.cycle + 10;
+      foreach (ops[n])
+        ops[n].id[0] = send_read(ops[n].port[0], ops[n].block, ops[n].weight[0], 1, start + ops[n].offset[0], 1);
+      cycles(60);
+      ring_write(REG_RETRY_MODE, 1);
+      cycles(80 + $urandom % 20);
+      ring_write(REG_RETRY_MODE, 0);
+      cycles(80 + $urandom % 20);
+      ring_write(REG_RETRY_MODE, 1);
+      cycles(80 + $urandom % 20);
+      ring_write(REG_RETRY_MODE, 0);
+      wait_idle(where);
+      check(model.retry_changes.size() == first_change + 4,
+            $sformatf("%s: %0d RETRY_MODE changes seen at the ring", where, model.retry_changes.size() - first_change));
+
+      // both ports took one read a cycle from the same edge on
+      stalled = 0;
+      foreach (ops[n]) begin
+        ops[n].lo[0] = accept_cycle[ops[n].id[0]] + 1;
+        if (ops[n].lo[0] != ops[0].lo[0] + n / 2)
+          stalled++;
+      end
+      check(stalled == 0, $sformatf("%s: %0d reads not taken in their cycle of the stream", where, stalled));
+      settle(where);
+
+      foreach (ops[n]) begin
+        void'(model.count_single(ops[n].block, value));
+        ops[n].doubled[0] = value == retry_expected(ops[n], 1);
+        check(ops[n].doubled[0] || value == retry_expected(ops[n], 0),
+              $sformatf("%s: %s counted %0d", where, retry_text(ops[n]), value));
+      end
+
+      // split edge of the idle lanes (0), the busy lanes (1) and all reads (2)
+      for (int c = first_change; c < model.retry_changes.size(); c++) begin
+        for (int k = 0; k < 3; k++) begin
+          low[k] = model.retry_changes[c].first;
+          high[k] = model.retry_changes[c].last;
+          near[k] = 0;
+        end
+        foreach (ops[n])
+          if (ops[n].lo[0] >= model.retry_changes[c].first && ops[n].lo[0] < model.retry_changes[c].last)
+            for (int k = 0; k < 3; k++)
+              if (k == ops[n].port[0] || k == 2) begin
+                near[k]++;
+                if (ops[n].doubled[0] == model.retry_changes[c].mode) begin
+                  if (ops[n].lo[0] < high[k])
+                    high[k] = ops[n].lo[0];
+                end else if (ops[n].lo[0] + 1 > low[k]) begin
+                  low[k] = ops[n].lo[0] + 1;
+                end
+              end
+        for (int k = 0; k < 2; k++)
+          check(low[k] == high[k],
+                $sformatf("%s: RETRY_MODE change to %0d written for grants %0d to %0d: the %0d reads at %s do not pin one edge (old value up to %0d, new value from %0d)",
+                          where, model.retry_changes[c].mode, model.retry_changes[c].first,
+                          model.retry_changes[c].last, near[k], k == 0 ? "idle lanes" : "busy lanes", low[k] - 1,
+                          high[k]));
+        if (low[2] > high[2])
+          fail($sformatf("%s: RETRY_MODE change to %0d written for grants %0d to %0d: the new value applies from grant %0d at idle lanes and from %0d at busy lanes",
+                         where, model.retry_changes[c].mode, model.retry_changes[c].first,
+                         model.retry_changes[c].last, low[0], low[1]));
+        else
+          $display("%s: RETRY_MODE change to %0d applies from a grant at %0d at idle and busy lanes (window %0d to %0d, %0d reads)",
+                   where, model.retry_changes[c].mode, low[2], model.retry_changes[c].first,
+                   model.retry_changes[c].last, near[2]);
+      end
+    endtask
+
+    task automatic test_retry();
+      retry_op ops[$];
+      int values [int];
+      int value;
+      int block;
+      int id;
+      bit single;
+      int ids [256];
+      int log_start;
+      longint start;
+      longint grant;
+      longint threshold_first;
+      longint retry_first;
+      bit crossed;
+      watchdog_ns = $realtime + 250000.0;
+      start_run("retry");
+
+      // RETRY_MODE keeps bit 0 only and leaves the staging byte alone
+      ring_read(REG_RETRY_MODE, value);
+      check(value == 0, $sformatf("RETRY_MODE reads 0x%02h after reset", value));
+      ring_write(REG_RETRY_MODE, 'hfe);
+      ring_read(REG_RETRY_MODE, value);
+      check(value == 0, $sformatf("RETRY_MODE reads 0x%02h after a write of 0xfe", value));
+      ring_write(REG_THRESHOLD_LO + 4, 'h34);
+      ring_write(REG_RETRY_MODE, 'hff);
+      ring_write(REG_THRESHOLD_LO + 5, 'h92);
+      ring_read(REG_RETRY_MODE, value);
+      check(value == 1, $sformatf("RETRY_MODE reads 0x%02h after a write of 0xff", value));
+      for (int a = 0; a < 'h18; a++)
+        ring_read(a, value);
+      ring_write(REG_RETRY_MODE, 'h00);
+      ring_read(REG_RETRY_MODE, value);
+      check(value == 0, $sformatf("RETRY_MODE reads 0x%02h after a write of 0", value));
+
+      // every mix and the edge cases, counted with the bit set and then clear
+      set_thresholds('h1000, 'h1200, 'h8000, 'hc000);
+      for (int mode = 1; mode >= 0; mode--) begin
+        ring_write(REG_RETRY_MODE, mode);
+        config_settle();
+        ops.delete();
+        retry_mixes(ops, 4);
+        retry_batch(ops, mode, "retry mixes");
+        ops.delete();
+        retry_edges(ops, 20);
+        retry_batch(ops, mode, "retry thresholds and saturation");
+      end
+      set_thresholds('h1000, 'h1200, 'h8000, COUNT_MAX);
+      for (int mode = 1; mode >= 0; mode--) begin
+        ring_write(REG_RETRY_MODE, mode);
+        config_settle();
+        ops.delete();
+        retry_edges(ops, 24);
+        retry_batch(ops, mode, "retry saturation at threshold 0xffff");
+      end
+
+      // set and then cleared with the lanes of the batch idle
+      for (int mode = 1; mode >= 0; mode--) begin
+        ops.delete();
+        retry_idle_lanes(ops, 40);
+        retry_batch(ops, mode, "retry idle lanes", 1);
+      end
+
+      // set and cleared while events stream
+      set_thresholds('h2000, 'h4000, 'h8000, 'hc000);
+      retry_switch("retry switch");
+
+      // a change at lanes that sit idle through it, against lanes kept busy
+      retry_wake("retry lane wake", 0);
+
+      // random traffic with erases and bulk writes, with the bit set
+      ring_write(REG_RETRY_MODE, 1);
+      config_settle();
+      refresh_mode = 2;
+      rsp_mode = 2;
+      random_traffic(800, random_blocks(60), 40, 15, 8, 1, 1);
+      wait_idle("retry random");
+      refresh_mode = 1;
+      rsp_mode = 1;
+      settle("retry random");
+
+      // a core reset keeps the bit: the first read after it is doubled
+      block = make_block(230, 2, 5);
+      values[block] = 'h0100;
+      preset_counts(values, "retry core reset");
+      fork
+        core_reset_pulse();
+        begin
+          wait (vif.core_rst_n === 1'b0);
+          @(posedge vif.core_clk);
+          while (!core_in_reset(vif.cycle))
+            @(posedge vif.core_clk);
+          @(negedge vif.core_clk);
+          id = send_read(1, block, 300, 1);
+        end
+      join
+      wait_west_ready("retry core reset");
+      wait_accepted(id, "retry core reset");
+      settle("retry core reset");
+      single = model.count_single(block, value);
+      check(single && value == 'h0100 + 600,
+            $sformatf("retry core reset: first read after the reset counted %0d, expected %0d", value, 'h0100 + 600));
+
+      // one transfer changes threshold 0 and RETRY_MODE together: the initial transfer after a ring
+      // reset. Port 0 streams one retry read a cycle, each from 0x17ff on a bank of its own, so every
+      // op is granted one cycle after it is accepted. An op granted from c - 2 compares with the new
+      // threshold and a read granted from c + 1 counts with the new bit, three grants apart.
+      set_thresholds('h1800, 'h4000, 'h8000, 'hc000);
+      values.delete();
+      for (int i = 0; i < 256; i++)
+        values[make_block(192 + i % 64, i / 64, i % 16)] = 'h17ff;
+      preset_counts(values, "retry with threshold");
+      drain_refresh("retry with threshold");
+      log_start = refresh_log.size();
+      start = vif.cycle + 4;
+      for (int i = 0; i < 256; i++)
+        ids[i] = send_read(0, make_block(192 + i % 64, i / 64, i % 16), 100 + i % 64, 1, start + i, 1);
+      cycles(40);
+      ring_reset_now();
+      wait_idle("retry with threshold");
+      config_settle();
+      model.crossing_loosen_all();
+      settle("retry with threshold");
+      threshold_first = -1;
+      retry_first = -1;
+      for (int i = 0; i < 256; i++) begin
+        block = make_block(192 + i % 64, i / 64, i % 16);
+        grant = accept_cycle[ids[i]] + 1;
+        single = model.count_single(block, value);
+        crossed = 0;
+        for (int r = log_start; r < refresh_log.size(); r++)
+          if (int'(refresh_log[r].data[13:0]) == block) begin
+            crossed = 1;
+            check(refresh_log[r].data == refresh_word(block, crossing_score(0, value), 1, 1),
+                  $sformatf("retry with threshold: block 0x%04h crossed as 0x%08h", block, refresh_log[r].data));
+          end
+        check(single && (value == 'h17ff + 100 + i % 64 || value == 'h17ff + 2 * (100 + i % 64)),
+              $sformatf("retry with threshold: block 0x%04h counted %0d", block, value));
+        if (!crossed && threshold_first < 0)
+          threshold_first = grant;
+        if (value == 'h17ff + 100 + i % 64 && retry_first < 0)
+          retry_first = grant;
+        check(!(crossed && threshold_first >= 0),
+              $sformatf("retry with threshold: read granted at %0d crossed the old threshold after %0d", grant,
+                        threshold_first));
+        check(!(value != 'h17ff + 100 + i % 64 && retry_first >= 0),
+              $sformatf("retry with threshold: read granted at %0d doubled after %0d", grant, retry_first));
+      end
+      check(threshold_first >= 0 && retry_first >= 0,
+            $sformatf("retry with threshold: the stream ended before the transfer (first grants %0d and %0d)",
+                      threshold_first, retry_first));
+      check(retry_first - threshold_first == 3,
+            $sformatf("retry with threshold: new threshold from grant %0d, new RETRY_MODE from grant %0d, expected 3 apart",
+                      threshold_first, retry_first));
+      $display("retry with threshold: new threshold from grant %0d, new RETRY_MODE from grant %0d", threshold_first,
+               retry_first);
+      ring_read(REG_RETRY_MODE, value);
+      check(value == 0, $sformatf("RETRY_MODE reads 0x%02h after a ring reset", value));
+    endtask
+
     virtual task run_test();
       case (test_name)
         "workload": test_workload();
@@ -1729,6 +2355,7 @@ package rds_tests_pkg;
         "ring_reset": test_ring_reset();
         "both_reset": test_both_reset();
         "random": test_random();
+        "retry": test_retry();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
