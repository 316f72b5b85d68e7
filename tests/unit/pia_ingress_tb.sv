// Insert path testbench: ingress, tracker, free blocks, ladder and store against a reference model.
`timescale 1ns / 1ps

module pia_ingress_tb;

    localparam int AUCTIONS = 16;
    localparam int TICKS = 32;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.588 clk = !clk;

    // PINS AND SWEEP SIDE
    logic          cmd_valid = 1'b0;
    logic          cmd_ready;
    logic [63:0]   cmd_data = '0;
    logic          rsp_valid = 1'b0;
    logic          rsp_ready;
    logic [127:0]  rsp_data = '0;
    logic          command_valid;
    logic [63:0]   command_data;
    logic          command_ready;
    logic [15:0]   auction_open = '0;
    logic [63:0]   auction_class = '0;
    logic          insert_hold = 1'b0;
    logic          sweep_release = 1'b0;
    logic [383:0]  class_rules;
    logic [2047:0] tick_table;

    logic          search_valid = 1'b0;
    logic [3:0]    search_auction = '0;
    logic          search_side = 1'b0;
    logic          search_first = 1'b0;
    logic [4:0]    search_tick = '0;
    logic          result_valid;
    logic          result_found;
    logic [4:0]    result_tick;
    logic          result_customer;
    logic          result_professional;
    logic          clear_valid = 1'b0;
    logic [3:0]    clear_auction = '0;
    logic [7:0]    chase_block = '0;
    logic [7:0]    chase_next;
    logic [3:0]    sweep_auction = '0;
    logic [4:0]    sweep_tick = '0;
    logic [2:0]    sweep_customer_used;
    logic [2:0]    sweep_professional_used;
    logic          release_valid = 1'b0;
    logic [3:0]    release_auction = '0;
    logic [8:0]    free_count;
    logic          read_valid = 1'b0;
    logic [3:0]    read_auction = '0;
    logic [4:0]    read_tick = '0;
    logic          read_entry_valid;
    logic [19:0]   read_customer_total;
    logic [19:0]   read_pro_total;
    logic [7:0]    read_head;
    logic [7:0]    read_customer_tail;
    logic [7:0]    read_pro_tail;
    logic          store_read_valid = 1'b0;
    logic [7:0]    store_read_block = '0;
    logic [255:0]  store_read_words;

    logic accepted;
    logic reject_closed;
    logic reject_tick;
    logic reject_size;
    logic reject_full;
    logic inserted;
    logic reject_total;
    logic ingress_busy;
    logic ladder_busy;

    // UNITS
    logic [3:0]  query_auction;
    logic [4:0]  query_tick;
    logic        query_customer;
    logic        query_professional;
    logic        set_valid;
    logic [3:0]  set_auction;
    logic [4:0]  set_tick;
    logic        set_type;
    logic        alloc_available;
    logic [7:0]  alloc_block;
    logic        alloc_take;
    logic [3:0]  alloc_auction;
    logic        tail_lookup;
    logic [3:0]  tail_auction;
    logic [4:0]  tail_tick;
    logic        tail_type;
    logic [2:0]  tail_used;
    logic        tail_write;
    logic [2:0]  tail_value;
    logic        insert_valid;
    logic [3:0]  insert_auction;
    logic [4:0]  insert_tick;
    logic        insert_type;
    logic [19:0] insert_size;
    logic        insert_customer_present;
    logic        insert_professional_present;
    logic        insert_new_block;
    logic [7:0]  insert_block;
    logic [1:0]  insert_slot;
    logic [63:0] insert_word;
    logic        link0_valid;
    logic [7:0]  link0_block;
    logic [7:0]  link0_next;
    logic [7:0]  link0_old_next;
    logic        link1_valid;
    logic [7:0]  link1_block;
    logic [7:0]  link1_next;
    logic        store_write_valid;
    logic [7:0]  store_write_block;
    logic [1:0]  store_write_slot;
    logic [63:0] store_write_word;

    assign command_ready = 1'b1;

    pia_ingress u_ingress (.*, .busy(ingress_busy));
    logic        set_request;

    assign set_request = tail_lookup;
    logic        root_clk;
    logic        unit_enable;

    assign root_clk = clk;
    assign unit_enable = 1'b1;
    pia_price_tracker u_tracker (.*);
    pia_free_blocks u_free_blocks (.*);
    pia_ladder u_ladder (.*, .busy(ladder_busy));
    pia_store u_store (
        .clk         (clk),
        .rst         (rst),
        .write_valid (store_write_valid),
        .write_block (store_write_block),
        .write_slot  (store_write_slot),
        .write_word  (store_write_word),
        .read_valid  (store_read_valid),
        .read_block  (store_read_block),
        .read_words  (store_read_words)
    );

    // CONFIGURATION
    // Table t holds distinct prices except for one repeated price, which must map to its lowest tick.
    logic [15:0] price_of [4][TICKS];
    logic [19:0] maximum_of [16];

    initial begin
        for (int t = 0; t < 4; t++) begin
            for (int k = 0; k < TICKS; k++) begin
                price_of[t][k] = 16'(1000 * (t + 1) + 7 * k);
            end
            price_of[t][20] = price_of[t][9];
        end
        for (int c = 0; c < 16; c++) begin
            maximum_of[c] = c % 4 == 3 ? 20'd5000 : 20'd0;
        end
        for (int t = 0; t < 4; t++) begin
            for (int k = 0; k < TICKS; k++) begin
                tick_table[16*(32*t + k) +: 16] = price_of[t][k];
            end
        end
        for (int c = 0; c < 16; c++) begin
            class_rules[24*c +: 24] = {maximum_of[c], 2'(c % 4), 2'b01};
        end
    end

    function automatic int map_tick(input int table_index, input logic [15:0] price);
        for (int k = 0; k < TICKS; k++) begin
            if (price_of[table_index][k] == price) begin
                return k;
            end
        end
        return -1;
    endfunction

    // REFERENCE MODEL
    typedef logic [63:0] word_queue [$];

    typedef struct packed {
        logic [3:0]  auction;
        logic        kind;
        logic [15:0] price;
        logic [19:0] size;
        logic [15:0] responder;
        logic [15:0] sequence_number;
        logic        late;
    } response_t;

    logic        model_open [AUCTIONS];
    logic [3:0]  model_class [AUCTIONS];
    logic        model_present [AUCTIONS][TICKS][2];
    int          model_tail [AUCTIONS][TICKS][2];
    logic [19:0] model_total [AUCTIONS][TICKS][2];
    word_queue   model_words [AUCTIONS][TICKS][2];
    int          model_blocks [AUCTIONS];
    int          model_free;
    logic        model_closing [AUCTIONS];
    response_t   deferred [$];
    int          sweeps_running;

    int count_accepted;
    int count_closed;
    int count_tick;
    int count_size;
    int count_full;
    int count_total;
    int count_inserted;

    int seen_accepted;
    int seen_closed;
    int seen_tick;
    int seen_size;
    int seen_full;
    int seen_total;
    int seen_inserted;

    int errors;
    int sequence_count;
    int bypass_reads;
    int sweeps_done;

    event       close_taken;
    logic [3:0] close_auction;

    task automatic fail(input string message);
        $display("BENCH FAIL %0t %s", $time, message);
        errors++;
    endtask

    function automatic void model_reset();
        for (int a = 0; a < AUCTIONS; a++) begin
            model_open[a] = 1'b0;
            model_class[a] = '0;
            model_blocks[a] = 0;
            model_closing[a] = 1'b0;
            for (int k = 0; k < TICKS; k++) begin
                for (int y = 0; y < 2; y++) begin
                    model_present[a][k][y] = 1'b0;
                    model_tail[a][k][y] = 0;
                    model_total[a][k][y] = '0;
                    model_words[a][k][y].delete();
                end
            end
        end
        model_free = 256;
        deferred.delete();
        sweeps_running = 0;
    endfunction

    // One response at I1 and I3, in the order the responses pass I1.
    function automatic void model_insert(input response_t r);
        int k;
        int y;
        logic [20:0] sum;
        logic need;
        logic void_bit;

        if (r.late) begin
            count_closed++;
            return;
        end
        k = map_tick(int'(model_class[r.auction] % 4), r.price);
        if (k < 0) begin
            count_tick++;
            return;
        end
        if (r.size == 0 || (maximum_of[model_class[r.auction]] != 0 && r.size > maximum_of[model_class[r.auction]])) begin
            count_size++;
            return;
        end
        y = int'(r.kind);
        need = !model_present[r.auction][k][y] || model_tail[r.auction][k][y] == 4;
        if (need && model_free == 0) begin
            count_full++;
            return;
        end
        if (need) begin
            model_free--;
            model_blocks[r.auction]++;
            model_tail[r.auction][k][y] = 1;
        end else begin
            model_tail[r.auction][k][y]++;
        end
        sum = {1'b0, model_present[r.auction][k][y] ? model_total[r.auction][k][y] : 20'd0} + {1'b0, r.size};
        model_present[r.auction][k][y] = 1'b1;
        void_bit = sum[20];
        if (void_bit) begin
            count_total++;
        end else begin
            count_inserted++;
            model_total[r.auction][k][y] = sum[19:0];
        end
        model_words[r.auction][k][y].push_back({void_bit, r.kind, r.responder, r.size, r.sequence_number, 10'd0});
    endfunction

    function automatic void model_teardown(input int a);
        model_free += model_blocks[a];
        model_blocks[a] = 0;
        for (int k = 0; k < TICKS; k++) begin
            for (int y = 0; y < 2; y++) begin
                model_present[a][k][y] = 1'b0;
                model_tail[a][k][y] = 0;
                model_total[a][k][y] = '0;
                model_words[a][k][y].delete();
            end
        end
    endfunction

    // EVENT COUNTS
    always @(posedge clk) begin
        if (!rst) begin
            seen_accepted += int'(accepted);
            seen_closed += int'(reject_closed);
            seen_tick += int'(reject_tick);
            seen_size += int'(reject_size);
            seen_full += int'(reject_full);
            seen_total += int'(reject_total);
            seen_inserted += int'(inserted);
        end
    end

    // PIN MONITOR AND SWEEP STAND-IN
    // Acts at each edge in the order the design sees it: a start or close is taken from the command
    // register, then a response accepted at this edge gets its late tag from the state after the edge.
    logic close_at_edge [AUCTIONS];
    int   hold_watch;

    always @(posedge clk) begin
        if (!rst) begin
            for (int a = 0; a < AUCTIONS; a++) begin
                close_at_edge[a] = 1'b0;
            end
            if (command_valid && command_ready) begin
                if (command_data[63:62] == 2'b01) begin
                    model_open[command_data[61:58]] = 1'b1;
                    model_class[command_data[61:58]] = command_data[51:48];
                    auction_open[command_data[61:58]] <= 1'b1;
                    auction_class[4*command_data[61:58] +: 4] <= command_data[51:48];
                end else if (command_data[63:62] == 2'b10) begin
                    model_open[command_data[61:58]] = 1'b0;
                    model_closing[command_data[61:58]] = 1'b1;
                    auction_open[command_data[61:58]] <= 1'b0;
                    insert_hold <= 1'b1;
                    -> close_taken;
                    close_auction = command_data[61:58];
                end
            end
            if (cmd_valid && cmd_ready && cmd_data[63:62] == 2'b10) begin
                close_at_edge[cmd_data[61:58]] = 1'b1;
                sweeps_running++;
                hold_watch = 1;
            end else if (hold_watch > 0 && !sweep_release) begin
                if (cmd_ready) begin
                    fail("cmd_ready high before the release");
                end
            end
            if (sweep_release) begin
                hold_watch = 0;
            end
            if (rsp_valid && rsp_ready) begin
                response_t r;
                r.auction = rsp_data[127:124];
                r.kind = rsp_data[123];
                r.price = rsp_data[122:107];
                r.size = rsp_data[106:87];
                r.responder = rsp_data[86:71];
                r.sequence_number = 16'(sequence_count);
                r.late = !model_open[r.auction] || close_at_edge[r.auction];
                sequence_count++;
                count_accepted++;
                if (sweeps_running > 0) begin
                    deferred.push_back(r);
                end else begin
                    model_insert(r);
                end
            end
        end
    end

    // SWEEP WALK
    // Reads the auction's ladder the way the sweep does and compares every tick with the model.
    task automatic walk(input int a);
        int k;
        logic more;
        logic first;
        logic [4:0] tick;

        logic visited [TICKS];

        for (int t = 0; t < TICKS; t++) begin
            visited[t] = 1'b0;
        end
        first = 1'b1;
        tick = '0;
        more = 1'b1;
        while (more) begin
            @(negedge clk);
            search_valid = 1'b1;
            search_auction = 4'(a);
            search_side = 1'b0;
            search_first = first;
            search_tick = tick;
            @(negedge clk);
            search_valid = 1'b0;
            if (!result_valid) begin
                fail("no search result");
            end
            more = result_found;
            first = 1'b0;
            if (result_found) begin
                tick = result_tick;
                k = int'(result_tick);
                visited[k] = 1'b1;
                if (result_customer != model_present[a][k][0] || result_professional != model_present[a][k][1]) begin
                    fail($sformatf("auction %0d tick %0d presence %b%b, expected %b%b", a, k,
                        result_customer, result_professional, model_present[a][k][0], model_present[a][k][1]));
                end
                check_tick(a, k);
            end
        end
        for (int t = 0; t < TICKS; t++) begin
            if (!visited[t] && (model_present[a][t][0] || model_present[a][t][1])) begin
                fail($sformatf("auction %0d tick %0d not found by the search", a, t));
            end
        end
    endtask

    task automatic check_tick(input int a, input int k);
        logic [7:0]  head;
        logic [7:0]  customer_tail;
        logic [7:0]  pro_tail;
        logic [19:0] customer_total;
        logic [19:0] pro_total;
        logic [2:0]  customer_used;
        logic [2:0]  pro_used;
        logic [7:0]  block;
        word_queue   found_customer;
        word_queue   found_pro;

        @(negedge clk);
        read_valid = 1'b1;
        read_auction = 4'(a);
        read_tick = 5'(k);
        sweep_auction = 4'(a);
        sweep_tick = 5'(k);
        @(negedge clk);
        read_valid = 1'b0;
        if (!read_entry_valid) begin
            fail("no entry");
        end
        head = read_head;
        customer_tail = read_customer_tail;
        pro_tail = read_pro_tail;
        customer_total = read_customer_total;
        pro_total = read_pro_total;
        customer_used = sweep_customer_used;
        pro_used = sweep_professional_used;
        if (model_present[a][k][0] && customer_total != model_total[a][k][0]) begin
            fail($sformatf("auction %0d tick %0d customer total %0d, expected %0d", a, k, customer_total, model_total[a][k][0]));
        end
        if (model_present[a][k][1] && pro_total != model_total[a][k][1]) begin
            fail($sformatf("auction %0d tick %0d pro total %0d, expected %0d", a, k, pro_total, model_total[a][k][1]));
        end

        block = head;
        if (model_present[a][k][0]) begin
            walk_chain(block, customer_tail, customer_used, found_customer);
            next_of(customer_tail, block);
        end
        if (model_present[a][k][1]) begin
            walk_chain(block, pro_tail, pro_used, found_pro);
        end
        compare(a, k, 0, found_customer);
        compare(a, k, 1, found_pro);
    endtask

    task automatic compare(input int a, input int k, input int y, input word_queue found);
        if (found.size() != model_words[a][k][y].size()) begin
            fail($sformatf("auction %0d tick %0d type %0d holds %0d responses, expected %0d", a, k, y,
                found.size(), model_words[a][k][y].size()));
            return;
        end
        for (int i = 0; i < found.size(); i++) begin
            if (found[i] !== model_words[a][k][y][i]) begin
                fail($sformatf("auction %0d tick %0d type %0d slot %0d word %h, expected %h", a, k, y, i,
                    found[i], model_words[a][k][y][i]));
            end
        end
    endtask

    task automatic next_of(input logic [7:0] block, output logic [7:0] next);
        chase_block = block;
        #0.01;
        next = chase_next;
    endtask

    task automatic walk_chain(input logic [7:0] start, input logic [7:0] tail, input logic [2:0] used, output word_queue found);
        logic [7:0]   block;
        logic [255:0] words;
        int           slots;

        found.delete();
        block = start;
        for (int blocks = 0; blocks < 256; blocks++) begin
            @(negedge clk);
            store_read_valid = 1'b1;
            store_read_block = block;
            @(negedge clk);
            store_read_valid = 1'b0;
            words = store_read_words;
            slots = block == tail ? int'(used) : 4;
            for (int s = 0; s < slots; s++) begin
                found.push_back(words[64*s +: 64]);
            end
            if (block == tail) begin
                return;
            end
            next_of(block, block);
        end
        fail("chain does not end");
    endtask

    // CLOSE HANDLING
    // C2 reads the tick of the insert then at I3, so the bypass of the I3 write is checked. The walk
    // runs once the insert pipeline has drained.
    always begin
        int a;
        logic [4:0] bypass_tick;
        logic       bypass;

        @(close_taken);
        a = int'(close_auction);
        @(negedge clk);
        @(negedge clk);
        bypass = u_ladder.i3_valid && int'(u_ladder.i3_auction) == a;
        bypass_tick = u_ladder.i3_tick;
        if (bypass) begin
            read_valid = 1'b1;
            read_auction = 4'(a);
            read_tick = bypass_tick;
            @(negedge clk);
            read_valid = 1'b0;
            if (read_entry_valid !== 1'b1) begin
                fail("no bypass entry");
            end
            for (int y = 0; y < 2; y++) begin
                if (model_present[a][bypass_tick][y] && (y == 0 ? read_customer_total : read_pro_total) !== model_total[a][bypass_tick][y]) begin
                    fail($sformatf("bypass read of auction %0d tick %0d type %0d gives %0d, expected %0d", a, bypass_tick, y,
                        y == 0 ? read_customer_total : read_pro_total, model_total[a][bypass_tick][y]));
                end
            end
            bypass_reads++;
        end
        while (ladder_busy) begin
            @(negedge clk);
        end
        walk(a);
        repeat ($urandom_range(0, 6)) @(negedge clk);
        release_valid = 1'b1;
        release_auction = 4'(a);
        clear_valid = 1'b1;
        clear_auction = 4'(a);
        sweep_release = 1'b1;
        @(posedge clk);
        model_teardown(a);
        model_closing[a] = 1'b0;
        sweeps_running--;
        while (deferred.size() > 0) begin
            model_insert(deferred.pop_front());
        end
        @(negedge clk);
        release_valid = 1'b0;
        clear_valid = 1'b0;
        sweep_release = 1'b0;
        if ($urandom_range(0, 9) > 6) begin
            repeat ($urandom_range(1, 2)) @(negedge clk);
        end
        insert_hold = 1'b0;
        sweeps_done++;
    end

    // STIMULUS
    int   test_mode;
    int   busy_auctions;
    logic sent_open [AUCTIONS];

    task automatic send_command(input logic [1:0] opcode, input int a);
        cmd_valid = 1'b1;
        cmd_data = {opcode, 4'(a), 1'b0, 5'd0, 4'(a), 20'd100, 16'(a), 12'd0};
        do begin
            @(posedge clk);
        end while (!cmd_ready);
        @(negedge clk);
        cmd_valid = 1'b0;
        sent_open[a] = opcode == 2'b01;
    endtask

    function automatic logic [127:0] make_response(input int a, input int tick, input int kind, input int size);
        logic [15:0] price;
        price = tick < 0 ? 16'd3 : price_of[a % 4][tick];
        return {4'(a), 1'(kind), price, 20'(size), 16'($urandom), 71'd0};
    endfunction

    function automatic int random_size(input int large_share);
        int pick;
        pick = $urandom_range(0, 99);
        if (pick < 2) begin
            return 0;
        end
        if (pick < 2 + large_share) begin
            return $urandom_range(300000, 1048575);
        end
        if (pick < 6 + large_share) begin
            return $urandom_range(5001, 9000);
        end
        return $urandom_range(1, 4000);
    endfunction

    // Sends one response per cycle while the link is ready, waiting a random gap now and then.
    task automatic send_response(input logic [127:0] data, input int gap_share);
        rsp_valid = 1'b1;
        rsp_data = data;
        do begin
            @(posedge clk);
        end while (!rsp_ready);
        @(negedge clk);
        rsp_valid = 1'b0;
        if ($urandom_range(0, 99) < gap_share) begin
            repeat ($urandom_range(1, 3)) @(negedge clk);
        end
    endtask

    task automatic random_traffic(input int responses, input int ticks, input int large_share, input int gap_share);
        for (int i = 0; i < responses; i++) begin
            int a;
            int tick;
            a = $urandom_range(0, 5);
            tick = $urandom_range(0, 99) < 3 ? -1 : $urandom_range(0, ticks - 1);
            if ($urandom_range(0, 199) == 0 && sent_open[a] && !cmd_valid) begin
                fork
                    send_command(2'b10, a);
                join_none
            end else if ($urandom_range(0, 99) == 0 && !sent_open[a] && !cmd_valid) begin
                fork
                    send_command(2'b01, a);
                join_none
            end
            send_response(make_response(a, tick, $urandom_range(0, 1), random_size(large_share)), gap_share);
        end
    endtask

    // A close lands at a chosen place in a stream of one response a cycle to its auction, at old and new ticks.
    task automatic close_race(input int a, input int lead);
        send_command(2'b01, a);
        repeat (2) @(negedge clk);
        for (int i = 0; i < 4; i++) begin
            send_response(make_response(a, i % 2, i % 2, 100 + i), 0);
        end
        fork
            begin
                for (int i = 0; i < 10; i++) begin
                    send_response(make_response(a, i % 3 == 0 ? 20 + i : i % 2, $urandom_range(0, 1), 50 + i), 0);
                end
            end
            begin
                repeat (lead) @(negedge clk);
                send_command(2'b10, a);
            end
        join
        wait_quiet();
    endtask

    // Auction 2 streams responses while auction 1 is swept, and its own close follows as soon as it can.
    task automatic held_during_sweep(input int stream);
        send_command(2'b01, 1);
        send_command(2'b01, 2);
        repeat (2) @(negedge clk);
        send_response(make_response(2, 5, 0, 30), 0);
        fork
            begin
                send_command(2'b10, 1);
                send_command(2'b10, 2);
            end
            for (int i = 0; i < stream; i++) begin
                send_response(make_response(2, 5 + i % 3, i % 2, 40 + i), 0);
            end
        join
        wait_quiet();
    endtask

    // The first round fills all 256 blocks completely. The second leaves every tail block one slot used,
    // so a new type is refused while the old type still fits.
    task automatic fill_store();
        for (int round = 0; round < 2; round++) begin
            for (int a = 8; a < 16; a++) begin
                send_command(2'b01, a);
            end
            repeat (2) @(negedge clk);
            for (int i = 0; i < 1024; i++) begin
                int group;
                group = round == 0 ? i / 4 : i % 256;
                send_response(make_response(8 + group % 8, (group / 8) % 32, round == 1 && i >= 256 && i < 512, 10), 0);
            end
            for (int i = 0; i < 40; i++) begin
                send_response(make_response(8 + $urandom_range(0, 7), $urandom_range(0, 31), $urandom_range(0, 1), 10), 0);
            end
            wait_quiet();
            if (free_count != 9'(model_free)) begin
                fail($sformatf("free count %0d, expected %0d", free_count, model_free));
            end
            fork
                send_command(2'b10, 8);
                for (int i = 0; i < 24; i++) begin
                    send_response(make_response(9 + i % 7, i, 1, 10), 0);
                end
            join
            wait_quiet();
            for (int a = 9; a < 16; a++) begin
                send_command(2'b10, a);
                wait_quiet();
            end
        end

        // Auction 7 takes only block 0, which an empty allocator points at, and then gives it back.
        send_command(2'b01, 7);
        for (int a = 8; a < 16; a++) begin
            send_command(2'b01, a);
        end
        repeat (2) @(negedge clk);
        if (u_free_blocks.alloc_block != 8'd0) begin
            send_response(make_response(8, 31, 1, 10), 0);
            repeat (3) @(negedge clk);
        end
        send_response(make_response(7, 0, 0, 10), 0);
        for (int i = 0; i < 1020; i++) begin
            send_response(make_response(8 + (i / 4) % 8, (i / 32) % 32, 0, 10), 0);
        end
        send_response(make_response(9, 0, 1, 10), 0);
        wait_quiet();
        send_command(2'b10, 7);
        wait_quiet();
        send_response(make_response(9, 1, 1, 10), 0);
        send_response(make_response(9, 2, 1, 10), 0);
        wait_quiet();
        for (int a = 8; a < 16; a++) begin
            send_command(2'b10, a);
            wait_quiet();
        end
    endtask

    task automatic wait_quiet();
        do begin
            repeat (4) @(negedge clk);
        end while (ingress_busy || ladder_busy || sweeps_running > 0 || !cmd_ready);
        repeat (4) @(negedge clk);
    endtask

    task automatic check_counts();
        if (seen_accepted != count_accepted || seen_closed != count_closed || seen_tick != count_tick
            || seen_size != count_size || seen_full != count_full || seen_total != count_total || seen_inserted != count_inserted) begin
            fail($sformatf("events accepted %0d/%0d closed %0d/%0d tick %0d/%0d size %0d/%0d full %0d/%0d total %0d/%0d inserted %0d/%0d",
                seen_accepted, count_accepted, seen_closed, count_closed, seen_tick, count_tick, seen_size, count_size,
                seen_full, count_full, seen_total, count_total, seen_inserted, count_inserted));
        end
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        model_reset();
        errors = 0;
        sequence_count = 0;
        for (int a = 0; a < AUCTIONS; a++) begin
            sent_open[a] = 1'b0;
        end

        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (4) @(negedge clk);
        if (!cmd_ready || !rsp_ready) begin
            fail("links not ready after reset");
        end

        // OPEN, TRAFFIC AND CLOSE
        for (int a = 0; a < 6; a++) begin
            send_command(2'b01, a);
        end
        send_response(make_response(0, 1, 0, 10), 0);
        random_traffic(3000, 6, 4, 30);
        wait_quiet();
        for (int a = 0; a < 6; a++) begin
            if (sent_open[a]) begin
                send_command(2'b10, a);
                wait_quiet();
            end
        end
        check_counts();

        // CLOSE RACES
        for (int lead = 0; lead < 10; lead++) begin
            close_race(lead % 4, lead);
        end
        check_counts();

        // RESPONSES HELD DURING ANOTHER SWEEP
        for (int stream = 4; stream < 40; stream += 7) begin
            held_during_sweep(stream);
        end
        check_counts();

        // TOTALS AT THE LIMIT
        send_command(2'b01, 3);
        repeat (2) @(negedge clk);
        for (int i = 0; i < 40; i++) begin
            send_response(make_response(3, i % 2, i % 3 == 0, i % 5 == 0 ? 1048575 : 400000), 0);
        end
        send_command(2'b10, 3);
        wait_quiet();
        check_counts();

        // STORE FULL
        fill_store();
        check_counts();

        // MORE RANDOM TRAFFIC AFTER THE STORE EMPTIED
        for (int a = 0; a < 6; a++) begin
            send_command(2'b01, a);
        end
        random_traffic(1500, 32, 1, 0);
        wait_quiet();
        for (int a = 0; a < 6; a++) begin
            if (sent_open[a]) begin
                send_command(2'b10, a);
                wait_quiet();
            end
        end
        check_counts();

        if (free_count != 9'd256) begin
            fail($sformatf("free count %0d at the end", free_count));
        end
        $display("sweeps %0d, bypass reads %0d, accepted %0d, inserted %0d, closed %0d, tick %0d, size %0d, full %0d, total %0d",
            sweeps_done, bypass_reads, count_accepted, count_inserted, count_closed, count_tick, count_size, count_full, count_total);
        if (bypass_reads == 0 || count_full == 0 || count_total == 0 || count_closed == 0) begin
            fail("a case was not reached");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
