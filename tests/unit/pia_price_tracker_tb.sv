// Tracker testbench: random sets, clears, queries and searches on both sides against a model.
`timescale 1ns / 1ps

module pia_price_tracker_tb;

    logic clk = 1'b0;
    logic root_clk;
    logic unit_enable = 1'b1;

    assign root_clk = clk;
    logic rst = 1'b1;

    always #0.588 clk = !clk;

    logic       set_valid = 1'b0;
    logic       set_request = 1'b0;   // a superset of set_valid, as at I1
    logic [3:0] set_auction = '0;
    logic [4:0] set_tick = '0;
    logic       set_type = 1'b0;
    logic [3:0] query_auction = '0;
    logic [4:0] query_tick = '0;
    logic       query_customer;
    logic       query_professional;
    logic       search_valid = 1'b0;
    logic [3:0] search_auction = '0;
    logic       search_side = 1'b0;
    logic       search_first = 1'b0;
    logic [4:0] search_tick = '0;
    logic       result_valid;
    logic       result_found;
    logic [4:0] result_tick;
    logic       result_customer;
    logic       result_professional;
    logic       clear_valid = 1'b0;
    logic [3:0] clear_auction = '0;

    pia_price_tracker u_tracker (.*);

    // MODEL
    logic occupied [16][32][2];
    int   errors;

    task automatic fail(input string message);
        $display("BENCH FAIL %0t %s", $time, message);
        errors++;
    endtask

    // Best tick for the side, or the next one strictly beyond start in the outward direction.
    function automatic int expected_tick(input int a, input logic side, input logic first, input int start);
        for (int i = 0; i < 32; i++) begin
            int k;
            k = side ? 31 - i : i;
            if ((occupied[a][k][0] || occupied[a][k][1]) && (first || (side ? k < start : k > start))) begin
                return k;
            end
        end
        return -1;
    endfunction

    // STIMULUS
    // Inputs change after the falling edge, and the model follows each rising edge.
    initial begin
        int seed;
        int searches;
        int found;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        errors = 0;
        searches = 0;
        found = 0;
        for (int a = 0; a < 16; a++) begin
            for (int k = 0; k < 32; k++) begin
                occupied[a][k][0] = 1'b0;
                occupied[a][k][1] = 1'b0;
            end
        end

        repeat (3) @(negedge clk);
        rst = 1'b0;

        for (int cycle = 0; cycle < 20000; cycle++) begin
            int  a;
            int  expected;
            logic side;
            logic first;
            int  start;
            logic customer;
            logic professional;

            @(negedge clk);
            set_valid = $urandom_range(0, 99) < 30;
            set_request = set_valid || $urandom_range(0, 99) < 20;
            set_auction = 4'($urandom_range(0, 3));
            set_tick = 5'($urandom);
            set_type = 1'($urandom);
            clear_valid = $urandom_range(0, 999) < 8;
            clear_auction = 4'($urandom_range(0, 3));
            query_auction = 4'($urandom_range(0, 3));
            query_tick = 5'($urandom);
            search_valid = $urandom_range(0, 99) < 50;
            search_auction = 4'($urandom_range(0, 3));
            search_side = 1'($urandom);
            search_first = $urandom_range(0, 3) == 0;
            search_tick = 5'($urandom);

            #0.1;
            if (query_customer !== occupied[query_auction][query_tick][0] || query_professional !== occupied[query_auction][query_tick][1]) begin
                fail("query");
            end

            a = int'(search_auction);
            side = search_side;
            first = search_first;
            start = int'(search_tick);
            expected = expected_tick(a, side, first, start);
            customer = expected >= 0 && occupied[a][expected][0];
            professional = expected >= 0 && occupied[a][expected][1];

            @(posedge clk);
            #0.1;
            if (clear_valid) begin
                for (int k = 0; k < 32; k++) begin
                    occupied[clear_auction][k][0] = 1'b0;
                    occupied[clear_auction][k][1] = 1'b0;
                end
            end
            if (set_valid && !(clear_valid && clear_auction == set_auction)) begin
                occupied[set_auction][set_tick][set_type] = 1'b1;
            end
            if (result_valid !== search_valid) begin
                fail("result valid");
            end
            if (search_valid) begin
                searches++;
                if (result_found !== (expected >= 0)) begin
                    fail($sformatf("auction %0d side %0d first %0d from %0d: found %0d, expected tick %0d", a, side, first, start, result_found, expected));
                end else if (expected >= 0) begin
                    found++;
                    if (int'(result_tick) != expected) begin
                        fail($sformatf("auction %0d side %0d first %0d from %0d: tick %0d, expected %0d", a, side, first, start, result_tick, expected));
                    end
                    if (result_customer !== customer || result_professional !== professional) begin
                        fail("presence at the found tick");
                    end
                end
            end
        end

        $display("searches %0d, found %0d", searches, found);
        if (errors == 0 && found > 1000 && searches - found > 100) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
