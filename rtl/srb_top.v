// Top level of Ouarza-SRB with the event link, spine, readout, register port and four partitions.
`include "srb_drain_latency.vh"

module srb_top #(
    parameter FIFO_DEPTH = 24,                  // 8 to 24, set by the cell count
    // Spine stages per partition, u_part3 in [15:12], at least one per millimetre of route
    parameter [15:0] DISPATCH_STAGES = 16'h1000,
    parameter [15:0] CONFIG_STAGES = 16'h2100,
    parameter [15:0] RETURN_STAGES = 16'h2100,
    parameter DRAIN_STAGES_NORTH = 2,           // to u_part2 and u_part3
    parameter SUM_STAGES = 1                    // from the north sum to the final sum
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        ev_valid,
    output wire        ev_ready,
    input  wire [79:0] ev_data,
    output wire        rd_valid,
    input  wire        rd_ready,
    output wire [63:0] rd_data,
    input  wire        reg_req,
    output wire        reg_ack,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]  scan_in,         // used once the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [4:0]  scan_out
);

    function integer width_for;
        input integer largest;
        integer remaining;
        begin
            width_for = 1;
            remaining = largest / 2;
            while (remaining > 0) begin
                width_for = width_for + 1;
                remaining = remaining / 2;
            end
        end
    endfunction

    function integer deepest;
        input [15:0] stages;
        integer part;
        begin
            deepest = 0;
            for (part = 0; part < 4; part = part + 1) begin
                if ({28'd0, stages[4*part +: 4]} > deepest) begin
                    deepest = {28'd0, stages[4*part +: 4]};
                end
            end
        end
    endfunction

    // The partition's drain latency, from its one source.
    localparam DRAIN_LATENCY = `SRB_DRAIN_LATENCY;
    // Cycles from the issue of a bin until its FIFO credit allows another issue.
    localparam ROUND_TRIP = DRAIN_STAGES_NORTH + SUM_STAGES + DRAIN_LATENCY + 5;
    localparam DRAIN_STAGES_SOUTH = DRAIN_STAGES_NORTH + SUM_STAGES;
    localparam PAIR_DEPTH = deepest(DISPATCH_STAGES);
    localparam CONFIG_DEPTH = deepest(CONFIG_STAGES);

    genvar part;
    genvar stage;

    // RESETS
    wire core_reset_n;
    wire reg_reset_n;

    srb_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    srb_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_reset_n)
    );

    // EVENT LINK AND DISPATCH
    wire        link_enable;
    wire        link_empty;
    wire        link_quiet;
    wire        event_accepted;
    wire        event_malformed;
    wire [3:0]  pair_valid;
    wire [71:0] pair_data;
    wire [3:0]  back_retire;
    wire [3:0]  back_counted;

    srb_dispatch u_dispatch (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .ev_valid        (ev_valid),
        .ev_ready        (ev_ready),
        .ev_data         (ev_data),
        .link_enable     (link_enable),
        .retire          (back_retire),
        .pair_valid      (pair_valid),
        .pair_data       (pair_data),
        .event_accepted  (event_accepted),
        .event_malformed (event_malformed),
        .link_empty      (link_empty),
        .link_quiet      (link_quiet)
    );

    // REGISTER PORT
    wire        request;
    wire        capture_write;
    wire [11:0] capture_addr;
    wire [31:0] capture_wdata;
    wire        acknowledge;
    wire [31:0] read_data;

    srb_reg_port u_reg_port (
        .clk           (reg_clk),
        .rst_n         (reg_reset_n),
        .core_rst_n    (core_reset_n),
        .reg_req       (reg_req),
        .reg_ack       (reg_ack),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .request       (request),
        .capture_write (capture_write),
        .capture_addr  (capture_addr),
        .capture_wdata (capture_wdata),
        .acknowledge   (acknowledge),
        .read_data     (read_data)
    );

    // CONTROL AND STATUS
    wire [3:0]   cfg_valid;
    wire         cfg_write;
    wire [11:0]  cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [3:0]   back_cfg_done;
    wire [127:0] back_cfg_rdata;
    wire [3:0]   back_idle;
    wire         core_ready;
    wire         command_valid;
    wire         command_drain;
    wire         busy;
    wire         clear_start;
    wire         readout_empty;

    srb_reg_core u_reg_core (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .request         (request),
        .capture_write   (capture_write),
        .capture_addr    (capture_addr),
        .capture_wdata   (capture_wdata),
        .acknowledge     (acknowledge),
        .read_data       (read_data),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_done        (back_cfg_done),
        .cfg_rdata       (back_cfg_rdata),
        .core_ready      (core_ready),
        .link_enable     (link_enable),
        .command_valid   (command_valid),
        .command_drain   (command_drain),
        .busy            (busy),
        .clear_start     (clear_start),
        .link_open       (ev_ready),
        .link_empty      (link_empty),
        .readout_empty   (readout_empty),
        .part_idle       (back_idle),
        .event_accepted  (event_accepted),
        .event_malformed (event_malformed),
        .retire          (back_retire),
        .retire_counted  (back_counted)
    );

    // DRAIN SEQUENCER
    wire       drain_valid;
    wire [9:0] drain_bin;
    wire       result_valid;
    wire       fifo_pop;
    wire       fifo_write;

    srb_drain_sequencer #(
        .FIFO_DEPTH     (FIFO_DEPTH),
        .CREDIT_WIDTH   (width_for(FIFO_DEPTH)),
        .INFLIGHT_WIDTH (width_for(ROUND_TRIP))
    ) u_sequencer (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .core_ready    (core_ready),
        .command_valid (command_valid),
        .command_drain (command_drain),
        .link_quiet    (link_quiet),
        .result_valid  (result_valid),
        .fifo_pop      (fifo_pop),
        .busy          (busy),
        .clear_start   (clear_start),
        .drain_valid   (drain_valid),
        .drain_bin     (drain_bin),
        .fifo_write    (fifo_write)
    );

    // DISPATCH SPINE
    // The pair bus runs up the spine once and each partition taps it at its own depth.
    wire [72*(PAIR_DEPTH+1)-1:0] pair_chain;

    assign pair_chain[71:0] = pair_data;

    generate
        for (stage = 0; stage < PAIR_DEPTH; stage = stage + 1) begin : g_pair_stage
            srb_spine_stage #(
                .WIDTH (72),
                .DEPTH (1)
            ) u_stage (
                .clk   (core_clk),
                .rst_n (core_reset_n),
                .d     (pair_chain[72*stage +: 72]),
                .q     (pair_chain[72*(stage+1) +: 72])
            );
        end
    endgenerate

    // CONFIGURATION SPINE
    wire [45*(CONFIG_DEPTH+1)-1:0] config_chain;

    assign config_chain[44:0] = {cfg_write, cfg_addr, cfg_wdata};

    generate
        for (stage = 0; stage < CONFIG_DEPTH; stage = stage + 1) begin : g_config_stage
            srb_spine_stage #(
                .WIDTH (45),
                .DEPTH (1)
            ) u_stage (
                .clk   (core_clk),
                .rst_n (core_reset_n),
                .d     (config_chain[45*stage +: 45]),
                .q     (config_chain[45*(stage+1) +: 45])
            );
        end
    endgenerate

    // PARTITION TAPS AND RETURNS
    wire [3:0]   part_pair_valid;
    wire [287:0] part_pair_data;
    wire [3:0]   part_cfg_valid;
    wire [179:0] part_config;
    wire [3:0]   part_retire;
    wire [3:0]   part_counted;
    wire [3:0]   part_cfg_done;
    wire [127:0] part_cfg_rdata;
    wire [3:0]   part_idle;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_spine
            localparam integer PAIR_TAP = {28'd0, DISPATCH_STAGES[4*part +: 4]};
            localparam integer CONFIG_TAP = {28'd0, CONFIG_STAGES[4*part +: 4]};
            localparam integer RETURN_DEPTH = {28'd0, RETURN_STAGES[4*part +: 4]};

            wire [35:0] sent = {part_idle[part], part_cfg_rdata[32*part +: 32], part_cfg_done[part],
                                part_counted[part], part_retire[part]};
            wire [35:0] received;

            assign part_pair_data[72*part +: 72] = pair_chain[72*PAIR_TAP +: 72];
            assign part_config[45*part +: 45] = config_chain[45*CONFIG_TAP +: 45];

            if (PAIR_TAP == 0) begin : g_pair_valid
                assign part_pair_valid[part] = pair_valid[part];
            end else begin : g_pair_valid_stage
                srb_spine_stage #(
                    .WIDTH (1),
                    .DEPTH (PAIR_TAP)
                ) u_stage (
                    .clk   (core_clk),
                    .rst_n (core_reset_n),
                    .d     (pair_valid[part]),
                    .q     (part_pair_valid[part])
                );
            end

            if (CONFIG_TAP == 0) begin : g_cfg_valid
                assign part_cfg_valid[part] = cfg_valid[part];
            end else begin : g_cfg_valid_stage
                srb_spine_stage #(
                    .WIDTH (1),
                    .DEPTH (CONFIG_TAP)
                ) u_stage (
                    .clk   (core_clk),
                    .rst_n (core_reset_n),
                    .d     (cfg_valid[part]),
                    .q     (part_cfg_valid[part])
                );
            end

            if (RETURN_DEPTH == 0) begin : g_return
                assign received = sent;
            end else begin : g_return_stage
                srb_spine_stage #(
                    .WIDTH (36),
                    .DEPTH (RETURN_DEPTH)
                ) u_stage (
                    .clk   (core_clk),
                    .rst_n (core_reset_n),
                    .d     (sent),
                    .q     (received)
                );
            end

            assign back_retire[part] = received[0];
            assign back_counted[part] = received[1];
            assign back_cfg_done[part] = received[2];
            assign back_cfg_rdata[32*part +: 32] = received[34:3];
            assign back_idle[part] = received[35];
        end
    endgenerate

    // DRAIN SPINE
    // The south partitions take each bin SUM_STAGES cycles after the north ones, so
    // that their sum meets the north sum at the final adder.
    wire [10:0] drain_issue = {drain_valid, drain_bin};
    wire [10:0] drain_north;
    wire [10:0] drain_south;

    generate
        if (DRAIN_STAGES_NORTH == 0) begin : g_drain_north
            assign drain_north = drain_issue;
        end else begin : g_drain_north_stage
            srb_spine_stage #(
                .WIDTH (11),
                .DEPTH (DRAIN_STAGES_NORTH)
            ) u_stage (
                .clk   (core_clk),
                .rst_n (core_reset_n),
                .d     (drain_issue),
                .q     (drain_north)
            );
        end

        if (DRAIN_STAGES_SOUTH == 0) begin : g_drain_south
            assign drain_south = drain_issue;
        end else begin : g_drain_south_stage
            srb_spine_stage #(
                .WIDTH (11),
                .DEPTH (DRAIN_STAGES_SOUTH)
            ) u_stage (
                .clk   (core_clk),
                .rst_n (core_reset_n),
                .d     (drain_issue),
                .q     (drain_south)
            );
        end
    endgenerate

    // READOUT SUM
    wire [3:0]   part_drain_valid;
    wire [255:0] part_drain_data;
    wire         north_valid;
    wire [63:0]  north_data;
    wire         north_late_valid;
    wire [63:0]  north_late_data;
    wire         south_valid;
    wire [63:0]  south_data;
    wire [63:0]  result_data;

    srb_readout_sum u_sum_north (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .a_valid   (part_drain_valid[2]),
        .a_data    (part_drain_data[191:128]),
        .b_valid   (part_drain_valid[3]),
        .b_data    (part_drain_data[255:192]),
        .sum_valid (north_valid),
        .sum_data  (north_data)
    );

    generate
        if (SUM_STAGES == 0) begin : g_sum
            assign {north_late_valid, north_late_data} = {north_valid, north_data};
        end else begin : g_sum_stage
            srb_spine_stage #(
                .WIDTH (65),
                .DEPTH (SUM_STAGES)
            ) u_stage (
                .clk   (core_clk),
                .rst_n (core_reset_n),
                .d     ({north_valid, north_data}),
                .q     ({north_late_valid, north_late_data})
            );
        end
    endgenerate

    srb_readout_sum u_sum_south (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .a_valid   (part_drain_valid[0]),
        .a_data    (part_drain_data[63:0]),
        .b_valid   (part_drain_valid[1]),
        .b_data    (part_drain_data[127:64]),
        .sum_valid (south_valid),
        .sum_data  (south_data)
    );

    srb_readout_sum u_sum_final (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .a_valid   (south_valid),
        .a_data    (south_data),
        .b_valid   (north_late_valid),
        .b_data    (north_late_data),
        .sum_valid (result_valid),
        .sum_data  (result_data)
    );

    // READOUT FIFO
    srb_readout_fifo #(
        .DEPTH         (FIFO_DEPTH),
        .POINTER_WIDTH (width_for(FIFO_DEPTH - 1)),
        .COUNT_WIDTH   (width_for(FIFO_DEPTH))
    ) u_fifo (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .scan_en    (scan_en),
        .write      (fifo_write),
        .write_data (result_data),
        .rd_valid   (rd_valid),
        .rd_ready   (rd_ready),
        .rd_data    (rd_data),
        .pop        (fifo_pop),
        .empty      (readout_empty)
    );

    // PARTITIONS
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] part_scan_out;          // used once the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */

    srb_part u_part0 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .pair_valid       (part_pair_valid[0]),
        .pair_data        (part_pair_data[71:0]),
        .retire           (part_retire[0]),
        .retire_counted   (part_counted[0]),
        .drain_valid      (drain_south[10]),
        .drain_bin        (drain_south[9:0]),
        .drain_data_valid (part_drain_valid[0]),
        .drain_data       (part_drain_data[63:0]),
        .cfg_valid        (part_cfg_valid[0]),
        .cfg_write        (part_config[44]),
        .cfg_addr         (part_config[43:32]),
        .cfg_wdata        (part_config[31:0]),
        .cfg_done         (part_cfg_done[0]),
        .cfg_rdata        (part_cfg_rdata[31:0]),
        .idle             (part_idle[0]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (4'b0000),
        .scan_out         (part_scan_out[3:0])
    );

    srb_part u_part1 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .pair_valid       (part_pair_valid[1]),
        .pair_data        (part_pair_data[143:72]),
        .retire           (part_retire[1]),
        .retire_counted   (part_counted[1]),
        .drain_valid      (drain_south[10]),
        .drain_bin        (drain_south[9:0]),
        .drain_data_valid (part_drain_valid[1]),
        .drain_data       (part_drain_data[127:64]),
        .cfg_valid        (part_cfg_valid[1]),
        .cfg_write        (part_config[89]),
        .cfg_addr         (part_config[88:77]),
        .cfg_wdata        (part_config[76:45]),
        .cfg_done         (part_cfg_done[1]),
        .cfg_rdata        (part_cfg_rdata[63:32]),
        .idle             (part_idle[1]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (4'b0000),
        .scan_out         (part_scan_out[7:4])
    );

    srb_part u_part2 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .pair_valid       (part_pair_valid[2]),
        .pair_data        (part_pair_data[215:144]),
        .retire           (part_retire[2]),
        .retire_counted   (part_counted[2]),
        .drain_valid      (drain_north[10]),
        .drain_bin        (drain_north[9:0]),
        .drain_data_valid (part_drain_valid[2]),
        .drain_data       (part_drain_data[191:128]),
        .cfg_valid        (part_cfg_valid[2]),
        .cfg_write        (part_config[134]),
        .cfg_addr         (part_config[133:122]),
        .cfg_wdata        (part_config[121:90]),
        .cfg_done         (part_cfg_done[2]),
        .cfg_rdata        (part_cfg_rdata[95:64]),
        .idle             (part_idle[2]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (4'b0000),
        .scan_out         (part_scan_out[11:8])
    );

    srb_part u_part3 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .pair_valid       (part_pair_valid[3]),
        .pair_data        (part_pair_data[287:216]),
        .retire           (part_retire[3]),
        .retire_counted   (part_counted[3]),
        .drain_valid      (drain_north[10]),
        .drain_bin        (drain_north[9:0]),
        .drain_data_valid (part_drain_valid[3]),
        .drain_data       (part_drain_data[255:192]),
        .cfg_valid        (part_cfg_valid[3]),
        .cfg_write        (part_config[179]),
        .cfg_addr         (part_config[178:167]),
        .cfg_wdata        (part_config[166:135]),
        .cfg_done         (part_cfg_done[3]),
        .cfg_rdata        (part_cfg_rdata[127:96]),
        .idle             (part_idle[3]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (4'b0000),
        .scan_out         (part_scan_out[15:12])
    );

    // SCAN
    assign scan_out = 5'b00000;

endmodule
