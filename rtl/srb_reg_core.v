// Core side of the register port with the register file, status, counters and configuration bus.
module srb_reg_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         request,
    input  wire         capture_write,
    input  wire [11:0]  capture_addr,
    input  wire [31:0]  capture_wdata,
    output reg          acknowledge,
    output reg  [31:0]  read_data,
    output reg  [3:0]   cfg_valid,
    output reg          cfg_write,
    output reg  [11:0]  cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_done,
    input  wire [127:0] cfg_rdata,
    output wire         core_ready,
    output wire         link_enable,
    output reg          command_valid,
    output reg          command_drain,
    input  wire         busy,
    input  wire         clear_start,
    input  wire         link_open,
    input  wire         link_empty,
    input  wire         readout_empty,
    input  wire [3:0]   part_idle,
    input  wire         event_accepted,
    input  wire         event_malformed,
    input  wire [3:0]   retire,
    input  wire [3:0]   retire_counted
);

    localparam [31:0] IDENTIFIER = 32'h5352_4203;

    localparam IDLE   = 2'd0;
    localparam DECODE = 2'd1;
    localparam WAIT   = 2'd2;
    localparam ACK    = 2'd3;

    // START DELAY
    // Partitions release their own reset synchronizers up to a cycle after ours.
    reg [3:0] ready_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 4'b0000;
        end else begin
            ready_q <= {ready_q[2:0], 1'b1};
        end
    end

    assign core_ready = ready_q[3];

    // REQUEST SYNCHRONIZER
    wire request_sync;

    srb_sync #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // ADDRESS DECODE
    reg       acquire_q;
    reg [1:0] select_q;

    wire at_id = cfg_addr == 12'h000;
    wire at_control = cfg_addr == 12'h001;
    wire at_command = cfg_addr == 12'h002;
    wire at_status = cfg_addr == 12'h003;
    wire at_photopeak = cfg_addr == 12'h004;
    wire at_scatter = cfg_addr == 12'h005;
    wire at_axial = cfg_addr == 12'h006;
    wire at_accepted = cfg_addr == 12'h008;
    wire at_malformed = cfg_addr == 12'h009;
    wire at_counted = cfg_addr == 12'h00A;
    wire at_rejected = cfg_addr == 12'h00B;
    wire at_target = cfg_addr == 12'h010;
    wire at_preload = cfg_addr == 12'h011;
    wire at_grid = cfg_addr[11];

    wire to_all = cfg_write & (at_photopeak | at_scatter | at_axial | at_target | at_grid);
    wire to_selected = (cfg_write & at_preload) | (~cfg_write & at_grid);

    wire [3:0] selected = {select_q == 2'd3, select_q == 2'd2, select_q == 2'd1, select_q == 2'd0};
    wire [3:0] targets = to_all ? 4'b1111 : (to_selected ? selected : 4'b0000);

    // ACCESS SEQUENCE
    // The capture registers are held by the front end from before the request until
    // after the acknowledge, and are sampled once, into the configuration bus.
    reg [1:0] state_q;
    reg [3:0] pending_q;

    wire [3:0] pending_next = pending_q & ~cfg_done;
    wire       decode = state_q == DECODE;
    wire       local_write = decode & cfg_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            pending_q <= 4'b0000;
            cfg_valid <= 4'b0000;
            acknowledge <= 1'b0;
        end else begin
            cfg_valid <= 4'b0000;
            case (state_q)
                IDLE: begin
                    if (request_sync & core_ready) begin
                        state_q <= DECODE;
                    end
                end
                DECODE: begin
                    if (targets != 4'b0000) begin
                        state_q <= WAIT;
                        pending_q <= targets;
                        cfg_valid <= targets;
                    end else if (request_sync) begin
                        state_q <= ACK;
                        acknowledge <= 1'b1;
                    end else begin
                        state_q <= IDLE;
                    end
                end
                WAIT: begin
                    pending_q <= pending_next;
                    if (pending_next == 4'b0000) begin
                        if (request_sync) begin
                            state_q <= ACK;
                            acknowledge <= 1'b1;
                        end else begin
                            state_q <= IDLE;
                        end
                    end
                end
                default: begin
                    if (!request_sync) begin
                        state_q <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write <= 1'b0;
            cfg_addr <= 12'd0;
            cfg_wdata <= 32'd0;
        end else if ((state_q == IDLE) & request_sync & core_ready) begin
            cfg_write <= capture_write;
            cfg_addr <= capture_addr;
            cfg_wdata <= capture_wdata;
        end
    end

    // CONTROL REGISTERS
    reg [23:0] photopeak_q;
    reg [23:0] scatter_q;
    reg [9:0]  axial_q;
    reg [10:0] target_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acquire_q <= 1'b0;
            select_q <= 2'd0;
            photopeak_q <= 24'd0;
            scatter_q <= 24'd0;
            axial_q <= 10'd0;
            target_q <= 11'd0;
            command_valid <= 1'b0;
            command_drain <= 1'b0;
        end else begin
            if (local_write & at_control) begin
                acquire_q <= cfg_wdata[0];
                select_q <= cfg_wdata[2:1];
            end
            if (local_write & at_photopeak) begin
                photopeak_q <= {cfg_wdata[27:16], cfg_wdata[11:0]};
            end
            if (local_write & at_scatter) begin
                scatter_q <= {cfg_wdata[27:16], cfg_wdata[11:0]};
            end
            if (local_write & at_axial) begin
                axial_q <= cfg_wdata[9:0];
            end
            if (local_write & at_target) begin
                target_q <= {cfg_wdata[16], cfg_wdata[9:0]};
            end
            command_valid <= local_write & at_command & (cfg_wdata[0] | cfg_wdata[1]);
            command_drain <= cfg_wdata[0];
        end
    end

    assign link_enable = acquire_q & ~busy;

    // EVENT COUNTERS
    reg [2:0] counted_q;
    reg [2:0] rejected_q;

    wire [3:0] retire_hit = retire & retire_counted;
    wire [3:0] retire_miss = retire & ~retire_counted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted_q <= 3'd0;
            rejected_q <= 3'd0;
        end else begin
            counted_q <= {2'b00, retire_hit[0]} + {2'b00, retire_hit[1]}
                       + {2'b00, retire_hit[2]} + {2'b00, retire_hit[3]};
            rejected_q <= {2'b00, retire_miss[0]} + {2'b00, retire_miss[1]}
                        + {2'b00, retire_miss[2]} + {2'b00, retire_miss[3]};
        end
    end

    wire [31:0] accepted_count;
    wire [31:0] malformed_count;
    wire [31:0] counted_count;
    wire [31:0] rejected_count;

    srb_event_counter #(
        .STEP_WIDTH (1)
    ) u_accepted (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear_start),
        .step  (event_accepted),
        .count (accepted_count)
    );

    srb_event_counter #(
        .STEP_WIDTH (1)
    ) u_malformed (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear_start),
        .step  (event_malformed),
        .count (malformed_count)
    );

    srb_event_counter #(
        .STEP_WIDTH (3)
    ) u_counted (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear_start),
        .step  (counted_q),
        .count (counted_count)
    );

    srb_event_counter #(
        .STEP_WIDTH (3)
    ) u_rejected (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear_start),
        .step  (rejected_q),
        .count (rejected_count)
    );

    // READ DATA
    // The read data has no reset, because an acknowledge already in the reg_clk
    // synchronizer when a core reset falls must still carry the data of its access.
    wire idle = link_empty & ~busy & readout_empty & (&part_idle);

    reg [31:0] local_data;

    always @(*) begin
        local_data = 32'd0;
        if (at_id) begin
            local_data = IDENTIFIER;
        end
        if (at_control) begin
            local_data[2:0] = {select_q, acquire_q};
        end
        if (at_status) begin
            local_data[3:0] = {readout_empty, link_open, idle, busy};
        end
        if (at_photopeak) begin
            local_data[27:16] = photopeak_q[23:12];
            local_data[11:0] = photopeak_q[11:0];
        end
        if (at_scatter) begin
            local_data[27:16] = scatter_q[23:12];
            local_data[11:0] = scatter_q[11:0];
        end
        if (at_axial) begin
            local_data[9:0] = axial_q;
        end
        if (at_accepted) begin
            local_data = accepted_count;
        end
        if (at_malformed) begin
            local_data = malformed_count;
        end
        if (at_counted) begin
            local_data = counted_count;
        end
        if (at_rejected) begin
            local_data = rejected_count;
        end
        if (at_target) begin
            local_data[16] = target_q[10];
            local_data[9:0] = target_q[9:0];
        end
    end

    wire [31:0] grid_data = cfg_rdata[32*select_q +: 32];

    always @(posedge clk) begin
        if (decode & ~cfg_write & ~at_grid) begin
            read_data <= local_data;
        end else if ((state_q == WAIT) & ~cfg_write & (|(cfg_done & selected))) begin
            read_data <= grid_data;
        end
    end

endmodule
