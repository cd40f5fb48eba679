// Host, monitors and tests of the rebinning engine testbench.
`timescale 1ns/1ps
package srb_bench_pkg;
    import srb_model_pkg::*;
    import srb_stimulus_pkg::*;

    localparam int  WORKLOAD_CYCLES     = 16384;  // throughput window after the link opens
    localparam int  CLEAR_MIN_CYCLES    = 1024;   // one bin written per cycle at best
    localparam int  READOUT_SLACK_WORDS = 25;     // largest FIFO (24) and the output register
    localparam int  READOUT_FLOW_WORDS  = 4;      // the same with rd_ready held high
    localparam int  DRAIN_START_LIMIT   = 40;     // cycles from pending to the first word
    localparam int  ACK_TIMEOUT         = 400;    // reg_clk cycles

    class srb_bench;

        virtual srb_ports vif;
        srb_model         model;
        srb_stimulus      stimulus;
        real              core_period;
        real              reg_period;
        string            test_name;

        function new(virtual srb_ports ports, real core_period_ns, real reg_period_ns);
            vif         = ports;
            core_period = core_period_ns;
            reg_period  = reg_period_ns;
            model       = new();
            stimulus    = new(model);
        endfunction

        // RESULTS
        int errors;
        int checks;

        function void fail(string message);
            errors++;
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
            if (errors >= 20) begin
                $display("BENCH FAIL: stopping after %0d errors", errors);
                $finish;
            end
        endfunction

        // A wait that expired ends the run: what follows would only wait again.
        function void give_up(string message);
            fail(message);
            $display("BENCH FAIL");
            $finish;
        endfunction

        function void check_equal(string what, logic [63:0] got, logic [63:0] expected);
            checks++;
            if (got !== expected)
                fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
        endfunction

        int  core_cycle;
        int  reg_cycle;
        real last_reg_edge;

        // CORE RESET BOOKKEEPING
        // The model follows the core reset at its asserting edge. Everything the DUT held
        // for the host (readout words, a pending command) is lost with it.
        bit  acquire_allowed;
        bit  command_waiting;
        bit  command_active;
        int  command_kind;
        int  command_boundary_cycle;
        int  core_release_cycle;
        int  core_resets;
        int  reg_edges_in_core_reset;
        bit  bench_started;
        int  reset_edges;          // core edges seen under the first core reset
        logic [63:0] expected_words[$];
        logic [63:0] expected_upper[$];  // highest legal word, above the expected one only
                                         // for a bin preloaded against its updates
        int  words_taken;
        int  words_due_at_end;     // readout words not yet taken when a drain ends
        bit  ready_held_in_drain;

        localparam int COMMAND_DRAIN = 1;
        localparam int COMMAND_CLEAR = 2;

        // The top calls these at the edges of the clocks, resets and register outputs.
        function void core_reset_fell();
            if (!bench_started) return;

            core_resets++;
            reg_edges_in_core_reset = 0;
            model.core_reset();
            acquire_allowed = 0;
            command_waiting = 0;
            command_active  = 0;
            expected_words.delete();
            expected_upper.delete();
            words_taken = 0;
        endfunction

        function void core_reset_rose();
            core_release_cycle = core_cycle;
        endfunction

        // EVENT LINK DRIVER
        typedef struct {
            bit          valid;
            logic [79:0] data;
        } slot_t;

        localparam int TRAFFIC_OFF      = 0;
        localparam int TRAFFIC_QUEUE    = 1;
        localparam int TRAFFIC_GENERATE = 2;

        localparam int PROFILE_WORKLOAD = 0;
        localparam int PROFILE_RANDOM   = 1;
        localparam int PROFILE_LOW      = 2;  // blocks 0 to 7 only
        localparam int PROFILE_HOT      = 3;  // drawn from hot_events

        int    traffic_mode;
        int    event_profile;
        logic [79:0] hot_events[$];
        int    gap_percent;
        int    malformed_percent;
        int    pileup_percent;      // +pileup_percent: workload singles with a second photon
        int    saturated_singles;   // taken on the link
        slot_t slot_queue[$];
        bit    holding;
        int    shot_cycle = -1;
        bit    withdraw;
        int    accepted_total;
        int    last_accept_cycle = -1000;
        int    previous_accept_cycle = -1000;

        // throughput window
        bit  measure_armed;
        bit  measure_active;
        bit  measure_done;
        int  measure_length;
        int  measure_cycles;
        int  measure_accepted;
        real measure_start_ns;
        real measure_end_ns;
        bit  link_expected_open;

        // command boundary coverage: [kind][phase], and pending in the cycle of a sparse event
        int boundary_phase_hits [3][4];
        int boundary_sparse_hits [3];

        function logic [79:0] generate_event();
            case (event_profile)
                PROFILE_RANDOM: return stimulus.random_event(malformed_percent);
                PROFILE_LOW:    return stimulus.workload_event(8);
                PROFILE_HOT:    return hot_events[$urandom_range(hot_events.size() - 1, 0)];
                default:        return piled_up(stimulus.workload_event());
            endcase
        endfunction

        // A second photon in the same single adds its energy, up to the raw field's 4095. No
        // random number is drawn at the default of 0, so that the workload's stream, and with
        // it the power activity, stays that of release 1.2.
        function logic [79:0] piled_up(logic [79:0] event_data);
            if (pileup_percent > 0 && int'($urandom_range(99, 0)) < pileup_percent)
                event_data[31:20] = (event_data[31:20] > 12'd2047) ? 12'd4095
                                                                   : {event_data[30:20], 1'b0};
            return event_data;
        endfunction

        function void record_event(logic [79:0] event_data);
            pair_t pair;
            int    unknown_before;
            if (!acquire_allowed) fail("event taken while CONTROL.acquire is 0");
            if (core_cycle - core_release_cycle < CLEAR_MIN_CYCLES)
                fail("event taken during the post-reset clear");
            unknown_before = model.unknown_lookups;
            void'(model.take_event(event_data, pair));
            if (model.unknown_lookups != unknown_before)
                fail("event taken before its grid words were loaded");
            if (pair.a.saturated) saturated_singles++;
            if (pair.b.saturated) saturated_singles++;
            accepted_total++;
            previous_accept_cycle = last_accept_cycle;
            last_accept_cycle = core_cycle;
        endfunction

        function void apply_command();
            int phase;
            ready_held_in_drain = 0;
            command_waiting = 0;
            command_active = 1;
            command_boundary_cycle = core_cycle;
            phase = model.next_partition;
            boundary_phase_hits[command_kind][phase]++;
            if (last_accept_cycle == core_cycle - 1 && previous_accept_cycle < core_cycle - 30)
                boundary_sparse_hits[command_kind]++;
            if (command_kind == COMMAND_DRAIN) model.drain(expected_words, expected_upper);
            else model.clear();
        endfunction

        // Outputs are judged from the second core edge under the first reset: before it a
        // gate-level start state may still show in the registers.
        bit scan_in_steady;

        function void core_edge();
            core_cycle++;
            if (!scan_in_steady) vif.scan_in <= 5'($urandom());
            if (!vif.core_rst_n && reset_edges < 2) reset_edges++;
            link_edge();
            readout_edge();
        endfunction

        function void link_edge();
            bit    taken;
            slot_t slot;
            taken = 0;

            // protocol at this edge
            if (reset_edges >= 2) begin
                if ($isunknown(vif.ev_ready)) fail("ev_ready is unknown");
                if (!vif.core_rst_n && vif.ev_ready !== 1'b0)
                    fail("ev_ready high during core reset");
                if (vif.core_rst_n && vif.ev_ready === 1'b1) begin
                    if (!acquire_allowed) fail("ev_ready high while CONTROL.acquire is 0");
                    if (core_cycle - core_release_cycle <= CLEAR_MIN_CYCLES)
                        fail("ev_ready high before the post-reset clear can have ended");
                    if (command_active && command_kind == COMMAND_CLEAR &&
                        core_cycle - command_boundary_cycle < CLEAR_MIN_CYCLES)
                        fail("ev_ready high while the clear runs");
                    if (command_active && command_kind == COMMAND_DRAIN) begin
                        words_due_at_end = expected_words.size();
                        if (words_due_at_end > (ready_held_in_drain ? READOUT_SLACK_WORDS
                                                                    : READOUT_FLOW_WORDS))
                            fail($sformatf("drain ended with %0d words not yet in the FIFO",
                                           words_due_at_end));
                    end
                    command_active = 0;
                end
                if (link_expected_open && vif.ev_ready !== 1'b1)
                    fail("link closed during acquisition");
            end

            // transfer
            if (vif.ev_valid && vif.ev_ready === 1'b1 && vif.core_rst_n) begin
                record_event(vif.ev_data);
                taken = 1;
                holding = 0;
            end

            // throughput window
            if (measure_armed && taken) begin
                measure_armed = 0;
                measure_active = 1;
                measure_cycles = 0;
                measure_accepted = 0;
                measure_start_ns = $realtime;
            end
            if (measure_active) begin
                measure_cycles++;
                if (taken) measure_accepted++;
                if (measure_cycles == measure_length) begin
                    measure_active = 0;
                    measure_done = 1;
                    measure_end_ns = $realtime;
                end
            end

            // command boundary
            if (command_waiting && vif.ev_ready !== 1'b1) apply_command();

            // When traffic stops, an offer is withdrawn only while CONTROL.acquire or a reset
            // holds the link closed. Generated offers are also dropped at random whenever the
            // link is closed. Queued offers are kept, because their order sets the partition.
            if (holding && withdraw && !taken && !acquire_allowed) holding = 0;
            if (holding && !taken && traffic_mode == TRAFFIC_GENERATE && vif.ev_ready !== 1'b1 &&
                $urandom_range(7, 0) == 0)
                holding = 0;

            // next offer
            if (!holding) begin
                slot.valid = 0;
                slot.data = {$urandom(), $urandom(), $urandom()};
                if (traffic_mode == TRAFFIC_QUEUE && slot_queue.size() > 0) begin
                    slot = slot_queue.pop_front();
                end else if (traffic_mode == TRAFFIC_GENERATE) begin
                    if (int'($urandom_range(99, 0)) >= gap_percent) begin
                        slot.valid = 1;
                        slot.data = generate_event();
                    end
                end else if (shot_cycle == core_cycle + 1) begin
                    slot.valid = 1;
                    slot.data = stimulus.workload_event();
                end
                vif.ev_valid <= slot.valid;
                vif.ev_data  <= slot.data;
                holding = slot.valid;
            end
        endfunction

        // READOUT MONITOR
        localparam int READY_ALWAYS = 0;
        localparam int READY_RANDOM = 1;
        localparam int READY_NEVER  = 2;

        int          ready_mode;
        int          ready_percent = 50;
        bit          readout_held;
        logic [63:0] readout_held_data;
        int          first_word_cycle;
        int          last_word_cycle;
        int          drain_gaps;
        int          nonzero_words;     // words taken with a count in either window

        function bit word_in_range(logic [63:0] word, logic [63:0] low, logic [63:0] high);
            if ($isunknown(word)) return 0;
            return word[31:0] >= low[31:0] && word[31:0] <= high[31:0] &&
                   word[63:32] >= low[63:32] && word[63:32] <= high[63:32];
        endfunction

        function void readout_edge();
            logic [63:0] expected;
            logic [63:0] upper;
            int          bin;
            if (command_active && !vif.rd_ready) ready_held_in_drain = 1;
            if (reset_edges >= 2) begin
                if ($isunknown(vif.rd_valid)) fail("rd_valid is unknown");
                if (!vif.core_rst_n) begin
                    if (vif.rd_valid !== 1'b0) fail("rd_valid high during core reset");
                    readout_held = 0;
                end else begin
                    if (readout_held &&
                        (vif.rd_valid !== 1'b1 || vif.rd_data !== readout_held_data))
                        fail("rd_valid or rd_data changed while rd_ready was low");
                    if (vif.rd_valid === 1'b1 && $isunknown(vif.rd_data))
                        fail("rd_data is unknown");
                    if (vif.rd_valid === 1'b1 && vif.rd_ready) begin
                        if (expected_words.size() == 0) begin
                            fail($sformatf("readout word 0x%0h with no drain due", vif.rd_data));
                        end else begin
                            expected = expected_words.pop_front();
                            upper = expected_upper.pop_front();
                            bin = words_taken % BINS;
                            checks++;
                            if (upper === expected && vif.rd_data !== expected)
                                fail($sformatf("bin %0d: scatter %0d photopeak %0d, not %0d %0d",
                                               bin, vif.rd_data[63:32], vif.rd_data[31:0],
                                               expected[63:32], expected[31:0]));
                            if (upper !== expected && !word_in_range(vif.rd_data, expected, upper))
                                fail({$sformatf("bin %0d: scatter %0d photopeak %0d", bin,
                                                vif.rd_data[63:32], vif.rd_data[31:0]),
                                      $sformatf(", not in %0d to %0d and %0d to %0d",
                                                expected[63:32], upper[63:32], expected[31:0],
                                                upper[31:0])});
                            if (bin == 0) begin
                                first_word_cycle = core_cycle;
                                drain_gaps = 0;
                            end else if (core_cycle != last_word_cycle + 1) begin
                                drain_gaps++;
                            end
                            last_word_cycle = core_cycle;
                            words_taken++;
                            if (vif.rd_data !== 64'd0) nonzero_words++;
                        end
                    end
                    readout_held = (vif.rd_valid === 1'b1) && !vif.rd_ready;
                    readout_held_data = vif.rd_data;
                end
            end
            case (ready_mode)
                READY_ALWAYS: vif.rd_ready <= 1'b1;
                READY_NEVER:  vif.rd_ready <= 1'b0;
                default:      vif.rd_ready <= (int'($urandom_range(99, 0)) < ready_percent);
            endcase
        endfunction

        // REGISTER PORT MONITOR
        // reg_ack may change only at reg_clk edges, except for its asynchronous fall with
        // reg_rst_n. reg_rdata may change only at the edge where reg_ack rises.
        bit          reg_checks_on;
        logic        ack_sampled;
        logic [31:0] rdata_sampled;
        real         ack_rise_time;

        function void ack_changed();
            if (reg_checks_on && vif.reg_rst_n === 1'b1 && $realtime != last_reg_edge)
                fail("reg_ack changed between reg_clk edges");
        endfunction

        function void rdata_changed();
            if (reg_checks_on && $realtime != last_reg_edge)
                fail("reg_rdata changed between reg_clk edges");
        endfunction

        bit in_core_reset;
        int edges_into_reset;

        // HANDSHAKE MONITOR
        // Each rise of reg_ack answers the one access that the port captured last, at the
        // first reg_clk edge that saw reg_req high after a low one. It comes while reg_req is
        // still high, once for that access, and no sooner than three reg_clk edges after the
        // capture. Tests switch this on where reg_req rises only for a new access, which a
        // register port reset with reg_req held breaks.
        localparam int CAPTURE_TO_ACK_MIN = 3;  // reg_clk edges

        bit   handshake_checks_on;
        logic req_at_edge;
        logic req_at_last_edge;
        bit   access_waiting;
        int   capture_cycle;
        int   capture_to_ack_min;
        int   capture_to_ack_max;

        function void reg_edge();
            reg_cycle++;
            last_reg_edge = $realtime;
            in_core_reset = !vif.core_rst_n;
            if (in_core_reset) reg_edges_in_core_reset++;
            edges_into_reset = reg_edges_in_core_reset;

            // reg_req as the port samples it at this edge, before the host's update
            req_at_last_edge = req_at_edge;
            req_at_edge = vif.reg_req;
            if (handshake_checks_on && req_at_edge === 1'b1 && req_at_last_edge !== 1'b1) begin
                access_waiting = 1;
                capture_cycle = reg_cycle;
            end
        endfunction

        function void check_ack_rise();
            int edges;
            checks++;
            edges = reg_cycle - capture_cycle;
            if (req_at_edge !== 1'b1) begin
                fail("reg_ack rose at a reg_clk edge where reg_req was low");
            end else if (!access_waiting) begin
                fail("reg_ack rose again for an access already acknowledged");
            end else begin
                if (edges < CAPTURE_TO_ACK_MIN)
                    fail($sformatf("reg_ack rose %0d reg_clk edges after the capture", edges));
                if (edges < capture_to_ack_min) capture_to_ack_min = edges;
                if (edges > capture_to_ack_max) capture_to_ack_max = edges;
            end
            access_waiting = 0;
        endfunction

        // Judges a reg_clk edge once its updates have settled.
        function void reg_edge_settled();
            if (reg_checks_on) begin
                if ($isunknown(vif.reg_ack)) fail("reg_ack is unknown");
                if (ack_sampled === 1'b0 && vif.reg_ack === 1'b1) begin
                    ack_rise_time = $realtime;
                    if (handshake_checks_on) check_ack_rise();
                    if (in_core_reset && edges_into_reset > 2)
                        fail($sformatf("reg_ack rose %0d reg_clk edges into the core reset",
                                       edges_into_reset));
                end
                if (ack_sampled === 1'b1 && vif.reg_ack === 1'b1 &&
                    vif.reg_rdata !== rdata_sampled)
                    fail("reg_rdata changed while reg_ack was high");
                else if (vif.reg_rdata !== rdata_sampled &&
                         !(ack_sampled === 1'b0 && vif.reg_ack === 1'b1))
                    fail("reg_rdata changed at a reg_clk edge where reg_ack did not rise");
                if (vif.reg_rst_n === 1'b0 && vif.reg_ack !== 1'b0)
                    fail("reg_ack high during reg_clk reset");
            end
            ack_sampled = vif.reg_ack;
            rdata_sampled = vif.reg_rdata;
        endfunction

        // HOST: RESETS
        function real minimum_core_reset();
            return (16.0 * core_period > 3.0 * reg_period) ? 16.0 * core_period
                                                           : 3.0 * reg_period;
        endfunction

        function real minimum_reg_reset();
            return (16.0 * core_period > 4.0 * reg_period) ? 16.0 * core_period
                                                           : 4.0 * reg_period;
        endfunction

        // An offset that keeps reset edges off every clock edge.
        function real jitter();
            return real'($urandom_range(900, 100)) / 1000.0;
        endfunction

        bit host_follows_reg_reset;  // the host drops reg_req when reg_rst_n falls
        bit host_aborted;
        int host_slow_percent;       // transfers that hold reg_req a few cycles past reg_ack

        task core_reset_pulse(real low_time = 0.0);
            #(jitter());
            vif.core_rst_n = 1'b0;
            #((low_time > 0.0) ? low_time : minimum_core_reset() + 0.05);
            vif.core_rst_n = 1'b1;
        endtask

        task reg_reset_pulse(real low_time = 0.0);
            #(jitter());
            vif.reg_rst_n = 1'b0;
            if (host_follows_reg_reset) begin
                vif.reg_req = 1'b0;
                host_aborted = 1;
            end
            #((low_time > 0.0) ? low_time : minimum_reg_reset() + 0.05);
            vif.reg_rst_n = 1'b1;
        endtask

        // HOST: REGISTER TRANSFERS
        // A transfer starts at a reg_clk edge; back-to-back calls raise reg_req again in the
        // cycle after reg_ack is seen low, which is the port's full rate.
        task align_to_reg_clk();
            if ($realtime != last_reg_edge || !vif.reg_clk) @(posedge vif.reg_clk);
        endtask

        task transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                      output logic [31:0] read_data, input int timeout = ACK_TIMEOUT);
            int cycles;
            begin
                align_to_reg_clk();
                host_aborted = 0;
                vif.reg_write <= write;
                vif.reg_addr  <= address;
                vif.reg_wdata <= write ? data : $urandom();
                vif.reg_req   <= 1'b1;

                cycles = 0;
                do begin
                    @(posedge vif.reg_clk);
                    last_reg_edge = $realtime;
                    cycles++;
                end while (vif.reg_ack !== 1'b1 && cycles < timeout && !host_aborted);
                read_data = vif.reg_rdata;
                if (host_aborted) begin
                    // the host was reset with the port
                end else if (vif.reg_ack !== 1'b1) begin
                    give_up($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read",
                                      address));
                    vif.reg_req <= 1'b0;
                end else begin
                    if (!write && $isunknown(read_data))
                        fail($sformatf("read of 0x%03h returned unknown bits", address));

                    // the host may change everything but reg_req once reg_ack is high
                    if (int'($urandom_range(99, 0)) < host_slow_percent) begin
                        vif.reg_write <= $urandom_range(1, 0);
                        vif.reg_addr  <= 12'($urandom());
                        vif.reg_wdata <= $urandom();
                        repeat ($urandom_range(4, 1)) begin
                            @(posedge vif.reg_clk);
                            last_reg_edge = $realtime;
                            if (vif.reg_ack !== 1'b1 && !host_aborted)
                                fail("reg_ack fell while reg_req was high");
                        end
                    end
                    // between accesses the fields are either held or changed
                    vif.reg_req <= 1'b0;
                    if ($urandom_range(1, 0)) begin
                        vif.reg_write <= $urandom_range(1, 0);
                        vif.reg_addr  <= 12'($urandom());
                        vif.reg_wdata <= $urandom();
                    end
                    cycles = 0;
                    do begin
                        @(posedge vif.reg_clk);
                        last_reg_edge = $realtime;
                        cycles++;
                    end while (vif.reg_ack !== 1'b0 && cycles < timeout && !host_aborted);
                    if (vif.reg_ack !== 1'b0 && !host_aborted)
                        give_up($sformatf("reg_ack stuck high after 0x%03h", address));
                end
            end
        endtask

        // Bits that the register map leaves unused carry random values in every write.
        function logic [31:0] with_free_bits(logic [11:0] address, logic [31:0] data);
            logic [31:0] used;
            case (address)
                ADDR_CONTROL:                 used = 32'h0000_0007;
                ADDR_COMMAND:                 used = 32'h0000_0003;
                ADDR_PHOTOPEAK, ADDR_SCATTER: used = 32'h0FFF_0FFF;
                ADDR_AXIAL:                   used = 32'h0000_03FF;
                ADDR_HIST_TARGET:             used = 32'h0001_03FF;
                default:                      used = 32'hFFFF_FFFF;
            endcase
            return (data & used) | ($urandom() & ~used);
        endfunction

        task host_write(logic [11:0] address, logic [31:0] data);
            logic [31:0] unused;
            data = with_free_bits(address, data);
            if (address == ADDR_CONTROL && data[0]) acquire_allowed = 1;
            transfer(1'b1, address, data, unused);
            if (address == ADDR_CONTROL && !data[0]) acquire_allowed = 0;
            if (address != ADDR_COMMAND) model.register_write(address, data);
        endtask

        task host_read(logic [11:0] address, output logic [31:0] data);
            transfer(1'b0, address, 32'd0, data);
        endtask

        task host_check(logic [11:0] address);
            logic [31:0] data;
            host_read(address, data);
            check_equal($sformatf("register 0x%03h", address), data,
                        model.register_read(address));
        endtask

        // Writes COMMAND; the link monitor applies a taken command to the model at the frame
        // boundary, the first core edge after the request at which ev_ready is low.
        task host_command(logic [1:0] bits, bit expect_taken = 1);
            logic [31:0] unused;
            if (expect_taken) begin
                command_kind = bits[0] ? COMMAND_DRAIN : COMMAND_CLEAR;
                command_waiting = 1;
            end
            transfer(1'b1, ADDR_COMMAND, with_free_bits(ADDR_COMMAND, {30'd0, bits}), unused);
            if (command_waiting) fail("command acknowledged but ev_ready never fell");
        endtask

        // STATUS
        task read_status(output logic [31:0] status);
            host_read(ADDR_STATUS, status);
            check_equal("STATUS unused bits", status[31:4], 0);
        endtask

        // Waits for the quiet state: no command, nothing in flight, readout empty.
        task wait_quiet(int polls = 100);
            logic [31:0] status;
            for (int i = 0; i < polls; i++) begin
                read_status(status);
                if (!status[STATUS_BUSY] && status[STATUS_IDLE] && status[STATUS_EMPTY]) begin
                    command_active = 0;
                    check_equal("STATUS link open", status[STATUS_OPEN],
                                model.acquire && vif.core_rst_n);
                    return;
                end
            end
            give_up($sformatf("STATUS never quiet, last 0x%0h", status));
        endtask

        task wait_not_busy(int polls = 100);
            logic [31:0] status;
            for (int i = 0; i < polls; i++) begin
                read_status(status);
                if (!status[STATUS_BUSY]) begin
                    command_active = 0;
                    return;
                end
            end
            give_up("STATUS.busy never fell");
        endtask

        task check_counters();
            host_check(ADDR_ACCEPTED);
            host_check(ADDR_MALFORMED);
            host_check(ADDR_COUNTED);
            host_check(ADDR_REJECTED);
        endtask

        task check_registers();
            host_check(ADDR_ID);
            host_check(ADDR_CONTROL);
            host_check(ADDR_COMMAND);
            host_check(ADDR_PHOTOPEAK);
            host_check(ADDR_SCATTER);
            host_check(ADDR_AXIAL);
            host_check(ADDR_HIST_TARGET);
            host_check(ADDR_HIST_PRELOAD);
        endtask

        // HOST: GRIDS
        task load_grids(int profile);
            grid_image_t nodes;
            stimulus.random_grid(nodes, profile);
            for (int k = 0; k < stimulus.blocks; k++)
                for (int r = 0; r < stimulus.rows; r++)
                    for (int c = 0; c < stimulus.columns; c++) begin
                        host_write(grid_address(r % 2, grid_word(k, r, c), 0), nodes[k][r][c]);
                        host_write(grid_address(r % 2, grid_word(k, r, c), 1),
                                   (c < 7) ? nodes[k][r][c + 1] : $urandom());
                    end
            if (!model.grid_all_known()) fail("grid load left words unwritten");
        endtask

        task select_partition(int partition);
            host_write(ADDR_CONTROL, {29'd0, 2'(partition), model.acquire});
        endtask

        task check_grid_half(int partition, logic [11:0] address);
            logic [31:0] data;
            host_read(address, data);
            check_equal($sformatf("partition %0d grid 0x%03h", partition, address), data,
                        model.register_read(address));
        endtask

        task spot_check_grids(int per_partition);
            for (int p = 0; p < PARTITIONS; p++) begin
                select_partition(p);
                for (int i = 0; i < per_partition; i++)
                    check_grid_half(p, ADDR_GRID | 12'($urandom_range(2047, 0)));
            end
            select_partition(0);
        endtask

        // HOST: THRESHOLDS
        task set_windows(int photopeak_low, int photopeak_high, int scatter_low,
                         int scatter_high, int axial);
            host_write(ADDR_PHOTOPEAK, {4'd0, 12'(photopeak_high), 4'd0, 12'(photopeak_low)});
            host_write(ADDR_SCATTER, {4'd0, 12'(scatter_high), 4'd0, 12'(scatter_low)});
            host_write(ADDR_AXIAL, 32'(axial));
        endtask

        task set_workload_windows();
            set_windows(1700, 2300, 900, 1699, 400);
        endtask

        task set_acquire(bit value);
            host_write(ADDR_CONTROL, {29'd0, 2'(model.select), value});
        endtask

        // HOST: TRAFFIC
        task wait_core_cycles(int cycles);
            repeat (cycles) @(posedge vif.core_clk);
        endtask

        task stop_traffic();
            int cycles;
            traffic_mode = TRAFFIC_OFF;
            link_expected_open = 0;
            withdraw = 1;
            cycles = 0;
            while (holding && cycles < 20000) begin
                @(posedge vif.core_clk);
                cycles++;
            end
            withdraw = 0;
            if (holding) give_up("offered event never taken");
            @(posedge vif.core_clk);
        endtask

        task wait_words_taken(int limit = 60000);
            int cycles;
            cycles = 0;
            while (expected_words.size() > 0 && cycles < limit) begin
                @(posedge vif.core_clk);
                cycles++;
            end
            if (expected_words.size() > 0)
                give_up($sformatf("readout stalled with %0d words due", expected_words.size()));
        endtask

        task wait_measure_start();
            int cycles;
            cycles = 0;
            while (!measure_active && cycles < 2000) begin
                @(posedge vif.core_clk);
                cycles++;
            end
            if (!measure_active) give_up("link never opened for the throughput window");
        endtask

        task wait_slots_sent();
            int idle_cycles;
            idle_cycles = 0;
            while ((slot_queue.size() > 0 || holding) && idle_cycles < 20000) begin
                @(posedge vif.core_clk);
                idle_cycles = (vif.ev_valid && vif.ev_ready === 1'b1) ? 0 : idle_cycles + 1;
            end
            if (slot_queue.size() > 0 || holding) give_up("queued events not taken");
        endtask

        task run_generated(int cycles, int gaps, int profile = PROFILE_WORKLOAD);
            event_profile = profile;
            gap_percent = gaps;
            traffic_mode = TRAFFIC_GENERATE;
            wait_core_cycles(cycles);
            stop_traffic();
        endtask

        // HOST: DRAIN
        task drain_and_check();
            wait_quiet();
            host_command(2'b01);
            wait_words_taken();
            wait_quiet();
            check_counters();
        endtask

        // STARTUP
        // Both resets together at their minimum length, then the state every run starts from.
        task reset_both();
            fork
                core_reset_pulse();
                reg_reset_pulse();
            join
        endtask

        task start_run(int grid_profile);
            logic [31:0] status;
            reset_both();
            reg_checks_on = 1;
            repeat (2) @(posedge vif.reg_clk);
            read_status(status);
            check_equal("STATUS.busy after core reset", status[STATUS_BUSY], 1);
            check_registers();
            load_grids(grid_profile);
            wait_quiet();
            if (core_cycle - core_release_cycle < CLEAR_MIN_CYCLES)
                fail("post-reset clear ended too early");
            check_counters();
            spot_check_grids(4);
        endtask

        // REGISTER MAP
        task check_register_map();
            logic [31:0] data;
            logic [11:0] unlisted [6] = '{12'h007, 12'h00C, 12'h00F, 12'h012, 12'h3FF, 12'h7FF};
            check_registers();
            foreach (unlisted[i]) begin
                host_write(unlisted[i], $urandom());
                host_read(unlisted[i], data);
                check_equal($sformatf("unlisted 0x%03h", unlisted[i]), data, 0);
            end
            host_write(ADDR_ID, $urandom());
            host_write(ADDR_ACCEPTED, $urandom());
            host_write(ADDR_STATUS, $urandom());
            host_write(ADDR_HIST_TARGET, $urandom());
            check_registers();
            check_counters();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: WORKLOAD
        // Sustained full-rate acquisition for the throughput figure and the power activity,
        // then a drain with rd_ready high for the drain rate.
        task test_workload();
            int drain_cycles;
            start_run(GRID_NORMAL);
            check_register_map();
            set_workload_windows();
            ready_mode = READY_ALWAYS;
            set_acquire(1);

            event_profile = PROFILE_WORKLOAD;
            gap_percent = 0;
            measure_length = WORKLOAD_CYCLES;
            measure_armed = 1;
            traffic_mode = TRAFFIC_GENERATE;
            wait_measure_start();
            link_expected_open = 1;
            while (!measure_done) @(posedge vif.core_clk);
            link_expected_open = 0;
            stop_traffic();
            $display("FIGURE coincidences_per_kcycle %0d",
                     (longint'(measure_accepted) * 1000) / measure_cycles);
            $display("FIGURE acquisition_start_ns %0d", longint'(measure_start_ns));
            $display("FIGURE acquisition_end_ns %0d", longint'(measure_end_ns));
            check_equal("events in the throughput window", measure_accepted, measure_cycles);

            // Power is compared with release 1.2's, where a saturated single could still count,
            // so the workload must hold none.
            $display("saturated singles in the workload: %0d", saturated_singles);
            check_equal("saturated singles in the workload", saturated_singles, 0);

            // drain rate: from the cycle the drain is pending to the last word taken
            wait_quiet();
            host_command(2'b01);
            wait_words_taken();
            drain_cycles = last_word_cycle - command_boundary_cycle + 1;
            $display("FIGURE drain_cycles_per_kbin %0d", (longint'(drain_cycles) * 1000) / BINS);
            $display("drain: %0d cycles to the first word, %0d to the last, %0d gaps, %0d due",
                     first_word_cycle - command_boundary_cycle,
                     last_word_cycle - first_word_cycle + 1, drain_gaps, words_due_at_end);
            check_equal("drain gaps with rd_ready high", drain_gaps, 0);
            checks++;
            if (first_word_cycle - command_boundary_cycle > DRAIN_START_LIMIT)
                fail("drain start-up latency above its limit");
            wait_quiet();
            check_counters();
            ready_mode = READY_RANDOM;
            drain_and_check();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: SAME BIN
        // Updates of one bin at every spacing from four cycles up, in one window and across
        // the two windows, against the forwarding of counts still in flight, then preloads
        // against a stream of updates of their bin.
        task queue_event(logic [79:0] event_data, int gap_after = 0);
            slot_queue.push_back('{1'b1, event_data});
            repeat (gap_after) slot_queue.push_back('{1'b0, 80'd0});
        endtask

        task queue_hot_pattern(int events, int hot_bin, int hot_window, int period,
                               int gap, int other_window_percent);
            logic [79:0] hot;
            logic [79:0] event_data;
            int          window;
            for (int i = 0; i < events; i++) begin
                if ((i / 4) % period == 0) begin
                    window = (int'($urandom_range(99, 0)) < other_window_percent) ? 1 - hot_window
                                                                                 : hot_window;
                    if (!stimulus.event_for_bin(hot_bin, window, hot))
                        fail($sformatf("no event found for bin %0d", hot_bin));
                    event_data = hot;
                end else begin
                    event_data = stimulus.event_not_in_bin(hot_bin);
                end
                queue_event(event_data, ((i % 4) == 3) ? gap : 0);
            end
        endtask

        task test_same_bin();
            int hot_bin;
            start_run(GRID_NORMAL);
            set_workload_windows();
            set_acquire(1);
            ready_mode = READY_RANDOM;
            traffic_mode = TRAFFIC_QUEUE;

            // every fourth event to one partition, one bin
            hot_bin = $urandom_range(BINS - 1, 0);
            queue_hot_pattern(1200, hot_bin, WINDOW_PHOTOPEAK, 1, 0, 0);
            wait_slots_sent();
            drain_and_check();

            // spacing 8, 12, 16 and 20 cycles
            for (int period = 2; period <= 5; period++) begin
                hot_bin = $urandom_range(BINS - 1, 0);
                queue_hot_pattern(160 * period, hot_bin, $urandom_range(1, 0), period, 0, 0);
            end
            wait_slots_sent();
            drain_and_check();

            // spacing 5 to 9 cycles from idle cycles on the link
            for (int gap = 1; gap <= 5; gap++) begin
                hot_bin = $urandom_range(BINS - 1, 0);
                queue_hot_pattern(400, hot_bin, WINDOW_SCATTER, 1, gap, 0);
            end
            wait_slots_sent();
            drain_and_check();

            // one bin in both windows, and a random hot fraction
            hot_bin = $urandom_range(BINS - 1, 0);
            queue_hot_pattern(800, hot_bin, WINDOW_PHOTOPEAK, 1, 0, 50);
            for (int i = 0; i < 800; i++) begin
                logic [79:0] hot;
                if ($urandom_range(1, 0)) begin
                    void'(stimulus.event_for_bin(hot_bin, $urandom_range(1, 0), hot));
                    queue_event(hot);
                end else begin
                    queue_event(stimulus.event_not_in_bin(hot_bin));
                end
            end
            wait_slots_sent();
            drain_and_check();

            preloads_against_updates(64);
        endtask

        // PRELOADS AGAINST UPDATES
        // Every pair on the link lands in the target bin while HIST_PRELOAD is written, so the
        // partition's next update of that bin follows the preload by one to three cycles,
        // and a preload may meet a pair in its own cycle. Half of the preloads go to
        // partition 0. The values keep bit 10 and other high bits set, where a count
        // forwarded wrongly from the preload shows as a drop far below the legal range.
        task preloads_against_updates(int preloads);
            int          partition;
            int          bin;
            int          window;
            logic [79:0] event_data;
            logic [31:0] value;
            logic [31:0] unused;
            set_acquire(1);
            event_profile = PROFILE_HOT;
            gap_percent = 0;
            for (int i = 0; i < preloads; i++) begin
                partition = (i % 2 == 0) ? 0 : 1 + (i / 2) % 3;
                window = ($urandom_range(3, 0) == 0) ? WINDOW_SCATTER : WINDOW_PHOTOPEAK;
                do begin
                    bin = $urandom_range(BINS - 1, 0);
                end while (!stimulus.event_for_bin(bin, window, event_data));
                hot_events.delete();
                hot_events.push_back(event_data);
                for (int j = 0; j < 7; j++)
                    if (stimulus.event_for_bin(bin, window, event_data))
                        hot_events.push_back(event_data);
                traffic_mode = TRAFFIC_GENERATE;

                host_write(ADDR_HIST_TARGET, {15'($urandom()), 1'(window), 6'($urandom()),
                                              10'(bin)});
                if (model.select != partition) select_partition(partition);
                value = {1'b0, 31'($urandom())} | 32'h0000_0400;
                transfer(1'b1, ADDR_HIST_PRELOAD, value, unused);
                model.preload_against_updates(value);
                repeat ($urandom_range(3, 0)) @(posedge vif.reg_clk);
            end
            stop_traffic();
            set_acquire(0);
            select_partition(0);
            drain_and_check();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: GRID SWEEP
        // Every cell of every block, both crystal edges of x', and the raw positions 0, 146,
        // 147, 585 and 1023, each as a probe pair that any one-LSB error moves (see
        // probe_event).
        function int cell_low(int cell_index);
            return (1024 * cell_index + 6) / 7;
        endfunction

        function int cell_high(int cell_index);
            return (1024 * (cell_index + 1) + 6) / 7 - 1;
        endfunction

        task queue_probe(int block, int x, int y, int edge_position, ref int made,
                         ref int missed);
            logic [79:0] event_data;
            if (stimulus.probe_event(block, x, y, edge_position, event_data)) begin
                queue_event(event_data, ($urandom_range(9, 0) == 0) ? 1 : 0);
                made++;
            end else begin
                missed++;
            end
        endtask

        // Both crystal edges of x' (x' mod 128 at 0 and at 127) inside one grid cell.
        task queue_cell_probes(int block, int cx, int cy, ref int made, ref int missed);
            int x;
            int y;
            bit found;
            for (int edge_position = 0; edge_position < 128; edge_position += 127) begin
                found = 0;
                for (int attempt = 0; attempt < 4 && !found; attempt++) begin
                    y = $urandom_range(cell_high(cy), cell_low(cy));
                    found = stimulus.position_x_for(block, y, cell_low(cx), cell_high(cx),
                                                    edge_position, x);
                end
                if (found) queue_probe(block, x, y, edge_position, made, missed);
                else missed++;
            end
        endtask

        task test_grid_sweep();
            int specials [5] = '{0, 146, 147, 585, 1023};
            int made;
            int missed;
            int energy;
            start_run(GRID_SWEEP);
            ready_mode = READY_RANDOM;

            for (int pass = 0; pass < 2; pass++) begin
                energy = $urandom_range(1500, 700);
                set_windows(energy, energy, 0, 4095, 0);
                set_acquire(1);
                traffic_mode = TRAFFIC_QUEUE;
                made = 0;
                missed = 0;
                for (int k = 0; k < 16; k++) begin
                    for (int cy = 0; cy < 7; cy++)
                        for (int cx = 0; cx < 7; cx++)
                            queue_cell_probes(k, cx, cy, made, missed);
                    foreach (specials[i])
                        foreach (specials[j])
                            queue_probe(k, specials[i], specials[j], -1, made, missed);
                end
                $display("grid sweep pass %0d: %0d probes, %0d positions without a probe", pass,
                         made, missed);
                checks++;
                if (missed * 20 > made) fail("too many sweep positions without a probe");
                wait_slots_sent();
                set_acquire(0);
                drain_and_check();
                check_equal("sweep pairs rejected", model.rejected, 0);
            end
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: COMMANDS
        // Drain and clear against full-rate and sparse traffic, until each command has met
        // every phase of the four-event group; in sparse traffic an event is placed on the
        // cycle that the command arrives.
        task test_commands();
            int delay;
            int calibrated;
            bit covered;
            start_run(GRID_NORMAL);
            set_workload_windows();
            set_acquire(1);
            ready_mode = READY_RANDOM;
            ready_percent = 70;

            // calibration: cycles from reg_req to the frame boundary on an empty link
            delay = 0;
            calibrated = 0;
            for (int i = 0; i < 2; i++) begin
                int request_cycle;
                wait_quiet();
                align_to_reg_clk();
                request_cycle = core_cycle;
                host_command(i ? 2'b10 : 2'b01);
                delay += command_boundary_cycle - request_cycle;
                calibrated++;
                wait_words_taken();
                wait_not_busy();
            end
            delay = delay / calibrated;
            $display("command boundary %0d core cycles after reg_req", delay);

            for (int iteration = 0; iteration < 64; iteration++) begin
                bit sparse;
                bit drain;
                drain  = iteration % 2;
                sparse = (iteration / 2) % 2;
                if (sparse) begin
                    // one event at a time, the last placed to meet the command
                    for (int i = 0; i < 3; i++) begin
                        shot_cycle = core_cycle + 2;
                        wait_core_cycles($urandom_range(60, 35));
                    end
                    align_to_reg_clk();
                    shot_cycle = core_cycle + delay - 2 + $urandom_range(3, 0);
                end else begin
                    event_profile = PROFILE_RANDOM;
                    malformed_percent = 5;
                    gap_percent = $urandom_range(1, 0) ? 0 : 20;
                    traffic_mode = TRAFFIC_GENERATE;
                    wait_core_cycles($urandom_range(200, 20));
                end
                host_command(drain ? 2'b01 : 2'b10);

                // events keep coming while the command runs and after it ends
                wait_core_cycles($urandom_range(700, 300));
                stop_traffic();
                wait_words_taken();
                wait_quiet();
                check_counters();

                covered = 1;
                for (int kind = 1; kind <= 2; kind++) begin
                    for (int phase = 0; phase < 4; phase++)
                        if (boundary_phase_hits[kind][phase] == 0) covered = 0;
                    if (boundary_sparse_hits[kind] < 2) covered = 0;
                end
                if (covered && iteration >= 16) break;
            end
            for (int kind = 1; kind <= 2; kind++)
                $display("%s: phases %0d %0d %0d %0d, pending with a sparse event %0d",
                         (kind == COMMAND_DRAIN) ? "drain" : "clear",
                         boundary_phase_hits[kind][0], boundary_phase_hits[kind][1],
                         boundary_phase_hits[kind][2], boundary_phase_hits[kind][3],
                         boundary_sparse_hits[kind]);
            checks++;
            if (!covered) fail("commands did not meet every phase and the sparse case");

            // a command while busy is ignored; both bits together give a drain
            set_acquire(0);
            ready_mode = READY_NEVER;
            host_command(2'b01);
            host_command(2'b10, 0);
            host_command(2'b11, 0);
            ready_mode = READY_RANDOM;
            wait_words_taken();
            wait_quiet();
            check_counters();
            host_command(2'b11);
            wait_words_taken();
            wait_quiet();
            set_acquire(1);
            run_generated(300, 0, PROFILE_RANDOM);
            drain_and_check();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: GRID TRAFFIC
        // Grid writes at the port's full rate and host grid reads during full-rate
        // acquisition, with the events on blocks 0 to 7. Writes to those blocks repeat the
        // values already held, so the order against lookups is free; writes to blocks 8 to
        // 15 bring new values, so that a lost write shows. Reads go to blocks 8 to 15,
        // loaded with extreme values, so that read data reaching a lookup shows.
        task test_grid_traffic();
            logic [11:0] written[$];
            logic [11:0] address;
            logic [31:0] data;
            int          throughput;
            start_run(GRID_SPLIT);
            set_workload_windows();
            ready_mode = READY_RANDOM;
            set_acquire(1);

            event_profile = PROFILE_LOW;
            gap_percent = 0;
            measure_length = 1 << 30;
            measure_armed = 1;
            traffic_mode = TRAFFIC_GENERATE;
            wait_measure_start();
            link_expected_open = 1;

            for (int i = 0; i < 320; i++) begin
                case ($urandom_range(7, 0))
                    0: select_partition($urandom_range(3, 0));
                    1, 2: begin
                        address = ADDR_GRID | 12'($urandom_range(2047, 0));
                        address[9:6] = 4'($urandom_range(15, 8));
                        check_grid_half(model.select, address);
                    end
                    3: host_check(ADDR_PHOTOPEAK);
                    default: begin
                        // blocks 0 to 7 get the values they hold, the idle blocks new ones
                        address = ADDR_GRID | 12'($urandom_range(2047, 0));
                        if (address[9:6] < 8)
                            data = model.grid_read_half(address[10], address[9:1], address[0]);
                        else
                            data = stimulus.random_node(GRID_NORMAL);
                        host_write(address, data);
                        written.push_back(address);
                    end
                endcase
            end
            throughput = (longint'(measure_accepted) * 1000) / measure_cycles;
            $display("throughput during grid traffic: %0d per kcycle over %0d cycles", throughput,
                     measure_cycles);
            check_equal("throughput during grid traffic", throughput, 1000);
            measure_active = 0;
            link_expected_open = 0;
            stop_traffic();
            set_acquire(0);
            drain_and_check();

            // every copy of every written half, then lookups of the new values in all blocks
            for (int p = 0; p < PARTITIONS; p++) begin
                select_partition(p);
                foreach (written[i]) check_grid_half(p, written[i]);
            end
            set_acquire(1);
            run_generated(3000, 0, PROFILE_WORKLOAD);
            drain_and_check();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: CORE RESET
        // core_rst_n falls in each core_clk cycle of a register transfer, read and write.
        // The acknowledge tells when the access was performed: before the reset if it rose
        // before the reset or within its first two reg_clk edges, after the reset otherwise.
        task sweep_core_reset(bit write, int offset, logic [11:0] address,
                              logic [31:0] before_value, logic [31:0] written_value,
                              ref int before_count, ref int after_count);
            logic [31:0] read_data;
            logic [31:0] expected;
            real         release_time;
            bit          performed_before;
            fork
                transfer(write, address, written_value, read_data, ACK_TIMEOUT);
                begin
                    wait (vif.reg_req === 1'b1);
                    #(real'(offset) * core_period);
                    core_reset_pulse();
                    release_time = $realtime;
                end
            join
            performed_before = (ack_rise_time < release_time);
            if (performed_before) before_count++;
            else after_count++;
            if (!write) begin
                expected = performed_before ? before_value : 32'd0;
                check_equal($sformatf("read across core reset at offset %0d", offset), read_data,
                            expected);
            end else begin
                expected = performed_before ? 32'd0 : written_value;
                if (!performed_before) model.register_write(address, written_value);
                host_read(address, read_data);
                check_equal($sformatf("write across core reset at offset %0d", offset),
                            read_data & 32'h0FFF_0FFF, expected & 32'h0FFF_0FFF);
            end
        endtask

        task test_core_reset();
            int          before_count;
            int          after_count;
            logic [31:0] value;
            logic [31:0] status;
            start_run(GRID_NORMAL);
            set_workload_windows();
            set_acquire(1);
            ready_mode = READY_RANDOM;

            // mid-traffic, with a drain under way and a register read in flight
            run_generated(2000, 10);
            event_profile = PROFILE_WORKLOAD;
            gap_percent = 0;
            traffic_mode = TRAFFIC_GENERATE;
            wait_core_cycles(100);
            fork
                begin
                    host_command(2'b01);
                    wait_core_cycles(340);
                    host_check(ADDR_ID);
                end
                begin
                    wait_core_cycles(400);
                    core_reset_pulse();
                end
            join
            traffic_mode = TRAFFIC_OFF;

            // an access and an event in the first cycle after the reset ends
            slot_queue.push_back('{1'b1, stimulus.workload_event()});
            traffic_mode = TRAFFIC_QUEUE;
            host_check(ADDR_PHOTOPEAK);
            host_check(ADDR_CONTROL);

            // sweep over the transfer, read and write, with an event offered throughout
            before_count = 0;
            after_count = 0;
            for (int offset = 0; offset < 44; offset++) begin
                value = {4'd0, 12'($urandom()), 4'd0, 12'($urandom())};
                host_write(ADDR_PHOTOPEAK, value);
                sweep_core_reset(0, offset, ADDR_PHOTOPEAK, value, 32'd0, before_count,
                                 after_count);
                sweep_core_reset(1, offset, ADDR_PHOTOPEAK, 32'd0, $urandom(), before_count,
                                 after_count);
            end
            $display("core reset sweep: %0d accesses performed before the reset, %0d after",
                     before_count, after_count);
            checks++;
            if (before_count == 0 || after_count == 0) fail("sweep missed one side of the reset");

            // resets shorter apart than the post-reset clear, then the clear runs to its end
            set_workload_windows();
            for (int i = 0; i < 4; i++) begin
                wait_core_cycles($urandom_range(900, 10));
                core_reset_pulse();
            end
            read_status(status);
            check_equal("STATUS.busy after core reset", status[STATUS_BUSY], 1);
            host_write(ADDR_CONTROL, 32'd0);
            wait_quiet();
            check_registers();
            check_counters();

            // back to work
            traffic_mode = TRAFFIC_OFF;
            slot_queue.delete();
            stop_traffic();
            load_grids(GRID_NORMAL);
            acquire_at_reset_thresholds(240);
            set_workload_windows();
            set_acquire(1);
            run_generated(1500, 0);
            drain_and_check();
        endtask

        // Pairs made for the workload windows, taken while the thresholds still hold their
        // reset value of zero. Every energy is far above zero, so every partition must reject
        // every pair. The top's own copy of the thresholds reads back zero in any case, so
        // only the counts show a partition that kept its thresholds through the reset.
        task acquire_at_reset_thresholds(int events);
            logic [11:0] addresses [3] = '{ADDR_PHOTOPEAK, ADDR_SCATTER, ADDR_AXIAL};
            logic [31:0] saved [3];
            logic [79:0] event_data;
            int          workload_counted;
            pair_t       pair;
            foreach (addresses[i]) saved[i] = model.register_read(addresses[i]);

            // events drawn against the workload windows, then judged against the reset ones
            workload_counted = 0;
            model.register_write(ADDR_PHOTOPEAK, {4'd0, 12'd2300, 4'd0, 12'd1700});
            model.register_write(ADDR_SCATTER, {4'd0, 12'd1699, 4'd0, 12'd900});
            model.register_write(ADDR_AXIAL, 32'd400);
            for (int i = 0; i < events; i++) begin
                event_data = stimulus.workload_event();
                pair = model.classify(event_data);
                if (pair.counted) workload_counted++;
                queue_event(event_data);
            end
            foreach (addresses[i]) model.register_write(addresses[i], saved[i]);
            checks++;
            if (workload_counted * 2 < events) fail("too few pairs in the workload windows");

            set_acquire(1);
            traffic_mode = TRAFFIC_QUEUE;
            wait_slots_sent();
            stop_traffic();
            set_acquire(0);
            wait_quiet();
            check_counters();
            check_equal("pairs counted at the reset thresholds", model.counted, 0);
            drain_and_check();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: REGISTER PORT RESET
        // reg_rst_n falls in each core_clk cycle of writes that would clear or drain if any
        // part of them met another access; the host drops reg_req with the reset and reads
        // COMMAND in the first cycle after it. Acquisition runs at full rate throughout.
        task test_reg_reset();
            logic [11:0] addresses [3] = '{12'h012, ADDR_COUNTED, ADDR_AXIAL};
            logic [31:0] data;
            logic [31:0] unused;
            start_run(GRID_NORMAL);
            set_windows(1700, 2300, 900, 1699, 10'h1F3);
            set_acquire(1);
            ready_mode = READY_RANDOM;
            event_profile = PROFILE_WORKLOAD;
            gap_percent = 0;
            traffic_mode = TRAFFIC_GENERATE;
            wait_core_cycles(50);
            link_expected_open = 1;

            for (int offset = 0; offset < 44; offset++) begin
                logic [11:0] address;
                address = addresses[offset % 3];
                data = (address == ADDR_AXIAL) ? {22'h3FFFFF, model.axial_limit} : 32'hFFFF_FFFF;
                host_follows_reg_reset = 1;
                fork
                    transfer(1'b1, address, data, unused);
                    begin
                        wait (vif.reg_req === 1'b1);
                        #(real'(offset) * core_period);
                        reg_reset_pulse();
                    end
                join
                host_follows_reg_reset = 0;
                @(posedge vif.reg_clk);
                host_check(ADDR_COMMAND);
                host_check(ADDR_AXIAL);
                read_status(data);
                check_equal("STATUS busy after register port reset", data[STATUS_BUSY], 0);
            end

            // a request held across the reset completes after it
            for (int i = 0; i < 6; i++) begin
                fork
                    transfer(1'b0, ADDR_ID, 32'd0, data);
                    begin
                        wait (vif.reg_req === 1'b1);
                        #(real'($urandom_range(40, 0)) * core_period);
                        reg_reset_pulse();
                    end
                join
                check_equal("ID read held across register port reset", data, ID_VALUE);
            end

            link_expected_open = 0;
            stop_traffic();
            drain_and_check();
            check_registers();

            // both resets together at minimum length from a running state, in random order
            begin
                event_profile = PROFILE_WORKLOAD;
                traffic_mode = TRAFFIC_GENERATE;
                wait_core_cycles($urandom_range(300, 10));
                fork
                    begin
                        #(real'($urandom_range(100, 0)));
                        core_reset_pulse();
                    end
                    begin
                        #(real'($urandom_range(100, 0)));
                        reg_reset_pulse();
                    end
                join
                traffic_mode = TRAFFIC_OFF;
                stop_traffic();
                @(posedge vif.reg_clk);
                host_check(ADDR_ID);
                wait_quiet();
                check_registers();
                check_counters();
                load_grids(GRID_NORMAL);
                set_workload_windows();
                set_acquire(1);
            end
            run_generated(1000, 5);
            drain_and_check();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: SATURATION
        // Preloaded counts near the top of the range in one partition and across all four,
        // with events dealt to chosen partitions, malformed events between them and random
        // back-pressure on the readout.
        // HIST_TARGET holds between preloads, so other accesses may come between the two
        // writes; these leave the register map as it was.
        task unrelated_access();
            logic [11:0] address;
            case ($urandom_range(3, 0))
                0: check_grid_half(model.select, ADDR_GRID | 12'($urandom_range(2047, 0)));
                1: begin
                    address = ADDR_PHOTOPEAK + 12'($urandom_range(2, 0));
                    host_write(address, model.register_read(address));
                end
                2: host_check(ADDR_COUNTED);
                default: begin
                    address = ADDR_GRID | 12'($urandom_range(2047, 0));
                    host_write(address, model.grid_read_half(address[10], address[9:1],
                                                             address[0]));
                end
            endcase
        endtask

        task preload(int partition, int bin, int window, logic [31:0] value);
            host_write(ADDR_HIST_TARGET, {15'($urandom()), 1'(window), 6'($urandom()), 10'(bin)});
            if ($urandom_range(1, 0)) unrelated_access();
            if (model.select != partition) select_partition(partition);
            if ($urandom_range(1, 0)) unrelated_access();
            host_write(ADDR_HIST_PRELOAD, value);
        endtask

        task test_saturation();
            int          target_bins [4];
            int          partition;
            logic [79:0] event_data;
            logic [31:0] status;
            start_run(GRID_NORMAL);
            set_workload_windows();
            host_slow_percent = 30;
            ready_mode = READY_RANDOM;
            ready_percent = 30;

            foreach (target_bins[i]) target_bins[i] = 64 * i + $urandom_range(63, 0);

            // one partition at 2^32 - 2, the bin empty elsewhere
            preload(2, target_bins[0], WINDOW_PHOTOPEAK, 32'hFFFF_FFFE);
            // four partitions summing to exactly 2^32 - 1, then past it
            preload(0, target_bins[1], WINDOW_SCATTER, 32'h4000_0000);
            preload(1, target_bins[1], WINDOW_SCATTER, 32'h4000_0000);
            preload(2, target_bins[1], WINDOW_SCATTER, 32'h3FFF_FFFF);
            preload(3, target_bins[1], WINDOW_SCATTER, 32'h0000_0000);
            // every partition far above a quarter of the range
            for (int p = 0; p < 4; p++) preload(p, target_bins[2], WINDOW_PHOTOPEAK, 32'hC000_0000);
            // random counts in both windows
            for (int i = 0; i < 48; i++)
                preload($urandom_range(3, 0), $urandom_range(1023, 0), $urandom_range(1, 0),
                        $urandom());

            // first drain: the preloaded sums alone
            drain_and_check();

            preload(2, target_bins[0], WINDOW_PHOTOPEAK, 32'hFFFF_FFFE);
            preload(0, target_bins[1], WINDOW_SCATTER, 32'h4000_0000);
            preload(1, target_bins[1], WINDOW_SCATTER, 32'h4000_0000);
            preload(2, target_bins[1], WINDOW_SCATTER, 32'h3FFF_FFFF);
            for (int p = 0; p < 4; p++)
                preload(p, target_bins[2], WINDOW_PHOTOPEAK, 32'hFFFF_FFF0 + p);
            preload(1, target_bins[3], WINDOW_SCATTER, 32'hFFFF_FFFF);

            // three events to partition 2's first bin, one to partition 3's second, and more
            partition = model.next_partition;
            for (int i = 0; i < 64; i++) begin
                int target_bin;
                int target_window;
                if ($urandom_range(5, 0) == 0) begin
                    event_data = stimulus.random_event(100);
                    queue_event(event_data);
                end
                case (partition)
                    2: begin
                        target_bin = (i < 12) ? target_bins[0] : target_bins[2];
                        target_window = WINDOW_PHOTOPEAK;
                    end
                    3: begin
                        target_bin = (i < 4) ? target_bins[1] : target_bins[3];
                        target_window = WINDOW_SCATTER;
                    end
                    1: begin
                        target_bin = target_bins[3];
                        target_window = WINDOW_SCATTER;
                    end
                    default: begin
                        target_bin = target_bins[2];
                        target_window = WINDOW_PHOTOPEAK;
                    end
                endcase
                if (!stimulus.event_for_bin(target_bin, target_window, event_data))
                    fail("no event for a saturation bin");
                queue_event(event_data, $urandom_range(2, 0));
                partition = (partition + 1) % 4;
            end
            set_acquire(1);
            traffic_mode = TRAFFIC_QUEUE;
            wait_slots_sent();
            set_acquire(0);
            check_equal("bin at saturation in partition 2",
                        model.histogram[2][WINDOW_PHOTOPEAK][target_bins[0]], 32'hFFFF_FFFF);

            // readout held off: the drain stops and STATUS shows it
            ready_mode = READY_NEVER;
            wait_quiet();
            host_command(2'b01);
            wait_core_cycles(300);
            read_status(status);
            check_equal("STATUS with the readout held", status[3:0], 4'b0001);
            ready_mode = READY_RANDOM;
            wait_words_taken();
            wait_quiet();
            check_counters();

            // the drain left every count at zero
            drain_and_check();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: RANDOM
        // Random operations and random resets at minimum length, alone and together, from
        // whatever state the block is in.
        task recover_from_core_reset();
            traffic_mode = TRAFFIC_OFF;
            slot_queue.delete();
            stop_traffic();
            wait_quiet();
            check_registers();
            check_counters();
            load_grids($urandom_range(1, 0) ? GRID_NORMAL : GRID_SWEEP);
            set_workload_windows();
            set_acquire(1);
        endtask

        task test_random();
            logic [31:0] data;
            int          resets_left;
            int          operation;
            host_slow_percent = 30;
            start_run(GRID_NORMAL);
            set_workload_windows();
            set_acquire(1);
            resets_left = 2;
            for (int step = 0; step < 30; step++) begin
                ready_mode = $urandom_range(3, 0) ? READY_RANDOM : READY_ALWAYS;
                ready_percent = $urandom_range(95, 5);

                // every core reset costs a full grid load, so only a few are drawn
                operation = $urandom_range(11, 0);
                if (operation == 7 || operation == 9) begin
                    if (resets_left == 0) operation = 0;
                    else resets_left--;
                end
                case (operation)
                    0, 1, 2: run_generated($urandom_range(800, 50), $urandom_range(60, 0),
                                           PROFILE_RANDOM);
                    3: begin
                        run_generated($urandom_range(300, 20), 0, PROFILE_RANDOM);
                        drain_and_check();
                    end
                    4: begin
                        wait_quiet();
                        host_command($urandom_range(1, 0) ? 2'b10 : 2'b01);
                        wait_words_taken();
                        wait_not_busy();
                    end
                    5: begin
                        // thresholds change only with nothing in flight
                        set_acquire(0);
                        wait_quiet();
                        set_windows($urandom_range(1800, 1500), $urandom_range(2600, 1900),
                                    $urandom_range(1000, 600), $urandom_range(1499, 1100),
                                    $urandom_range(1023, 0));
                        set_acquire(1);
                    end
                    6: begin
                        set_acquire(0);
                        wait_quiet();
                        preload($urandom_range(3, 0), $urandom_range(1023, 0), $urandom_range(1, 0),
                                $urandom());
                        set_acquire(1);
                    end
                    7: begin
                        event_profile = PROFILE_RANDOM;
                        traffic_mode = TRAFFIC_GENERATE;
                        wait_core_cycles($urandom_range(400, 0));
                        core_reset_pulse();
                        recover_from_core_reset();
                    end
                    8: begin
                        event_profile = PROFILE_RANDOM;
                        traffic_mode = TRAFFIC_GENERATE;
                        host_follows_reg_reset = 1;
                        fork
                            host_read(ADDR_COUNTED, data);
                            begin
                                wait_core_cycles($urandom_range(60, 0));
                                reg_reset_pulse();
                            end
                        join
                        host_follows_reg_reset = 0;
                        stop_traffic();
                        wait_quiet();
                        check_counters();
                    end
                    9: begin
                        event_profile = PROFILE_RANDOM;
                        traffic_mode = TRAFFIC_GENERATE;
                        wait_core_cycles($urandom_range(400, 0));
                        reset_both();
                        recover_from_core_reset();
                    end
                    10: begin
                        set_acquire(0);
                        wait_quiet();
                        spot_check_grids(2);
                        check_register_map();
                        set_acquire(1);
                    end
                    default: begin
                        host_check(ADDR_AXIAL);
                        run_generated($urandom_range(200, 1), 0, PROFILE_WORKLOAD);
                    end
                endcase
            end
            drain_and_check();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: WINDOWS
        // Pairs with each single at low - 1, low, high or high + 1 of either window, and
        // against a single inside the other window only, in both orders. The window layouts
        // are apart, touching and overlapping in both orders, and one window inside the other.
        // Each pair has a bin of its own in the frame, so the drain checks its class alone.
        function bit energy_outside(int low, int high, int other_low, int other_high,
                                    output int energy);
            for (int attempt = 0; attempt < 64; attempt++) begin
                energy = $urandom_range(high, low);
                if (energy < other_low || energy > other_high) return 1;
            end
            return 0;
        endfunction

        task test_windows();
            int          layouts [7][4] = '{
                '{1700, 2300, 900, 1500},     // photopeak low, high, scatter low, high
                '{900, 1500, 1700, 2300},
                '{1700, 2300, 900, 1699},
                '{900, 1699, 1700, 2300},
                '{1700, 2300, 900, 1800},
                '{1700, 2300, 2200, 2600},
                '{1500, 1800, 1200, 2300}};
            int          free_bins[$];
            int          edges[$];
            int          pairs_a[$];
            int          pairs_b[$];
            int          other_energy;
            int          bin;
            int          missed;
            int          mixed_scatter;
            int          window_rejects;
            logic [79:0] event_data;
            pair_t       pair;
            start_run(GRID_NORMAL);
            ready_mode = READY_RANDOM;
            traffic_mode = TRAFFIC_QUEUE;
            for (int n = 0; n < BINS; n++) free_bins.push_back(n);
            free_bins.shuffle();
            missed = 0;
            mixed_scatter = 0;
            window_rejects = 0;

            foreach (layouts[i]) begin
                set_windows(layouts[i][0], layouts[i][1], layouts[i][2], layouts[i][3], 400);
                host_check(ADDR_PHOTOPEAK);
                host_check(ADDR_SCATTER);
                set_acquire(1);

                // every edge against every edge
                edges.delete();
                for (int j = 0; j < 4; j++) begin
                    if (j % 2 == 0) edges.push_back(layouts[i][j] - 1);
                    edges.push_back(layouts[i][j]);
                    if (j % 2 == 1) edges.push_back(layouts[i][j] + 1);
                end
                edges = edges.unique();
                pairs_a.delete();
                pairs_b.delete();
                foreach (edges[a])
                    foreach (edges[b]) begin
                        pairs_a.push_back(edges[a]);
                        pairs_b.push_back(edges[b]);
                    end

                // each window's edges against a single in the other window only
                for (int window = 0; window < 2; window++) begin
                    if (!energy_outside(layouts[i][2 - 2 * window], layouts[i][3 - 2 * window],
                                        layouts[i][2 * window], layouts[i][2 * window + 1],
                                        other_energy))
                        continue;
                    foreach (edges[e]) begin
                        if (edges[e] != layouts[i][2 * window] - 1 &&
                            edges[e] != layouts[i][2 * window] &&
                            edges[e] != layouts[i][2 * window + 1] &&
                            edges[e] != layouts[i][2 * window + 1] + 1)
                            continue;
                        pairs_a.push_back(edges[e]);
                        pairs_b.push_back(other_energy);
                        pairs_a.push_back(other_energy);
                        pairs_b.push_back(edges[e]);
                    end
                end

                foreach (pairs_a[p]) begin
                    bit found;
                    found = 0;
                    while (!found && free_bins.size() > 0) begin
                        bin = free_bins.pop_front();
                        found = stimulus.event_at_energies(bin, pairs_a[p], pairs_b[p],
                                                           event_data);
                        if (!found) missed++;
                    end
                    if (!found) give_up("no bin left for a window pair");
                    pair = model.classify(event_data);
                    if (pair.window < 0) window_rejects++;
                    if (pair.window == WINDOW_SCATTER &&
                        (model.in_photopeak(pair.a.energy) != model.in_photopeak(pair.b.energy)))
                        mixed_scatter++;
                    queue_event(event_data, $urandom_range(2, 0));
                end
                wait_slots_sent();
                wait_quiet();
                check_counters();
            end
            $display("windows: %0d pairs, %0d mixed in scatter, %0d rejected by window, %s",
                     accepted_total, mixed_scatter, window_rejects,
                     $sformatf("%0d bins without a pair", missed));
            checks++;
            if (mixed_scatter < 100 || window_rejects < 50 || missed > 20)
                fail("window pairs too few of a kind");

            set_acquire(0);
            drain_and_check();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: PILE-UP
        // Scaled energies of 4095, 4096 and 8188, the largest reachable, as the first and as
        // the second single, against a partner in each window and against each other. In each
        // layout a window's high threshold is 4095, so only the saturation rule rejects 4096
        // and 8188. The last two layouts start a window at 0, where the low twelve bits of
        // 4096 fall, so that 4096 and 8188 meet partners that their low bits alone would
        // count with. Each pair has a bin of its own, so the drain checks its class alone.
        function int energy_inside(int low, int high, int other_low, int other_high);
            int energy;
            high = (high < ENERGY_MAX) ? high : ENERGY_MAX - 1;
            if (energy_outside(low, high, other_low, other_high, energy)) return energy;
            return $urandom_range(high, low);
        endfunction

        // A pair with a saturated single that its low twelve bits alone would count.
        function bit aliased_in_window(pair_t pair);
            if (!pair.a.saturated && !pair.b.saturated) return 0;
            return model.in_either(pair.a.scaled % (ENERGY_MAX + 1)) &&
                   model.in_either(pair.b.scaled % (ENERGY_MAX + 1));
        endfunction

        task test_pileup();
            int          layouts [5][4] = '{
                '{3000, 4095, 1000, 2999},    // photopeak low, high, scatter low, high
                '{1000, 2999, 3000, 4095},
                '{3500, 4095, 2000, 4095},
                '{0, 999, 1000, 4095},
                '{2000, 4095, 0, 4095}};
            int          piled [3] = '{ENERGY_MAX, ENERGY_MAX + 1, SCALED_ENERGY_MAX};
            int          free_bins[$];
            int          partners[$];
            int          pairs_a[$];
            int          pairs_b[$];
            int          bin;
            int          missed;
            int          first_hits [3];
            int          second_hits [3];
            int          first_aliased [3];   // saturated single in a pair its low bits count
            int          second_aliased [3];
            int          kept_at_top [2];     // pairs with a 4095 single counted, by window
            int          saturated_rejects;
            logic [79:0] event_data;
            pair_t       pair;
            start_run(GRID_PILEUP);
            ready_mode = READY_RANDOM;
            traffic_mode = TRAFFIC_QUEUE;
            for (int n = 0; n < BINS; n++) free_bins.push_back(n);
            free_bins.shuffle();
            missed = 0;
            saturated_rejects = 0;
            first_hits = '{0, 0, 0};
            second_hits = '{0, 0, 0};
            first_aliased = '{0, 0, 0};
            second_aliased = '{0, 0, 0};
            kept_at_top = '{0, 0};

            foreach (layouts[i]) begin
                set_windows(layouts[i][0], layouts[i][1], layouts[i][2], layouts[i][3], 400);
                host_check(ADDR_PHOTOPEAK);
                host_check(ADDR_SCATTER);
                set_acquire(1);

                partners.delete();
                partners.push_back(energy_inside(layouts[i][0], layouts[i][1], layouts[i][2],
                                                 layouts[i][3]));
                partners.push_back(energy_inside(layouts[i][2], layouts[i][3], layouts[i][0],
                                                 layouts[i][1]));
                foreach (piled[j]) partners.push_back(piled[j]);
                pairs_a.delete();
                pairs_b.delete();
                foreach (piled[j])
                    foreach (partners[k]) begin
                        pairs_a.push_back(piled[j]);
                        pairs_b.push_back(partners[k]);
                        pairs_a.push_back(partners[k]);
                        pairs_b.push_back(piled[j]);
                    end

                foreach (pairs_a[p]) begin
                    bit found;
                    found = 0;
                    while (!found && free_bins.size() > 0) begin
                        bin = free_bins.pop_front();
                        found = stimulus.event_at_energies(bin, pairs_a[p], pairs_b[p],
                                                           event_data);
                        if (!found) missed++;
                    end
                    if (!found) give_up("no bin left for a pile-up pair");
                    pair = model.classify(event_data);
                    foreach (piled[j]) begin
                        if (pair.a.scaled == piled[j]) first_hits[j]++;
                        if (pair.b.scaled == piled[j]) second_hits[j]++;
                        if (pair.a.scaled == piled[j] && pair.a.saturated &&
                            aliased_in_window(pair))
                            first_aliased[j]++;
                        if (pair.b.scaled == piled[j] && pair.b.saturated &&
                            aliased_in_window(pair))
                            second_aliased[j]++;
                    end
                    if ((pair.a.saturated || pair.b.saturated) && !pair.counted)
                        saturated_rejects++;
                    if (pair.counted &&
                        (pair.a.scaled == ENERGY_MAX || pair.b.scaled == ENERGY_MAX))
                        kept_at_top[pair.window]++;
                    queue_event(event_data, $urandom_range(2, 0));
                end
                wait_slots_sent();
                wait_quiet();
                check_counters();
            end
            $display("pile-up: %0d pairs, %0d rejected with a saturated single, %s%s",
                     accepted_total, saturated_rejects,
                     $sformatf("4095 kept in photopeak %0d and scatter %0d, ", kept_at_top[0],
                               kept_at_top[1]),
                     $sformatf("%0d bins without a pair", missed));
            foreach (piled[j])
                $display("scaled %0d: %0d as the first single, %0d as the second%s", piled[j],
                         first_hits[j], second_hits[j],
                         (piled[j] > ENERGY_MAX) ?
                             $sformatf(", %0d and %0d in a window by their low bits",
                                       first_aliased[j], second_aliased[j]) : "");
            checks++;
            if (saturated_rejects < 100 || kept_at_top[0] < 10 || kept_at_top[1] < 10 ||
                missed > 80)
                fail("pile-up pairs too few of a kind");
            foreach (piled[j]) begin
                checks++;
                if (first_hits[j] < 20 || second_hits[j] < 20)
                    fail($sformatf("scaled %0d too rarely in one of the singles", piled[j]));
                checks++;
                if (piled[j] > ENERGY_MAX && (first_aliased[j] < 12 || second_aliased[j] < 12))
                    fail($sformatf("scaled %0d too rarely in a window by its low bits",
                                   piled[j]));
            end

            set_acquire(0);
            drain_and_check();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: ACKNOWLEDGE ACROSS A CORE RESET
        // The host holds reg_req for an access that reg_ack has acknowledged, core_rst_n falls
        // for its minimum time shortly after, and the host lowers reg_req at one of the 15
        // reg_clk edges from the first after the fall on. As soon as it sees reg_ack low, it
        // raises a new access to another register. The held access is complete: it is not
        // performed again and reg_ack does not rise for it. The new access is performed after
        // the reset, if it meets it, and acknowledged with its own data, which the handshake
        // monitor times from its capture. The new access is a read in the first sweep and a
        // write in the second; the held one is a read of ID or a write of a threshold.
        task hold_acknowledged(bit write, logic [11:0] address, logic [31:0] data,
                               output logic [31:0] read_data);
            int cycles;
            align_to_reg_clk();
            vif.reg_write <= write;
            vif.reg_addr  <= address;
            vif.reg_wdata <= write ? data : $urandom();
            vif.reg_req   <= 1'b1;
            cycles = 0;
            do begin
                @(posedge vif.reg_clk);
                last_reg_edge = $realtime;
                cycles++;
            end while (vif.reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
            if (vif.reg_ack !== 1'b1)
                give_up($sformatf("no reg_ack for the held access to 0x%03h", address));
            read_data = vif.reg_rdata;
            if (write) model.register_write(address, data);
        endtask

        // The new access raised in the cycle after the host sees reg_ack low, and its check.
        task access_after_held(bit write, logic [11:0] address, logic [31:0] data,
                               int lower_edge);
            logic [31:0] read_data;
            if (write) begin
                host_write(address, data);
                host_read(address, read_data);
                check_equal($sformatf("0x%03h written after lowering at edge %0d", address,
                                      lower_edge),
                            read_data, model.register_read(address));
            end else begin
                host_read(address, read_data);
                check_equal($sformatf("read of 0x%03h after lowering at edge %0d", address,
                                      lower_edge),
                            read_data, model.register_read(address));
            end
        endtask

        task held_across_core_reset(bit held_write, logic [11:0] held_address, bit new_write,
                                    logic [11:0] new_address, int lower_edge);
            logic [31:0] held_data;
            logic [31:0] new_data;
            logic [31:0] read_data;
            int          cycles;

            // thresholds away from their reset values, so that a read shows which side of
            // the reset it was performed on
            set_windows($urandom_range(4095, 1), $urandom_range(4095, 1),
                        $urandom_range(4095, 1), $urandom_range(4095, 1),
                        $urandom_range(1023, 1));
            // written values are never a reset value, AXIAL's ten bits included
            held_data = with_free_bits(held_address, {4'd0, 12'($urandom_range(4095, 1)),
                                                      4'd0, 12'($urandom_range(1023, 1))});
            new_data = with_free_bits(new_address, {4'd0, 12'($urandom_range(4095, 1)),
                                                    4'd0, 12'($urandom_range(1023, 1))});
            hold_acknowledged(held_write, held_address, held_data, read_data);
            if (!held_write)
                check_equal($sformatf("held read of 0x%03h", held_address), read_data,
                            model.register_read(held_address));

            fork
                begin
                    #(real'($urandom_range(40, 1)));
                    core_reset_pulse();
                end
                begin
                    wait (vif.core_rst_n === 1'b0);
                    repeat (lower_edge + 1) @(posedge vif.reg_clk);
                    last_reg_edge = $realtime;
                    vif.reg_req <= 1'b0;
                    cycles = 0;
                    do begin
                        @(posedge vif.reg_clk);
                        last_reg_edge = $realtime;
                        cycles++;
                    end while (vif.reg_ack !== 1'b0 && cycles < ACK_TIMEOUT);
                    if (vif.reg_ack !== 1'b0) give_up("reg_ack stuck high after the held access");
                    access_after_held(new_write, new_address, new_data, lower_edge);
                end
            join

            // the held write is not repeated after the reset, which cleared its register
            if (held_write) begin
                host_read(held_address, read_data);
                check_equal($sformatf("0x%03h after its write held across the reset to edge %0d",
                                      held_address, lower_edge),
                            read_data, model.register_read(held_address));
            end
            repeat ($urandom_range(3, 0)) @(posedge vif.reg_clk);
        endtask

        task test_ack_across_reset();
            logic [11:0] thresholds [3] = '{ADDR_PHOTOPEAK, ADDR_SCATTER, ADDR_AXIAL};
            logic [11:0] held_address;
            logic [11:0] new_address;
            int          pick;

            // no events, so the grids stay unloaded
            reset_both();
            reg_checks_on = 1;
            repeat (2) @(posedge vif.reg_clk);
            check_registers();
            wait_quiet();
            check_counters();

            capture_to_ack_min = 1 << 30;
            capture_to_ack_max = 0;
            handshake_checks_on = 1;
            for (int new_write = 0; new_write < 2; new_write++) begin
                for (int lower_edge = 0; lower_edge < 15; lower_edge++) begin
                    // a held read of ID, then an access to a threshold
                    new_address = thresholds[$urandom_range(2, 0)];
                    held_across_core_reset(0, ADDR_ID, new_write, new_address, lower_edge);

                    // a held threshold write, then a read of ID or a write of another one
                    pick = $urandom_range(2, 0);
                    held_address = thresholds[pick];
                    new_address = new_write ? thresholds[(pick + $urandom_range(2, 1)) % 3]
                                            : ADDR_ID;
                    held_across_core_reset(1, held_address, new_write, new_address, lower_edge);
                end
            end
            handshake_checks_on = 0;
            $display("acknowledge across core reset: %0d core resets, %0d to %0d reg_clk edges %s",
                     core_resets, capture_to_ack_min, capture_to_ack_max,
                     "from capture to reg_ack");

            wait_quiet();
            check_registers();
            check_counters();
        endtask

        // ------------------------------------------------------------------------------------
        // TEST: THRESHOLD SWITCH
        // Every pair has one single in [1000, 1999] and the other in [2000, 2999], in random
        // order, on a bin of its own, at one pair per cycle, with the grids at identity so that
        // e' is the raw energy. One window is empty and the host writes the other back and forth
        // between the two ranges during the traffic. Each set of thresholds rejects every pair,
        // and a pair is judged with one set or the other, so nothing may count: COUNTED stays 0,
        // REJECTED counts every pair and the drained frame is all zero. A pair whose first
        // single met one set and whose second met the other would count in its bin.
        localparam int SWITCH_RANGE_LOW   = 1000;  // the ranges [1000, 1999] and [2000, 2999]
        localparam int SWITCH_RANGE_WIDTH = 1000;

        task write_switch_window(int window, int range);
            int low;
            low = SWITCH_RANGE_LOW + range * SWITCH_RANGE_WIDTH;
            host_write((window == WINDOW_PHOTOPEAK) ? ADDR_PHOTOPEAK : ADDR_SCATTER,
                       {4'd0, 12'(low + SWITCH_RANGE_WIDTH - 1), 4'd0, 12'(low)});
        endtask

        task threshold_switch_frame(int window, ref int pairs_sent);
            int          free_bins[$];
            int          energies [2];    // single A, single B
            int          first;           // the single in the lower range
            int          range;
            int          queued;
            int          missed;
            int          placed;
            int          writes;
            string       window_name;
            logic [31:0] counted;
            logic [31:0] rejected;
            logic [79:0] event_data;
            pair_t       pair;
            if (window == WINDOW_PHOTOPEAK) set_windows(SWITCH_RANGE_LOW,
                                                        SWITCH_RANGE_LOW + SWITCH_RANGE_WIDTH - 1,
                                                        ENERGY_MAX, 0, 1023);
            else set_windows(ENERGY_MAX, 0, SWITCH_RANGE_LOW,
                             SWITCH_RANGE_LOW + SWITCH_RANGE_WIDTH - 1, 1023);

            // pairs on distinct bins; each would count in the window if it spanned both ranges
            for (int n = 0; n < BINS; n++) free_bins.push_back(n);
            free_bins.shuffle();
            queued = 0;
            missed = 0;
            placed = 0;
            foreach (free_bins[i]) begin
                first = $urandom_range(1, 0);
                energies[first] = SWITCH_RANGE_LOW + $urandom_range(SWITCH_RANGE_WIDTH - 1, 0);
                energies[1 - first] = energies[first] + SWITCH_RANGE_WIDTH;
                if (!stimulus.event_at_energies(free_bins[i], energies[0], energies[1],
                                                event_data)) begin
                    missed++;
                    continue;
                end
                write_model_window(window, SWITCH_RANGE_LOW,
                                   SWITCH_RANGE_LOW + 2 * SWITCH_RANGE_WIDTH - 1);
                pair = model.classify(event_data);
                if (pair.counted && pair.window == window && pair.bin == free_bins[i]) placed++;
                write_model_window(window, SWITCH_RANGE_LOW,
                                   SWITCH_RANGE_LOW + SWITCH_RANGE_WIDTH - 1);
                queue_event(event_data);
                queued++;
            end
            check_equal("pairs placed to count if judged across both sets", placed, queued);
            checks++;
            if (missed > 20) fail($sformatf("%0d bins without a pair", missed));

            // the window written back and forth while the pairs flow
            range = 0;
            writes = 0;
            set_acquire(1);
            traffic_mode = TRAFFIC_QUEUE;
            while (slot_queue.size() > 40) begin
                repeat ($urandom_range(3, 0)) @(posedge vif.reg_clk);
                range = 1 - range;
                write_switch_window(window, range);
                writes++;
            end
            wait_slots_sent();
            stop_traffic();
            set_acquire(0);
            pairs_sent += queued;
            window_name = (window == WINDOW_PHOTOPEAK) ? "photopeak" : "scatter";
            $display("threshold switch in the %s window: %0d pairs, %0d writes", window_name,
                     queued, writes);
            checks++;
            if (writes < 8) fail("too few threshold writes during the traffic");

            wait_quiet();
            check_counters();
            host_read(ADDR_COUNTED, counted);
            check_equal("COUNTED after the threshold switches", counted, 0);
            host_read(ADDR_REJECTED, rejected);
            check_equal("REJECTED after the threshold switches", rejected, pairs_sent);
            check_equal("pairs the model counted", model.counted, 0);

            nonzero_words = 0;
            drain_and_check();
            check_equal("bins with a count in the drained frame", nonzero_words, 0);
        endtask

        // The model's thresholds of one window, left to the caller to restore.
        function void write_model_window(int window, int low, int high);
            model.register_write((window == WINDOW_PHOTOPEAK) ? ADDR_PHOTOPEAK : ADDR_SCATTER,
                                 {4'd0, 12'(high), 4'd0, 12'(low)});
        endfunction

        task test_threshold_switch();
            int pairs_sent;
            start_run(GRID_IDENTITY);
            ready_mode = READY_RANDOM;
            pairs_sent = 0;
            threshold_switch_frame(WINDOW_SCATTER, pairs_sent);
            threshold_switch_frame(WINDOW_PHOTOPEAK, pairs_sent);
        endtask

        // ------------------------------------------------------------------------------------
        // RUN
        // +test may name several tests, separated by commas, which then run one after another
        // in the same run, each from its own start and each with its own 100 checks. This
        // keeps short tests within the number of runs that sign-off allows.
        task run(string name);
            string names[$];
            int    start;
            int    checks_before;
            start = 0;
            for (int i = 0; i <= name.len(); i++)
                if (i == name.len() || name[i] == ",") begin
                    names.push_back(name.substr(start, i - 1));
                    start = i + 1;
                end
            ready_mode = READY_ALWAYS;
            traffic_mode = TRAFFIC_OFF;
            core_release_cycle = -CLEAR_MIN_CYCLES * 2;
            bench_started = 1;

            // The workload run gives the activity for power, so its scan inputs hold one
            // random value and add no toggles of their own.
            vif.scan_in <= 5'($urandom());
            scan_in_steady = (name == "workload");
            void'($value$plusargs("pileup_percent=%d", pileup_percent));

            foreach (names[i]) begin
                test_name = names[i];
                checks_before = checks;
                case (test_name)
                    "workload":         test_workload();
                    "same_bin":         test_same_bin();
                    "grid_sweep":       test_grid_sweep();
                    "commands":         test_commands();
                    "grid_traffic":     test_grid_traffic();
                    "core_reset":       test_core_reset();
                    "reg_reset":        test_reg_reset();
                    "saturation":       test_saturation();
                    "random":           test_random();
                    "windows":          test_windows();
                    "pileup":           test_pileup();
                    "ack_across_reset": test_ack_across_reset();
                    "threshold_switch": test_threshold_switch();
                    default:            fail($sformatf("unknown test '%s'", test_name));
                endcase
                if (names.size() > 1) begin
                    $display("test %s: %0d checks, %0d errors so far", test_name,
                             checks - checks_before, errors);
                    if (checks - checks_before < 100)
                        fail($sformatf("too few checks for test %s", test_name));
                end
            end

            if (expected_words.size() != 0) fail("readout words still due at the end");
            $display("%0d checks, %0d errors, %0d events, %0d core resets, %0d core cycles",
                     checks, errors, accepted_total, core_resets, core_cycle);
            if (checks < 100) fail("too few checks for a run");
            if (errors == 0) $display("BENCH PASS");
            else $display("BENCH FAIL");
        endtask

    endclass

endpackage
