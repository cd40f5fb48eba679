// Grid address, bank access and read data registers for lookups and host grid accesses.
module srb_grid_lookup (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        pair_valid,      // single A this cycle
    input  wire [71:0] pair_data,       // held for four cycles at least
    input  wire        host_valid,
    input  wire        host_write,
    input  wire [10:0] host_address,    // {bank, word, half}, held until done
    input  wire [31:0] host_wdata,      // held until done
    output wire        host_done,
    output wire [31:0] host_rdata,
    output wire        word_valid,
    output wire [63:0] word_even,
    output wire [63:0] word_odd,
    output wire        row_odd,
    output wire [9:0]  fraction_x,
    output wire [9:0]  fraction_y,
    output wire [35:0] single,
    output wire        second,
    output wire        busy
);

    // SINGLE SEQUENCE
    reg second_due_q;
    reg second_go_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_due_q <= 1'b0;
            second_go_q <= 1'b0;
        end else begin
            second_due_q <= pair_valid;
            second_go_q <= second_due_q;
        end
    end

    wire lookup = pair_valid | second_go_q;
    wire [35:0] selected = second_go_q ? pair_data[71:36] : pair_data[35:0];

    // GRID ADDRESS
    wire [12:0] scaled_x = {selected[9:0], 3'b000} - {3'b000, selected[9:0]};
    wire [12:0] scaled_y = {selected[19:10], 3'b000} - {3'b000, selected[19:10]};
    wire [2:0] cell_column = scaled_x[12:10];
    wire [2:0] cell_row = scaled_y[12:10];

    // For an odd cell row the even bank holds the row below, one word further on.
    wire [1:0] even_word_row = cell_row[2:1] + {1'b0, cell_row[0]};
    wire [8:0] lookup_address_even = {selected[35:32], even_word_row, cell_column};
    wire [8:0] lookup_address_odd = {selected[35:32], cell_row[2:1], cell_column};

    // HOST BUFFER
    reg host_pending_q;

    wire host_request = host_valid | host_pending_q;
    wire host_go = host_request & ~lookup;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pending_q <= 1'b0;
        end else begin
            host_pending_q <= host_request & lookup;
        end
    end

    // BANK ACCESS
    reg [1:0] bank_enable_q;
    reg [8:0] address_even_q;
    reg [8:0] address_odd_q;
    reg       lookup_q;
    reg       host_read_q;
    reg       host_write_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable_q <= 2'b00;
            address_even_q <= 9'd0;
            address_odd_q <= 9'd0;
            lookup_q <= 1'b0;
            host_read_q <= 1'b0;
            host_write_q <= 1'b0;
        end else begin
            bank_enable_q[0] <= lookup | (host_go & ~host_address[10]);
            bank_enable_q[1] <= lookup | (host_go & host_address[10]);
            address_even_q <= lookup ? lookup_address_even : host_address[9:1];
            address_odd_q <= lookup ? lookup_address_odd : host_address[9:1];
            lookup_q <= lookup;
            host_read_q <= host_go & ~host_write;
            host_write_q <= host_go & host_write;
        end
    end

    wire [63:0] write_data = {host_wdata, host_wdata};
    wire [63:0] write_mask = {{32{host_address[0]}}, {32{~host_address[0]}}};
    wire [63:0] dout_even;
    wire [63:0] dout_odd;

    srb_grid_bank u_bank_even (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable_q[0]),
        .write      (host_write_q),
        .address    (address_even_q),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (dout_even)
    );

    srb_grid_bank u_bank_odd (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable_q[1]),
        .write      (host_write_q),
        .address    (address_odd_q),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (dout_odd)
    );

    // SINGLE REGISTERS
    wire clk_single;
    reg        single_second_q;
    reg [35:0] single_q;
    reg [9:0]  single_fraction_x_q;
    reg [9:0]  single_fraction_y_q;
    reg        single_odd_q;

    srb_clock_gate u_gate_single (
        .clk         (clk),
        .enable      (lookup),
        .test_enable (scan_en),
        .gclk        (clk_single)
    );

    always @(posedge clk_single or negedge rst_n) begin
        if (!rst_n) begin
            single_second_q <= 1'b0;
            single_q <= 36'd0;
            single_fraction_x_q <= 10'd0;
            single_fraction_y_q <= 10'd0;
            single_odd_q <= 1'b0;
        end else begin
            single_second_q <= second_go_q;
            single_q <= selected;
            single_fraction_x_q <= scaled_x[9:0];
            single_fraction_y_q <= scaled_y[9:0];
            single_odd_q <= cell_row[0];
        end
    end

    // LOOKUP READ DATA
    // The macro's clock-to-output leaves no room for a mux, so the register loads
    // through its own clock gate and only after a lookup read.
    reg word_load_q;
    reg word_valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_load_q <= 1'b0;
            word_valid_q <= 1'b0;
        end else begin
            word_load_q <= lookup_q;
            word_valid_q <= word_load_q;
        end
    end

    wire clk_word;
    reg [63:0] word_even_q;
    reg [63:0] word_odd_q;
    reg        word_second_q;
    reg [35:0] word_single_q;
    reg [9:0]  word_fraction_x_q;
    reg [9:0]  word_fraction_y_q;
    reg        word_odd_row_q;

    srb_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (word_load_q),
        .test_enable (scan_en),
        .gclk        (clk_word)
    );

    always @(posedge clk_word or negedge rst_n) begin
        if (!rst_n) begin
            word_even_q <= 64'd0;
            word_odd_q <= 64'd0;
            word_second_q <= 1'b0;
            word_single_q <= 36'd0;
            word_fraction_x_q <= 10'd0;
            word_fraction_y_q <= 10'd0;
            word_odd_row_q <= 1'b0;
        end else begin
            word_even_q <= dout_even;
            word_odd_q <= dout_odd;
            word_second_q <= single_second_q;
            word_single_q <= single_q;
            word_fraction_x_q <= single_fraction_x_q;
            word_fraction_y_q <= single_fraction_y_q;
            word_odd_row_q <= single_odd_q;
        end
    end

    // HOST READ DATA
    reg host_capture_q;
    reg host_select_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_capture_q <= 1'b0;
            host_select_q <= 1'b0;
        end else begin
            host_capture_q <= host_read_q;
            host_select_q <= host_capture_q;
        end
    end

    // Only the addressed half-word is captured: host_address is held until done, so its bank
    // and half bits select the 32 bits that the read returns ahead of the register.
    wire [63:0] host_word = host_address[10] ? dout_odd : dout_even;
    wire [31:0] host_half = host_address[0] ? host_word[63:32] : host_word[31:0];

    wire clk_capture;
    reg [31:0] capture_half_q;

    srb_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (host_capture_q),
        .test_enable (scan_en),
        .gclk        (clk_capture)
    );

    always @(posedge clk_capture or negedge rst_n) begin
        if (!rst_n) begin
            capture_half_q <= 32'd0;
        end else begin
            capture_half_q <= host_half;
        end
    end

    wire clk_rdata;
    reg [31:0] host_rdata_q;

    srb_clock_gate u_gate_rdata (
        .clk         (clk),
        .enable      (host_select_q),
        .test_enable (scan_en),
        .gclk        (clk_rdata)
    );

    always @(posedge clk_rdata or negedge rst_n) begin
        if (!rst_n) begin
            host_rdata_q <= 32'd0;
        end else begin
            host_rdata_q <= capture_half_q;
        end
    end

    // OUTPUTS
    assign host_done = host_write_q | host_select_q;
    assign host_rdata = host_rdata_q;
    assign word_valid = word_valid_q;
    assign word_even = word_even_q;
    assign word_odd = word_odd_q;
    assign row_odd = word_odd_row_q;
    assign fraction_x = word_fraction_x_q;
    assign fraction_y = word_fraction_y_q;
    assign single = word_single_q;
    assign second = word_second_q;
    assign busy = second_due_q | second_go_q | lookup_q | word_load_q | host_pending_q
                | host_read_q | host_write_q | host_capture_q | host_select_q;

endmodule
