// Window, axial and field-of-view decisions and the sinogram bin of a corrected pair.
module srb_pair_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        second,           // single B, single A came two cycles earlier
    input  wire [3:0]  block,
    input  wire [2:0]  position_sector,  // x' >> 7
    input  wire [9:0]  position_y,
    input  wire [12:0] energy_scaled,
    input  wire [11:0] photopeak_low,
    input  wire [11:0] photopeak_high,
    input  wire [11:0] scatter_low,
    input  wire [11:0] scatter_high,
    input  wire [9:0]  axial_limit,
    output wire        valid,
    output wire        counted,
    output wire        window,           // 1 for scatter
    output wire [9:0]  bin,
    output wire        busy
);

    // SINGLE DECISIONS
    // Single A's energy is held and judged again with single B, so that both singles of a
    // pair meet one set of thresholds even when a threshold write lands between them. A
    // single whose scaled energy exceeds 4095 has saturated and lies in neither window.
    wire [6:0] crystal = {block, position_sector};

    // FIRST SINGLE
    wire clk_first;
    reg [6:0]  first_crystal_q;
    reg [9:0]  first_y_q;
    reg [12:0] first_energy_q;

    srb_clock_gate u_gate_first (
        .clk         (clk),
        .enable      (start & ~second),
        .test_enable (scan_en),
        .gclk        (clk_first)
    );

    always @(posedge clk_first or negedge rst_n) begin
        if (!rst_n) begin
            first_crystal_q <= 7'd0;
            first_y_q <= 10'd0;
            first_energy_q <= 13'd0;
        end else begin
            first_crystal_q <= crystal;
            first_y_q <= position_y;
            first_energy_q <= energy_scaled;
        end
    end

    wire first_saturated = first_energy_q[12];
    wire second_saturated = energy_scaled[12];
    wire first_photopeak = (first_energy_q[11:0] >= photopeak_low) & (first_energy_q[11:0] <= photopeak_high)
                         & ~first_saturated;
    wire first_scatter = (first_energy_q[11:0] >= scatter_low) & (first_energy_q[11:0] <= scatter_high)
                       & ~first_saturated;
    wire second_photopeak = (energy_scaled[11:0] >= photopeak_low) & (energy_scaled[11:0] <= photopeak_high)
                          & ~second_saturated;
    wire second_scatter = (energy_scaled[11:0] >= scatter_low) & (energy_scaled[11:0] <= scatter_high)
                        & ~second_saturated;

    // WINDOW
    // A pair with one single in each window is counted as scatter, since one of its photons
    // has scattered.
    wire photopeak = first_photopeak & second_photopeak;
    wire first_in_window = first_photopeak | first_scatter;
    wire second_in_window = second_photopeak | second_scatter;
    wire window_hit = first_in_window & second_in_window;

    // AXIAL
    wire [10:0] axial_difference = {1'b0, first_y_q} - {1'b0, position_y};
    wire [10:0] axial_distance = axial_difference[10] ? (11'd0 - axial_difference) : axial_difference;
    wire axial_hit = axial_distance <= {1'b0, axial_limit};

    // VIEW AND RADIAL
    // rho + 32 is (|a - b| - 32) on the near side and (96 - |a - b|) once s reaches 128.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] crystal_sum = {1'b0, first_crystal_q} + {1'b0, crystal} + 8'd64;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0] crystal_difference = {1'b0, first_crystal_q} - {1'b0, crystal};
    wire [7:0] crystal_distance = crystal_difference[7] ? (8'd0 - crystal_difference) : crystal_difference;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] radial_offset = crystal_sum[7] ? (8'd96 - crystal_distance) : (crystal_distance - 8'd32);
    /* verilator lint_on UNUSEDSIGNAL */
    wire field_hit = radial_offset[7:6] == 2'b00;

    // PAIR REGISTER
    reg valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= start & second;
        end
    end

    wire clk_pair;
    reg       counted_q;
    reg       window_q;
    reg [9:0] bin_q;

    srb_clock_gate u_gate_pair (
        .clk         (clk),
        .enable      (start & second),
        .test_enable (scan_en),
        .gclk        (clk_pair)
    );

    always @(posedge clk_pair or negedge rst_n) begin
        if (!rst_n) begin
            counted_q <= 1'b0;
            window_q <= 1'b0;
            bin_q <= 10'd0;
        end else begin
            counted_q <= window_hit & axial_hit & field_hit;
            window_q <= ~photopeak;
            bin_q <= {crystal_sum[6:2], radial_offset[5:1]};
        end
    end

    assign valid = valid_q;
    assign counted = counted_q;
    assign window = window_q;
    assign bin = bin_q;
    assign busy = start | valid_q;

endmodule
