// Self-checking testbench of one srb_part partition, driven at its own ports.
`timescale 1ns/1ps
`include "srb_drain_latency.vh"

// Inputs and outputs sit in separate interfaces. With one interface, Verilator 5.046 fails to
// converge on any path from an input to an output, which a broken partition could have.
interface srb_part_inputs;
    logic        core_clk;
    logic        core_rst_n;
    logic        pair_valid;
    logic [71:0] pair_data;
    logic        drain_valid;
    logic [9:0]  drain_bin;
    logic        cfg_valid;
    logic        cfg_write;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_wdata;
    logic        test_mode;
    logic        scan_en;
    logic [3:0]  scan_in;
endinterface

interface srb_part_outputs;
    logic        retire;
    logic        retire_counted;
    logic        drain_data_valid;
    logic [63:0] drain_data;
    logic        cfg_done;
    logic [31:0] cfg_rdata;
    logic        idle;
    logic [3:0]  scan_out;
endinterface

package srb_part_bench_pkg;
    import srb_model_pkg::*;

    // LIMITS
    localparam int DRAIN_LATENCY   = `SRB_DRAIN_LATENCY;
    localparam int RETIRE_LATENCY  = 20;   // edges from a pair's sampling edge to retire's
    localparam int PAIR_SPACING    = 4;
    localparam int IDLE_RISE_LIMIT = 8;
    localparam int RESET_CYCLES    = 16;
    localparam int ERROR_LIMIT     = 20;

    // access kinds, as far as the partition decodes them
    localparam int ACCESS_OTHER      = 0;
    localparam int ACCESS_GRID_WRITE = 1;
    localparam int ACCESS_GRID_READ  = 2;
    localparam int ACCESS_THRESHOLD  = 3;
    localparam int ACCESS_TARGET     = 4;
    localparam int ACCESS_PRELOAD    = 5;

    class srb_part_bench;

        virtual srb_part_inputs  inputs;
        virtual srb_part_outputs outputs;
        string test_name;
        real   period_ns;
        int    cycle;                 // index of the edge that opened the current cycle
        int    errors;
        int    checks;

        function new(virtual srb_part_inputs driven, virtual srb_part_outputs sensed, string name,
                     real period);
            inputs = driven;
            outputs = sensed;
            test_name = name;
            period_ns = period;
        endfunction

        // RESULTS

        function void fail(string message);
            errors++;
            $display("BENCH FAIL: %s (cycle %0d, test %s)", message, cycle, test_name);
            if (errors >= ERROR_LIMIT) begin
                $display("BENCH FAIL: stopping after %0d errors", errors);
                $finish;
            end
        endfunction

        // A broken assumption of the bench itself ends the run at once.
        function void bench_error(string message);
            $display("BENCH FAIL: bench error: %s", message);
            $finish;
        endfunction

        // BOOKKEEPING
        typedef struct {
            int  edge_sampled;
            bit  known;
            bit  counted;
            int  window;
            int  bin;
            int  block_a;
            int  block_b;
        } pair_item_t;

        typedef struct {
            int          edge_sampled;
            int          bin;
            bit   [1:0]  known;        // per window
            logic [63:0] data;
        } drain_item_t;

        typedef struct {
            bit          busy;
            int          edge_sampled;
            int          kind;
            bit          write;
            logic [11:0] address;
            logic [31:0] data;
            bit          data_known;
            logic [31:0] read_data;
        } access_item_t;

        srb_model     model;
        pair_item_t   pairs[$];
        drain_item_t  drains[$];
        access_item_t access;

        bit  judging;
        int  quiet_cycles;
        int  last_pair_edge;

        // cfg_rdata after a grid read, held until the next read is sampled
        bit          read_held;
        logic [31:0] read_value;

        // what the partition holds, as far as it is defined since the last core reset
        bit       bin_known [2][BINS];
        bit [2:0] thresholds_known;   // PHOTOPEAK, SCATTER, AXIAL
        bit       target_known;

        // run summary
        int pairs_offered;
        int pairs_counted;
        int pairs_mixed_scatter;
        int drains_offered;
        int accesses_offered;
        int grid_reads_checked;
        int resets_applied;
        int release_offers[3][3];    // kind by edge after the release, taken or ignored
        string offer_names[3] = '{"pairs", "drains", "accesses"};

        function void forget_partition();
            foreach (bin_known[w, n]) bin_known[w][n] = 0;
            thresholds_known = 0;
            target_known = 0;
            model.core_reset();
        endfunction

        // MONITOR
        // Called at every falling edge: the outputs seen then are those that the next rising edge
        // samples, so a value seen in cycle c is "sampled at edge c + 1".
        function void monitor();
            bit pending;
            bit in_flight;
            int latency;
            int low;
            int high;

            if (!judging) return;

            if (inputs.core_rst_n !== 1'b1) begin
                if (outputs.idle !== 1'b1) fail("idle low while core_rst_n is low");
                if (outputs.retire !== 1'b0 || outputs.drain_data_valid !== 1'b0 ||
                    outputs.cfg_done !== 1'b0)
                    fail("retire, drain_data_valid or cfg_done high while core_rst_n is low");
            end

            pending = pairs.size() > 0 || drains.size() > 0 || access.busy;
            in_flight = 0;
            foreach (pairs[i]) if (cycle >= pairs[i].edge_sampled + 2) in_flight = 1;
            foreach (drains[i]) if (cycle >= drains[i].edge_sampled + 2) in_flight = 1;
            if (access.busy && cycle >= access.edge_sampled + 2) in_flight = 1;

            // retire
            while (pairs.size() > 0 && pairs[0].edge_sampled + RETIRE_LATENCY - 1 < cycle) begin
                fail($sformatf("no retire for the pair sampled at edge %0d",
                               pairs[0].edge_sampled));
                void'(pairs.pop_front());
            end
            if (outputs.retire === 1'b1) begin
                checks++;
                if (pairs.size() == 0 || pairs[0].edge_sampled + RETIRE_LATENCY - 1 != cycle) begin
                    fail($sformatf("retire at edge %0d with no pair due", cycle + 1));
                end else begin
                    if (pairs[0].known && outputs.retire_counted !== pairs[0].counted)
                        fail($sformatf("retire_counted %b for the pair sampled at edge %0d, %s",
                                       outputs.retire_counted, pairs[0].edge_sampled,
                                       $sformatf("expected %b", pairs[0].counted)));
                    void'(pairs.pop_front());
                end
            end else if (outputs.retire !== 1'b0) begin
                fail("retire unknown");
            end

            // drain_data_valid
            while (drains.size() > 0 && drains[0].edge_sampled + DRAIN_LATENCY - 1 < cycle) begin
                fail($sformatf("no drain_data_valid for bin %0d sampled at edge %0d", drains[0].bin,
                               drains[0].edge_sampled));
                void'(drains.pop_front());
            end
            if (outputs.drain_data_valid === 1'b1) begin
                checks++;
                if (drains.size() == 0 || drains[0].edge_sampled + DRAIN_LATENCY - 1 != cycle) begin
                    fail($sformatf("drain_data_valid at edge %0d with no drain due", cycle + 1));
                end else begin
                    if (drains[0].known[0] && outputs.drain_data[31:0] !== drains[0].data[31:0])
                        fail($sformatf("bin %0d photopeak count 0x%0h, expected 0x%0h",
                                       drains[0].bin, outputs.drain_data[31:0],
                                       drains[0].data[31:0]));
                    if (drains[0].known[1] && outputs.drain_data[63:32] !== drains[0].data[63:32])
                        fail($sformatf("bin %0d scatter count 0x%0h, expected 0x%0h",
                                       drains[0].bin, outputs.drain_data[63:32],
                                       drains[0].data[63:32]));
                    void'(drains.pop_front());
                end
            end else if (outputs.drain_data_valid !== 1'b0) begin
                fail("drain_data_valid unknown");
            end

            // cfg_done
            if (access.busy) begin
                latency = cycle + 1 - access.edge_sampled;
                access_window(access.kind, low, high);
            end
            if (outputs.cfg_done === 1'b1) begin
                checks++;
                if (!access.busy) begin
                    fail($sformatf("cfg_done at edge %0d with no access in flight", cycle + 1));
                end else begin
                    if (latency < low || latency > high)
                        fail($sformatf("cfg_done %0d edges after the access to 0x%03h, %s",
                                       latency, access.address,
                                       $sformatf("expected %0d to %0d", low, high)));
                    if (access.kind == ACCESS_GRID_READ && access.data_known) begin
                        read_held = 1;
                        read_value = access.read_data;
                        grid_reads_checked++;
                    end
                    access.busy = 0;
                end
            end else if (outputs.cfg_done !== 1'b0) begin
                fail("cfg_done unknown");
            end else if (access.busy && latency >= high) begin
                fail($sformatf("no cfg_done for the access to 0x%03h sampled at edge %0d",
                               access.address, access.edge_sampled));
                access.busy = 0;
            end
            if (read_held && outputs.cfg_rdata !== read_value)
                fail($sformatf("cfg_rdata 0x%08h, expected 0x%08h held from the last grid read",
                               outputs.cfg_rdata, read_value));

            // idle
            if (in_flight && outputs.idle !== 1'b0)
                fail("idle high with a pair, drain or access in flight");
            quiet_cycles = pending ? 0 : quiet_cycles + 1;
            if (quiet_cycles >= IDLE_RISE_LIMIT && outputs.idle !== 1'b1)
                fail($sformatf("idle low %0d cycles after the last completion", quiet_cycles));
        endfunction

        // Edges from the one that samples cfg_valid to the one that samples cfg_done. A preload
        // waits one cycle when a pair's update takes the pipe.
        function void access_window(int kind, output int low, output int high);
            case (kind)
                ACCESS_GRID_WRITE: begin low = 3; high = 4; end
                ACCESS_GRID_READ:  begin low = 5; high = 6; end
                ACCESS_PRELOAD:    begin low = 7; high = 8; end
                default:           begin low = 2; high = 2; end
            endcase
        endfunction

        // A falling core_rst_n drops everything in flight at once.
        task core_reset_fell();
            if (!judging) return;
            pairs.delete();
            drains.delete();
            access.busy = 0;
            read_held = 0;
            forget_partition();
            resets_applied++;
            #0.001;
            if (outputs.idle !== 1'b1) fail("idle not high at once when core_rst_n fell");
            if (outputs.retire !== 1'b0 || outputs.drain_data_valid !== 1'b0 ||
                outputs.cfg_done !== 1'b0)
                fail("a completion stayed high after core_rst_n fell");
        endtask

        // Outputs from registers change only at a rising clock edge or as the reset falls.
        function void output_changed(realtime clock_edge, realtime reset_fall);
            if (judging && $realtime != clock_edge && $realtime != reset_fall)
                fail("retire, drain_data_valid, cfg_done or idle changed between clock edges");
        endfunction

        // DRIVER
        // Every field that no valid qualifies carries random data.
        function void idle_inputs();
            inputs.pair_valid  = 1'b0;
            inputs.pair_data   = {$urandom(), $urandom(), $urandom()};
            inputs.drain_valid = 1'b0;
            inputs.drain_bin   = 10'($urandom());
            inputs.cfg_valid   = 1'b0;
            inputs.cfg_write   = 1'($urandom());
            inputs.cfg_addr    = 12'($urandom());
            inputs.cfg_wdata   = $urandom();
            inputs.scan_in     = 4'($urandom());
        endfunction

        // Inputs change a quarter period after the falling edge. Verilator does not wake a clock
        // gate's latch for an interface write made in the time step of the clock edge itself.
        task tick();
            @(negedge inputs.core_clk);
            cycle++;
            if (!judging && inputs.core_rst_n === 1'b0 && cycle >= 2) judging = 1;
            monitor();
            #(period_ns / 4.0);
            idle_inputs();
        endtask

        task ticks(int count);
            repeat (count) tick();
        endtask

        task wait_pairs();
            while (pairs.size() > 0) tick();
        endtask

        task wait_all();
            while (pairs.size() > 0 || drains.size() > 0 || access.busy) tick();
        endtask

        // A pair is offered for the next edge. The model counts it at once: drains only follow
        // once it has retired, and no access that it depends on is in flight.
        function void offer_pair(logic [71:0] data);
            pair_item_t  item;
            pair_t       pair;
            int          unknown_before;
            logic [79:0] event_data;

            if (cycle + 1 - last_pair_edge < PAIR_SPACING)
                bench_error("pairs closer than four cycles");
            event_data = {4'd0, data[71:36], 4'd0, data[35:0]};
            unknown_before = model.unknown_lookups;
            model.next_partition = 0;
            void'(model.take_event(event_data, pair));
            item.edge_sampled = cycle + 1;
            item.known = thresholds_known == 3'b111 && model.unknown_lookups == unknown_before;
            item.counted = pair.counted;
            item.window = pair.window;
            item.bin = pair.bin;
            item.block_a = data[35:32];
            item.block_b = data[71:68];
            if (!item.known) foreach (bin_known[w, n]) bin_known[w][n] = 0;
            pairs.push_back(item);
            last_pair_edge = item.edge_sampled;
            pairs_offered++;
            if (item.known && pair.counted) begin
                pairs_counted++;
                if (pair.window == WINDOW_SCATTER &&
                    model.in_photopeak(pair.a.energy) != model.in_photopeak(pair.b.energy))
                    pairs_mixed_scatter++;
            end
            inputs.pair_valid = 1'b1;
            inputs.pair_data = data;
        endfunction

        function void offer_drain(int bin);
            drain_item_t item;
            if (pairs.size() > 0) bench_error("drain with a pair in the partition");
            item.edge_sampled = cycle + 1;
            item.bin = bin;
            item.known = {bin_known[WINDOW_SCATTER][bin], bin_known[WINDOW_PHOTOPEAK][bin]};
            item.data = {model.histogram[0][WINDOW_SCATTER][bin],
                         model.histogram[0][WINDOW_PHOTOPEAK][bin]};
            model.histogram[0][WINDOW_PHOTOPEAK][bin] = 0;
            model.histogram[0][WINDOW_SCATTER][bin] = 0;
            bin_known[WINDOW_PHOTOPEAK][bin] = 1;
            bin_known[WINDOW_SCATTER][bin] = 1;
            drains.push_back(item);
            drains_offered++;
            inputs.drain_valid = 1'b1;
            inputs.drain_bin = 10'(bin);
        endfunction

        function int access_kind(bit write, logic [11:0] address);
            if (address[11]) return write ? ACCESS_GRID_WRITE : ACCESS_GRID_READ;
            if (!write) return ACCESS_OTHER;
            case (address)
                ADDR_PHOTOPEAK, ADDR_SCATTER, ADDR_AXIAL: return ACCESS_THRESHOLD;
                ADDR_HIST_TARGET:                        return ACCESS_TARGET;
                ADDR_HIST_PRELOAD:                       return ACCESS_PRELOAD;
                default:                                 return ACCESS_OTHER;
            endcase
        endfunction

        // The model takes a write when it is offered: the bench sends nothing that depends on it
        // until cfg_done.
        function void offer_access(bit write, logic [11:0] address, logic [31:0] data);
            if (access.busy) bench_error("second access before cfg_done");
            access.busy = 1;
            access.edge_sampled = cycle + 1;
            access.kind = access_kind(write, address);
            access.write = write;
            access.address = address;
            access.data = data;
            access.data_known = 0;
            if (!write) read_held = 0;
            case (access.kind)
                ACCESS_GRID_READ: begin
                    access.data_known = model.grid_half_known(address[10], address[9:1],
                                                              address[0]);
                    access.read_data = model.grid_read_half(address[10], address[9:1],
                                                            address[0]);
                end
                ACCESS_GRID_WRITE, ACCESS_TARGET: model.register_write(address, data);
                ACCESS_THRESHOLD: begin
                    model.register_write(address, data);
                    thresholds_known[address - ADDR_PHOTOPEAK] = 1;
                end
                ACCESS_PRELOAD: begin
                    if (target_known) begin
                        model.register_write(address, data);
                        bin_known[model.target_window][model.target_bin] = 1;
                    end else begin
                        foreach (bin_known[w, n]) bin_known[w][n] = 0;
                    end
                end
                default: ;
            endcase
            if (access.kind == ACCESS_TARGET) target_known = 1;
            accesses_offered++;
            inputs.cfg_valid = 1'b1;
            inputs.cfg_write = write;
            inputs.cfg_addr = address;
            inputs.cfg_wdata = data;
        endfunction

        // One access, then its cfg_done, then a random pause.
        task access_wait(bit write, logic [11:0] address, logic [31:0] data,
                         int pause_max = 2);
            offer_access(write, address, data);
            tick();
            while (access.busy) tick();
            ticks($urandom_range(pause_max, 0));
        endtask

        // REGISTER HELPERS
        function logic [11:0] grid_half_address(int bank, int word, int half);
            return ADDR_GRID | 12'({bank[0], word[8:0], half[0]});
        endfunction

        // Unused register bits carry random values.
        function logic [31:0] window_word(int low, int high);
            return {4'($urandom()), 12'(high), 4'($urandom()), 12'(low)};
        endfunction

        task set_windows(int photopeak_low, int photopeak_high, int scatter_low,
                         int scatter_high, int axial);
            access_wait(1'b1, ADDR_PHOTOPEAK, window_word(photopeak_low, photopeak_high));
            access_wait(1'b1, ADDR_SCATTER, window_word(scatter_low, scatter_high));
            access_wait(1'b1, ADDR_AXIAL, {22'($urandom()), 10'(axial)});
        endtask

        task set_target(int window, int bin);
            logic [31:0] data;
            data = $urandom();
            data[9:0] = 10'(bin);
            data[16] = window[0];
            access_wait(1'b1, ADDR_HIST_TARGET, data);
        endtask

        task preload(int window, int bin, logic [31:0] value);
            set_target(window, bin);
            access_wait(1'b1, ADDR_HIST_PRELOAD, value, 3);
        endtask

        // An address that the partition answers with cfg_done alone.
        function logic [11:0] undecoded_address();
            logic [11:0] address;
            do address = 12'($urandom_range(12'h7FF, 0));
            while (address inside {ADDR_PHOTOPEAK, ADDR_SCATTER, ADDR_AXIAL, ADDR_HIST_TARGET,
                                   ADDR_HIST_PRELOAD});
            if ($urandom_range(1, 0)) address = 12'($urandom_range(12'h01F, 0));
            if (address inside {ADDR_PHOTOPEAK, ADDR_SCATTER, ADDR_AXIAL, ADDR_HIST_TARGET,
                                ADDR_HIST_PRELOAD})
                address = 12'h012;
            return address;
        endfunction

        // GRID
        // Smooth blocks keep gain near one and shifts small. Rough blocks add extreme nodes, so
        // the corrections clamp.
        function logic [31:0] random_node(bit rough);
            int gain;
            int dy;
            int dx;
            gain = $urandom_range(2500, 1650);
            dy = int'($urandom_range(48, 0)) - 24;
            dx = int'($urandom_range(48, 0)) - 24;
            if (rough && $urandom_range(2, 0) == 0) begin
                gain = $urandom_range(4095, 0);
                dy = int'($urandom_range(1023, 0)) - 512;
                dx = int'($urandom_range(1023, 0)) - 512;
            end
            return make_node(gain, dy, dx);
        endfunction

        // Node (k, r, c) goes to half 0 of its own word and half 1 of the word to its left.
        task load_block(int block, bit rough);
            logic [31:0] node;
            for (int row = 0; row < 8; row++)
                for (int column = 0; column < 8; column++) begin
                    node = random_node(rough);
                    access_wait(1'b1, grid_half_address(row % 2, grid_word(block, row, column), 0),
                                node, 1);
                    if (column > 0)
                        access_wait(1'b1, grid_half_address(row % 2,
                                                            grid_word(block, row, column - 1), 1),
                                    node, 1);
                end
        endtask

        task load_grid();
            for (int block = 0; block < 16; block++) load_block(block, block >= 12);
        endtask

        // Node columns 0 to 3 at gain 2049 and 4 to 7 at gain 4095, so that a block reaches
        // the scaled energies 4095 and 4096 at small x and 8188 at large x.
        task load_pileup_block(int block);
            logic [31:0] node;
            for (int row = 0; row < 8; row++)
                for (int column = 0; column < 8; column++) begin
                    node = make_node((column < 4) ? 2049 : 4095, int'($urandom_range(48, 0)) - 24,
                                     int'($urandom_range(48, 0)) - 24);
                    access_wait(1'b1, grid_half_address(row % 2, grid_word(block, row, column), 0),
                                node, 1);
                    if (column > 0)
                        access_wait(1'b1, grid_half_address(row % 2,
                                                            grid_word(block, row, column - 1), 1),
                                    node, 1);
                end
        endtask

        // PAIRS
        // Raw energy of a single whose corrected energy is target: the smallest e with
        // floor((e gain + 1024) / 2048) >= target, then checked against the model. With
        // scaled set, the target is the scaled energy before the clamp (up to 8188).
        function bit draw_single(int block, int target, int y_center, int y_spread,
                                 output logic [35:0] single, input bit scaled = 0);
            int     x;
            int     y;
            int     dx;
            int     dy;
            int     gain;
            longint energy;
            single_t corrected;

            for (int attempt = 0; attempt < 16; attempt++) begin
                x = $urandom_range(1023, 0);
                y = clamp(y_center + int'($urandom_range(2 * y_spread, 0)) - y_spread, 0, 1023);
                if (target < 0) begin
                    energy = $urandom_range(4095, 0);
                end else begin
                    model.lookup(block, x, y, dx, dy, gain);
                    if (gain <= 0) continue;
                    energy = (longint'(target) * 2048 - 1024 + gain - 1) / gain;
                    if (energy < 0) energy = 0;
                    if (energy > 4095) continue;
                end
                single = {4'(block), 12'(energy), 10'(y), 10'(x)};
                if (target >= 0) begin
                    corrected = model.correct({4'd0, single});
                    if ((scaled ? corrected.scaled : corrected.energy) != target) continue;
                end
                return 1;
            end
            return 0;
        endfunction

        // Corrected energies: both edges of both windows, inside, outside, or any raw value.
        function int pick_energy();
            int candidates[$];
            int photopeak_low  = model.photopeak_low;
            int photopeak_high = model.photopeak_high;
            int scatter_low    = model.scatter_low;
            int scatter_high   = model.scatter_high;
            int choice;
            candidates = '{photopeak_low - 1, photopeak_low, photopeak_high, photopeak_high + 1,
                           scatter_low - 1, scatter_low, scatter_high, scatter_high + 1};
            choice = $urandom_range(15, 0);
            if (choice < 8) return clamp(candidates[choice], 0, 4095);
            if (choice < 11 && photopeak_low <= photopeak_high)
                return $urandom_range(photopeak_high, photopeak_low);
            if (choice < 14 && scatter_low <= scatter_high)
                return $urandom_range(scatter_high, scatter_low);
            if (choice == 14) return 4095;
            return -1;
        endfunction

        // Block B mostly faces block A across the ring, so most lines fall in the field of view.
        function bit draw_pair(output logic [71:0] data);
            int          block_a;
            int          block_b;
            int          spread;
            logic [35:0] single_a;
            logic [35:0] single_b;
            block_a = $urandom_range(15, 0);
            if ($urandom_range(3, 0) == 0) block_b = $urandom_range(15, 0);
            else block_b = (block_a + 7 + $urandom_range(2, 0)) % 16;
            spread = clamp(int'(model.axial_limit) + 24, 24, 1023);
            if (!draw_single(block_a, pick_energy(), $urandom_range(1023, 0), 0, single_a))
                return 0;
            if (!draw_single(block_b, pick_energy(), single_a[19:10], spread, single_b))
                return 0;
            data = {single_b, single_a};
            return 1;
        endfunction

        function bit pair_classified(logic [71:0] data, output pair_t pair);
            int unknown_before;
            unknown_before = model.unknown_lookups;
            pair = model.classify({4'd0, data[71:36], 4'd0, data[35:0]});
            return thresholds_known == 3'b111 && model.unknown_lookups == unknown_before;
        endfunction

        // A short burst of pairs at random spacings, then every pair retired.
        task pair_burst(int count, int spacing_max = 8);
            logic [71:0] data;
            for (int n = 0; n < count; n++) begin
                while (!draw_pair(data)) ;
                while (cycle + 1 - last_pair_edge < PAIR_SPACING) tick();
                offer_pair(data);
                tick();
                ticks($urandom_range(spacing_max - PAIR_SPACING, 0) + PAIR_SPACING - 1);
            end
            wait_pairs();
        endtask

        // DRAINS
        // Every bin once, in one of three orders, back to back or with gaps, sometimes the same
        // bin twice in a row. Reads and undecoded accesses may run beside the drains, and the
        // caller may offer pairs before the last drain returns.
        task drain_all(bit gaps = 0, bit beside = 0, bit settle = 1);
            int order[$];
            int style;
            wait_pairs();
            ticks($urandom_range(3, 0));
            for (int n = 0; n < BINS; n++) order.push_back(n);
            style = $urandom_range(2, 0);
            if (style == 1) order.reverse();
            if (style == 2) order.shuffle();
            foreach (order[i]) begin
                if (beside && !access.busy && $urandom_range(3, 0) == 0) begin
                    if ($urandom_range(1, 0))
                        offer_access(1'b0, grid_half_address($urandom_range(1, 0),
                                                             $urandom_range(511, 0),
                                                             $urandom_range(1, 0)), $urandom());
                    else
                        offer_access($urandom_range(1, 0), undecoded_address(), $urandom());
                end
                offer_drain(order[i]);
                tick();
                if ($urandom_range(31, 0) == 0) begin
                    offer_drain(order[i]);
                    tick();
                end
                if (gaps && $urandom_range(3, 0) == 0) ticks($urandom_range(6, 1));
            end
            if (settle) wait_all();
        endtask

        // TEST: CONFIG
        // Grid words written and read back, with random data on reads and random unused bits;
        // undecoded and read-only accesses; thresholds and preloads seen through pairs and drains.
        task test_config();
            int          bank;
            int          word;
            int          half;
            logic [11:0] address;
            pair_t       pair;
            logic [71:0] data;
            logic [31:0] count;

            load_grid();
            set_windows(1700, 2300, 900, 1600, 200);

            // read back halves, some just written, some of the loaded grid
            repeat (150) begin
                bank = $urandom_range(1, 0);
                word = $urandom_range(511, 0);
                half = $urandom_range(1, 0);
                address = grid_half_address(bank, word, half);
                if ($urandom_range(1, 0)) access_wait(1'b1, address, $urandom(), 0);
                access_wait(1'b0, address, $urandom(), 3);
                if ($urandom_range(2, 0) == 0)
                    access_wait($urandom_range(1, 0), undecoded_address(), $urandom());
                if ($urandom_range(3, 0) == 0) ticks($urandom_range(12, 1));
            end
            repeat (40) access_wait(1'b0, grid_half_address($urandom_range(1, 0),
                                                            $urandom_range(511, 0),
                                                            $urandom_range(1, 0)), $urandom(), 0);

            // reads of the decoded registers must not write them
            repeat (20) begin
                access_wait(1'b0, ADDR_PHOTOPEAK + 12'($urandom_range(2, 0)), $urandom());
                access_wait(1'b0, ADDR_HIST_TARGET + 12'($urandom_range(1, 0)), $urandom());
            end
            repeat (60) access_wait($urandom_range(1, 0), undecoded_address(), $urandom());

            // the grid halves above broke node twins, so reload before pairs
            load_grid();
            drain_all();
            pair_burst(400);
            drain_all(1);

            // preloads in both windows, then drained
            repeat (48) preload($urandom_range(1, 0), $urandom_range(BINS - 1, 0), $urandom());
            repeat (60) begin
                access_wait(1'b0, ADDR_HIST_PRELOAD, $urandom());
                access_wait(1'b0, ADDR_HIST_TARGET, $urandom());
            end
            drain_all();

            // saturation: a counted pair's bin preloaded just below the top, then the pair twice
            repeat (12) begin
                do begin
                    while (!draw_pair(data)) ;
                end while (!(pair_classified(data, pair) && pair.counted));
                count = 32'hFFFF_FFFF - 32'($urandom_range(1, 0));
                preload(pair.window, pair.bin, count);
                repeat (3) begin
                    while (cycle + 1 - last_pair_edge < PAIR_SPACING) tick();
                    offer_pair(data);
                    tick();
                end
                wait_pairs();
                offer_drain(pair.bin);
                tick();
                offer_drain(pair.bin);
                tick();
                wait_all();
            end

            // thresholds changed between bursts, each checked by retire_counted and a drain
            repeat (4) begin
                set_windows($urandom_range(2400, 1200), $urandom_range(3000, 2000),
                            $urandom_range(1200, 400), $urandom_range(2200, 1000),
                            $urandom_range(300, 0));
                pair_burst(150, 6);
            end
            drain_all(1);
        endtask

        // TEST: WINDOWS
        // Window layouts apart, touching, overlapping and nested, at the ends of the energy range
        // and empty, with energies on every edge. Every bin is drained after each layout.
        task test_windows();
            int layouts [9][4] = '{
                '{1700, 2300, 900, 1500},     // photopeak low, high, scatter low, high
                '{900, 1500, 1700, 2300},
                '{1700, 2300, 900, 1699},
                '{1700, 2300, 2301, 2800},
                '{1700, 2300, 900, 1800},
                '{1700, 2300, 2200, 2600},
                '{1500, 1800, 1200, 2300},
                '{0, 1000, 3000, 4095},
                '{2000, 1999, 800, 2600}};
            load_grid();
            drain_all();
            foreach (layouts[i]) begin
                set_windows(layouts[i][0], layouts[i][1], layouts[i][2], layouts[i][3],
                            $urandom_range(1, 0) ? 1023 : $urandom_range(120, 0));
                pair_burst(220, 5);
                drain_all(i % 2);
            end
            drain_all();
        endtask

        // TEST: TRAFFIC
        // Pairs at up to full rate with repeats of one bin, grid reads and writes of other blocks,
        // preloads of untouched bins and undecoded accesses in flight beside them.
        function bit access_allowed(bit write, logic [11:0] address, int window, int bin);
            int kind;
            kind = access_kind(write, address);
            if (kind == ACCESS_THRESHOLD) return pairs.size() == 0;
            if (kind == ACCESS_GRID_WRITE) begin
                foreach (pairs[i])
                    if (pairs[i].block_a == address[9:6] || pairs[i].block_b == address[9:6])
                        return 0;
            end
            if (kind == ACCESS_PRELOAD) begin
                foreach (pairs[i])
                    if (!pairs[i].known ||
                        (pairs[i].counted && pairs[i].window == window && pairs[i].bin == bin))
                        return 0;
                foreach (drains[i]) if (drains[i].bin == bin) return 0;
            end
            return 1;
        endfunction

        function bit pair_allowed(logic [71:0] data);
            pair_t pair;
            bit    known;
            if (!access.busy) return 1;
            if (access.kind == ACCESS_THRESHOLD) return 0;
            if (access.kind == ACCESS_GRID_WRITE &&
                (data[35:32] == access.address[9:6] || data[71:68] == access.address[9:6]))
                return 0;
            if (access.kind == ACCESS_PRELOAD) begin
                known = pair_classified(data, pair);
                if (!known) return 0;
                if (pair.counted && pair.window == model.target_window &&
                    pair.bin == model.target_bin)
                    return 0;
            end
            return 1;
        endfunction

        task traffic_round(int pair_count);
            logic [71:0] hot[$];
            logic [71:0] data;
            logic [11:0] address;
            logic [31:0] value;
            int          offered;
            int          next_gap;
            int          access_gap;
            int          choice;
            int          window;
            int          bin;
            bit          have_pair;

            repeat (4) begin
                while (!draw_pair(data)) ;
                hot.push_back(data);
            end
            offered = 0;
            next_gap = PAIR_SPACING;
            access_gap = 0;
            have_pair = 0;
            while (offered < pair_count || pairs.size() > 0 || access.busy) begin
                // pair
                if (offered < pair_count && !have_pair) begin
                    if ($urandom_range(2, 0) == 0) data = hot[$urandom_range(hot.size() - 1, 0)];
                    else while (!draw_pair(data)) ;
                    have_pair = 1;
                end
                if (have_pair && cycle + 1 - last_pair_edge >= next_gap && pair_allowed(data)) begin
                    offer_pair(data);
                    offered++;
                    have_pair = 0;
                    next_gap = $urandom_range(1, 0) ? PAIR_SPACING
                                                    : $urandom_range(12, PAIR_SPACING);
                end

                // access beside the pairs
                if (!access.busy && access_gap > 0) access_gap--;
                else if (!access.busy && offered < pair_count) begin
                    choice = $urandom_range(9, 0);
                    window = 0;
                    bin = 0;
                    if (choice < 4) begin
                        address = grid_half_address($urandom_range(1, 0), $urandom_range(511, 0),
                                                    $urandom_range(1, 0));
                        if (access_allowed(1'b0, address, 0, 0))
                            offer_access(1'b0, address, $urandom());
                    end else if (choice < 6) begin
                        // a new half of a block that no pair in flight uses
                        address = grid_half_address($urandom_range(1, 0), $urandom_range(511, 0),
                                                    $urandom_range(1, 0));
                        if (access_allowed(1'b1, address, 0, 0))
                            offer_access(1'b1, address, random_node(address[9:6] >= 12));
                    end else if (choice < 8) begin
                        window = $urandom_range(1, 0);
                        bin = $urandom_range(BINS - 1, 0);
                        if (access_allowed(1'b1, ADDR_HIST_PRELOAD, window, bin)) begin
                            value = $urandom();
                            value[9:0] = 10'(bin);
                            value[16] = window[0];
                            offer_access(1'b1, ADDR_HIST_TARGET, value);
                        end
                    end else if (choice == 8 && target_known &&
                                 access_allowed(1'b1, ADDR_HIST_PRELOAD, model.target_window,
                                                model.target_bin)) begin
                        offer_access(1'b1, ADDR_HIST_PRELOAD, $urandom());
                    end else begin
                        offer_access($urandom_range(1, 0), undecoded_address(), $urandom());
                    end
                    access_gap = $urandom_range(3, 0);
                end

                tick();
            end
        endtask

        task test_traffic();
            load_grid();
            drain_all();
            repeat (3) begin
                set_windows($urandom_range(2200, 1500), $urandom_range(2800, 2000),
                            $urandom_range(1400, 600), $urandom_range(2000, 1200),
                            $urandom_range(600, 20));
                traffic_round(350);
                drain_all($urandom_range(1, 0), 1, 0);
                pair_burst(40, 4);
                drain_all(0, 1);
            end
        endtask

        // TEST: RESET
        // A core reset in mid-traffic, then pairs, drains and accesses offered exactly at the
        // first, second or third edge after core_rst_n rises. Only the third edge takes them.
        task reset_partition(int low_cycles);
            // fall at a random point of the cycle
            fork
                begin
                    #(period_ns * (real'($urandom_range(900, 50)) + 0.5) / 1000.0);
                    inputs.core_rst_n = 1'b0;
                end
            join_none
            tick();
            for (int n = 1; n < low_cycles; n++) begin
                tick();
                // random offers while in reset, none in its last four cycles
                if (n < low_cycles - 4) begin
                    inputs.pair_valid = ($urandom_range(4, 0) == 0);
                    inputs.drain_valid = $urandom_range(1, 0);
                    inputs.cfg_valid = ($urandom_range(3, 0) == 0);
                end
            end
        endtask

        task release_with_offers(int pair_edge, int drain_edge, int access_edge);
            logic [71:0] data;
            // core_rst_n rises before the next edge, which is the first after the release
            fork
                begin
                    #(period_ns * (real'($urandom_range(230, 10)) + 0.5) / 1000.0);
                    inputs.core_rst_n = 1'b1;
                end
            join_none
            for (int edge_after = 1; edge_after <= 3; edge_after++) begin
                if (edge_after == 3) begin
                    if (pair_edge == 3) begin
                        data = {$urandom(), $urandom(), $urandom()};
                        offer_pair(data);
                    end
                    if (drain_edge == 3) offer_drain($urandom_range(BINS - 1, 0));
                    if (access_edge == 3)
                        offer_access($urandom_range(1, 0), 12'($urandom()), $urandom());
                end else begin
                    if (pair_edge == edge_after) inputs.pair_valid = 1'b1;
                    if (drain_edge == edge_after) inputs.drain_valid = 1'b1;
                    if (access_edge == edge_after) inputs.cfg_valid = 1'b1;
                end
                if (pair_edge == edge_after) release_offers[0][edge_after - 1]++;
                if (drain_edge == edge_after) release_offers[1][edge_after - 1]++;
                if (access_edge == edge_after) release_offers[2][edge_after - 1]++;
                tick();
            end
        endtask

        // Grid and thresholds are undefined after a core reset, and so is every count.
        task reload_after_reset(int block_a, int block_b);
            wait_all();
            set_windows($urandom_range(2000, 1500), $urandom_range(2600, 2000),
                        $urandom_range(1400, 800), $urandom_range(1900, 1400), 1023);
            load_block(block_a, 0);
            load_block(block_b, 0);
            drain_all();
        endtask

        // pairs of two facing blocks only, so that two blocks of grid are enough
        function bit draw_local_pair(int block_a, int block_b, output logic [71:0] data);
            logic [35:0] single_a;
            logic [35:0] single_b;
            if (!draw_single(block_a, pick_energy(), $urandom_range(1023, 0), 0, single_a))
                return 0;
            if (!draw_single(block_b, pick_energy(), single_a[19:10], 64, single_b)) return 0;
            data = {single_b, single_a};
            return 1;
        endfunction

        task test_reset();
            int          block_a;
            int          block_b;
            int          pair_edge;
            int          drain_edge;
            int          access_edge;
            int          stop_after;
            logic [71:0] data;

            block_a = $urandom_range(7, 0);
            block_b = block_a + 8;
            reload_after_reset(block_a, block_b);
            for (int trial = 0; trial < 15; trial++) begin
                // traffic of every kind, cut by the reset at a random cycle
                stop_after = $urandom_range(60, 4);
                for (int n = 0; n < stop_after; n++) begin
                    if (cycle + 1 - last_pair_edge >= PAIR_SPACING && drains.size() == 0 &&
                        $urandom_range(1, 0)) begin
                        if (draw_local_pair(block_a, block_b, data) && pair_allowed(data))
                            offer_pair(data);
                    end else if (pairs.size() == 0 && !inputs.pair_valid &&
                                 $urandom_range(2, 0) == 0) begin
                        offer_drain($urandom_range(BINS - 1, 0));
                    end
                    if (!access.busy && $urandom_range(2, 0) == 0) begin
                        if ($urandom_range(1, 0))
                            offer_access(1'b0, grid_half_address($urandom_range(1, 0),
                                                                 $urandom_range(511, 0), 0),
                                         $urandom());
                        else if (pairs.size() == 0)
                            offer_access(1'b1, ADDR_AXIAL, $urandom());
                        else
                            offer_access(1'b1, undecoded_address(), $urandom());
                    end
                    tick();
                end
                reset_partition(RESET_CYCLES + $urandom_range(8, 0));

                // one of each kind at most, and no drain beside a pair that the third edge takes
                pair_edge   = $urandom_range(3, 0);
                drain_edge  = $urandom_range(3, 0);
                access_edge = $urandom_range(3, 0);
                if (trial < 9) begin
                    pair_edge   = trial % 3 + 1;
                    drain_edge  = (trial + 1) % 3 + 1;
                    access_edge = (trial + 2) % 3 + 1;
                end
                if (pair_edge == 3 && drain_edge == 3) drain_edge = $urandom_range(2, 0);
                release_with_offers(pair_edge, drain_edge, access_edge);
                reload_after_reset(block_a, block_b);

                // pairs and drains work again
                repeat (30) begin
                    while (!draw_local_pair(block_a, block_b, data)) ;
                    while (cycle + 1 - last_pair_edge < PAIR_SPACING) tick();
                    offer_pair(data);
                    tick();
                    ticks($urandom_range(3, 0) + PAIR_SPACING - 1);
                end
                drain_all();
            end
        endtask

        // TEST: PILE-UP
        // Scaled energies of 4095, 4096 and 8188 in the first and in the second single, against
        // a partner inside each window and against each other, with a window's high threshold
        // at 4095. The last two layouts start a window at 0, where the low twelve bits of 4096
        // fall, so that 4096 and 8188 meet partners that their low bits alone would count with.
        // Every pair lies inside the axial limit and the field of view, so its windows alone
        // decide retire_counted and its histogram, which the drains check.
        function int inside_only(int low, int high, int other_low, int other_high);
            int energy;
            high = (high < ENERGY_MAX) ? high : ENERGY_MAX - 1;
            for (int attempt = 0; attempt < 64; attempt++) begin
                energy = $urandom_range(high, low);
                if (energy < other_low || energy > other_high) return energy;
            end
            return energy;
        endfunction

        // A pair with a saturated single that its low twelve bits alone would count.
        function bit aliased_in_window(pair_t pair);
            if (!pair.a.saturated && !pair.b.saturated) return 0;
            return model.in_either(pair.a.scaled % (ENERGY_MAX + 1)) &&
                   model.in_either(pair.b.scaled % (ENERGY_MAX + 1));
        endfunction

        function bit draw_scaled_pair(int scaled_a, int scaled_b, output logic [71:0] data);
            int          block_a;
            int          block_b;
            logic [35:0] single_a;
            logic [35:0] single_b;
            pair_t       pair;
            block_a = $urandom_range(15, 0);
            block_b = (block_a + 7 + $urandom_range(2, 0)) % 16;
            if (!draw_single(block_a, scaled_a, $urandom_range(1023, 0), 0, single_a, 1))
                return 0;
            if (!draw_single(block_b, scaled_b, single_a[19:10], 24, single_b, 1)) return 0;
            data = {single_b, single_a};
            void'(pair_classified(data, pair));
            return !pair.axial_reject && !pair.fov_reject;
        endfunction

        task test_pileup();
            int          layouts [5][4] = '{
                '{3000, 4095, 1000, 2999},    // photopeak low, high, scatter low, high
                '{1000, 2999, 3000, 4095},
                '{3500, 4095, 2000, 4095},
                '{0, 999, 1000, 4095},
                '{2000, 4095, 0, 4095}};
            int          piled [3] = '{ENERGY_MAX, ENERGY_MAX + 1, SCALED_ENERGY_MAX};
            int          partners[$];
            int          scaled_a;
            int          scaled_b;
            int          first_hits [3];
            int          second_hits [3];
            int          first_aliased [3];   // saturated single in a pair its low bits count
            int          second_aliased [3];
            int          kept_at_top [2];
            int          saturated_rejects;
            logic [71:0] data;
            pair_t       pair;
            for (int block = 0; block < 16; block++) load_pileup_block(block);
            drain_all();
            first_hits = '{0, 0, 0};
            second_hits = '{0, 0, 0};
            first_aliased = '{0, 0, 0};
            second_aliased = '{0, 0, 0};
            kept_at_top = '{0, 0};
            saturated_rejects = 0;

            foreach (layouts[i]) begin
                set_windows(layouts[i][0], layouts[i][1], layouts[i][2], layouts[i][3], 400);
                partners.delete();
                partners.push_back(inside_only(layouts[i][0], layouts[i][1], layouts[i][2],
                                               layouts[i][3]));
                partners.push_back(inside_only(layouts[i][2], layouts[i][3], layouts[i][0],
                                               layouts[i][1]));
                foreach (piled[j]) partners.push_back(piled[j]);

                repeat (2)
                    foreach (piled[j])
                        foreach (partners[k])
                            for (int order = 0; order < 2; order++) begin
                                scaled_a = order ? partners[k] : piled[j];
                                scaled_b = order ? piled[j] : partners[k];
                                while (!draw_scaled_pair(scaled_a, scaled_b, data)) ;
                                void'(pair_classified(data, pair));
                                foreach (piled[n]) begin
                                    if (pair.a.scaled == piled[n]) first_hits[n]++;
                                    if (pair.b.scaled == piled[n]) second_hits[n]++;
                                    if (pair.a.scaled == piled[n] && pair.a.saturated &&
                                        aliased_in_window(pair))
                                        first_aliased[n]++;
                                    if (pair.b.scaled == piled[n] && pair.b.saturated &&
                                        aliased_in_window(pair))
                                        second_aliased[n]++;
                                end
                                if ((pair.a.saturated || pair.b.saturated) && !pair.counted)
                                    saturated_rejects++;
                                if (pair.counted && (pair.a.scaled == ENERGY_MAX ||
                                                     pair.b.scaled == ENERGY_MAX))
                                    kept_at_top[pair.window]++;
                                while (cycle + 1 - last_pair_edge < PAIR_SPACING) tick();
                                offer_pair(data);
                                tick();
                                ticks($urandom_range(4, 0));
                            end
                drain_all(i % 2);
            end
            $display("pile-up: %0d rejected with a saturated single, %s", saturated_rejects,
                     $sformatf("4095 kept in photopeak %0d and scatter %0d", kept_at_top[0],
                               kept_at_top[1]));
            foreach (piled[j])
                $display("scaled %0d: %0d as the first single, %0d as the second%s", piled[j],
                         first_hits[j], second_hits[j],
                         (piled[j] > ENERGY_MAX) ?
                             $sformatf(", %0d and %0d in a window by their low bits",
                                       first_aliased[j], second_aliased[j]) : "");
            if (saturated_rejects < 200 || kept_at_top[0] < 20 || kept_at_top[1] < 20)
                fail("pile-up pairs too few of a kind");
            foreach (piled[j]) begin
                if (first_hits[j] < 40 || second_hits[j] < 40)
                    fail($sformatf("scaled %0d too rarely in one of the singles", piled[j]));
                if (piled[j] > ENERGY_MAX && (first_aliased[j] < 24 || second_aliased[j] < 24))
                    fail($sformatf("scaled %0d too rarely in a window by its low bits",
                                   piled[j]));
            end
        endtask

        // RUN
        task run();
            errors = 0;
            checks = 0;
            cycle = 0;
            judging = 0;
            quiet_cycles = 0;
            last_pair_edge = -PAIR_SPACING;
            read_held = 0;
            access = '{default: 0};
            pairs_offered = 0;
            pairs_counted = 0;
            pairs_mixed_scatter = 0;
            drains_offered = 0;
            accesses_offered = 0;
            grid_reads_checked = 0;
            resets_applied = 0;
            foreach (release_offers[i, j]) release_offers[i][j] = 0;
            model = new();
            forget_partition();
            inputs.test_mode = 1'b0;
            inputs.scan_en = 1'b0;
            inputs.core_rst_n = 1'b0;
            idle_inputs();

            // first reset, judged from its second edge on
            ticks(RESET_CYCLES);
            fork
                begin
                    #(period_ns * (real'($urandom_range(230, 10)) + 0.5) / 1000.0);
                    inputs.core_rst_n = 1'b1;
                end
            join_none
            ticks(3);

            case (test_name)
                "config":  test_config();
                "windows": test_windows();
                "traffic": test_traffic();
                "reset":   test_reset();
                "pileup":  test_pileup();
                default:   bench_error($sformatf("unknown test %s", test_name));
            endcase
            wait_all();
            ticks(IDLE_RISE_LIMIT + 2);

            $display("%0d pairs (%0d counted, %0d mixed scatter), %0d drains, %0d accesses",
                     pairs_offered, pairs_counted, pairs_mixed_scatter, drains_offered,
                     accesses_offered);
            $display("%0d grid reads checked, %0d resets, %0d completions checked",
                     grid_reads_checked, resets_applied, checks);
            if (test_name == "reset")
                foreach (release_offers[kind])
                    $display("%s offered at edges 1, 2 and 3 after the release: %0d, %0d, %0d",
                             offer_names[kind], release_offers[kind][0],
                             release_offers[kind][1], release_offers[kind][2]);
            $display("%0d cycles", cycle);
            if (errors == 0) $display("BENCH PASS");
            else $display("BENCH FAIL: %0d errors", errors);
            $finish;
        endtask

    endclass

endpackage

module srb_part_tb;
    import srb_part_bench_pkg::*;

    srb_part_inputs  driven ();
    srb_part_outputs sensed ();

    srb_part dut (
        .core_clk         (driven.core_clk),
        .core_rst_n       (driven.core_rst_n),
        .pair_valid       (driven.pair_valid),
        .pair_data        (driven.pair_data),
        .retire           (sensed.retire),
        .retire_counted   (sensed.retire_counted),
        .drain_valid      (driven.drain_valid),
        .drain_bin        (driven.drain_bin),
        .drain_data_valid (sensed.drain_data_valid),
        .drain_data       (sensed.drain_data),
        .cfg_valid        (driven.cfg_valid),
        .cfg_write        (driven.cfg_write),
        .cfg_addr         (driven.cfg_addr),
        .cfg_wdata        (driven.cfg_wdata),
        .cfg_done         (sensed.cfg_done),
        .cfg_rdata        (sensed.cfg_rdata),
        .idle             (sensed.idle),
        .test_mode        (driven.test_mode),
        .scan_en          (driven.scan_en),
        .scan_in          (driven.scan_in),
        .scan_out         (sensed.scan_out)
    );

    // SETTINGS
    string         test_name;
    int            seed;
    real           period_ns;
    srb_part_bench bench;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.708;
        void'($urandom(seed));
        $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);
        driven.core_clk = 1'b0;
        driven.core_rst_n = 1'b0;
        bench = new(driven, sensed, test_name, period_ns);
        fork
            forever #(period_ns / 2.0) driven.core_clk = ~driven.core_clk;
        join_none
        bench.run();
    end

    // WATCHDOG
    // The longest run takes about an eighth of this.
    initial begin
        #1;
        #(400000.0 * period_ns);
        $display("BENCH FAIL: watchdog expired in test %s", test_name);
        $finish;
    end

    // MONITORS
    realtime clock_edge;
    realtime reset_fall;

    always @(posedge driven.core_clk) clock_edge = $realtime;

    always @(negedge driven.core_rst_n) begin
        reset_fall = $realtime;
        if (bench != null) bench.core_reset_fell();
    end

    always @(sensed.retire or sensed.drain_data_valid or sensed.cfg_done or sensed.idle)
        if (bench != null) bench.output_changed(clock_edge, reset_fall);

endmodule
