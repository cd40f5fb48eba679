// Bit-exact reference model of the rebinning engine as seen at its ports and registers.
`timescale 1ns/1ps
package srb_model_pkg;

    // REGISTER MAP
    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_CONTROL      = 12'h001;
    localparam logic [11:0] ADDR_COMMAND      = 12'h002;
    localparam logic [11:0] ADDR_STATUS       = 12'h003;
    localparam logic [11:0] ADDR_PHOTOPEAK    = 12'h004;
    localparam logic [11:0] ADDR_SCATTER      = 12'h005;
    localparam logic [11:0] ADDR_AXIAL        = 12'h006;
    localparam logic [11:0] ADDR_ACCEPTED     = 12'h008;
    localparam logic [11:0] ADDR_MALFORMED    = 12'h009;
    localparam logic [11:0] ADDR_COUNTED      = 12'h00A;
    localparam logic [11:0] ADDR_REJECTED     = 12'h00B;
    localparam logic [11:0] ADDR_HIST_TARGET  = 12'h010;
    localparam logic [11:0] ADDR_HIST_PRELOAD = 12'h011;
    localparam logic [11:0] ADDR_GRID         = 12'h800;

    localparam logic [31:0] ID_VALUE    = 32'h5352_4203;
    localparam logic [31:0] COUNT_MAX   = 32'hFFFF_FFFF;
    localparam int          BINS        = 1024;
    localparam int          PARTITIONS  = 4;

    localparam int STATUS_BUSY  = 0;
    localparam int STATUS_IDLE  = 1;
    localparam int STATUS_OPEN  = 2;
    localparam int STATUS_EMPTY = 3;

    localparam int WINDOW_PHOTOPEAK = 0;
    localparam int WINDOW_SCATTER   = 1;

    localparam int ENERGY_MAX        = 4095;
    localparam int SCALED_ENERGY_MAX = 8188;  // raw 4095 at gain 4095

    // corrected single
    typedef struct {
        int x;
        int y;
        int energy;     // e', clamped at ENERGY_MAX
        int scaled;     // floor((e gain' + 1024) / 2048) before the clamp
        bit saturated;  // scaled above ENERGY_MAX: in neither window
        int crystal;
    } single_t;

    // classification of one pair
    typedef struct {
        bit   malformed;
        bit   counted;
        int   window;      // 0 photopeak, 1 scatter, -1 rejected by the windows
        bit   axial_reject;
        bit   fov_reject;
        int   bin;
        int   view;
        int   radial;
        int   rho;
        single_t a;
        single_t b;
    } pair_t;

    // FIELD HELPERS
    function automatic logic [39:0] make_single(int block, int energy, int y, int x);
        return {8'(block), 12'(energy), 10'(y), 10'(x)};
    endfunction

    function automatic logic [31:0] make_node(int gain, int dy, int dx);
        return {12'(gain), 10'(dy), 10'(dx)};
    endfunction

    function automatic logic [11:0] grid_address(int bank, int word, int half);
        return ADDR_GRID | 12'({bank[0], word[8:0], half[0]});
    endfunction

    function automatic int grid_word(int block, int row, int column);
        return (block << 5) | ((row >> 1) << 3) | column;
    endfunction

    function automatic int clamp(int value, int low, int high);
        if (value < low) return low;
        if (value > high) return high;
        return value;
    endfunction

    function automatic logic [31:0] add_saturate(logic [31:0] a, logic [31:0] b);
        logic [32:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return sum[32] ? COUNT_MAX : sum[31:0];
    endfunction

    // BILINEAR INTERPOLATION
    function automatic longint interpolate(longint a, longint b, longint c, longint d,
                                           longint fx, longint fy);
        longint top;
        longint bottom;
        longint sum;
        top    = 1024 * a + (b - a) * fx;
        bottom = 1024 * c + (d - c) * fx;
        sum    = 1024 * top + (bottom - top) * fy;
        return (sum + (longint'(1) << 19)) >>> 20;
    endfunction

    function automatic int cell_of(int position);
        return (7 * position) >> 10;
    endfunction

    function automatic int fraction_of(int position);
        return (7 * position) % 1024;
    endfunction

    // CLASSIFICATION ONLY
    function automatic int crystal_of(int block, int x_corrected);
        return 8 * block + (x_corrected >> 7);
    endfunction

    function automatic void map_bin(int a, int b, output bit fov_reject, output int view,
                                    output int radial, output int rho);
        int s;
        s    = (a + b + 64) % 256;
        view = (s % 128) >> 2;
        rho  = ((a > b) ? a - b : b - a) - 64;
        if (s >= 128) rho = -rho;
        fov_reject = (rho < -32) || (rho > 31);
        radial = fov_reject ? 0 : (rho + 32) >> 1;
    endfunction

    class srb_model;

        // grid banks as the host wrote them, common to the four partitions
        logic [63:0] grid_bank [2][512];
        bit   [1:0]  grid_known [2][512];

        // core registers
        bit          acquire;
        int          select;
        logic [11:0] photopeak_low;
        logic [11:0] photopeak_high;
        logic [11:0] scatter_low;
        logic [11:0] scatter_high;
        logic [9:0]  axial_limit;
        logic [9:0]  target_bin;
        bit          target_window;
        logic [31:0] accepted;
        logic [31:0] malformed;
        logic [31:0] counted;
        logic [31:0] rejected;

        // histograms, [partition][window][bin]
        logic [31:0] histogram [PARTITIONS][2][BINS];
        int          next_partition;

        // A bin preloaded against its own updates holds a count from its histogram entry
        // up to that entry plus its slack.
        logic [31:0] slack [PARTITIONS][2][BINS];
        bit          loose [PARTITIONS][2][BINS];
        int          frame_updates [PARTITIONS][2][BINS];

        // set when a lookup used a grid half the host never wrote since the last core reset
        int          unknown_lookups;

        function new();
            core_reset();
        endfunction

        // RESETS
        function void core_reset();
            acquire        = 0;
            select         = 0;
            photopeak_low  = 0;
            photopeak_high = 0;
            scatter_low    = 0;
            scatter_high   = 0;
            axial_limit    = 0;
            target_bin     = 0;
            target_window  = 0;
            accepted       = 0;
            malformed      = 0;
            counted        = 0;
            rejected       = 0;
            next_partition = 0;
            clear_histograms();
            foreach (grid_known[bank, word]) grid_known[bank][word] = 2'b00;
        endfunction

        function void clear_histograms();
            foreach (histogram[p, w, n]) begin
                histogram[p][w][n]     = 0;
                slack[p][w][n]         = 0;
                loose[p][w][n]         = 0;
                frame_updates[p][w][n] = 0;
            end
        endfunction

        // GRID ACCESS
        function void grid_write_half(int bank, int word, int half, logic [31:0] value);
            if (half == 0) grid_bank[bank][word][31:0] = value;
            else           grid_bank[bank][word][63:32] = value;
            grid_known[bank][word][half] = 1'b1;
        endfunction

        function bit grid_half_known(int bank, int word, int half);
            return grid_known[bank][word][half];
        endfunction

        function logic [31:0] grid_read_half(int bank, int word, int half);
            if (!grid_known[bank][word][half]) return 'x;
            return half ? grid_bank[bank][word][63:32] : grid_bank[bank][word][31:0];
        endfunction

        // the host's way of loading node (k, r, c): half 0 of column c, half 1 of column c - 1
        function void grid_write_node(int block, int row, int column, logic [31:0] value);
            grid_write_half(row % 2, grid_word(block, row, column), 0, value);
            if (column > 0) grid_write_half(row % 2, grid_word(block, row, column - 1), 1, value);
        endfunction

        function bit grid_all_known();
            foreach (grid_known[bank, word])
                if (grid_known[bank][word] != 2'b11) return 0;
            return 1;
        endfunction

        // LOOKUP AND CORRECTION
        // Nodes are taken from the words a lookup reads: the row's own bank, both halves
        // of word column cx, so a half that disagrees with its twin shows in the result.
        function void lookup(int block, int x, int y, output int dx, output int dy,
                             output int gain);
            int          cx;
            int          cy;
            int          fx;
            int          fy;
            logic [63:0] upper;
            logic [63:0] lower;
            int          upper_word;
            int          lower_word;
            longint      a;
            longint      b;
            longint      c;
            longint      d;

            cx = cell_of(x);
            cy = cell_of(y);
            fx = fraction_of(x);
            fy = fraction_of(y);
            upper_word = grid_word(block, cy, cx);
            lower_word = grid_word(block, cy + 1, cx);
            if (grid_known[cy % 2][upper_word] != 2'b11 ||
                grid_known[(cy + 1) % 2][lower_word] != 2'b11)
                unknown_lookups++;
            upper = grid_bank[cy % 2][upper_word];
            lower = grid_bank[(cy + 1) % 2][lower_word];

            a = $signed(upper[9:0]);
            b = $signed(upper[41:32]);
            c = $signed(lower[9:0]);
            d = $signed(lower[41:32]);
            dx = int'(interpolate(a, b, c, d, fx, fy));

            a = $signed(upper[19:10]);
            b = $signed(upper[51:42]);
            c = $signed(lower[19:10]);
            d = $signed(lower[51:42]);
            dy = int'(interpolate(a, b, c, d, fx, fy));

            a = upper[31:20];
            b = upper[63:52];
            c = lower[31:20];
            d = lower[63:52];
            gain = int'(interpolate(a, b, c, d, fx, fy));
        endfunction

        function single_t correct(logic [39:0] single);
            single_t result;
            int      block;
            int      dx;
            int      dy;
            int      gain;
            longint  scaled;
            block = single[35:32];
            lookup(block, single[9:0], single[19:10], dx, dy, gain);
            result.x = clamp(int'(single[9:0]) + dx, 0, 1023);
            result.y = clamp(int'(single[19:10]) + dy, 0, 1023);
            scaled = (longint'(single[31:20]) * gain + 1024) >>> 11;
            result.scaled = int'(scaled);
            result.saturated = scaled > ENERGY_MAX;
            result.energy = result.saturated ? ENERGY_MAX : int'(scaled);
            result.crystal = crystal_of(block, result.x);
            return result;
        endfunction

        function bit in_photopeak(int energy);
            return energy >= photopeak_low && energy <= photopeak_high;
        endfunction

        function bit in_scatter(int energy);
            return energy >= scatter_low && energy <= scatter_high;
        endfunction

        function bit in_either(int energy);
            return in_photopeak(energy) || in_scatter(energy);
        endfunction

        // A saturated single lies in neither window, whatever its clamped e'.
        function bit single_in_photopeak(single_t single);
            return !single.saturated && in_photopeak(single.energy);
        endfunction

        function bit single_in_either(single_t single);
            return !single.saturated && in_either(single.energy);
        endfunction

        function pair_t classify(logic [79:0] event_data);
            pair_t pair;
            int    distance;
            pair = '{default: 0};
            pair.window = -1;
            pair.malformed = (event_data[39:32] > 15) || (event_data[79:72] > 15);
            if (pair.malformed) return pair;

            pair.a = correct(event_data[39:0]);
            pair.b = correct(event_data[79:40]);
            if (single_in_photopeak(pair.a) && single_in_photopeak(pair.b))
                pair.window = WINDOW_PHOTOPEAK;
            else if (single_in_either(pair.a) && single_in_either(pair.b))
                pair.window = WINDOW_SCATTER;
            distance = (pair.a.y > pair.b.y) ? pair.a.y - pair.b.y : pair.b.y - pair.a.y;
            pair.axial_reject = distance > axial_limit;
            map_bin(pair.a.crystal, pair.b.crystal, pair.fov_reject, pair.view, pair.radial,
                    pair.rho);
            pair.bin = 32 * pair.view + pair.radial;
            pair.counted = (pair.window >= 0) && !pair.axial_reject && !pair.fov_reject;
            return pair;
        endfunction

        // EVENT LINK
        // Returns the partition that counted the pair, or -1 for a malformed event.
        function int take_event(logic [79:0] event_data, output pair_t pair);
            int partition;
            pair = classify(event_data);
            accepted = add_saturate(accepted, 1);
            if (pair.malformed) begin
                malformed = add_saturate(malformed, 1);
                return -1;
            end
            partition = next_partition;
            next_partition = (next_partition + 1) % PARTITIONS;
            if (pair.counted) begin
                if (loose[partition][pair.window][pair.bin])
                    slack[partition][pair.window][pair.bin] =
                        add_saturate(slack[partition][pair.window][pair.bin], 1);
                else
                    histogram[partition][pair.window][pair.bin] =
                        add_saturate(histogram[partition][pair.window][pair.bin], 1);
                frame_updates[partition][pair.window][pair.bin]++;
                counted = add_saturate(counted, 1);
            end else begin
                rejected = add_saturate(rejected, 1);
            end
            return partition;
        endfunction

        // COMMANDS
        // The lowest sum of a bin, or with upper set the highest that its slack allows.
        function logic [63:0] bin_sum(int bin, bit upper = 0);
            logic [31:0] photopeak;
            logic [31:0] scatter;
            photopeak = 0;
            scatter   = 0;
            for (int p = 0; p < PARTITIONS; p++) begin
                photopeak = add_saturate(photopeak, histogram[p][WINDOW_PHOTOPEAK][bin]);
                scatter   = add_saturate(scatter, histogram[p][WINDOW_SCATTER][bin]);
                if (upper) begin
                    photopeak = add_saturate(photopeak, slack[p][WINDOW_PHOTOPEAK][bin]);
                    scatter   = add_saturate(scatter, slack[p][WINDOW_SCATTER][bin]);
                end
            end
            return {scatter, photopeak};
        endfunction

        function void drain(ref logic [63:0] words[$], ref logic [63:0] upper_words[$]);
            for (int n = 0; n < BINS; n++) begin
                words.push_back(bin_sum(n));
                upper_words.push_back(bin_sum(n, 1));
            end
            clear_histograms();
        endfunction

        function void clear();
            clear_histograms();
            accepted  = 0;
            malformed = 0;
            counted   = 0;
            rejected  = 0;
        endfunction

        // REGISTER PORT
        // Commands are left to the caller, because whether one is taken depends on busy.
        function void register_write(logic [11:0] address, logic [31:0] data);
            if (address[11]) begin
                grid_write_half(address[10], address[9:1], address[0], data);
                return;
            end
            case (address)
                ADDR_CONTROL: begin
                    acquire = data[0];
                    select  = data[2:1];
                end
                ADDR_PHOTOPEAK: begin
                    photopeak_low  = data[11:0];
                    photopeak_high = data[27:16];
                end
                ADDR_SCATTER: begin
                    scatter_low  = data[11:0];
                    scatter_high = data[27:16];
                end
                ADDR_AXIAL: axial_limit = data[9:0];
                ADDR_HIST_TARGET: begin
                    target_bin    = data[9:0];
                    target_window = data[16];
                end
                ADDR_HIST_PRELOAD: begin
                    histogram[select][target_window][target_bin] = data;
                    slack[select][target_window][target_bin] = 0;
                    loose[select][target_window][target_bin] = 0;
                end
                default: ;
            endcase
        endfunction

        // HIST_PRELOAD with updates of its bin in flight. Either order is legal, so the bin
        // may end at the value or above it by any number of the frame's updates.
        function void preload_against_updates(logic [31:0] data);
            histogram[select][target_window][target_bin] = data;
            slack[select][target_window][target_bin] =
                frame_updates[select][target_window][target_bin];
            loose[select][target_window][target_bin] = 1;
        endfunction

        // STATUS and unknown grid halves come back as x: the caller decides what to check.
        function logic [31:0] register_read(logic [11:0] address);
            if (address[11]) return grid_read_half(address[10], address[9:1], address[0]);
            case (address)
                ADDR_ID:          return ID_VALUE;
                ADDR_CONTROL:     return {29'd0, 2'(select), acquire};
                ADDR_STATUS:      return 'x;
                ADDR_PHOTOPEAK:   return {4'd0, photopeak_high, 4'd0, photopeak_low};
                ADDR_SCATTER:     return {4'd0, scatter_high, 4'd0, scatter_low};
                ADDR_AXIAL:       return {22'd0, axial_limit};
                ADDR_ACCEPTED:    return accepted;
                ADDR_MALFORMED:   return malformed;
                ADDR_COUNTED:     return counted;
                ADDR_REJECTED:    return rejected;
                ADDR_HIST_TARGET: return {15'd0, target_window, 6'd0, target_bin};
                default:          return 0;
            endcase
        endfunction

    endclass

endpackage
