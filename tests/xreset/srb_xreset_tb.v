// Four-state reset simulation of srb_top: no control output may be unknown after reset.
`timescale 1ns/1ps
module srb_xreset_tb;

    // PORTS
    reg         core_clk = 1'b0;
    reg         core_rst_n;
    reg         reg_clk = 1'b0;
    reg         reg_rst_n;
    reg         ev_valid = 1'b0;
    wire        ev_ready;
    reg  [79:0] ev_data = 80'd0;
    wire        rd_valid;
    reg         rd_ready = 1'b1;
    wire [63:0] rd_data;
    reg         reg_req = 1'b0;
    wire        reg_ack;
    reg         reg_write = 1'b0;
    reg  [11:0] reg_addr = 12'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire [4:0]  scan_out;

    srb_top dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .ev_valid   (ev_valid),
        .ev_ready   (ev_ready),
        .ev_data    (ev_data),
        .rd_valid   (rd_valid),
        .rd_ready   (rd_ready),
        .rd_data    (rd_data),
        .reg_req    (reg_req),
        .reg_ack    (reg_ack),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (5'd0),
        .scan_out   (scan_out)
    );

    // CLOCKS
    always #4.854 core_clk = ~core_clk;

    initial begin
        #13.1;
        forever #20.0 reg_clk = ~reg_clk;
    end

    // CHECKS
    // Checking starts once both resets have been asserted: before that every register is
    // unknown, as it is at power-up.
    reg     checking = 1'b0;
    integer errors = 0;
    // The ID that the release reads: +id=HEX (releases 1.0 to 1.2 read 5352_4201, release 1.3 5352_4203).
    reg [31:0] expect_id;
    initial if (!$value$plusargs("id=%h", expect_id)) expect_id = 32'h5352_4201;
    integer words = 0;

    always @(posedge core_clk) begin
        if (checking) begin
            if (ev_ready !== 1'b0 && ev_ready !== 1'b1) report_unknown("ev_ready");
            if (rd_valid !== 1'b0 && rd_valid !== 1'b1) report_unknown("rd_valid");
            if (^scan_out === 1'bx) report_unknown("scan_out");
            if (rd_valid === 1'b1 && rd_ready) words = words + 1;
        end
    end

    always @(posedge reg_clk) begin
        if (checking && reg_ack !== 1'b0 && reg_ack !== 1'b1) report_unknown("reg_ack");
    end

    task report_unknown;
        input [8*16-1:0] name;
        begin
            if (errors < 10) $display("XRESET FAIL at %0t: %0s is unknown", $realtime, name);
            errors = errors + 1;
        end
    endtask

    // REGISTER ACCESS
    reg [31:0] read_data;

    task access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        integer      cycles;
        begin
            @(posedge reg_clk);
            reg_write <= write;
            reg_addr <= address;
            reg_wdata <= data;
            reg_req <= 1'b1;
            cycles = 0;
            while (reg_ack !== 1'b1 && cycles < 2000) begin
                @(posedge reg_clk);
                cycles = cycles + 1;
            end
            if (reg_ack !== 1'b1) begin
                $display("XRESET FAIL: no acknowledge for 0x%03h", address);
                errors = errors + 1;
            end
            read_data = reg_rdata;
            reg_req <= 1'b0;
            cycles = 0;
            while (reg_ack !== 1'b0 && cycles < 2000) begin
                @(posedge reg_clk);
                cycles = cycles + 1;
            end
        end
    endtask

    task expect_known;
        input [11:0] address;
        begin
            access(1'b0, address, 32'd0);
            if (^read_data === 1'bx) begin
                $display("XRESET FAIL: register 0x%03h reads 0x%08h", address, read_data);
                errors = errors + 1;
            end
        end
    endtask

    // SEQUENCE
    integer    i;
    integer    taken;
    reg [11:0] energy;
    reg [9:0]  position_y;
    reg [9:0]  position_x;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        core_rst_n = 1'bx;
        reg_rst_n = 1'bx;
        #30.3;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #1.0;
        checking = 1'b1;

        // both resets at their minimum length, the register port's released first
        #160.0;
        reg_rst_n = 1'b1;
        #7.7;
        core_rst_n = 1'b1;

        // register accesses during the post-reset clear
        access(1'b0, 12'h000, 32'd0);
        if (read_data !== expect_id) begin
            $display("XRESET FAIL: ID reads 0x%08h, expected 0x%08h", read_data, expect_id);
            errors = errors + 1;
        end
        expect_known(12'h003);

        // grid words of cell (0, 0) of block 0: bank 0 word 0 and bank 1 word 0
        for (i = 0; i < 4; i = i + 1)
            access(1'b1, 12'h800 | ((i / 2) << 10) | (i % 2), {12'd2048, 10'd3, 10'd5});
        access(1'b1, 12'h004, {4'd0, 12'd4095, 4'd0, 12'd0});
        access(1'b1, 12'h006, 32'd1023);

        // wait for the clear, then a little traffic inside the loaded cell
        repeat (40) expect_known(12'h003);
        access(1'b1, 12'h001, 32'd1);
        taken = 0;
        @(posedge core_clk);
        while (taken < 40) begin
            if (ev_valid && ev_ready === 1'b1) taken = taken + 1;
            energy = 12'd900 + taken[11:0];
            position_y = 10'd20 + taken[9:0];
            position_x = 10'd140 - taken[9:0];
            ev_valid <= (taken < 40);
            ev_data <= {8'd0, energy, position_y, position_x,
                        8'd0, energy + 12'd100, position_y + 10'd10, position_x - 10'd40};
            @(posedge core_clk);
        end
        ev_valid <= 1'b0;
        access(1'b1, 12'h001, 32'd0);
        expect_known(12'h003);
        expect_known(12'h008);
        if (read_data !== 32'd40) begin
            $display("XRESET FAIL: ACCEPTED reads %0d after 40 events", read_data);
            errors = errors + 1;
        end
        expect_known(12'h00A);
        expect_known(12'h00B);

        // a drain, read out at full rate
        access(1'b1, 12'h002, 32'd1);
        repeat (1500) @(posedge core_clk);
        expect_known(12'h003);
        if (words != 1024) begin
            $display("XRESET FAIL: drain gave %0d words", words);
            errors = errors + 1;
        end

        if (errors == 0) $display("XRESET PASS");
        else $display("XRESET FAIL: %0d unknown or wrong outputs", errors);
        $finish;
    end

endmodule
