diff --git a/designs/srb_part.json b/designs/srb_part.json
index 3294647..6f370ac 100644
--- a/designs/srb_part.json
+++ b/designs/srb_part.json
@@ -57,7 +57,8 @@
       "+test=core_reset",
       "+test=reg_reset",
       "+test=saturation",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=windows"
     ],
     "instance": "dut.u_part0",
     "timescale": "1ns/1ps"
diff --git a/designs/srb_top.json b/designs/srb_top.json
index 6f81625..4cc20af 100644
--- a/designs/srb_top.json
+++ b/designs/srb_top.json
@@ -69,7 +69,8 @@
       "+test=core_reset",
       "+test=reg_reset",
       "+test=saturation",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=windows"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/rtl/srb_pair_stage.v b/rtl/srb_pair_stage.v
index a42c1df..d967f22 100644
--- a/rtl/srb_pair_stage.v
+++ b/rtl/srb_pair_stage.v
@@ -56,9 +56,12 @@ module srb_pair_stage (
     end
 
     // WINDOW
+    // A pair with one single in each window is counted as scatter, since one of its photons
+    // has scattered.
     wire photopeak = first_photopeak_q & in_photopeak;
-    wire scatter = first_scatter_q & in_scatter;
-    wire window_hit = photopeak | scatter;
+    wire first_in_window = first_photopeak_q | first_scatter_q;
+    wire second_in_window = in_photopeak | in_scatter;
+    wire window_hit = first_in_window & second_in_window;
 
     // AXIAL
     wire [10:0] axial_difference = {1'b0, first_y_q} - {1'b0, position_y};
diff --git a/tb/srb_bench.sv b/tb/srb_bench.sv
index b4a6371..7764359 100644
--- a/tb/srb_bench.sv
+++ b/tb/srb_bench.sv
@@ -183,8 +183,11 @@ package srb_bench_pkg;
 
         // Outputs are judged from the second core edge under the first reset: before it a
         // gate-level start state may still show in the registers.
+        bit scan_in_steady;
+
         function void core_edge();
             core_cycle++;
+            if (!scan_in_steady) vif.scan_in <= 5'($urandom());
             if (!vif.core_rst_n && reset_edges < 2) reset_edges++;
             link_edge();
             readout_edge();
@@ -248,8 +251,13 @@ package srb_bench_pkg;
             // command boundary
             if (command_waiting && vif.ev_ready !== 1'b1) apply_command();
 
-            // An offer is withdrawn only while CONTROL.acquire or a reset holds the link closed.
+            // When traffic stops, an offer is withdrawn only while CONTROL.acquire or a reset
+            // holds the link closed. Generated offers are also dropped at random whenever the
+            // link is closed. Queued offers are kept, because their order sets the partition.
             if (holding && withdraw && !taken && !acquire_allowed) holding = 0;
+            if (holding && !taken && traffic_mode == TRAFFIC_GENERATE && vif.ev_ready !== 1'b1 &&
+                $urandom_range(7, 0) == 0)
+                holding = 0;
 
             // next offer
             if (!holding) begin
@@ -479,13 +487,17 @@ package srb_bench_pkg;
                         repeat ($urandom_range(4, 1)) begin
                             @(posedge vif.reg_clk);
                             last_reg_edge = $realtime;
-                            if (vif.reg_ack !== 1'b1) fail("reg_ack fell while reg_req was high");
+                            if (vif.reg_ack !== 1'b1 && !host_aborted)
+                                fail("reg_ack fell while reg_req was high");
                         end
                     end
-                    vif.reg_req   <= 1'b0;
-                    vif.reg_write <= $urandom_range(1, 0);
-                    vif.reg_addr  <= 12'($urandom());
-                    vif.reg_wdata <= $urandom();
+                    // between accesses the fields are either held or changed
+                    vif.reg_req <= 1'b0;
+                    if ($urandom_range(1, 0)) begin
+                        vif.reg_write <= $urandom_range(1, 0);
+                        vif.reg_addr  <= 12'($urandom());
+                        vif.reg_wdata <= $urandom();
+                    end
                     cycles = 0;
                     do begin
                         @(posedge vif.reg_clk);
@@ -498,8 +510,23 @@ package srb_bench_pkg;
             end
         endtask
 
+        // Bits that the register map leaves unused carry random values in every write.
+        function logic [31:0] with_free_bits(logic [11:0] address, logic [31:0] data);
+            logic [31:0] used;
+            case (address)
+                ADDR_CONTROL:                 used = 32'h0000_0007;
+                ADDR_COMMAND:                 used = 32'h0000_0003;
+                ADDR_PHOTOPEAK, ADDR_SCATTER: used = 32'h0FFF_0FFF;
+                ADDR_AXIAL:                   used = 32'h0000_03FF;
+                ADDR_HIST_TARGET:             used = 32'h0001_03FF;
+                default:                      used = 32'hFFFF_FFFF;
+            endcase
+            return (data & used) | ($urandom() & ~used);
+        endfunction
+
         task host_write(logic [11:0] address, logic [31:0] data);
             logic [31:0] unused;
+            data = with_free_bits(address, data);
             if (address == ADDR_CONTROL && data[0]) acquire_allowed = 1;
             transfer(1'b1, address, data, unused);
             if (address == ADDR_CONTROL && !data[0]) acquire_allowed = 0;
@@ -525,7 +552,7 @@ package srb_bench_pkg;
                 command_kind = bits[0] ? COMMAND_DRAIN : COMMAND_CLEAR;
                 command_waiting = 1;
             end
-            transfer(1'b1, ADDR_COMMAND, {30'd0, bits}, unused);
+            transfer(1'b1, ADDR_COMMAND, with_free_bits(ADDR_COMMAND, {30'd0, bits}), unused);
             if (command_waiting) fail("command acknowledged but ev_ready never fell");
         endtask
 
@@ -617,11 +644,9 @@ package srb_bench_pkg;
         // HOST: THRESHOLDS
         task set_windows(int photopeak_low, int photopeak_high, int scatter_low,
                          int scatter_high, int axial);
-            host_write(ADDR_PHOTOPEAK, {4'($urandom()), 12'(photopeak_high),
-                                        4'($urandom()), 12'(photopeak_low)});
-            host_write(ADDR_SCATTER, {4'($urandom()), 12'(scatter_high), 4'($urandom()),
-                                      12'(scatter_low)});
-            host_write(ADDR_AXIAL, {22'($urandom()), 10'(axial)});
+            host_write(ADDR_PHOTOPEAK, {4'd0, 12'(photopeak_high), 4'd0, 12'(photopeak_low)});
+            host_write(ADDR_SCATTER, {4'd0, 12'(scatter_high), 4'd0, 12'(scatter_low)});
+            host_write(ADDR_AXIAL, 32'(axial));
         endtask
 
         task set_workload_windows();
@@ -737,7 +762,7 @@ package srb_bench_pkg;
             end
             host_write(ADDR_ID, $urandom());
             host_write(ADDR_ACCEPTED, $urandom());
-            host_write(ADDR_STATUS, $urandom() & 32'hFFFF_FFFC);
+            host_write(ADDR_STATUS, $urandom());
             host_write(ADDR_HIST_TARGET, $urandom());
             check_registers();
             check_counters();
@@ -786,6 +811,7 @@ package srb_bench_pkg;
                 fail("drain start-up latency above its limit");
             wait_quiet();
             check_counters();
+            ready_mode = READY_RANDOM;
             drain_and_check();
         endtask
 
@@ -823,7 +849,7 @@ package srb_bench_pkg;
             start_run(GRID_NORMAL);
             set_workload_windows();
             set_acquire(1);
-            ready_mode = READY_ALWAYS;
+            ready_mode = READY_RANDOM;
             traffic_mode = TRAFFIC_QUEUE;
 
             // every fourth event to one partition, one bin
@@ -1094,7 +1120,7 @@ package srb_bench_pkg;
             int          throughput;
             start_run(GRID_SPLIT);
             set_workload_windows();
-            ready_mode = READY_ALWAYS;
+            ready_mode = READY_RANDOM;
             set_acquire(1);
 
             event_profile = PROFILE_LOW;
@@ -1226,8 +1252,7 @@ package srb_bench_pkg;
                 host_write(ADDR_PHOTOPEAK, value);
                 sweep_core_reset(0, offset, ADDR_PHOTOPEAK, value, 32'd0, before_count,
                                  after_count);
-                value = {4'd0, 12'($urandom()), 4'd0, 12'($urandom())};
-                sweep_core_reset(1, offset, ADDR_PHOTOPEAK, 32'd0, value, before_count,
+                sweep_core_reset(1, offset, ADDR_PHOTOPEAK, 32'd0, $urandom(), before_count,
                                  after_count);
             end
             $display("core reset sweep: %0d accesses performed before the reset, %0d after",
@@ -1621,6 +1646,123 @@ package srb_bench_pkg;
             drain_and_check();
         endtask
 
+        // ------------------------------------------------------------------------------------
+        // TEST: WINDOWS
+        // Pairs with each single at low - 1, low, high or high + 1 of either window, and
+        // against a single inside the other window only, in both orders. The window layouts
+        // are apart, touching and overlapping in both orders, and one window inside the other.
+        // Each pair has a bin of its own in the frame, so the drain checks its class alone.
+        function bit energy_outside(int low, int high, int other_low, int other_high,
+                                    output int energy);
+            for (int attempt = 0; attempt < 64; attempt++) begin
+                energy = $urandom_range(high, low);
+                if (energy < other_low || energy > other_high) return 1;
+            end
+            return 0;
+        endfunction
+
+        task test_windows();
+            int          layouts [7][4] = '{
+                '{1700, 2300, 900, 1500},     // photopeak low, high, scatter low, high
+                '{900, 1500, 1700, 2300},
+                '{1700, 2300, 900, 1699},
+                '{900, 1699, 1700, 2300},
+                '{1700, 2300, 900, 1800},
+                '{1700, 2300, 2200, 2600},
+                '{1500, 1800, 1200, 2300}};
+            int          free_bins[$];
+            int          edges[$];
+            int          pairs_a[$];
+            int          pairs_b[$];
+            int          other_energy;
+            int          bin;
+            int          missed;
+            int          mixed_scatter;
+            int          window_rejects;
+            logic [79:0] event_data;
+            pair_t       pair;
+            start_run(GRID_NORMAL);
+            ready_mode = READY_RANDOM;
+            traffic_mode = TRAFFIC_QUEUE;
+            for (int n = 0; n < BINS; n++) free_bins.push_back(n);
+            free_bins.shuffle();
+            missed = 0;
+            mixed_scatter = 0;
+            window_rejects = 0;
+
+            foreach (layouts[i]) begin
+                set_windows(layouts[i][0], layouts[i][1], layouts[i][2], layouts[i][3], 400);
+                host_check(ADDR_PHOTOPEAK);
+                host_check(ADDR_SCATTER);
+                set_acquire(1);
+
+                // every edge against every edge
+                edges.delete();
+                for (int j = 0; j < 4; j++) begin
+                    if (j % 2 == 0) edges.push_back(layouts[i][j] - 1);
+                    edges.push_back(layouts[i][j]);
+                    if (j % 2 == 1) edges.push_back(layouts[i][j] + 1);
+                end
+                edges = edges.unique();
+                pairs_a.delete();
+                pairs_b.delete();
+                foreach (edges[a])
+                    foreach (edges[b]) begin
+                        pairs_a.push_back(edges[a]);
+                        pairs_b.push_back(edges[b]);
+                    end
+
+                // each window's edges against a single in the other window only
+                for (int window = 0; window < 2; window++) begin
+                    if (!energy_outside(layouts[i][2 - 2 * window], layouts[i][3 - 2 * window],
+                                        layouts[i][2 * window], layouts[i][2 * window + 1],
+                                        other_energy))
+                        continue;
+                    foreach (edges[e]) begin
+                        if (edges[e] != layouts[i][2 * window] - 1 &&
+                            edges[e] != layouts[i][2 * window] &&
+                            edges[e] != layouts[i][2 * window + 1] &&
+                            edges[e] != layouts[i][2 * window + 1] + 1)
+                            continue;
+                        pairs_a.push_back(edges[e]);
+                        pairs_b.push_back(other_energy);
+                        pairs_a.push_back(other_energy);
+                        pairs_b.push_back(edges[e]);
+                    end
+                end
+
+                foreach (pairs_a[p]) begin
+                    bit found;
+                    found = 0;
+                    while (!found && free_bins.size() > 0) begin
+                        bin = free_bins.pop_front();
+                        found = stimulus.event_at_energies(bin, pairs_a[p], pairs_b[p],
+                                                           event_data);
+                        if (!found) missed++;
+                    end
+                    if (!found) give_up("no bin left for a window pair");
+                    pair = model.classify(event_data);
+                    if (pair.window < 0) window_rejects++;
+                    if (pair.window == WINDOW_SCATTER &&
+                        (model.in_photopeak(pair.a.energy) != model.in_photopeak(pair.b.energy)))
+                        mixed_scatter++;
+                    queue_event(event_data, $urandom_range(2, 0));
+                end
+                wait_slots_sent();
+                wait_quiet();
+                check_counters();
+            end
+            $display("windows: %0d pairs, %0d mixed in scatter, %0d rejected by window, %s",
+                     accepted_total, mixed_scatter, window_rejects,
+                     $sformatf("%0d bins without a pair", missed));
+            checks++;
+            if (mixed_scatter < 100 || window_rejects < 50 || missed > 20)
+                fail("window pairs too few of a kind");
+
+            set_acquire(0);
+            drain_and_check();
+        endtask
+
         // ------------------------------------------------------------------------------------
         // RUN
         task run(string name);
@@ -1630,6 +1772,11 @@ package srb_bench_pkg;
             core_release_cycle = -CLEAR_MIN_CYCLES * 2;
             bench_started = 1;
 
+            // The workload run gives the activity for power, so its scan inputs hold one
+            // random value and add no toggles of their own.
+            vif.scan_in <= 5'($urandom());
+            scan_in_steady = (name == "workload");
+
             case (test_name)
                 "workload":     test_workload();
                 "same_bin":     test_same_bin();
@@ -1640,6 +1787,7 @@ package srb_bench_pkg;
                 "reg_reset":    test_reg_reset();
                 "saturation":   test_saturation();
                 "random":       test_random();
+                "windows":      test_windows();
                 default:        fail($sformatf("unknown test '%s'", test_name));
             endcase
 
diff --git a/tb/srb_model.sv b/tb/srb_model.sv
index 7875718..dd4fdac 100644
--- a/tb/srb_model.sv
+++ b/tb/srb_model.sv
@@ -43,7 +43,7 @@ package srb_model_pkg;
     typedef struct {
         bit   malformed;
         bit   counted;
-        int   window;      // 0 photopeak, 1 scatter, -1 outside both windows
+        int   window;      // 0 photopeak, 1 scatter, -1 rejected by the windows
         bit   axial_reject;
         bit   fov_reject;
         int   bin;
@@ -288,6 +288,10 @@ package srb_model_pkg;
             return energy >= scatter_low && energy <= scatter_high;
         endfunction
 
+        function bit in_either(int energy);
+            return in_photopeak(energy) || in_scatter(energy);
+        endfunction
+
         function pair_t classify(logic [79:0] event_data);
             pair_t pair;
             int    distance;
@@ -300,7 +304,7 @@ package srb_model_pkg;
             pair.b = correct(event_data[79:40]);
             if (in_photopeak(pair.a.energy) && in_photopeak(pair.b.energy))
                 pair.window = WINDOW_PHOTOPEAK;
-            else if (in_scatter(pair.a.energy) && in_scatter(pair.b.energy))
+            else if (in_either(pair.a.energy) && in_either(pair.b.energy))
                 pair.window = WINDOW_SCATTER;
             distance = (pair.a.y > pair.b.y) ? pair.a.y - pair.b.y : pair.b.y - pair.a.y;
             pair.axial_reject = distance > axial_limit;
diff --git a/tb/srb_stimulus.sv b/tb/srb_stimulus.sv
index 8c57c81..b9ae6a3 100644
--- a/tb/srb_stimulus.sv
+++ b/tb/srb_stimulus.sv
@@ -200,42 +200,66 @@ package srb_stimulus_pkg;
             bin_pairs_built = 1;
         endfunction
 
-        // A counted pair that lands in the given bin and window, with random positions inside
-        // the two crystals and random energies inside the window.
+        // One try at a pair whose crystals give the bin, with random positions inside the two
+        // crystals and corrected energies in [low_a, high_a] and [low_b, high_b].
+        function bit try_pair_for_bin(int bin, int low_a, int high_a, int low_b, int high_b,
+                                      output logic [79:0] event_data, output pair_t pair);
+            int a;
+            int b;
+            int x_a;
+            int x_b;
+            int y_a;
+            int y_b;
+            int energy_a;
+            int energy_b;
+            a = bin_pairs[bin][random_range(0, bin_pairs[bin].size() - 1)];
+            b = a % 128;
+            a = a / 128;
+            x_a = 128 * (a % 8) + random_range(44, 84);
+            x_b = 128 * (b % 8) + random_range(44, 84);
+            y_a = random_range(0, 1023);
+            y_b = clamp(y_a + random_range(-20, 20), 0, 1023);
+            if (!energy_for(a / 8, x_a, y_a, low_a, high_a, energy_a)) return 0;
+            if (!energy_for(b / 8, x_b, y_b, low_b, high_b, energy_b)) return 0;
+            event_data = {make_single(b / 8, energy_b, y_b, x_b),
+                          make_single(a / 8, energy_a, y_a, x_a)};
+            pair = model.classify(event_data);
+            return 1;
+        endfunction
+
+        // A counted pair that lands in the given bin and window, with random energies inside
+        // the window.
         function bit event_for_bin(int bin, int window, output logic [79:0] event_data);
-            int     a;
-            int     b;
-            int     x_a;
-            int     x_b;
-            int     y_a;
-            int     y_b;
-            int     energy_a;
-            int     energy_b;
-            int     low;
-            int     high;
-            pair_t  pair;
+            int    low;
+            int    high;
+            pair_t pair;
             low  = (window == WINDOW_PHOTOPEAK) ? model.photopeak_low : model.scatter_low;
             high = (window == WINDOW_PHOTOPEAK) ? model.photopeak_high : model.scatter_high;
             if (!bin_pairs_built) build_bin_pairs();
             if (bin_pairs[bin].size() == 0) return 0;
             for (int attempt = 0; attempt < 200; attempt++) begin
-                a = bin_pairs[bin][random_range(0, bin_pairs[bin].size() - 1)];
-                b = a % 128;
-                a = a / 128;
-                x_a = 128 * (a % 8) + random_range(44, 84);
-                x_b = 128 * (b % 8) + random_range(44, 84);
-                y_a = random_range(0, 1023);
-                y_b = clamp(y_a + random_range(-20, 20), 0, 1023);
-                if (!energy_for(a / 8, x_a, y_a, low, high, energy_a)) continue;
-                if (!energy_for(b / 8, x_b, y_b, low, high, energy_b)) continue;
-                event_data = {make_single(b / 8, energy_b, y_b, x_b),
-                              make_single(a / 8, energy_a, y_a, x_a)};
-                pair = model.classify(event_data);
+                if (!try_pair_for_bin(bin, low, high, low, high, event_data, pair)) continue;
                 if (pair.counted && pair.bin == bin && pair.window == window) return 1;
             end
             return 0;
         endfunction
 
+        // A pair in the given bin whose corrected energies are exactly energy_a and energy_b,
+        // inside the axial limit and the field of view, so that its window alone decides it.
+        function bit event_at_energies(int bin, int energy_a, int energy_b,
+                                       output logic [79:0] event_data);
+            pair_t pair;
+            if (!bin_pairs_built) build_bin_pairs();
+            if (bin_pairs[bin].size() == 0) return 0;
+            for (int attempt = 0; attempt < 200; attempt++) begin
+                if (!try_pair_for_bin(bin, energy_a, energy_a, energy_b, energy_b, event_data,
+                                      pair))
+                    continue;
+                if (!pair.axial_reject && !pair.fov_reject && pair.bin == bin) return 1;
+            end
+            return 0;
+        endfunction
+
         // A workload pair that does not count in the given bin.
         function logic [79:0] event_not_in_bin(int bin);
             logic [79:0] event_data;
diff --git a/tests/cases/model_cases.txt b/tests/cases/model_cases.txt
index d178416..6e0b92a 100644
--- a/tests/cases/model_cases.txt
+++ b/tests/cases/model_cases.txt
@@ -139,8 +139,10 @@ pair 0 1100 500 0      8 1100 600 0        1 0 16
 pair 0 1100 500 0      8 1100 399 0        0 0 -1
 
 # WINDOWS: photopeak [1000, 1200], scatter [400, 999]
+# A pair with both singles in photopeak counts there. A pair with each single in either
+# window counts as scatter, a mixed pair (one single in each window) included.
 pair 0 1000 500 0      8 1200 500 0        1 0 16
-pair 0 999 500 0       8 1000 500 0        0 -1 -1
+pair 0 999 500 0       8 1000 500 0        1 1 16
 pair 0 999 500 0       8 400 500 0         1 1 16
 pair 0 1201 500 0      8 1100 500 0        0 -1 -1
 pair 0 399 500 0       8 500 500 0         0 -1 -1
@@ -148,7 +150,117 @@ pair 0 399 500 0       8 500 500 0         0 -1 -1
 window 1000 1200 400 1100 100
 pair 0 1050 500 0      8 1050 500 0        1 0 16
 pair 0 1150 500 0      8 1050 500 0        1 0 16
-pair 0 1150 500 0      8 999 500 0         0 -1 -1
+pair 0 1150 500 0      8 999 500 0         1 1 16
+pair 0 1201 500 0      8 1050 500 0        0 -1 -1
+
+# MIXED PAIRS
+# One single probes low - 1, low, high and high + 1 of a window while the other lies inside
+# the other window only, then the two swap places. Every pair is in bin 16 (crystals 0 and
+# 64, in either order) and inside the axial limit.
+
+# apart: scatter [400, 900] below photopeak [1000, 1200]
+window 1000 1200 400 900 100
+pair 0 999 500 0       8 650 500 0         0 -1 -1
+pair 0 1000 500 0      8 650 500 0         1 1 16
+pair 0 1200 500 0      8 650 500 0         1 1 16
+pair 0 1201 500 0      8 650 500 0         0 -1 -1
+pair 0 650 500 0       8 999 500 0         0 -1 -1
+pair 0 650 500 0       8 1000 500 0        1 1 16
+pair 0 650 500 0       8 1200 500 0        1 1 16
+pair 0 650 500 0       8 1201 500 0        0 -1 -1
+pair 0 399 500 0       8 1100 500 0        0 -1 -1
+pair 0 400 500 0       8 1100 500 0        1 1 16
+pair 0 900 500 0       8 1100 500 0        1 1 16
+pair 0 901 500 0       8 1100 500 0        0 -1 -1
+pair 0 1100 500 0      8 399 500 0         0 -1 -1
+pair 0 1100 500 0      8 400 500 0         1 1 16
+pair 0 1100 500 0      8 900 500 0         1 1 16
+pair 0 1100 500 0      8 901 500 0         0 -1 -1
+
+# touching, scatter below: [400, 999] and [1000, 1200]
+# 999 lies in scatter and 1000 in photopeak.
+window 1000 1200 400 999 100
+pair 0 999 500 0       8 700 500 0         1 1 16
+pair 0 1000 500 0      8 700 500 0         1 1 16
+pair 0 1200 500 0      8 700 500 0         1 1 16
+pair 0 1201 500 0      8 700 500 0         0 -1 -1
+pair 0 700 500 0       8 999 500 0         1 1 16
+pair 0 700 500 0       8 1000 500 0        1 1 16
+pair 0 700 500 0       8 1200 500 0        1 1 16
+pair 0 700 500 0       8 1201 500 0        0 -1 -1
+pair 0 399 500 0       8 1100 500 0        0 -1 -1
+pair 0 400 500 0       8 1100 500 0        1 1 16
+pair 0 999 500 0       8 1100 500 0        1 1 16
+pair 0 1000 500 0      8 1100 500 0        1 0 16
+pair 0 1100 500 0      8 399 500 0         0 -1 -1
+pair 0 1100 500 0      8 400 500 0         1 1 16
+pair 0 1100 500 0      8 999 500 0         1 1 16
+pair 0 1100 500 0      8 1000 500 0        1 0 16
+
+# touching, photopeak below: [400, 999] and [1000, 1200]
+# 999 lies in photopeak and 1000 in scatter.
+window 400 999 1000 1200 100
+pair 0 399 500 0       8 1100 500 0        0 -1 -1
+pair 0 400 500 0       8 1100 500 0        1 1 16
+pair 0 999 500 0       8 1100 500 0        1 1 16
+pair 0 1000 500 0      8 1100 500 0        1 1 16
+pair 0 1100 500 0      8 399 500 0         0 -1 -1
+pair 0 1100 500 0      8 400 500 0         1 1 16
+pair 0 1100 500 0      8 999 500 0         1 1 16
+pair 0 1100 500 0      8 1000 500 0        1 1 16
+pair 0 999 500 0       8 700 500 0         1 0 16
+pair 0 1000 500 0      8 700 500 0         1 1 16
+pair 0 1200 500 0      8 700 500 0         1 1 16
+pair 0 1201 500 0      8 700 500 0         0 -1 -1
+pair 0 700 500 0       8 999 500 0         1 0 16
+pair 0 700 500 0       8 1000 500 0        1 1 16
+pair 0 700 500 0       8 1200 500 0        1 1 16
+pair 0 700 500 0       8 1201 500 0        0 -1 -1
+
+# overlapping at the low end of photopeak: scatter [400, 1100], photopeak [1000, 1200]
+# 999 lies in scatter only, 1100 in both and 1101 in photopeak only.
+window 1000 1200 400 1100 100
+pair 0 999 500 0       8 700 500 0         1 1 16
+pair 0 1000 500 0      8 700 500 0         1 1 16
+pair 0 1200 500 0      8 700 500 0         1 1 16
+pair 0 1201 500 0      8 700 500 0         0 -1 -1
+pair 0 700 500 0       8 999 500 0         1 1 16
+pair 0 700 500 0       8 1000 500 0        1 1 16
+pair 0 700 500 0       8 1200 500 0        1 1 16
+pair 0 700 500 0       8 1201 500 0        0 -1 -1
+pair 0 399 500 0       8 1150 500 0        0 -1 -1
+pair 0 400 500 0       8 1150 500 0        1 1 16
+pair 0 1100 500 0      8 1150 500 0        1 0 16
+pair 0 1101 500 0      8 1150 500 0        1 0 16
+pair 0 1150 500 0      8 399 500 0         0 -1 -1
+pair 0 1150 500 0      8 400 500 0         1 1 16
+pair 0 1150 500 0      8 1100 500 0        1 0 16
+pair 0 1150 500 0      8 1101 500 0        1 0 16
+
+# overlapping at the high end of photopeak: photopeak [1000, 1200], scatter [1100, 1500]
+# 1099 lies in photopeak only, 1200 in both and 1201 in scatter only.
+window 1000 1200 1100 1500 100
+pair 0 999 500 0       8 1300 500 0        0 -1 -1
+pair 0 1000 500 0      8 1300 500 0        1 1 16
+pair 0 1200 500 0      8 1300 500 0        1 1 16
+pair 0 1201 500 0      8 1300 500 0        1 1 16
+pair 0 1300 500 0      8 999 500 0         0 -1 -1
+pair 0 1300 500 0      8 1000 500 0        1 1 16
+pair 0 1300 500 0      8 1200 500 0        1 1 16
+pair 0 1300 500 0      8 1201 500 0        1 1 16
+pair 0 1099 500 0      8 1050 500 0        1 0 16
+pair 0 1100 500 0      8 1050 500 0        1 0 16
+pair 0 1500 500 0      8 1050 500 0        1 1 16
+pair 0 1501 500 0      8 1050 500 0        0 -1 -1
+pair 0 1050 500 0      8 1099 500 0        1 0 16
+pair 0 1050 500 0      8 1100 500 0        1 0 16
+pair 0 1050 500 0      8 1500 500 0        1 1 16
+pair 0 1050 500 0      8 1501 500 0        0 -1 -1
+
+# a mixed pair still falls to the axial limit and the field of view
+window 1000 1200 400 900 100
+pair 0 1100 500 0      8 650 399 0         0 1 -1
+pair 0 650 500 0       3 1100 500 896      0 1 -1
 
 # CORRECTED SINGLES IN A PAIR
 # A: block 3 x 147 y 585 e 2000 -> x' 246, y' 624, e' 2934, crystal 24 + 1 = 25
