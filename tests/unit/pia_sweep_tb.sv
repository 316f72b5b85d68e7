// Unit testbench of the sweep sequencer against a reference allocation.
module pia_sweep_tb;

    parameter int LANES = 4;

    // SETTINGS
    int unsigned seed;
    int          auctions_to_run;
    int          stall_percent;
    string       break_check;
    int          passed;
    int          failed;
    int          count_kind [4];
    int          count_rata;
    int          count_void;

    // CLOCK AND RESET
    logic clk;
    logic rst;

    initial begin
        clk = 1'b0;
        forever #0.588 clk = ~clk;
    end

    // DUT PORTS
    logic                   command_valid;
    logic [63:0]            command_data;
    logic                   command_ready;
    logic [15:0]            auction_open;
    logic [63:0]            auction_class;
    logic                   insert_hold;
    logic                   sweep_release;
    logic                   sweep_busy;
    logic                   lanes_busy;
    logic [6:0]             guarantee;
    logic [16*24-1:0]       class_rules;
    logic                   search_valid;
    logic [3:0]             search_auction;
    logic                   search_side;
    logic                   search_first;
    logic [4:0]             search_tick;
    logic                   result_valid;
    logic                   result_found;
    logic [4:0]             result_tick;
    logic                   result_customer;
    logic                   result_professional;
    logic                   clear_valid;
    logic [3:0]             clear_auction;
    logic                   ladder_read_valid;
    logic [3:0]             ladder_read_auction;
    logic [4:0]             ladder_read_tick;
    logic                   ladder_entry_valid;
    logic [19:0]            ladder_pro_total;
    logic [7:0]             ladder_head;
    logic [7:0]             ladder_customer_tail;
    logic [7:0]             ladder_pro_tail;
    logic                   store_read_valid;
    logic [7:0]             store_read_block;
    logic [255:0]           store_read_words;
    logic [7:0]             chase_block;
    logic [7:0]             chase_next;
    logic [3:0]             sweep_auction;
    logic [4:0]             sweep_tick;
    logic [2:0]             sweep_customer_used;
    logic [2:0]             sweep_professional_used;
    logic                   release_valid;
    logic [3:0]             release_auction;
    logic                   lane_advance;
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0][19:0] lane_size;
    logic [19:0]            lane_quantity;
    logic [19:0]            lane_total;
    logic [LANES-1:0]       lane_bonus;
    logic [LANES-1:0][31:0] lane_payload;
    logic [LANES-1:0]       lane_out_valid;
    logic [LANES-1:0][19:0] lane_out_share;
    logic [LANES-1:0][31:0] lane_out_payload;
    logic                   beat_valid;
    logic [255:0]           beat_data;
    logic                   beat_ready;
    logic                   sweep_done;
    logic                   command_rejected;
    logic [2:0]             records_sent;

    logic                   set_valid;
    logic [3:0]             set_auction;
    logic [4:0]             set_tick;
    logic                   set_type;
    logic                   query_customer;
    logic                   query_professional;
    logic                   fill_valid;
    logic                   fill_ready;
    logic [255:0]           fill_data;

    pia_sweep #(.LANES(LANES)) dut (.*);

    // NEIGHBOURS
    pia_price_tracker u_tracker (
        .clk, .rst, .root_clk(clk), .unit_enable(1'b1),
        .query_auction(4'd0), .query_tick(5'd0), .query_customer, .query_professional,
        .set_request(set_valid), .set_valid, .set_auction, .set_tick, .set_type,
        .search_valid, .search_auction, .search_side, .search_first, .search_tick,
        .result_valid, .result_found, .result_tick, .result_customer, .result_professional,
        .clear_valid, .clear_auction
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        pia_lane #(.PAYLOAD_WIDTH(32)) u_lane (
            .clk, .rst,
            .advance(lane_advance),
            .in_valid(lane_valid[l]),
            .in_size(lane_size[l]),
            .in_quantity(lane_quantity),
            .in_total(lane_total),
            .in_bonus(lane_bonus[l]),
            .in_payload(lane_payload[l]),
            .out_valid(lane_out_valid[l]),
            .out_share(lane_out_share[l]),
            .out_payload(lane_out_payload[l])
        );
    end

    pia_fill_out u_fill_out (
        .clk, .rst,
        .in_valid(beat_valid),
        .in_data(beat_data),
        .in_ready(beat_ready),
        .fill_valid, .fill_ready, .fill_data
    );

    // LADDER, STORE AND BLOCK TABLE MODELS
    logic [19:0] entry_pro_total [16][32];
    logic [7:0]  entry_head [16][32];
    logic [7:0]  entry_customer_tail [16][32];
    logic [7:0]  entry_pro_tail [16][32];
    logic [2:0]  used_customer [16][32];
    logic [2:0]  used_professional [16][32];
    logic [7:0]  next_block [256];
    logic [63:0] store_word [256][4];

    always_ff @(posedge clk) begin
        ladder_entry_valid <= ladder_read_valid;
        if (ladder_read_valid) begin
            ladder_pro_total <= entry_pro_total[ladder_read_auction][ladder_read_tick];
            ladder_head <= entry_head[ladder_read_auction][ladder_read_tick];
            ladder_customer_tail <= entry_customer_tail[ladder_read_auction][ladder_read_tick];
            ladder_pro_tail <= entry_pro_tail[ladder_read_auction][ladder_read_tick];
        end else begin
            ladder_pro_total <= 'x;
            ladder_head <= 'x;
            ladder_customer_tail <= 'x;
            ladder_pro_tail <= 'x;
        end
    end

    // Read data is X in every cycle but the one after a read, as in the macro model.
    always_ff @(posedge clk) begin
        if (store_read_valid) begin
            store_read_words <= {store_word[store_read_block][3], store_word[store_read_block][2],
                                 store_word[store_read_block][1], store_word[store_read_block][0]};
        end else begin
            store_read_words <= 'x;
        end
    end

    assign chase_next = next_block[chase_block];
    assign sweep_customer_used = used_customer[sweep_auction][sweep_tick];
    assign sweep_professional_used = used_professional[sweep_auction][sweep_tick];

    // SCENARIO
    typedef struct {
        int  size;
        int  responder;
        int  sequence_number;
        bit  void_slot;
    } response_t;

    response_t   customers [32][$];
    response_t   professionals [32][$];
    logic [63:0] expected [$];
    int          free_list [$];
    int          next_sequence;

    function automatic void check(bit condition, string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", message);
        end
    endfunction

    function automatic logic [63:0] record(int kind, int auction, int tick, int quantity, int firm, int sequence_number);
        return {1'b1, 2'(kind), 4'(auction), 5'(tick), 20'(quantity), 16'(firm), 16'(sequence_number)};
    endfunction

    // Chains one type's responses into blocks and returns the first and last block.
    function automatic void build_chain(int auction, response_t list [$], bit professional,
                                        output int first, output int last, output int used);
        int block;
        first = -1;
        last = -1;
        used = 0;
        for (int i = 0; i < list.size(); i++) begin
            if (i % 4 == 0) begin
                block = free_list.pop_front();
                if (last >= 0) begin
                    next_block[last] = 8'(block);
                end
                if (first < 0) begin
                    first = block;
                end
                last = block;
                for (int s = 0; s < 4; s++) begin
                    store_word[block][s] = {$urandom, $urandom};
                end
            end
            store_word[block][i % 4] = {list[i].void_slot, professional, 16'(list[i].responder), 20'(list[i].size),
                                        16'(list[i].sequence_number), 10'd0};
            used = i % 4 + 1;
        end
    endfunction

    function automatic void make_level(int auction, int tick, int customer_count, int professional_count, int size_limit);
        int total;
        int customer_first;
        int customer_last;
        int customer_used;
        int pro_first;
        int pro_last;
        int pro_used;
        response_t item;
        customers[tick] = {};
        professionals[tick] = {};
        for (int i = 0; i < customer_count; i++) begin
            item.size = 1 + $urandom_range(size_limit - 1);
            item.responder = $urandom_range(65535);
            item.sequence_number = next_sequence++ % 65536;
            item.void_slot = i > 0 && $urandom_range(9) == 0;
            customers[tick].push_back(item);
        end
        total = 0;
        for (int i = 0; i < professional_count; i++) begin
            item.size = 1 + $urandom_range(size_limit - 1);
            item.responder = $urandom_range(65535);
            item.sequence_number = next_sequence++ % 65536;
            item.void_slot = i > 0 && $urandom_range(9) == 0;
            count_void += item.void_slot;
            professionals[tick].push_back(item);
            if (!item.void_slot) begin
                total += item.size;
            end
        end
        build_chain(auction, customers[tick], 1'b0, customer_first, customer_last, customer_used);
        build_chain(auction, professionals[tick], 1'b1, pro_first, pro_last, pro_used);
        if (customer_last >= 0 && pro_first >= 0) begin
            next_block[customer_last] = 8'(pro_first);
        end
        entry_head[auction][tick] = 8'(customer_first >= 0 ? customer_first : pro_first);
        entry_customer_tail[auction][tick] = 8'(customer_last);
        entry_pro_tail[auction][tick] = 8'(pro_last);
        entry_pro_total[auction][tick] = 20'(total);
        used_customer[auction][tick] = 3'(customer_used);
        used_professional[auction][tick] = 3'(pro_used);
    endfunction

    // Reference allocation over the occupied ticks, best first.
    function automatic void reference(int auction, bit side, int limit, int quantity, int initiator,
                                      bit guarantee_on, int percent, bit [31:0] customer_ticks, bit [31:0] pro_ticks);
        longint remaining;
        remaining = quantity;
        expected = {};
        for (int k = 0; k < 32 && remaining > 0; k++) begin
            int tick;
            longint total;
            longint shares [$];
            longint share_sum;
            int rank;
            tick = side ? 31 - k : k;
            if (!customer_ticks[tick] && !pro_ticks[tick]) begin
                continue;
            end
            foreach (customers[tick][i]) begin
                if (!customers[tick][i].void_slot && remaining > 0) begin
                    longint fill;
                    fill = customers[tick][i].size < remaining ? customers[tick][i].size : remaining;
                    expected.push_back(record(0, auction, tick, int'(fill), customers[tick][i].responder, customers[tick][i].sequence_number));
                    remaining -= fill;
                end
            end
            if (guarantee_on && remaining > 0 && (side ? tick <= limit : tick >= limit)) begin
                longint share;
                share = remaining * percent / 100;
                if (share > 0) begin
                    expected.push_back(record(1, auction, tick, int'(share), initiator, 0));
                    remaining -= share;
                end
            end
            if (remaining == 0) begin
                break;
            end
            total = 0;
            foreach (professionals[tick][i]) begin
                if (!professionals[tick][i].void_slot) begin
                    total += professionals[tick][i].size;
                end
            end
            if (total == 0) begin
                continue;
            end
            if (remaining >= total) begin
                foreach (professionals[tick][i]) begin
                    if (!professionals[tick][i].void_slot) begin
                        expected.push_back(record(2, auction, tick, professionals[tick][i].size, professionals[tick][i].responder,
                                                  professionals[tick][i].sequence_number));
                    end
                end
                remaining -= total;
            end else begin
                share_sum = 0;
                foreach (professionals[tick][i]) begin
                    if (!professionals[tick][i].void_slot) begin
                        share_sum += professionals[tick][i].size * remaining / total;
                    end
                end
                rank = 0;
                foreach (professionals[tick][i]) begin
                    if (!professionals[tick][i].void_slot) begin
                        longint fill;
                        fill = professionals[tick][i].size * remaining / total + (rank < remaining - share_sum ? 1 : 0);
                        rank++;
                        if (fill > 0) begin
                            expected.push_back(record(2, auction, tick, int'(fill), professionals[tick][i].responder,
                                                      professionals[tick][i].sequence_number));
                        end
                    end
                end
                remaining = 0;
                count_rata++;
            end
        end
        expected.push_back(record(3, auction, limit, int'(remaining), initiator, 0));
        foreach (expected[i]) begin
            count_kind[expected[i][62:61]]++;
        end
        if (break_check == "order" && expected.size() > 2) begin
            logic [63:0] first;
            first = expected[0];
            expected[0] = expected[1];
            expected[1] = first;
        end
        if (break_check == "quantity") begin
            expected[0][32] = !expected[0][32];
        end
    endfunction

    // FILL MONITOR
    logic [63:0] received [$];
    longint      cycle;
    longint      close_cycle;
    longint      first_fill_cycle;
    longint      first_pro_cycle;
    longint      last_pro_cycle;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && fill_valid && first_fill_cycle < 0) begin
            first_fill_cycle <= cycle;
        end
        if (!rst && fill_valid && fill_ready && fill_data[63] && fill_data[62:61] == 2'd2) begin
            if (first_pro_cycle < 0) begin
                first_pro_cycle <= cycle;
            end
            last_pro_cycle <= cycle;
        end
        if (!rst && fill_valid && fill_ready) begin
            for (int i = 0; i < 4; i++) begin
                if (fill_data[64*i + 63]) begin
                    received.push_back(fill_data[64*i +: 64]);
                end
            end
        end
        if (stall_percent > 0) begin
            fill_ready <= $urandom_range(99) >= stall_percent;
        end
    end

    // COMMAND DRIVER
    // Inputs change at the falling edge, away from the sampling edge.
    task automatic send_command(logic [1:0] opcode, int auction, bit side, int limit, int class_number, int quantity,
                                int initiator, output bit rejected);
        @(negedge clk);
        command_valid = 1'b1;
        command_data = {opcode, 4'(auction), side, 5'(limit), 4'(class_number), 20'(quantity), 16'(initiator), 12'd0};
        while (!command_ready) begin
            @(negedge clk);
        end
        #0.1;
        rejected = command_rejected;
        @(posedge clk);
        if (opcode == 2'b10) begin
            close_cycle = cycle;
            first_fill_cycle = -1;
        end
        @(negedge clk);
        command_valid = 1'b0;
    endtask

    task automatic set_occupancy(int auction, int tick, bit professional);
        @(negedge clk);
        set_valid = 1'b1;
        set_auction = 4'(auction);
        set_tick = 5'(tick);
        set_type = professional;
        @(negedge clk);
        set_valid = 1'b0;
    endtask

    // ONE SWEEP
    task automatic run_sweep(int index);
        int auction;
        bit side;
        int limit;
        int class_number;
        int quantity;
        int initiator;
        int percent;
        int size_limit;
        int levels;
        bit guarantee_on;
        bit rejected;
        bit [31:0] customer_ticks;
        bit [31:0] pro_ticks;
        bit best_has_customer;
        int wait_cycles;

        auction = $urandom_range(15);
        side = 1'($urandom);
        limit = $urandom_range(31);
        class_number = $urandom_range(15);
        initiator = $urandom_range(65535);
        percent = $urandom_range(3) == 0 ? 100 : $urandom_range(100);
        guarantee_on = 1'($urandom);
        size_limit = $urandom_range(3) == 0 ? 20 : $urandom_range(1) ? 1000 : 100000;
        quantity = 1 + $urandom_range($urandom_range(1) ? 5000 : 1048574);
        levels = $urandom_range(5);

        @(negedge clk);
        guarantee = 7'(percent);
        for (int c = 0; c < 16; c++) begin
            class_rules[24*c +: 24] = {20'd0, 2'd0, guarantee_on, 1'b1};
        end

        free_list = {};
        for (int b = 0; b < 256; b++) begin
            free_list.push_back(b);
        end
        free_list.shuffle();
        for (int b = 0; b < 256; b++) begin
            next_block[b] = 8'($urandom);
        end
        customer_ticks = '0;
        pro_ticks = '0;
        for (int t = 0; t < 32; t++) begin
            customers[t] = {};
            professionals[t] = {};
        end

        for (int n = 0; n < levels; n++) begin
            int tick;
            int customer_count;
            int professional_count;
            tick = $urandom_range(31);
            if (customer_ticks[tick] || pro_ticks[tick]) begin
                continue;
            end
            customer_count = $urandom_range(2) == 0 ? 0 : $urandom_range(9);
            professional_count = $urandom_range(3) == 0 ? 0 : $urandom_range(11);
            if (customer_count + professional_count == 0) begin
                customer_count = 1;
            end
            make_level(auction, tick, customer_count, professional_count, size_limit);
            customer_ticks[tick] = customer_count > 0;
            pro_ticks[tick] = professional_count > 0;
        end

        send_command(2'b01, auction, side, limit, class_number, quantity, initiator, rejected);
        check(!rejected, $sformatf("sweep %0d start refused", index));
        @(posedge clk);
        for (int t = 0; t < 32; t++) begin
            if (customer_ticks[t]) begin
                set_occupancy(auction, t, 1'b0);
            end
            if (pro_ticks[t]) begin
                set_occupancy(auction, t, 1'b1);
            end
        end
        reference(auction, side, limit, quantity, initiator, guarantee_on, percent, customer_ticks, pro_ticks);
        best_has_customer = 1'b0;
        for (int k = 0; k < 32; k++) begin
            int tick;
            tick = side ? 31 - k : k;
            if (customer_ticks[tick] || pro_ticks[tick]) begin
                best_has_customer = customer_ticks[tick];
                break;
            end
        end

        received = {};
        repeat ($urandom_range(3)) @(posedge clk);
        send_command(2'b10, auction, 1'b0, 0, 0, 0, 0, rejected);
        check(!rejected, $sformatf("sweep %0d close refused", index));
        @(posedge clk);
        check(insert_hold && !auction_open[auction], $sformatf("sweep %0d hold and open bit after close", index));

        wait_cycles = 0;
        while (sweep_busy && wait_cycles < 20000) begin
            @(posedge clk);
            wait_cycles++;
        end
        check(!sweep_busy, $sformatf("sweep %0d finished", index));
        while (fill_valid) begin
            @(posedge clk);
        end
        @(posedge clk);

        check(received.size() == expected.size(), $sformatf("sweep %0d record count %0d, expected %0d", index, received.size(), expected.size()));
        for (int i = 0; i < expected.size() && i < received.size(); i++) begin
            check(received[i] == expected[i], $sformatf("sweep %0d record %0d is %h, expected %h", index, i, received[i], expected[i]));
        end
        if (best_has_customer && stall_percent == 0) begin
            check(first_fill_cycle - close_cycle == (break_check == "latency" ? 6 : 7),
                  $sformatf("sweep %0d first fill %0d edges after the close was taken", index, first_fill_cycle - close_cycle));
        end
        check(!insert_hold && !auction_open[auction], $sformatf("sweep %0d teardown", index));
    endtask

    // COMMAND CHECKS
    task automatic command_cases();
        bit rejected;
        @(negedge clk);
        class_rules = '0;
        class_rules[24*3] = 1'b1;
        send_command(2'b01, 5, 1'b0, 0, 2, 10, 1, rejected);
        check(rejected, "start with a disabled class is refused");
        send_command(2'b01, 5, 1'b0, 0, 3, 0, 1, rejected);
        check(rejected, "start with zero quantity is refused");
        send_command(2'b00, 5, 1'b0, 0, 3, 10, 1, rejected);
        check(rejected, "opcode 00 is refused");
        send_command(2'b11, 5, 1'b0, 0, 3, 10, 1, rejected);
        check(rejected, "opcode 11 is refused");
        send_command(2'b01, 5, 1'b0, 0, 3, 10, 1, rejected);
        check(!rejected, "start is taken");
        @(posedge clk);
        check(auction_open[5] && auction_class[23:20] == 4'd3, "auction table after start");
        send_command(2'b01, 5, 1'b0, 0, 3, 10, 1, rejected);
        check(rejected, "start of an open auction is refused");
        received = {};
        send_command(2'b10, 6, 1'b0, 0, 0, 0, 0, rejected);
        check(rejected, "close of an auction that is not open is refused");
        while (sweep_busy) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);
        check(received.size() == 0, "close of an auction that is not open sends nothing");
        send_command(2'b10, 5, 1'b0, 0, 0, 0, 0, rejected);
        check(!rejected, "close of an open auction with no responses");
        while (sweep_busy) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);
        check(received.size() == 1 && received[0] == record(3, 5, 0, 10, 1, 0), "empty auction sends only its end record");
    endtask

    // ALLOCATION RATE
    // One pro-rata level of the given size, every professional sized to get at least one lot. The span runs
    // from the edge that takes the close to the beat of the last professional record.
    task automatic rate_level(int count, output longint span);
        bit rejected;
        int total;
        int pro_first;
        int pro_last;
        int pro_used;
        int wait_cycles;
        response_t item;

        @(negedge clk);
        class_rules = '0;
        class_rules[0] = 1'b1;
        free_list = {};
        for (int b = 0; b < 256; b++) begin
            free_list.push_back(b);
        end
        free_list.shuffle();
        for (int t = 0; t < 32; t++) begin
            customers[t] = {};
            professionals[t] = {};
        end
        total = 0;
        for (int i = 0; i < count; i++) begin
            item.size = 1000 + $urandom_range(100);
            item.responder = i;
            item.sequence_number = i;
            item.void_slot = 1'b0;
            professionals[9].push_back(item);
            total += item.size;
        end
        build_chain(2, professionals[9], 1'b1, pro_first, pro_last, pro_used);
        entry_head[2][9] = 8'(pro_first);
        entry_customer_tail[2][9] = 8'(pro_first);
        entry_pro_tail[2][9] = 8'(pro_last);
        entry_pro_total[2][9] = 20'(total);
        used_professional[2][9] = 3'(pro_used);

        send_command(2'b01, 2, 1'b0, 31, 0, total / 2, 77, rejected);
        set_occupancy(2, 9, 1'b1);
        reference(2, 1'b0, 31, total / 2, 77, 1'b0, 0, 32'd0, 32'd1 << 9);
        received = {};
        first_pro_cycle = -1;
        send_command(2'b10, 2, 1'b0, 0, 0, 0, 0, rejected);
        wait_cycles = 0;
        while ((sweep_busy || fill_valid) && wait_cycles < 20000) begin
            @(posedge clk);
            wait_cycles++;
        end
        @(posedge clk);
        check(received.size() == expected.size(), $sformatf("rate level of %0d record count %0d, expected %0d", count, received.size(), expected.size()));
        for (int i = 0; i < expected.size() && i < received.size(); i++) begin
            check(received[i] == expected[i], $sformatf("rate level of %0d record %0d is %h, expected %h", count, i, received[i], expected[i]));
        end
        span = last_pro_cycle - close_cycle;
        $display("rate level: %0d professionals, close at cycle %0d, last professional record at cycle %0d", count, close_cycle, last_pro_cycle);
    endtask

    // The 448 professionals that the large level adds take the difference of the two spans, sizing pass
    // included, so the fixed latency of a close drops out.
    task automatic rate_sweep();
        longint large_span;
        longint small_span;
        longint rate;

        rate_level(512, large_span);
        rate_level(64, small_span);
        rate = large_span > small_span ? 448 * 100 / (LANES * (large_span - small_span)) : 0;
        $display("FIGURE alloc_rate_pct %0d", rate);
        check(rate >= 100, $sformatf("allocation rate %0d over the whole level: 448 more professionals took %0d more cycles with %0d lanes",
                                     rate, large_span - small_span, LANES));
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("auctions=%d", auctions_to_run)) begin
            auctions_to_run = 200;
        end
        if (!$value$plusargs("stall=%d", stall_percent)) begin
            stall_percent = 0;
        end
        if (!$value$plusargs("break=%s", break_check)) begin
            break_check = "";
        end
        void'($urandom(seed));
        passed = 0;
        failed = 0;
        count_rata = 0;
        count_void = 0;
        count_kind = '{default: 0};
        next_sequence = 0;
        cycle = 0;
        first_fill_cycle = -1;
        rst = 1'b1;
        command_valid = 1'b0;
        command_data = '0;
        set_valid = 1'b0;
        fill_ready = 1'b1;
        guarantee = 7'd40;
        class_rules = '0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        command_cases();
        if ($test$plusargs("rate")) begin
            rate_sweep();
        end
        for (int i = 0; i < auctions_to_run; i++) begin
            run_sweep(i);
        end
        $display("records: %0d customer, %0d initiator, %0d professional, %0d end; %0d pro-rata levels, %0d void professionals",
                 count_kind[0], count_kind[1], count_kind[2], count_kind[3], count_rata, count_void);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
