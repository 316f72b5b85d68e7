// AXI4-Lite configuration slave with the block's event counters.
module pia_config #(
    parameter int LANES = 4
) (
    // CORE CLOCK DOMAIN
    input  logic              clk,                 // gated, counters only
    input  logic              event_clk,           // free-running, event capture
    input  logic              rst,
    input  logic              aclk_edge,           // high in the core cycle that ends at an aclk edge
    output logic              counter_enable,

    input  logic              accepted,
    input  logic              inserted,
    input  logic              reject_closed,
    input  logic              reject_tick,
    input  logic              reject_size,
    input  logic              reject_full,
    input  logic              reject_total,
    input  logic              command_rejected,
    input  logic              sweep_done,
    input  logic [2:0]        records_sent,

    input  logic [15:0]       auction_open,
    input  logic              sweep_busy,
    input  logic [8:0]        free_count,

    // AXI CLOCK DOMAIN
    input  logic              aclk,
    input  logic              s_axi_aresetn,
    input  logic              s_axi_awvalid,
    output logic              s_axi_awready,
    input  logic [11:0]       s_axi_awaddr,
    input  logic              s_axi_wvalid,
    output logic              s_axi_wready,
    input  logic [31:0]       s_axi_wdata,
    input  logic [3:0]        s_axi_wstrb,
    output logic              s_axi_bvalid,
    input  logic              s_axi_bready,
    output logic [1:0]        s_axi_bresp,
    input  logic              s_axi_arvalid,
    output logic              s_axi_arready,
    input  logic [11:0]       s_axi_araddr,
    output logic              s_axi_rvalid,
    input  logic              s_axi_rready,
    output logic [31:0]       s_axi_rdata,
    output logic [1:0]        s_axi_rresp,

    // CONFIGURATION
    output logic [6:0]        guarantee,
    output logic [16*24-1:0]  class_rules,
    output logic [4*32*16-1:0] tick_table
);

    localparam logic [1:0]  RESP_OKAY = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;
    localparam logic [31:0] BLOCK_ID = 32'h5049_4101;
    localparam int          COUNTERS = 10;

    // EVENT CAPTURE
    // Events are registered on the free-running clock, so the counter gate opens from a register.
    logic [COUNTERS-2:0] event_pulse;
    logic [2:0]          records_pulse;

    always_ff @(posedge event_clk) begin
        if (rst) begin
            event_pulse <= '0;
            records_pulse <= '0;
        end else begin
            event_pulse <= {sweep_done, command_rejected, reject_total, reject_full, reject_size, reject_tick,
                            reject_closed, inserted, accepted};
            records_pulse <= records_sent;
        end
    end

    // The core reset or a COUNTER_CONTROL write
    logic counter_clear;

    assign counter_enable = counter_clear || |event_pulse || |records_pulse;

    // COUNTERS
    // In register order from 0x040: accepted, inserted, the five rejects, commands rejected, sweeps, records.
    logic [31:0] counter [COUNTERS];

    for (genvar i = 0; i < COUNTERS - 1; i++) begin : g_event_counter
        always_ff @(posedge clk) begin
            if (counter_clear) begin
                counter[i] <= '0;
            end else if (event_pulse[i]) begin
                counter[i] <= counter[i] + 32'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (counter_clear) begin
            counter[COUNTERS-1] <= '0;
        end else if (records_pulse != '0) begin
            counter[COUNTERS-1] <= counter[COUNTERS-1] + 32'(records_pulse);
        end
    end

    // AXI RESET
    logic axi_reset;

    always_ff @(posedge aclk) begin
        axi_reset <= !s_axi_aresetn;
    end

    // WRITE ADDRESS AND DATA REGISTERS
    logic        aw_held;
    logic [9:0]  aw_word;
    logic        w_held;
    logic [31:0] w_data;
    logic [3:0]  w_strobe;
    logic        aw_take;
    logic        w_take;
    logic        aw_keep;
    logic        w_keep;
    logic        write_perform;

    assign aw_take = s_axi_awvalid && s_axi_awready;
    assign w_take = s_axi_wvalid && s_axi_wready;
    assign write_perform = aw_held && w_held && !s_axi_bvalid;
    assign aw_keep = aw_take || (aw_held && !write_perform);
    assign w_keep = w_take || (w_held && !write_perform);

    always_ff @(posedge aclk) begin
        if (axi_reset) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
        end else begin
            aw_held <= aw_keep;
            w_held <= w_keep;
        end
    end

    always_ff @(posedge aclk) begin
        if (axi_reset) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
        end else begin
            s_axi_awready <= !aw_keep;
            s_axi_wready <= !w_keep;
        end
    end

    always_ff @(posedge aclk) begin
        if (aw_take) begin
            aw_word <= s_axi_awaddr[11:2];
        end
    end

    always_ff @(posedge aclk) begin
        if (w_take) begin
            w_data <= s_axi_wdata;
            w_strobe <= s_axi_wstrb;
        end
    end

    // READ ADDRESS REGISTER
    logic       ar_held;
    logic [9:0] ar_word;
    logic       ar_take;
    logic       ar_keep;
    logic       read_perform;

    assign ar_take = s_axi_arvalid && s_axi_arready;
    assign read_perform = ar_held && !s_axi_rvalid;
    assign ar_keep = ar_take || (ar_held && !read_perform);

    always_ff @(posedge aclk) begin
        if (axi_reset) begin
            ar_held <= 1'b0;
        end else begin
            ar_held <= ar_keep;
        end
    end

    always_ff @(posedge aclk) begin
        if (axi_reset) begin
            s_axi_arready <= 1'b0;
        end else begin
            s_axi_arready <= !ar_keep;
        end
    end

    always_ff @(posedge aclk) begin
        if (ar_take) begin
            ar_word <= s_axi_araddr[11:2];
        end
    end

    // WRITE DECODE
    logic        write_guarantee;
    logic        write_class;
    logic        write_tick;
    logic [6:0]  guarantee_new;
    logic        write_refused;
    logic        write_counter_control;

    assign write_guarantee = aw_word == 10'h001;
    assign write_counter_control = aw_word == 10'h004;
    assign write_class = aw_word[9:4] == 6'h04;
    assign write_tick = aw_word[9:7] == 3'b010;
    assign guarantee_new = w_strobe[0] ? w_data[6:0] : guarantee;
    assign write_refused = write_guarantee ? guarantee_new > 7'd100 : !(write_class || write_tick || write_counter_control);

    // COUNTER CLEAR
    // The write is performed across two core edges, so aclk_edge picks the one that is also the aclk
    // edge, and the clear takes exactly one. A write that the AXI reset drops clears nothing.
    assign counter_clear = rst || (write_perform && write_counter_control && w_strobe[0] && w_data[0]
                                   && !axi_reset && aclk_edge);

    // CONFIGURATION REGISTERS
    logic [23:0] class_rule [16];
    logic [15:0] tick_entry [128];

    always_ff @(posedge aclk) begin
        if (axi_reset) begin
            guarantee <= 7'd40;
        end else if (write_perform && write_guarantee && !write_refused) begin
            guarantee <= guarantee_new;
        end
    end

    for (genvar c = 0; c < 16; c++) begin : g_class
        logic select;

        assign select = write_perform && write_class && aw_word[3:0] == c;

        for (genvar b = 0; b < 3; b++) begin : g_byte
            always_ff @(posedge aclk) begin
                if (axi_reset) begin
                    class_rule[c][8*b +: 8] <= '0;
                end else if (select && w_strobe[b]) begin
                    class_rule[c][8*b +: 8] <= w_data[8*b +: 8];
                end
            end
        end

        assign class_rules[24*c +: 24] = class_rule[c];
    end

    for (genvar e = 0; e < 128; e++) begin : g_tick
        logic select;

        assign select = write_perform && write_tick && aw_word[6:0] == e;

        for (genvar b = 0; b < 2; b++) begin : g_byte
            always_ff @(posedge aclk) begin
                if (axi_reset) begin
                    tick_entry[e][8*b +: 8] <= 8'(16'(e % 32) >> (8 * b));
                end else if (select && w_strobe[b]) begin
                    tick_entry[e][8*b +: 8] <= w_data[8*b +: 8];
                end
            end
        end

        assign tick_table[16*e +: 16] = tick_entry[e];
    end

    // WRITE RESPONSE
    always_ff @(posedge aclk) begin
        if (axi_reset) begin
            s_axi_bvalid <= 1'b0;
        end else if (write_perform) begin
            s_axi_bvalid <= 1'b1;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    always_ff @(posedge aclk) begin
        if (write_perform) begin
            s_axi_bresp <= write_refused ? RESP_SLVERR : RESP_OKAY;
        end
    end

    // READ DECODE
    // Counters and status are core-clock registers read over the synchronous path into the
    // AXI clock, which gives them one core cycle.
    logic [31:0] read_value;
    logic        read_mapped;

    always_comb begin
        read_value = '0;
        read_mapped = 1'b1;
        if (ar_word == 10'h000) begin
            read_value = BLOCK_ID;
        end else if (ar_word == 10'h001) begin
            read_value = {25'd0, guarantee};
        end else if (ar_word == 10'h002) begin
            read_value = {6'd0, free_count, sweep_busy, auction_open};
        end else if (ar_word == 10'h003) begin
            read_value = {29'd0, 3'(LANES)};
        end else if (ar_word == 10'h004) begin
            read_value = '0;
        end else if (ar_word >= 10'h010 && ar_word < 10'h010 + 10'(COUNTERS)) begin
            read_value = counter[ar_word[3:0]];
        end else if (ar_word[9:4] == 6'h04) begin
            read_value = {8'd0, class_rule[ar_word[3:0]]};
        end else if (ar_word[9:7] == 3'b010) begin
            read_value = {16'd0, tick_entry[ar_word[6:0]]};
        end else begin
            read_mapped = 1'b0;
        end
    end

    // READ RESPONSE
    always_ff @(posedge aclk) begin
        if (axi_reset) begin
            s_axi_rvalid <= 1'b0;
        end else if (read_perform) begin
            s_axi_rvalid <= 1'b1;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    always_ff @(posedge aclk) begin
        if (read_perform) begin
            s_axi_rdata <= read_value;
            s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        end
    end

endmodule
