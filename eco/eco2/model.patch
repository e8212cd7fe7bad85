--- a/model/sse_model_pkg.sv
+++ b/model/sse_model_pkg.sv
@@ -12,6 +12,17 @@
   localparam logic [31:0] FP32_ONE = 32'h3f80_0000;
   localparam logic [31:0] FP32_INF = 32'h7f80_0000;
 
+  // Error counters of the status beat, numbered in the order of their fields from bit 32
+  localparam int ERROR_COUNTERS = 6;
+  localparam int ERROR_FIELDS_LSB = 32;
+  localparam int CONFIG_REJECTS = 0;
+  localparam int UNKNOWN_OPCODES = 1;
+  localparam int WRITE_REJECTS = 2;
+  localparam int XIN_DROPS = 3;
+  localparam int START_REJECTS = 4;
+  localparam int FORMAT_ERRORS = 5;
+  localparam int COUNTER_LIMIT = 255;
+
   // FP32 operand classes
   localparam int CLASS_ZERO = 0;
   localparam int CLASS_NORMAL = 1;
@@ -446,5 +457,180 @@
     endfunction
 
   endclass
+
+  // Error counters as the status beat carries them. Each beat takes, for every counter, the smaller of
+  // 255 and the events since the previous beat or the reset, and the count restarts from zero with
+  // that beat.
+  //
+  // An event whose place against a beat's sample edge is not certain may count in that beat or in the
+  // next one, exactly once. The sample is one edge, so the beat takes the earliest of those events up
+  // to some point: it takes a prefix of them in time order and leaves the rest to the next beat. The
+  // class keeps each counter's possible carries into the next beat, which a beat's field narrows.
+  class error_counters;
+
+    // Events certainly since the previous beat, the groups of events in the window of the next beat
+    // in time order, and the numbers that the previous beat may have left to this one. The last two
+    // are flat lists tagged with their counter.
+    int events [ERROR_COUNTERS];
+    int window_counter [$];
+    int window_number [$];
+    int carried_counter [$];
+    int carried_number [$];
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      window_counter.delete();
+      window_number.delete();
+      carried_counter.delete();
+      carried_number.delete();
+      foreach (events[n]) begin
+        events[n] = 0;
+        carried_counter.push_back(n);
+        carried_number.push_back(0);
+      end
+    endfunction
+
+    function void count(int counter, int number = 1);
+      events[counter] += number;
+    endfunction
+
+    function void count_either(int counter, int number = 1);
+      window_counter.push_back(counter);
+      window_number.push_back(number);
+    endfunction
+
+    static function logic [7:0] saturate(int number);
+      return (number > COUNTER_LIMIT) ? 8'(COUNTER_LIMIT) : 8'(number);
+    endfunction
+
+    // Window events that the next beat may take: 0, the first group, the first two and so on
+    function void prefixes(int counter, output int sums [$]);
+      int sum;
+      sum = 0;
+      sums.delete();
+      sums.push_back(0);
+      foreach (window_counter[g]) begin
+        if (window_counter[g] == counter) begin
+          sum += window_number[g];
+          sums.push_back(sum);
+        end
+      end
+    endfunction
+
+    function void carries(int counter, output int numbers [$]);
+      numbers.delete();
+      foreach (carried_counter[k]) begin
+        if (carried_counter[k] == counter) begin
+          numbers.push_back(carried_number[k]);
+        end
+      end
+    endfunction
+
+    // Fewest and most events that the next beat can carry for a counter
+    function int least(int counter);
+      int numbers [$];
+      int value;
+      carries(counter, numbers);
+      value = numbers[0];
+      foreach (numbers[k]) begin
+        value = (numbers[k] < value) ? numbers[k] : value;
+      end
+      return events[counter] + value;
+    endfunction
+
+    function int most(int counter);
+      int numbers [$];
+      int sums [$];
+      int value;
+      carries(counter, numbers);
+      prefixes(counter, sums);
+      value = numbers[0];
+      foreach (numbers[k]) begin
+        value = (numbers[k] > value) ? numbers[k] : value;
+      end
+      return events[counter] + value + sums[sums.size()-1];
+    endfunction
+
+    // True when a field is one that the next beat can carry
+    function bit allowed(int counter, logic [7:0] field);
+      int numbers [$];
+      int sums [$];
+      carries(counter, numbers);
+      prefixes(counter, sums);
+      foreach (numbers[k]) begin
+        foreach (sums[p]) begin
+          if (saturate(events[counter] + numbers[k] + sums[p]) == field) begin
+            return 1'b1;
+          end
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // The fields of the next beat, bits 79:32 of the beat, when no event is in doubt
+    function logic [8*ERROR_COUNTERS-1:0] take();
+      logic [8*ERROR_COUNTERS-1:0] fields;
+      foreach (events[n]) begin
+        fields[8*n +: 8] = saturate(least(n));
+        restart_counter(n, fields[8*n +: 8]);
+      end
+      return fields;
+    endfunction
+
+    // Restarts a count with a beat that carried field. The window events that the beat left out are
+    // the next beat's carry. A field below 255 fixes them, and a saturated one may leave several
+    // possibilities. A field that no split explains leaves every one open.
+    function void restart_counter(int counter, logic [7:0] field);
+      int numbers [$];
+      int sums [$];
+      int next [$];
+      int total;
+      bit known;
+      carries(counter, numbers);
+      prefixes(counter, sums);
+      total = sums[sums.size()-1];
+      foreach (numbers[k]) begin
+        foreach (sums[p]) begin
+          if (saturate(events[counter] + numbers[k] + sums[p]) == field) begin
+            known = 1'b0;
+            foreach (next[j]) begin
+              known |= next[j] == total - sums[p];
+            end
+            if (!known) begin
+              next.push_back(total - sums[p]);
+            end
+          end
+        end
+      end
+      if (next.size() == 0) begin
+        foreach (sums[p]) begin
+          next.push_back(total - sums[p]);
+        end
+      end
+
+      // Only this counter's entries change
+      for (int k = carried_counter.size() - 1; k >= 0; k--) begin
+        if (carried_counter[k] == counter) begin
+          carried_counter.delete(k);
+          carried_number.delete(k);
+        end
+      end
+      foreach (next[j]) begin
+        carried_counter.push_back(counter);
+        carried_number.push_back(next[j]);
+      end
+      for (int g = window_counter.size() - 1; g >= 0; g--) begin
+        if (window_counter[g] == counter) begin
+          window_counter.delete(g);
+          window_number.delete(g);
+        end
+      end
+      events[counter] = 0;
+    endfunction
+
+  endclass
 
 endpackage
