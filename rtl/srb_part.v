// Ouarza-SRB partition: grid correction of both singles, pair classification and histogram update.
`include "srb_drain_latency.vh"

module srb_part (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        pair_valid,
    input  wire [71:0] pair_data,
    output wire        retire,
    output wire        retire_counted,
    input  wire        drain_valid,
    input  wire [9:0]  drain_bin,
    output wire        drain_data_valid,
    output wire [63:0] drain_data,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_done,
    output wire [31:0] cfg_rdata,
    output wire        idle,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  scan_in,         // used once the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    // drain_data_valid is sampled high DRAIN_LATENCY edges after the edge that samples drain_valid
    /* verilator lint_off UNUSEDPARAM */
    localparam DRAIN_LATENCY = `SRB_DRAIN_LATENCY;
    /* verilator lint_on UNUSEDPARAM */

    // RESET
    wire rst_n;

    srb_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // PORT REGISTERS
    reg       pair_valid_q;
    reg       drain_valid_q;
    reg [9:0] drain_bin_q;
    reg       cfg_valid_q;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid_q <= 1'b0;
            drain_valid_q <= 1'b0;
            drain_bin_q <= 10'd0;
            cfg_valid_q <= 1'b0;
        end else begin
            pair_valid_q <= pair_valid;
            drain_valid_q <= drain_valid;
            drain_bin_q <= drain_bin;
            cfg_valid_q <= cfg_valid;
        end
    end

    wire clk_pair;
    reg [71:0] pair_data_q;

    srb_clock_gate u_gate_pair (
        .clk         (core_clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gclk        (clk_pair)
    );

    always @(posedge clk_pair or negedge rst_n) begin
        if (!rst_n) begin
            pair_data_q <= 72'd0;
        end else begin
            pair_data_q <= pair_data;
        end
    end

    // The access registers hold until cfg_done, so they also serve as the grid
    // access buffer and the preload value.
    wire clk_cfg;
    reg        cfg_write_q;
    reg [11:0] cfg_addr_q;
    reg [31:0] cfg_wdata_q;

    srb_clock_gate u_gate_cfg (
        .clk         (core_clk),
        .enable      (cfg_valid),
        .test_enable (scan_en),
        .gclk        (clk_cfg)
    );

    always @(posedge clk_cfg or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write_q <= 1'b0;
            cfg_addr_q <= 12'd0;
            cfg_wdata_q <= 32'd0;
        end else begin
            cfg_write_q <= cfg_write;
            cfg_addr_q <= cfg_addr;
            cfg_wdata_q <= cfg_wdata;
        end
    end

    // CONFIGURATION DECODE
    wire grid_access = cfg_addr_q[11];
    wire cfg_store = cfg_valid_q & cfg_write_q;
    wire photopeak_store = cfg_store & (cfg_addr_q == 12'h004);
    wire scatter_store = cfg_store & (cfg_addr_q == 12'h005);
    wire axial_store = cfg_store & (cfg_addr_q == 12'h006);
    wire target_store = cfg_store & (cfg_addr_q == 12'h010);
    wire preload_start = cfg_store & (cfg_addr_q == 12'h011);
    wire host_valid = cfg_valid_q & grid_access;
    wire plain_done = cfg_valid_q & ~grid_access & ~preload_start;

    reg [11:0] photopeak_low_q;
    reg [11:0] photopeak_high_q;
    reg [11:0] scatter_low_q;
    reg [11:0] scatter_high_q;
    reg [9:0]  axial_limit_q;
    reg [9:0]  target_bin_q;
    reg        target_window_q;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            photopeak_low_q <= 12'd0;
            photopeak_high_q <= 12'd0;
            scatter_low_q <= 12'd0;
            scatter_high_q <= 12'd0;
            axial_limit_q <= 10'd0;
            target_bin_q <= 10'd0;
            target_window_q <= 1'b0;
        end else begin
            if (photopeak_store) begin
                photopeak_low_q <= cfg_wdata_q[11:0];
                photopeak_high_q <= cfg_wdata_q[27:16];
            end
            if (scatter_store) begin
                scatter_low_q <= cfg_wdata_q[11:0];
                scatter_high_q <= cfg_wdata_q[27:16];
            end
            if (axial_store) begin
                axial_limit_q <= cfg_wdata_q[9:0];
            end
            if (target_store) begin
                target_bin_q <= cfg_wdata_q[9:0];
                target_window_q <= cfg_wdata_q[16];
            end
        end
    end

    // GRID LOOKUP
    wire        host_done;
    wire [31:0] host_rdata;
    wire        word_valid;
    wire [63:0] word_even;
    wire [63:0] word_odd;
    wire        row_odd;
    wire [9:0]  fraction_x;
    wire [9:0]  fraction_y;
    wire [35:0] lookup_single;
    wire        lookup_second;
    wire        lookup_busy;

    srb_grid_lookup u_lookup (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .pair_valid   (pair_valid_q),
        .pair_data    (pair_data_q),
        .host_valid   (host_valid),
        .host_write   (cfg_write_q),
        .host_address (cfg_addr_q[10:0]),
        .host_wdata   (cfg_wdata_q),
        .host_done    (host_done),
        .host_rdata   (host_rdata),
        .word_valid   (word_valid),
        .word_even    (word_even),
        .word_odd     (word_odd),
        .row_odd      (row_odd),
        .fraction_x   (fraction_x),
        .fraction_y   (fraction_y),
        .single       (lookup_single),
        .second       (lookup_second),
        .busy         (lookup_busy)
    );

    // INTERPOLATION
    wire        node_done;
    wire [11:0] gain;
    wire [9:0]  offset_y;
    wire [9:0]  offset_x;
    wire [35:0] node_single;
    wire        node_second;
    wire        interp_busy;

    srb_interp u_interp (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (word_valid),
        .word_even   (word_even),
        .word_odd    (word_odd),
        .row_odd     (row_odd),
        .fraction_x  (fraction_x),
        .fraction_y  (fraction_y),
        .single_in   (lookup_single),
        .second_in   (lookup_second),
        .done        (node_done),
        .gain        (gain),
        .offset_y    (offset_y),
        .offset_x    (offset_x),
        .single_out  (node_single),
        .second_out  (node_second),
        .busy        (interp_busy)
    );

    // CORRECTION
    wire        corrected;
    wire [2:0]  position_sector;
    wire [9:0]  position_y;
    wire [12:0] energy_scaled;
    wire        correct_busy;

    srb_correct u_correct (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (node_done),
        .gain            (gain),
        .offset_y        (offset_y),
        .offset_x        (offset_x),
        .single          (node_single[31:0]),
        .done            (corrected),
        .position_sector (position_sector),
        .position_y      (position_y),
        .energy_scaled   (energy_scaled),
        .busy            (correct_busy)
    );

    // PAIR STAGE
    // The block number and the single's order stay in the interpolation's last
    // register for two cycles, long enough for this stage.
    wire       pair_done;
    wire       pair_counted;
    wire       pair_window;
    wire [9:0] pair_bin;
    wire       pair_busy;

    srb_pair_stage u_pair (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (corrected),
        .second          (node_second),
        .block           (node_single[35:32]),
        .position_sector (position_sector),
        .position_y      (position_y),
        .energy_scaled   (energy_scaled),
        .photopeak_low   (photopeak_low_q),
        .photopeak_high  (photopeak_high_q),
        .scatter_low     (scatter_low_q),
        .scatter_high    (scatter_high_q),
        .axial_limit     (axial_limit_q),
        .valid           (pair_done),
        .counted         (pair_counted),
        .window          (pair_window),
        .bin             (pair_bin),
        .busy            (pair_busy)
    );

    // HISTOGRAM UPDATE
    wire preload_done;
    wire hist_busy;

    srb_hist_pipe u_hist (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .pair_valid       (pair_done),
        .pair_counted     (pair_counted),
        .pair_window      (pair_window),
        .pair_bin         (pair_bin),
        .drain_valid      (drain_valid_q),
        .drain_bin        (drain_bin_q),
        .preload_start    (preload_start),
        .preload_window   (target_window_q),
        .preload_bin      (target_bin_q),
        .preload_value    (cfg_wdata_q),
        .preload_done     (preload_done),
        .retire           (retire),
        .retire_counted   (retire_counted),
        .drain_data_valid (drain_data_valid),
        .drain_data       (drain_data),
        .busy             (hist_busy)
    );

    // STATUS
    reg cfg_done_q;
    reg idle_q;

    wire activity = pair_valid_q | drain_valid_q | cfg_valid_q
                  | lookup_busy | interp_busy | correct_busy | pair_busy | hist_busy;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_done_q <= 1'b0;
            idle_q <= 1'b1;
        end else begin
            cfg_done_q <= plain_done | host_done | preload_done;
            idle_q <= ~activity;
        end
    end

    assign cfg_done = cfg_done_q;
    assign cfg_rdata = host_rdata;
    assign idle = idle_q;
    assign scan_out = 4'b0000;

endmodule
