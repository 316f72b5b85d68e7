`timescale 1ns / 1ps

module pia_free_blocks_tb;

    localparam int ENTRIES = 512;
    localparam int RANDOM_CYCLES = 20000;
    localparam int BROKEN_ENTRY = 421;      // auction 13, tick 5, row 52

    logic clk = 1'b0;
    logic root_clk;
    logic unit_enable = 1'b1;

    assign root_clk = clk;
    logic rst = 1'b1;

    always #0.588 clk = !clk;

    // ALLOCATION, LINKS AND RELEASE HELD IDLE
    logic       alloc_available;
    logic [7:0] alloc_block;
    logic       alloc_take = 1'b0;
    logic [3:0] alloc_auction = '0;
    logic       link0_valid = 1'b0;
    logic [7:0] link0_block = '0;
    logic [7:0] link0_next = '0;
    logic [7:0] link0_old_next;
    logic       link1_valid = 1'b0;
    logic [7:0] link1_block = '0;
    logic [7:0] link1_next = '0;
    logic [7:0] chase_block = '0;
    logic [7:0] chase_next;
    logic       release_valid = 1'b0;
    logic [3:0] release_auction = '0;
    logic [8:0] free_count;

    // TAIL COUNTS
    logic       tail_lookup = 1'b0;
    logic [3:0] tail_auction = '0;
    logic [4:0] tail_tick = '0;
    logic       tail_type = 1'b0;
    logic [2:0] tail_used;
    logic       tail_write = 1'b0;
    logic [2:0] tail_value = 3'd1;
    logic [3:0] sweep_auction = '0;
    logic [4:0] sweep_tick = '0;
    logic [2:0] sweep_customer_used;
    logic [2:0] sweep_professional_used;

    pia_free_blocks u_free_blocks (.*);

    // REFERENCE
    int    used [ENTRIES][2];               // slots used, 1 to 4, by {auction, tick} and type
    logic  filled;
    int    passed;
    int    failed;
    int    writes;
    int    rejects;
    int    sweep_reads;
    string broken;                          // +break=reject takes one rejected lookup as a write

    task automatic check(string name, logic ok, string detail);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 10) begin
                $display("FAIL %s: %s", name, detail);
            end
        end
    endtask

    function automatic string entry_name(int address);
        return $sformatf("auction %0d tick %0d", address / 32, address % 32);
    endfunction

    // A value other than the stored one, so that a rejected lookup that writes always shows.
    function automatic int other_value(int address, logic kind);
        return (used[address][kind] + 1) % 4 + 1;
    endfunction

    // ONE CYCLE OF THE TAIL PORT
    // Inputs change after the falling edge, while the row gates' latches are open. Outputs are checked
    // before the rising edge, and the reference follows the edge.
    task automatic tail_cycle(logic lookup, logic write, int address, logic kind, int value, int sweep_address);
        @(negedge clk);
        tail_lookup = lookup;
        tail_write = write;
        {tail_auction, tail_tick} = 9'(address);
        tail_type = kind;
        tail_value = 3'(value);
        {sweep_auction, sweep_tick} = 9'(sweep_address);

        #0.1;
        if (filled && lookup) begin
            check("used", tail_used === 3'(used[address][kind]),
                  $sformatf("%s type %0d: tail_used %0d, expected %0d", entry_name(address), kind, tail_used, used[address][kind]));
        end
        if (filled && !lookup) begin
            sweep_reads++;
            check("sweep", sweep_customer_used === 3'(used[sweep_address][0]) && sweep_professional_used === 3'(used[sweep_address][1]),
                  $sformatf("%s: sweep used %0d and %0d, expected %0d and %0d", entry_name(sweep_address), sweep_customer_used,
                            sweep_professional_used, used[sweep_address][0], used[sweep_address][1]));
        end

        @(posedge clk);
        if (lookup && write) begin
            used[address][kind] = value;
            writes++;
        end
        if (lookup && !write) begin
            rejects++;
            if (broken == "reject" && address == BROKEN_ENTRY && value != used[address][kind]) begin
                used[address][kind] = value;
                broken = "";
            end
        end
    endtask

    // READ-BACK
    // Every entry is read through tail_used with a rejected lookup of each type, then through the sweep
    // port, which also shows whether either lookup wrote.
    task automatic read_back();
        for (int address = 0; address < ENTRIES; address++) begin
            tail_cycle(1'b1, 1'b0, address, 1'b0, other_value(address, 1'b0), 0);
            tail_cycle(1'b1, 1'b0, address, 1'b1, other_value(address, 1'b1), 0);
            tail_cycle(1'b0, 1'b0, $urandom_range(ENTRIES - 1), 1'($urandom), $urandom_range(4, 1), address);
        end
    endtask

    initial begin
        int seed;
        int address;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("break=%s", broken)) begin
            broken = "";
        end
        void'($urandom(seed));
        filled = 1'b0;
        passed = 0;
        failed = 0;
        writes = 0;
        rejects = 0;
        sweep_reads = 0;

        repeat (3) @(negedge clk);
        rst = 1'b0;

        // Fill
        for (int entry = 0; entry < ENTRIES; entry++) begin
            for (int kind = 0; kind < 2; kind++) begin
                tail_cycle(1'b1, 1'b1, entry, 1'(kind), $urandom_range(4, 1), 0);
            end
        end
        filled = 1'b1;
        read_back();

        // Random lookups, accepted or rejected
        // A quarter of the lookups stay in the row of the last one, to mix writes and rejects behind an open gate.
        address = 0;
        for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
            logic lookup;

            lookup = $urandom_range(99) < 75;
            if ($urandom_range(3) == 0) begin
                address = (address & ~7) | $urandom_range(7);
            end else begin
                address = $urandom_range(ENTRIES - 1);
            end
            tail_cycle(lookup, lookup && 1'($urandom), address, 1'($urandom), $urandom_range(4, 1), $urandom_range(ENTRIES - 1));
        end
        read_back();

        // Rejected lookups at every entry
        for (int entry = 0; entry < ENTRIES; entry++) begin
            for (int kind = 0; kind < 2; kind++) begin
                tail_cycle(1'b1, 1'b0, entry, 1'(kind), other_value(entry, 1'(kind)), 0);
            end
        end
        read_back();

        $display("%0d writes, %0d rejected lookups, %0d sweep reads", writes, rejects, sweep_reads);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // WATCHDOG
    initial begin
        #1ms;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
