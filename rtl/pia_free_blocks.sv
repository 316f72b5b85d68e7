// Free-block manager with the next pointers, owners and tail counts of the response store.
module pia_free_blocks (
    input  logic       clk,
    input  logic       rst,
    input  logic       root_clk,         // ungated clock of the tail-count gates
    input  logic       unit_enable,      // enable of the unit gate that gives clk

    // ALLOCATION AT I1
    output logic       alloc_available,
    output logic [7:0] alloc_block,
    input  logic       alloc_take,
    input  logic [3:0] alloc_auction,

    // TAIL COUNT AT I1
    input  logic       tail_lookup,      // I1 needs tail_used, else the sweep's address is read
    input  logic [3:0] tail_auction,
    input  logic [4:0] tail_tick,
    input  logic       tail_type,
    output logic [2:0] tail_used,
    input  logic       tail_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0] tail_value,       // 1 to 4, kept less one in two bits
    /* verilator lint_on UNUSEDSIGNAL */

    // LINKS FROM THE LADDER
    input  logic       link0_valid,
    input  logic [7:0] link0_block,
    input  logic [7:0] link0_next,
    output logic [7:0] link0_old_next,   // next of link0_block before the write
    input  logic       link1_valid,
    input  logic [7:0] link1_block,
    input  logic [7:0] link1_next,

    // SWEEP
    input  logic [7:0] chase_block,
    output logic [7:0] chase_next,
    input  logic [3:0] sweep_auction,
    input  logic [4:0] sweep_tick,
    output logic [2:0] sweep_customer_used,
    output logic [2:0] sweep_professional_used,
    input  logic       release_valid,
    input  logic [3:0] release_auction,

    output logic [8:0] free_count
);

    // TABLES
    logic [255:0] free_map;
    logic [3:0]   owner [256];
    logic [7:0]   next_block [256];
    logic [3:0]   tail_count [512];    // {professional, customer} slots used less one, by {auction, tick}

    // RELEASE AND TAKE
    logic [255:0] offered;
    logic [255:0] released;

    assign offered = 256'd1 << alloc_block;

    // The owner of the offered block is written whether or not it is taken, which keeps the late
    // take off the owner enables. The owner of a free block is never read. With no block available
    // alloc_block is stale and may be in use, so nothing is written then.
    for (genvar b = 0; b < 256; b++) begin : g_block
        assign released[b] = release_valid && !free_map[b] && owner[b] == release_auction;

        always_ff @(posedge clk) begin
            if (alloc_available && offered[b]) begin
                owner[b] <= alloc_auction;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            free_map <= '1;
        end else begin
            free_map <= (free_map & ~(offered & {256{alloc_take}})) | released;
        end
    end

    // PREFETCH
    // The offered block is masked out of the search, so a block taken at an edge is never offered
    // at the next. Released blocks join the search at once.
    logic [255:0] candidates;
    logic [15:0]  group_any;
    logic [3:0]   group_first [16];
    logic [3:0]   first_group;

    assign candidates = (free_map | released) & ~(offered & {256{alloc_available}});

    for (genvar g = 0; g < 16; g++) begin : g_group
        assign group_any[g] = |candidates[16*g +: 16];
        assign group_first[g] = lowest_index(candidates[16*g +: 16]);
    end

    assign first_group = lowest_index(group_any);

    always_ff @(posedge clk) begin
        if (rst) begin
            alloc_available <= 1'b1;
            alloc_block <= '0;
        end else if (alloc_take || !alloc_available) begin
            alloc_available <= |group_any;
            alloc_block <= {first_group, group_first[first_group]};
        end
    end

    // NEXT POINTERS
    // The ladder's lookup at I4 and the sweep's chase share one read port. The last insert before a
    // sweep leaves I4 at C3, and the sweep chases from C4 on.
    logic [7:0] read_block;

    always_ff @(posedge clk) begin
        if (link0_valid) begin
            next_block[link0_block] <= link0_next;
        end
        if (link1_valid) begin
            next_block[link1_block] <= link1_next;
        end
    end

    assign read_block = link0_valid ? link0_block : chase_block;
    assign link0_old_next = next_block[read_block];
    assign chase_next = next_block[read_block];

    // TAIL COUNTS
    // The ingress and the sweep share one read of both types, because the sweep reads only while
    // insert_hold keeps every response out of I1.
    logic [8:0] tail_read_address;
    logic [8:0] tail_write_address;
    logic [3:0] tail_pair;
    logic [1:0] tail_used_less_one;

    assign tail_read_address = tail_lookup ? {tail_auction, tail_tick} : {sweep_auction, sweep_tick};
    assign tail_write_address = {tail_auction, tail_tick};
    assign tail_pair = tail_count[tail_read_address];

    // Each auction's 32 counts have their own clock gate, opened on any response at I1 for the auction
    // (tail_lookup) while the unit gate is open, a superset of their writes. Clocked on every edge of
    // the unit clock, the 2,048 count flops took 2.1 mW, and with their clock tree about half of the
    // standard cells' power at the workload (R16). The gates hang on the ungated clock beside the unit
    // gate, because a gate below it moved the balancing target 36 ps later (R18), and their enables come
    // from registers, because the gate's edge is early. scan_en reaches the test enable when scan is
    // inserted. Each count is written at a constant index, because signoff's Yosys read of a variable
    // part-select in these rows failed the bench. The accepted write is decoded by auction first, so
    // that the accept decision, the longest path of the design, does not fan out to all 512 counts.
    for (genvar auction = 0; auction < 16; auction++) begin : g_tail_auction
        logic auction_clk;
        logic auction_write;

        assign auction_write = tail_write && tail_auction == 4'(auction);

        pia_clock_gate u_gate (
            .clk(root_clk),
            .enable(unit_enable && tail_lookup && tail_auction == 4'(auction)),
            .test_enable(1'b0),
            .gated_clk(auction_clk)
        );

        for (genvar tick = 0; tick < 32; tick++) begin : g_tick
            logic [3:0] pair;

            always_ff @(posedge auction_clk) begin
                if (auction_write && tail_tick == 5'(tick)) begin
                    if (tail_type) begin
                        pair[3:2] <= tail_value[1:0] - 2'd1;
                    end else begin
                        pair[1:0] <= tail_value[1:0] - 2'd1;
                    end
                end
            end

            assign tail_count[32 * auction + tick] = pair;
        end
    end

    assign tail_used_less_one = tail_type ? tail_pair[3:2] : tail_pair[1:0];
    assign tail_used = {1'b0, tail_used_less_one} + 3'd1;
    assign sweep_customer_used = {1'b0, tail_pair[1:0]} + 3'd1;
    assign sweep_professional_used = {1'b0, tail_pair[3:2]} + 3'd1;

    // FREE COUNT
    // Counted over two cycles, sixteen blocks a group, because a flat count of 256 bits does not fit one cycle.
    logic [4:0] group_count [16];

    for (genvar g = 0; g < 16; g++) begin : g_count
        always_ff @(posedge clk) begin
            if (rst) begin
                group_count[g] <= 5'd16;
            end else begin
                group_count[g] <= count_ones(free_map[16*g +: 16]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            free_count <= 9'd256;
        end else begin
            free_count <= sum_groups(group_count);
        end
    end

    // FUNCTIONS
    function automatic logic [3:0] lowest_index(input logic [15:0] bits);
        lowest_index = '0;
        for (int i = 15; i >= 0; i--) begin
            if (bits[i]) begin
                lowest_index = 4'(i);
            end
        end
    endfunction

    function automatic logic [4:0] count_ones(input logic [15:0] bits);
        count_ones = '0;
        for (int i = 0; i < 16; i++) begin
            count_ones = count_ones + 5'(bits[i]);
        end
    endfunction

    function automatic logic [8:0] sum_groups(input logic [4:0] counts [16]);
        sum_groups = '0;
        for (int g = 0; g < 16; g++) begin
            sum_groups = sum_groups + 9'(counts[g]);
        end
    endfunction

endmodule
