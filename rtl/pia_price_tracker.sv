// Best-price tracker over the tick occupancy of every auction.
module pia_price_tracker (
    input  logic       clk,
    input  logic       rst,
    input  logic       root_clk,         // ungated clock of the row gates
    input  logic       unit_enable,      // enable of the unit gate that gives clk

    // INSERT QUERY AND SET
    input  logic [3:0] query_auction,
    input  logic [4:0] query_tick,
    output logic       query_customer,
    output logic       query_professional,
    input  logic       set_request,      // a response at I1, which may set a bit of its auction
    input  logic       set_valid,
    input  logic [3:0] set_auction,
    input  logic [4:0] set_tick,
    input  logic       set_type,

    // SWEEP SEARCH
    input  logic       search_valid,
    input  logic [3:0] search_auction,
    input  logic       search_side,
    input  logic       search_first,
    input  logic [4:0] search_tick,
    output logic       result_valid,
    output logic       result_found,
    output logic [4:0] result_tick,
    output logic       result_customer,
    output logic       result_professional,

    // TEARDOWN
    input  logic       clear_valid,
    input  logic [3:0] clear_auction
);

    // OCCUPANCY
    // Each auction's row has its own clock gate, opened by a reset, a clear or a response at I1 for the
    // auction while the unit gate is open. On the unit clock the 1,024 occupancy flops took 1.0 mW at the
    // workload (R16), though a row changes only on an insert or a teardown. The gate hangs on the ungated
    // clock beside the unit gate, because a gate below it moved the balancing target 36 ps later (R18),
    // and it takes the response rather than the set, because its edge is early. scan_en reaches the test enable when scan is inserted. The rows are kept apart from
    // the read arrays, which synthesis would otherwise take for a memory written on 16 clocks.
    logic [31:0] customer [16];
    logic [31:0] professional [16];

    for (genvar a = 0; a < 16; a++) begin : g_auction
        logic        clear;
        logic        set;
        logic        row_clk;
        logic [31:0] customer_row;
        logic [31:0] professional_row;

        assign clear = clear_valid && clear_auction == a;
        assign set = set_valid && set_auction == a;

        pia_clock_gate u_gate (
            .clk(root_clk),
            .enable(unit_enable && (rst || clear || (set_request && set_auction == a))),
            .test_enable(1'b0),
            .gated_clk(row_clk)
        );

        always_ff @(posedge row_clk) begin
            if (rst || clear) begin
                customer_row <= '0;
                professional_row <= '0;
            end else if (set) begin
                if (set_type) begin
                    professional_row[set_tick] <= 1'b1;
                end else begin
                    customer_row[set_tick] <= 1'b1;
                end
            end
        end

        assign customer[a] = customer_row;
        assign professional[a] = professional_row;
    end

    // QUERY
    assign query_customer = customer[query_auction][query_tick];
    assign query_professional = professional[query_auction][query_tick];

    // SEARCH WINDOW
    // Rows of a selling auction are reversed, so the best tick is always bit 0 and outward is upward.
    logic [31:0] row_customer;
    logic [31:0] row_professional;
    logic [4:0]  start_tick;
    logic [31:0] beyond;
    logic [31:0] candidates;
    logic [31:0] lowest;
    logic [4:0]  lowest_index;

    always_comb begin
        for (int k = 0; k < 32; k++) begin
            row_customer[k] = search_side ? customer[search_auction][31-k] : customer[search_auction][k];
            row_professional[k] = search_side ? professional[search_auction][31-k] : professional[search_auction][k];
        end
    end

    assign start_tick = search_side ? ~search_tick : search_tick;
    assign beyond = search_first ? '1 : ~((32'd2 << start_tick) - 32'd1);
    assign candidates = (row_customer | row_professional) & beyond;
    assign lowest = candidates & (~candidates + 32'd1);

    always_comb begin
        lowest_index = '0;
        for (int k = 0; k < 32; k++) begin
            if (lowest[k]) begin
                lowest_index = lowest_index | 5'(k);
            end
        end
    end

    // RESULT
    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= search_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (search_valid) begin
            result_found <= |candidates;
            result_tick <= search_side ? ~lowest_index : lowest_index;
            result_customer <= |(lowest & row_customer);
            result_professional <= |(lowest & row_professional);
        end
    end

endmodule
