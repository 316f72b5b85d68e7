// Unit testbench of the configuration slave and its counters.
module pia_config_tb;

    localparam int LANES = 4;

    int unsigned seed;
    string       break_check;
    int          passed;
    int          failed;

    // CLOCKS
    // The AXI clock rises on every second core edge, as the AXI clock gate gives it, and aclk_edge
    // is high in the core cycle that ends at an AXI edge.
    logic clk;
    logic aclk;
    logic aclk_edge;

    initial begin
        clk = 1'b0;
        forever #0.588 clk = ~clk;
    end

    initial begin
        aclk = 1'b0;
        aclk_edge = 1'b1;
        forever begin
            @(posedge clk);
            aclk = 1'b1;
            aclk_edge <= 1'b0;
            @(negedge clk);
            aclk = 1'b0;
            @(posedge clk);
            aclk_edge <= 1'b1;
        end
    end

    // DUT PORTS
    logic              rst;
    logic              counter_enable;
    logic              accepted;
    logic              inserted;
    logic              reject_closed;
    logic              reject_tick;
    logic              reject_size;
    logic              reject_full;
    logic              reject_total;
    logic              command_rejected;
    logic              sweep_done;
    logic [2:0]        records_sent;
    logic [15:0]       auction_open;
    logic              sweep_busy;
    logic [8:0]        free_count;
    logic              s_axi_aresetn;
    logic              s_axi_awvalid;
    logic              s_axi_awready;
    logic [11:0]       s_axi_awaddr;
    logic              s_axi_wvalid;
    logic              s_axi_wready;
    logic [31:0]       s_axi_wdata;
    logic [3:0]        s_axi_wstrb;
    logic              s_axi_bvalid;
    logic              s_axi_bready;
    logic [1:0]        s_axi_bresp;
    logic              s_axi_arvalid;
    logic              s_axi_arready;
    logic [11:0]       s_axi_araddr;
    logic              s_axi_rvalid;
    logic              s_axi_rready;
    logic [31:0]       s_axi_rdata;
    logic [1:0]        s_axi_rresp;
    logic [6:0]        guarantee;
    logic [16*24-1:0]  class_rules;
    logic [4*32*16-1:0] tick_table;

    // The counter clock is gated by counter_enable, as the top does it.
    logic counter_clk;
    logic counter_latch;

    always_latch begin
        if (!clk) begin
            counter_latch = counter_enable;
        end
    end

    assign counter_clk = clk && counter_latch;

    pia_config #(.LANES(LANES)) dut (
        .clk(counter_clk),
        .event_clk(clk),
        .*
    );

    function automatic void check(bit condition, string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", message);
        end
    endfunction

    // AXI MASTER
    // Inputs change at the falling core edge after an AXI edge.
    task automatic axi_edge();
        @(posedge aclk);
        @(negedge clk);
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order,
                             output logic [1:0] response);
        bit address_done;
        bit data_done;
        int wait_b;
        address_done = 1'b0;
        data_done = 1'b0;
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_awvalid = order != 2;
        s_axi_wvalid = order != 1;
        while (!address_done || !data_done) begin
            bit aw_now;
            bit w_now;
            aw_now = s_axi_awvalid && s_axi_awready;
            w_now = s_axi_wvalid && s_axi_wready;
            axi_edge();
            address_done |= aw_now;
            data_done |= w_now;
            if (address_done) begin
                s_axi_awvalid = 1'b0;
            end
            if (data_done) begin
                s_axi_wvalid = 1'b0;
            end
            if (order == 1 && address_done && !data_done) begin
                s_axi_wvalid = 1'b1;
            end
            if (order == 2 && data_done && !address_done) begin
                s_axi_awvalid = 1'b1;
            end
        end
        s_axi_bready = 1'b1;
        wait_b = 0;
        while (!s_axi_bvalid && wait_b < 20) begin
            axi_edge();
            wait_b++;
        end
        response = s_axi_bvalid ? s_axi_bresp : 2'bxx;
        axi_edge();
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int wait_r;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        while (!s_axi_arready) begin
            axi_edge();
        end
        axi_edge();
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        wait_r = 0;
        while (!s_axi_rvalid && wait_r < 20) begin
            axi_edge();
            wait_r++;
        end
        data = s_axi_rdata;
        response = s_axi_rvalid ? s_axi_rresp : 2'bxx;
        axi_edge();
        s_axi_rready = 1'b0;
    endtask

    task automatic expect_read(logic [11:0] address, logic [31:0] value, logic [1:0] response, string name);
        logic [31:0] data;
        logic [1:0]  resp;
        axi_read(address, data, resp);
        check(data === value && resp === response,
              $sformatf("%s: read %h gave %h/%0d, expected %h/%0d", name, address, data, resp, value, response));
    endtask

    task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] response, string name);
        logic [1:0] resp;
        axi_write(address, data, strobe, $urandom_range(2), resp);
        check(resp === response, $sformatf("%s: write %h gave %0d, expected %0d", name, address, resp, response));
    endtask

    // MODEL OF THE CONFIGURATION
    logic [6:0]  model_guarantee;
    logic [23:0] model_class [16];
    logic [15:0] model_tick [128];
    int          model_counter [10];

    function automatic void model_reset();
        model_guarantee = 7'd40;
        for (int c = 0; c < 16; c++) begin
            model_class[c] = '0;
        end
        for (int e = 0; e < 128; e++) begin
            model_tick[e] = 16'(e % 32);
        end
    endfunction

    function automatic bit outputs_match();
        bit match;
        match = guarantee == model_guarantee;
        for (int c = 0; c < 16; c++) begin
            match &= class_rules[24*c +: 24] == model_class[c];
        end
        for (int e = 0; e < 128; e++) begin
            match &= tick_table[16*e +: 16] == model_tick[e];
        end
        return match;
    endfunction

    // CASES
    task automatic reset_values();
        expect_read(12'h000, 32'h5049_4101, 2'b00, "ID");
        expect_read(12'h004, 32'd40, 2'b00, "GUARANTEE reset");
        expect_read(12'h00C, 32'(LANES), 2'b00, "CONFIG_INFO");
        for (int c = 0; c < 16; c += 5) begin
            expect_read(12'h100 + 12'(4 * c), 32'd0, 2'b00, "CLASS reset");
        end
        for (int e = 0; e < 128; e += 9) begin
            expect_read(12'h400 + 12'(4 * e), 32'(e % 32), 2'b00, "TICK reset");
        end
        check(outputs_match(), "outputs at reset");
    endtask

    task automatic random_writes(int count);
        for (int n = 0; n < count; n++) begin
            int kind;
            logic [31:0] data;
            logic [3:0]  strobe;
            logic [11:0] address;
            kind = $urandom_range(5);
            data = $urandom;
            strobe = 4'($urandom);
            case (kind)
                0: begin
                    logic [6:0] value;
                    address = 12'h004;
                    data[6:0] = 7'($urandom_range(127));
                    value = strobe[0] ? data[6:0] : model_guarantee;
                    if (value > 100) begin
                        expect_write(address, data, strobe, 2'b10, "GUARANTEE above 100");
                    end else begin
                        expect_write(address, data, strobe, 2'b00, "GUARANTEE");
                        model_guarantee = value;
                    end
                end
                1, 2: begin
                    int c;
                    c = $urandom_range(15);
                    address = 12'h100 + 12'(4 * c);
                    expect_write(address, data, strobe, 2'b00, "CLASS");
                    for (int b = 0; b < 3; b++) begin
                        if (strobe[b]) begin
                            model_class[c][8*b +: 8] = data[8*b +: 8];
                        end
                    end
                end
                3, 4: begin
                    int e;
                    e = $urandom_range(127);
                    address = 12'h400 + 12'(4 * e);
                    expect_write(address, data, strobe, 2'b00, "TICK");
                    for (int b = 0; b < 2; b++) begin
                        if (strobe[b]) begin
                            model_tick[e][8*b +: 8] = data[8*b +: 8];
                        end
                    end
                end
                default: begin
                    logic [11:0] refused [6] = '{12'h000, 12'h008, 12'h00C, 12'h040, 12'h064, 12'h200};
                    address = refused[$urandom_range(5)];
                    expect_write(address, data, 4'hF, 2'b10, "read-only or unmapped");
                end
            endcase
            check(outputs_match(), $sformatf("outputs after write %0d to %h", n, address));
            if (break_check == "write") begin
                model_guarantee = model_guarantee + 7'd1;
            end
        end
        expect_read(12'h004, 32'(model_guarantee), 2'b00, "GUARANTEE after writes");
        for (int c = 0; c < 16; c++) begin
            expect_read(12'h100 + 12'(4 * c), 32'(model_class[c]), 2'b00, "CLASS after writes");
        end
        for (int e = 0; e < 128; e += 3) begin
            expect_read(12'h400 + 12'(4 * e), 32'(model_tick[e]), 2'b00, "TICK after writes");
        end
    endtask

    task automatic unmapped_reads();
        logic [11:0] unmapped [5] = '{12'h014, 12'h03C, 12'h068, 12'h140, 12'h600};
        foreach (unmapped[i]) begin
            expect_read(unmapped[i], 32'd0, 2'b10, "unmapped read");
        end
        expect_read(12'h010, 32'd0, 2'b00, "COUNTER_CONTROL reads as zero");
    endtask

    // Events are pulsed on the core clock while the counters are read on the AXI clock.
    task automatic counters();
        logic [31:0] data;
        logic [1:0]  resp;
        for (int n = 0; n < 400; n++) begin
            @(negedge clk);
            {sweep_done, command_rejected, reject_total, reject_full, reject_size, reject_tick, reject_closed,
             inserted, accepted} = 9'($urandom) & 9'($urandom);
            records_sent = $urandom_range(3) == 0 ? 3'($urandom_range(4)) : 3'd0;
            model_counter[0] += accepted;
            model_counter[1] += inserted;
            model_counter[2] += reject_closed;
            model_counter[3] += reject_tick;
            model_counter[4] += reject_size;
            model_counter[5] += reject_full;
            model_counter[6] += reject_total;
            model_counter[7] += command_rejected;
            model_counter[8] += sweep_done;
            model_counter[9] += records_sent;
        end
        @(negedge clk);
        {sweep_done, command_rejected, reject_total, reject_full, reject_size, reject_tick, reject_closed,
         inserted, accepted} = '0;
        records_sent = '0;
        repeat (4) @(negedge clk);
        if (break_check == "count") begin
            model_counter[3]++;
        end
        for (int i = 0; i < 10; i++) begin
            expect_read(12'h040 + 12'(4 * i), 32'(model_counter[i]), 2'b00, $sformatf("counter %0d", i));
        end
        auction_open = 16'hA5C3;
        sweep_busy = 1'b1;
        free_count = 9'd201;
        expect_read(12'h008, {6'd0, 9'd201, 1'b1, 16'hA5C3}, 2'b00, "STATUS");
        axi_read(12'h040, data, resp);
    endtask

    // A read and a write of one address performed in the same AXI cycle.
    task automatic read_during_write();
        logic [31:0] old_value;
        int waited;
        old_value = 32'(model_class[7]);
        s_axi_awaddr = 12'h11C;
        s_axi_wdata = 32'h00ABCDEF;
        s_axi_wstrb = 4'hF;
        s_axi_araddr = 12'h11C;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_arvalid = 1'b1;
        axi_edge();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        waited = 0;
        while (!s_axi_rvalid && waited < 10) begin
            axi_edge();
            waited++;
        end
        check(s_axi_rvalid && s_axi_rdata == old_value, $sformatf("read beside a write gave %h, expected %h", s_axi_rdata, old_value));
        axi_edge();
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        model_class[7] = 24'hABCDEF;
        expect_read(12'h11C, 32'h00ABCDEF, 2'b00, "write after the read");
    endtask

    // Responses held by a master that is not ready.
    task automatic back_pressure();
        logic [31:0] data;
        logic [1:0]  resp;
        s_axi_araddr = 12'h004;
        s_axi_arvalid = 1'b1;
        axi_edge();
        s_axi_arvalid = 1'b0;
        repeat (6) axi_edge();
        check(s_axi_rvalid && s_axi_rdata == 32'(model_guarantee), "read response held while rready is low");
        s_axi_rready = 1'b1;
        axi_edge();
        s_axi_rready = 1'b0;
        check(!s_axi_rvalid, "read response taken");
        axi_read(12'h000, data, resp);
        check(data == 32'h5049_4101, "read after back pressure");
    endtask

    // AXI reset in the middle of a write, then a transfer at the first edge after the release.
    task automatic axi_reset_case();
        logic [31:0] data;
        logic [1:0]  resp;
        s_axi_awaddr = 12'h004;
        s_axi_awvalid = 1'b1;
        axi_edge();
        s_axi_awvalid = 1'b0;
        s_axi_aresetn = 1'b0;
        axi_edge();
        axi_edge();
        s_axi_wdata = 32'd7;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid, "channels idle in AXI reset");
        repeat (4) axi_edge();
        s_axi_wvalid = 1'b0;
        check(!s_axi_awready && !s_axi_wready && !s_axi_bvalid, "no transfer during AXI reset");
        s_axi_aresetn = 1'b1;
        axi_edge();
        check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "ready low at the edge that samples the release");
        axi_edge();
        check(s_axi_awready && s_axi_wready && s_axi_arready, "ready one AXI edge after the release is sampled");
        model_reset();
        check(outputs_match(), "configuration reset values after AXI reset");
        repeat (2) axi_edge();
        check(!s_axi_bvalid, "dropped write sends no response");
        expect_write(12'h004, 32'd55, 4'h1, 2'b00, "write after AXI reset");
        model_guarantee = 7'd55;
        check(outputs_match(), "write after AXI reset landed");
    endtask

    // Core reset clears the counters and keeps the configuration.
    task automatic core_reset_case();
        @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        for (int i = 0; i < 10; i++) begin
            model_counter[i] = 0;
        end
        repeat (2) @(negedge clk);
        for (int i = 0; i < 10; i += 3) begin
            expect_read(12'h040 + 12'(4 * i), 32'd0, 2'b00, "counter after core reset");
        end
        check(outputs_match(), "configuration kept through core reset");
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("break=%s", break_check)) begin
            break_check = "";
        end
        void'($urandom(seed));
        passed = 0;
        failed = 0;
        rst = 1'b1;
        s_axi_aresetn = 1'b0;
        {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = '0;
        s_axi_awaddr = '0;
        s_axi_araddr = '0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        {sweep_done, command_rejected, reject_total, reject_full, reject_size, reject_tick, reject_closed,
         inserted, accepted} = '0;
        records_sent = '0;
        auction_open = '0;
        sweep_busy = 1'b0;
        free_count = 9'd256;
        for (int i = 0; i < 10; i++) begin
            model_counter[i] = 0;
        end
        model_reset();
        repeat (10) @(negedge clk);
        rst = 1'b0;
        s_axi_aresetn = 1'b1;
        axi_edge();
        reset_values();
        random_writes(300);
        unmapped_reads();
        counters();
        read_during_write();
        back_pressure();
        axi_reset_case();
        core_reset_case();
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
