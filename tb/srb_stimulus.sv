// Stimulus generation for the rebinning engine testbench, steered by the reference model.
`timescale 1ns/1ps
package srb_stimulus_pkg;
    import srb_model_pkg::*;

    typedef logic [31:0] grid_image_t [16][8][8];

    // grid profiles
    localparam int GRID_NORMAL = 0;  // small offsets, gain 0.75 to 1.25
    localparam int GRID_SWEEP  = 1;  // gain at most 1.0 so every e' is reachable, small dx
                                     // so every cell holds both edges of a crystal
    localparam int GRID_WILD   = 2;  // full field ranges
    localparam int GRID_SPLIT  = 3;  // blocks 0 to 7 normal, 8 to 15 wild
    localparam int GRID_PILEUP = 4;  // node columns 0 to 3 at gain 2049, 4 to 7 at 4095
    localparam int GRID_IDENTITY = 5;  // gain 1.0 and no offsets: e', x' and y' are the raw ones

    class srb_stimulus;

        srb_model model;

        // loop limits held in members so that the loops are not unrolled
        int blocks  = 16;
        int rows    = 8;
        int columns = 8;

        function new(srb_model reference_model);
            model = reference_model;
        endfunction

        function int random_range(int low, int high);
            return low + int'($urandom_range(high - low, 0));
        endfunction

        // GRIDS
        function logic [31:0] random_node(int profile);
            case (profile)
                GRID_SWEEP: return make_node(random_range(1100, 2048), random_range(-60, 60),
                                             random_range(-8, 8));
                GRID_WILD:  return make_node(random_range(0, 4095), random_range(-512, 511),
                                             random_range(-512, 511));
                default:    return make_node(random_range(1536, 2560), random_range(-40, 40),
                                             random_range(-40, 40));
            endcase
        endfunction

        // In the sweep profile every field of a node differs from the same column's field in
        // every other row of the block, so that reading a wrong row always changes a value.
        function void random_grid(ref grid_image_t nodes, input int profile);
            logic [31:0] node;
            bit          clash;
            for (int k = 0; k < blocks; k++) begin
                for (int r = 0; r < rows; r++) begin
                    for (int c = 0; c < columns; c++) begin
                        do begin
                            if (profile == GRID_SPLIT)
                                node = random_node((k < 8) ? GRID_NORMAL : GRID_WILD);
                            else if (profile == GRID_PILEUP)
                                node = make_node((c < 4) ? 2049 : 4095, random_range(-40, 40),
                                                 random_range(-40, 40));
                            else if (profile == GRID_IDENTITY)
                                node = make_node(2048, 0, 0);
                            else
                                node = random_node(profile);
                            clash = 0;
                            if (profile == GRID_SWEEP) begin
                                for (int other = 0; other < r; other++) begin
                                    if (nodes[k][other][c][31:20] == node[31:20]) clash = 1;
                                    if (nodes[k][other][c][19:10] == node[19:10]) clash = 1;
                                    if (nodes[k][other][c][9:0] == node[9:0]) clash = 1;
                                end
                            end
                        end while (clash);
                        nodes[k][r][c] = node;
                    end
                end
            end
        endfunction

        // ENERGY
        // Finds a raw energy whose scaled value lies in [low, high], aiming at a random point
        // of the range. The scaled value is taken before the clamp, so that a target above
        // 4095 gives a saturated single and a target of 4095 never does.
        function bit energy_for(int block, int x, int y, int low, int high, output int raw);
            single_t result;
            int      target;
            int      dx;
            int      dy;
            int      gain;
            int      guess;
            model.lookup(block, x, y, dx, dy, gain);
            for (int attempt = 0; attempt < 8; attempt++) begin
                target = random_range(low, high);
                guess = (gain == 0) ? 0 : (target * 2048) / gain;
                for (int step = -2; step <= 3; step++) begin
                    raw = guess + step;
                    if (raw < 0 || raw > 4095) continue;
                    result = model.correct(make_single(block, raw, y, x));
                    if (result.scaled >= low && result.scaled <= high) return 1;
                end
            end
            raw = 0;
            return 0;
        endfunction

        // Finds a raw y whose corrected y' is exactly target.
        function bit position_y_for(int block, int x, int target, output int raw);
            single_t result;
            int      dx;
            int      dy;
            int      gain;
            raw = target;
            for (int attempt = 0; attempt < 6; attempt++) begin
                model.lookup(block, x, raw, dx, dy, gain);
                raw = clamp(target - dy, 0, 1023);
                result = model.correct(make_single(block, 0, raw, x));
                if (result.y == target) return 1;
            end
            for (int step = -80; step <= 80; step++) begin
                raw = clamp(target + step, 0, 1023);
                result = model.correct(make_single(block, 0, raw, x));
                if (result.y == target) return 1;
            end
            return 0;
        endfunction

        // Finds a raw x in [low, high] whose corrected x' modulo 128 is edge_position.
        function bit position_x_for(int block, int y, int low, int high, int edge_position,
                                    output int raw);
            single_t result;
            int      start;
            start = random_range(low, high);
            for (int i = 0; i <= high - low; i++) begin
                raw = low + (start - low + i) % (high - low + 1);
                result = model.correct(make_single(block, 0, y, raw));
                if (result.x % 128 == edge_position && result.x != 0 && result.x != 1023)
                    return 1;
            end
            return 0;
        endfunction

        // PAIRS
        // A pair of opposed blocks with both energies in one window, as a scanner would see
        // them: most pairs are counted, some fall to the axial limit or the field of view.
        function logic [79:0] workload_event(int block_count = 16);
            int block_a;
            int block_b;
            int x_a;
            int x_b;
            int y_a;
            int y_b;
            int energy_a;
            int energy_b;
            int low;
            int high;
            for (int attempt = 0; attempt < 16; attempt++) begin
                if ($urandom_range(99, 0) < 70) begin
                    low  = model.photopeak_low;
                    high = model.photopeak_high;
                end else begin
                    low  = model.scatter_low;
                    high = model.scatter_high;
                end
                block_a = random_range(0, block_count - 1);
                block_b = (block_a + block_count / 2
                           + random_range(-block_count / 4 + 1, block_count / 4 - 1)) % block_count;
                x_a = random_range(0, 1023);
                x_b = random_range(0, 1023);
                y_a = random_range(0, 1023);
                y_b = clamp(y_a + random_range(-200, 200), 0, 1023);
                if (energy_for(block_a, x_a, y_a, low, high, energy_a) &&
                    energy_for(block_b, x_b, y_b, low, high, energy_b))
                    return {make_single(block_b, energy_b, y_b, x_b),
                            make_single(block_a, energy_a, y_a, x_a)};
            end
            // no window reachable, as after a core reset: any well-formed event will do
            return {8'(block_b), 12'($urandom()), 20'($urandom()), 8'(block_a), 12'($urandom()),
                    20'($urandom())};
        endfunction

        // Any event: random fields, with malformed blocks at the given percentage.
        function logic [79:0] random_event(int malformed_percent);
            logic [79:0] event_data;
            event_data = {$urandom(), $urandom(), $urandom()};
            if ($urandom_range(99, 0) < 50) event_data = workload_event();
            event_data[39:36] = 0;
            event_data[79:76] = 0;
            if ($urandom_range(99, 0) < malformed_percent) begin
                if ($urandom_range(1, 0)) event_data[39:32] = 8'(random_range(16, 255));
                else                      event_data[79:72] = 8'(random_range(16, 255));
            end
            return event_data;
        endfunction

        // crystal pairs of every bin, as a * 128 + b
        int bin_pairs [BINS][$];
        bit bin_pairs_built;

        function void build_bin_pairs();
            bit reject;
            int view;
            int radial;
            int rho;
            for (int a = 0; a < 8 * blocks; a++)
                for (int b = 0; b < 8 * blocks; b++) begin
                    map_bin(a, b, reject, view, radial, rho);
                    if (!reject) bin_pairs[32 * view + radial].push_back(a * 128 + b);
                end
            bin_pairs_built = 1;
        endfunction

        // One try at a pair whose crystals give the bin, with random positions inside the two
        // crystals and corrected energies in [low_a, high_a] and [low_b, high_b].
        function bit try_pair_for_bin(int bin, int low_a, int high_a, int low_b, int high_b,
                                      output logic [79:0] event_data, output pair_t pair);
            int a;
            int b;
            int x_a;
            int x_b;
            int y_a;
            int y_b;
            int energy_a;
            int energy_b;
            a = bin_pairs[bin][random_range(0, bin_pairs[bin].size() - 1)];
            b = a % 128;
            a = a / 128;
            x_a = 128 * (a % 8) + random_range(44, 84);
            x_b = 128 * (b % 8) + random_range(44, 84);
            y_a = random_range(0, 1023);
            y_b = clamp(y_a + random_range(-20, 20), 0, 1023);
            if (!energy_for(a / 8, x_a, y_a, low_a, high_a, energy_a)) return 0;
            if (!energy_for(b / 8, x_b, y_b, low_b, high_b, energy_b)) return 0;
            event_data = {make_single(b / 8, energy_b, y_b, x_b),
                          make_single(a / 8, energy_a, y_a, x_a)};
            pair = model.classify(event_data);
            return 1;
        endfunction

        // A counted pair that lands in the given bin and window, with random energies inside
        // the window.
        function bit event_for_bin(int bin, int window, output logic [79:0] event_data);
            int    low;
            int    high;
            pair_t pair;
            low  = (window == WINDOW_PHOTOPEAK) ? model.photopeak_low : model.scatter_low;
            high = (window == WINDOW_PHOTOPEAK) ? model.photopeak_high : model.scatter_high;
            if (!bin_pairs_built) build_bin_pairs();
            if (bin_pairs[bin].size() == 0) return 0;
            for (int attempt = 0; attempt < 200; attempt++) begin
                if (!try_pair_for_bin(bin, low, high, low, high, event_data, pair)) continue;
                if (pair.counted && pair.bin == bin && pair.window == window) return 1;
            end
            return 0;
        endfunction

        // A pair in the given bin whose corrected energies are exactly energy_a and energy_b,
        // inside the axial limit and the field of view, so that its window alone decides it.
        function bit event_at_energies(int bin, int energy_a, int energy_b,
                                       output logic [79:0] event_data);
            pair_t pair;
            if (!bin_pairs_built) build_bin_pairs();
            if (bin_pairs[bin].size() == 0) return 0;
            for (int attempt = 0; attempt < 200; attempt++) begin
                if (!try_pair_for_bin(bin, energy_a, energy_a, energy_b, energy_b, event_data,
                                      pair))
                    continue;
                if (!pair.axial_reject && !pair.fov_reject && pair.bin == bin) return 1;
            end
            return 0;
        endfunction

        // A workload pair that does not count in the given bin.
        function logic [79:0] event_not_in_bin(int bin);
            logic [79:0] event_data;
            pair_t       pair;
            for (int attempt = 0; attempt < 100; attempt++) begin
                event_data = workload_event();
                pair = model.classify(event_data);
                if (!(pair.counted && pair.bin == bin)) return event_data;
            end
            return event_data;
        endfunction

        // SWEEP PROBES
        // Single A is the probe. Single B is solved so that y'B = y'A and e'B = e'A = the one
        // photopeak energy, with the axial limit at 0: any error in y' rejects the pair and
        // any error in e' moves it to the scatter window. When x'A sits on a crystal edge, B's
        // crystal is picked so that the neighbouring crystal gives another bin.
        function bit probe_event(int block, int x, int y, int edge_position,
                                 output logic [79:0] event_data);
            single_t probe;
            int      energy_a;
            int      energy_b;
            int      a;
            int      b;
            int      neighbour;
            bit      reject;
            bit      neighbour_reject;
            int      view;
            int      radial;
            int      rho;
            int      neighbour_bin;
            int      x_b;
            int      y_b;
            int      target;
            pair_t   pair;

            target = model.photopeak_low;
            if (!energy_for(block, x, y, target, target, energy_a)) return 0;
            probe = model.correct(make_single(block, energy_a, y, x));
            a = probe.crystal;
            neighbour = (edge_position == 0) ? a - 1 : (edge_position == 127) ? a + 1 : a;

            for (int attempt = 0; attempt < 400; attempt++) begin
                b = random_range(0, 127);
                map_bin(a, b, reject, view, radial, rho);
                if (reject) continue;
                if (neighbour != a) begin
                    map_bin(neighbour, b, neighbour_reject, view, radial, rho);
                    neighbour_bin = 32 * view + radial;
                    map_bin(a, b, reject, view, radial, rho);
                    if (!neighbour_reject && neighbour_bin == 32 * view + radial) continue;
                end
                x_b = 128 * (b % 8) + random_range(60, 68);
                if (!position_y_for(b / 8, x_b, probe.y, y_b)) continue;
                if (!energy_for(b / 8, x_b, y_b, target, target, energy_b)) continue;
                event_data = {make_single(b / 8, energy_b, y_b, x_b),
                              make_single(block, energy_a, y, x)};
                pair = model.classify(event_data);
                if (pair.counted && pair.window == WINDOW_PHOTOPEAK && pair.b.crystal == b)
                    return 1;
            end
            return 0;
        endfunction

    endclass

endpackage
