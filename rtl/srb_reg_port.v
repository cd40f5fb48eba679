// Register port front end in the reg_clk domain.
module srb_reg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        reg_req,
    output wire        reg_ack,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         request,
    output reg         capture_write,
    output reg  [11:0] capture_addr,
    output reg  [31:0] capture_wdata,
    input  wire        acknowledge,
    input  wire [31:0] read_data
);

    localparam IDLE    = 3'd0;
    localparam CAPTURE = 3'd1;
    localparam REQUEST = 3'd2;
    localparam ACKED   = 3'd3;
    localparam RELEASE = 3'd4;

    // ACKNOWLEDGE SYNCHRONIZER
    // The core reset clears the first stage only, whose input is then low, so an
    // acknowledge already past it still completes its access.
    reg ack_meta_q;
    reg ack_sync_q;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ack_meta_q <= 1'b0;
        end else begin
            ack_meta_q <= acknowledge;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_sync_q <= 1'b0;
        end else begin
            ack_sync_q <= ack_meta_q;
        end
    end

    // HANDSHAKE
    // The request follows the capture by one cycle, so that a reset falling at the capture
    // edge cannot pass a half-loaded word to the core. It falls as soon as the acknowledge
    // arrives, so that a core reset after that edge cannot make the core perform the access
    // again. reg_ack is held here until reg_req falls, and the next capture waits until the
    // core has dropped its acknowledge.
    reg       open_q;
    reg [2:0] state_q;
    reg       reg_ack_q;

    wire capture = open_q & (state_q == IDLE) & reg_req;
    wire acked = (state_q == REQUEST) & ack_sync_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q <= 1'b0;
            state_q <= IDLE;
            request <= 1'b0;
            reg_ack_q <= 1'b0;
        end else begin
            open_q <= 1'b1;
            case (state_q)
                IDLE: begin
                    if (capture) begin
                        state_q <= CAPTURE;
                    end
                end
                CAPTURE: begin
                    state_q <= REQUEST;
                    request <= 1'b1;
                end
                REQUEST: begin
                    if (ack_sync_q) begin
                        state_q <= ACKED;
                        request <= 1'b0;
                        reg_ack_q <= 1'b1;
                    end
                end
                ACKED: begin
                    if (!reg_req) begin
                        state_q <= RELEASE;
                        reg_ack_q <= 1'b0;
                    end
                end
                RELEASE: begin
                    if (!ack_sync_q) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                    request <= 1'b0;
                    reg_ack_q <= 1'b0;
                end
            endcase
        end
    end

    assign reg_ack = reg_ack_q;

    // CAPTURE AND READ DATA
    // These registers have no reset, so that a reset never changes a word that the core
    // may be sampling.
    always @(posedge clk) begin
        if (capture) begin
            capture_write <= reg_write;
            capture_addr <= reg_addr;
            capture_wdata <= reg_wdata;
        end
    end

    always @(posedge clk) begin
        if (acked) begin
            reg_rdata <= read_data;
        end
    end

endmodule
