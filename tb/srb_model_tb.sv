// Checks the reference model against the hand-worked cases.
`timescale 1ns/1ps
module srb_model_tb;
    import srb_model_pkg::*;

    srb_model model;
    string    case_file;
    int       handle;
    string    line;
    string    keyword;
    int       checks;
    int       errors;
    int       fields[12];
    int       line_number;

    function automatic string strip_comment(string text);
        for (int i = 0; i < text.len(); i++)
            if (text[i] == "#") return text.substr(0, i - 1);
        return text;
    endfunction

    task automatic expect_equal(string what, int got, int expected);
        checks++;
        if (got !== expected) begin
            errors++;
            $display("BENCH FAIL line %0d: %s is %0d, expected %0d", line_number, what, got,
                     expected);
        end
    endtask

    task automatic run_line(string text);
        single_t     single;
        pair_t       pair;
        logic [79:0] event_data;

        keyword = "";
        void'($sscanf(text, "%s %d %d %d %d %d %d %d %d %d %d %d %d", keyword,
                        fields[0], fields[1], fields[2], fields[3], fields[4], fields[5],
                        fields[6], fields[7], fields[8], fields[9], fields[10], fields[11]));
        if (keyword == "") return;

        case (keyword)
            "identity": begin
                for (int k = 0; k < 16; k++)
                    for (int r = 0; r < 8; r++)
                        for (int c = 0; c < 8; c++)
                            model.grid_write_node(k, r, c, make_node(2048, 0, 0));
            end
            "node": model.grid_write_node(fields[0], fields[1], fields[2],
                                          make_node(fields[3], fields[4], fields[5]));
            "half": model.register_write(grid_address(fields[0], fields[1], fields[2]),
                                         make_node(fields[3], fields[4], fields[5]));
            "window": begin
                model.register_write(ADDR_PHOTOPEAK, {4'd0, 12'(fields[1]), 4'd0, 12'(fields[0])});
                model.register_write(ADDR_SCATTER, {4'd0, 12'(fields[3]), 4'd0, 12'(fields[2])});
                model.register_write(ADDR_AXIAL, 32'(fields[4]));
            end
            "single": begin
                single = model.correct(make_single(fields[0], fields[1], fields[2], fields[3]));
                expect_equal("x'", single.x, fields[4]);
                expect_equal("y'", single.y, fields[5]);
                expect_equal("e'", single.energy, fields[6]);
            end
            "scaled": begin
                single = model.correct(make_single(fields[0], fields[1], fields[2], fields[3]));
                expect_equal("scaled energy", single.scaled, fields[4]);
                expect_equal("saturated", single.saturated, fields[5]);
            end
            "pair": begin
                event_data = {make_single(fields[4], fields[5], fields[6], fields[7]),
                              make_single(fields[0], fields[1], fields[2], fields[3])};
                pair = model.classify(event_data);
                expect_equal("counted", pair.counted, fields[8]);
                expect_equal("window", pair.window, fields[9]);
                if (fields[10] >= 0) expect_equal("bin", pair.bin, fields[10]);
            end
            "malformed": begin
                event_data = {make_single(fields[1], 100, 0, 0), make_single(fields[0], 100, 0, 0)};
                pair = model.classify(event_data);
                expect_equal("malformed", pair.malformed, 1);
            end
            default: begin
                errors++;
                $display("BENCH FAIL line %0d: unknown keyword '%s'", line_number, keyword);
            end
        endcase
    endtask

    initial begin
        model = new();
        if (!$value$plusargs("cases=%s", case_file)) case_file = "tests/cases/model_cases.txt";
        handle = $fopen(case_file, "r");
        if (handle == 0) begin
            $display("BENCH FAIL: cannot open %s", case_file);
            $finish;
        end

        line_number = 0;
        while ($fgets(line, handle) > 0) begin
            line_number++;
            run_line(strip_comment(line));
        end
        $fclose(handle);

        if (model.unknown_lookups != 0) begin
            errors++;
            $display("BENCH FAIL: %0d lookups used unloaded grid words", model.unknown_lookups);
        end
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 60) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
