// Price-improvement auction engine with its clock gates, reset synchroniser and AXI clock phase.
module pia #(
    parameter int LANES = 2
) (
    input  logic          clk,
    input  logic          rst_n,

    // SCAN
    input  logic          scan_en,
    input  logic [7:0]    scan_in,
    output logic [7:0]    scan_out,

    // COMMANDS AND RESPONSES
    input  logic          cmd_valid,
    output logic          cmd_ready,
    input  logic [63:0]   cmd_data,
    input  logic          rsp_valid,
    output logic          rsp_ready,
    input  logic [127:0]  rsp_data,

    // FILLS
    output logic          fill_valid,
    input  logic          fill_ready,
    output logic [255:0]  fill_data,

    // AXI4-LITE
    input  logic          s_axi_aclken,
    input  logic          s_axi_aresetn,
    input  logic          s_axi_awvalid,
    output logic          s_axi_awready,
    input  logic [11:0]   s_axi_awaddr,
    input  logic [2:0]    s_axi_awprot,
    input  logic          s_axi_wvalid,
    output logic          s_axi_wready,
    input  logic [31:0]   s_axi_wdata,
    input  logic [3:0]    s_axi_wstrb,
    output logic          s_axi_bvalid,
    input  logic          s_axi_bready,
    output logic [1:0]    s_axi_bresp,
    input  logic          s_axi_arvalid,
    output logic          s_axi_arready,
    input  logic [11:0]   s_axi_araddr,
    input  logic [2:0]    s_axi_arprot,
    output logic          s_axi_rvalid,
    input  logic          s_axi_rready,
    output logic [31:0]   s_axi_rdata,
    output logic [1:0]    s_axi_rresp
);

    // Scan chains are stitched after placement.
    assign scan_out = '0;

    // CORE RESET
    logic rst_n_synchronised;
    logic rst;
    logic reset_tail;                     // core reset delayed by one cycle

    pia_sync #(
        .WIDTH(1),
        .STAGES(2)
    ) u_reset_sync (
        .clk,
        .d(rst_n),
        .q(rst_n_synchronised)
    );

    assign rst = !rst_n_synchronised;

    always_ff @(posedge clk) begin
        reset_tail <= rst;
    end

    // AXI CLOCK
    // The phase register is not reset, so neither reset moves the AXI clock.
    logic aclken_q;
    logic aclk;

    always_ff @(posedge clk) begin
        aclken_q <= s_axi_aclken;
    end

    pia_clock_gate u_aclk_gate (
        .clk,
        .enable(aclken_q),
        .test_enable(scan_en),
        .gated_clk(aclk)
    );

    // UNIT SIGNALS
    logic                   command_valid;
    logic [63:0]            command_data;
    logic                   command_ready;
    logic [15:0]            auction_open;
    logic [63:0]            auction_class;
    logic                   insert_hold;
    logic                   sweep_release;
    logic                   sweep_busy;
    logic                   lanes_busy;
    logic                   ingress_busy;
    logic                   ladder_busy;

    logic [6:0]             guarantee;
    logic [16*24-1:0]       class_rules;
    logic [4*32*16-1:0]     tick_table;

    logic [3:0]             query_auction;
    logic [4:0]             query_tick;
    logic                   query_customer;
    logic                   query_professional;
    logic                   set_valid;
    logic [3:0]             set_auction;
    logic [4:0]             set_tick;
    logic                   set_type;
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

    logic                   alloc_available;
    logic [7:0]             alloc_block;
    logic                   alloc_take;
    logic [3:0]             alloc_auction;
    logic                   tail_lookup;
    logic [3:0]             tail_auction;
    logic [4:0]             tail_tick;
    logic                   tail_type;
    logic [2:0]             tail_used;
    logic                   tail_write;
    logic [2:0]             tail_value;
    logic                   link0_valid;
    logic [7:0]             link0_block;
    logic [7:0]             link0_next;
    logic [7:0]             link0_old_next;
    logic                   link1_valid;
    logic [7:0]             link1_block;
    logic [7:0]             link1_next;
    logic [7:0]             chase_block;
    logic [7:0]             chase_next;
    logic [3:0]             sweep_auction;
    logic [4:0]             sweep_tick;
    logic [2:0]             sweep_customer_used;
    logic [2:0]             sweep_professional_used;
    logic                   release_valid;
    logic [3:0]             release_auction;
    logic [8:0]             free_count;

    logic                   insert_valid;
    logic [3:0]             insert_auction;
    logic [4:0]             insert_tick;
    logic                   insert_type;
    logic [19:0]            insert_size;
    logic                   insert_customer_present;
    logic                   insert_professional_present;
    logic                   insert_new_block;
    logic [7:0]             insert_block;
    logic [1:0]             insert_slot;
    logic [63:0]            insert_word;
    logic                   store_write_valid;
    logic [7:0]             store_write_block;
    logic [1:0]             store_write_slot;
    logic [63:0]            store_write_word;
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

    logic                   accepted;
    logic                   inserted;
    logic                   reject_closed;
    logic                   reject_tick;
    logic                   reject_size;
    logic                   reject_full;
    logic                   reject_total;
    logic                   command_rejected;
    logic                   sweep_done;
    logic [2:0]             records_sent;
    logic                   counter_enable;

    // UNIT CLOCK GATES
    // Every enable is built from registers, or from a pin valid for the input links, and includes
    // the core reset. reset_tail keeps a gate open for the first edge after the reset, where the
    // ready and prefetch registers leave their reset values.
    logic ingress_enable;
    logic tracker_enable;
    logic free_blocks_enable;
    logic ladder_enable;
    logic store_enable;
    logic sweep_enable;
    logic fill_out_enable;
    logic lane_enable;
    logic insert_activity;
    logic [1:0] free_count_tail;          // the free count settles two edges after a change

    logic ingress_clk;
    logic tracker_clk;
    logic free_blocks_clk;
    logic ladder_clk;
    logic store_clk;
    logic sweep_clk;
    logic fill_out_clk;
    logic config_clk;

    assign insert_activity = ingress_busy || ladder_busy || sweep_busy;

    always_ff @(posedge clk) begin
        free_count_tail <= {free_count_tail[0], insert_activity || rst};
    end

    // The I1 output register and the event flags of the ingress lie outside its busy term, so the
    // gate also stays open for the edge that clears them.
    assign ingress_enable = rst || reset_tail || ingress_busy || cmd_valid || rsp_valid || !cmd_ready
                            || !rsp_ready || sweep_release || insert_valid || accepted || reject_closed
                            || reject_tick || reject_size || reject_full;
    assign tracker_enable = rst || ingress_busy || sweep_busy;
    assign free_blocks_enable = rst || reset_tail || insert_activity || |free_count_tail;
    assign ladder_enable = rst || insert_activity;
    assign store_enable = rst || ladder_busy || sweep_busy;
    assign sweep_enable = rst || sweep_busy || command_valid;
    assign fill_out_enable = rst || reset_tail || sweep_busy || fill_valid;
    assign lane_enable = rst || lanes_busy;

    pia_clock_gate u_ingress_gate (
        .clk,
        .enable(ingress_enable),
        .test_enable(scan_en),
        .gated_clk(ingress_clk)
    );

    pia_clock_gate u_tracker_gate (
        .clk,
        .enable(tracker_enable),
        .test_enable(scan_en),
        .gated_clk(tracker_clk)
    );

    pia_clock_gate u_free_blocks_gate (
        .clk,
        .enable(free_blocks_enable),
        .test_enable(scan_en),
        .gated_clk(free_blocks_clk)
    );

    pia_clock_gate u_ladder_gate (
        .clk,
        .enable(ladder_enable),
        .test_enable(scan_en),
        .gated_clk(ladder_clk)
    );

    pia_clock_gate u_store_gate (
        .clk,
        .enable(store_enable),
        .test_enable(scan_en),
        .gated_clk(store_clk)
    );

    pia_clock_gate u_sweep_gate (
        .clk,
        .enable(sweep_enable),
        .test_enable(scan_en),
        .gated_clk(sweep_clk)
    );

    pia_clock_gate u_fill_out_gate (
        .clk,
        .enable(fill_out_enable),
        .test_enable(scan_en),
        .gated_clk(fill_out_clk)
    );

    pia_clock_gate u_config_gate (
        .clk,
        .enable(counter_enable),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    // INGRESS
    pia_ingress u_ingress (
        .clk(ingress_clk),
        .rst,
        .cmd_valid,
        .cmd_ready(cmd_ready),
        .cmd_data,
        .rsp_valid,
        .rsp_ready(rsp_ready),
        .rsp_data,
        .command_valid,
        .command_data,
        .command_ready,
        .auction_open,
        .auction_class,
        .insert_hold,
        .sweep_release,
        .class_rules,
        .tick_table,
        .query_auction,
        .query_tick,
        .query_customer,
        .query_professional,
        .set_valid,
        .set_auction,
        .set_tick,
        .set_type,
        .alloc_available,
        .alloc_block,
        .alloc_take,
        .alloc_auction,
        .tail_lookup,
        .tail_auction,
        .tail_tick,
        .tail_type,
        .tail_used,
        .tail_write,
        .tail_value,
        .insert_valid,
        .insert_auction,
        .insert_tick,
        .insert_type,
        .insert_size,
        .insert_customer_present,
        .insert_professional_present,
        .insert_new_block,
        .insert_block,
        .insert_slot,
        .insert_word,
        .accepted,
        .reject_closed,
        .reject_tick,
        .reject_size,
        .reject_full,
        .busy(ingress_busy)
    );

    // TRACKER
    pia_price_tracker u_tracker (
        .clk(tracker_clk),
        .rst,
        .root_clk(clk),
        .unit_enable(tracker_enable),
        .query_auction,
        .query_tick,
        .query_customer,
        .query_professional,
        .set_request(tail_lookup),
        .set_valid,
        .set_auction,
        .set_tick,
        .set_type,
        .search_valid,
        .search_auction,
        .search_side,
        .search_first,
        .search_tick,
        .result_valid,
        .result_found,
        .result_tick,
        .result_customer,
        .result_professional,
        .clear_valid,
        .clear_auction
    );

    // FREE BLOCKS
    pia_free_blocks u_free_blocks (
        .clk(free_blocks_clk),
        .rst,
        .root_clk(clk),
        .unit_enable(free_blocks_enable),
        .alloc_available,
        .alloc_block,
        .alloc_take,
        .alloc_auction,
        .tail_lookup,
        .tail_auction,
        .tail_tick,
        .tail_type,
        .tail_used,
        .tail_write,
        .tail_value,
        .link0_valid,
        .link0_block,
        .link0_next,
        .link0_old_next,
        .link1_valid,
        .link1_block,
        .link1_next,
        .chase_block,
        .chase_next,
        .sweep_auction,
        .sweep_tick,
        .sweep_customer_used,
        .sweep_professional_used,
        .release_valid,
        .release_auction,
        .free_count
    );

    // LADDER
    pia_ladder u_ladder (
        .clk(ladder_clk),
        .rst,
        .insert_valid,
        .insert_auction,
        .insert_tick,
        .insert_type,
        .insert_size,
        .insert_customer_present,
        .insert_professional_present,
        .insert_new_block,
        .insert_block,
        .insert_slot,
        .insert_word,
        .link0_valid,
        .link0_block,
        .link0_next,
        .link0_old_next,
        .link1_valid,
        .link1_block,
        .link1_next,
        .store_write_valid,
        .store_write_block,
        .store_write_slot,
        .store_write_word,
        .inserted,
        .reject_total,
        .busy(ladder_busy),
        .read_valid(ladder_read_valid),
        .read_auction(ladder_read_auction),
        .read_tick(ladder_read_tick),
        .read_entry_valid(ladder_entry_valid),
        .read_customer_total(),
        .read_pro_total(ladder_pro_total),
        .read_head(ladder_head),
        .read_customer_tail(ladder_customer_tail),
        .read_pro_tail(ladder_pro_tail)
    );

    // STORE
    pia_store u_store (
        .clk(store_clk),
        .rst,
        .write_valid(store_write_valid),
        .write_block(store_write_block),
        .write_slot(store_write_slot),
        .write_word(store_write_word),
        .read_valid(store_read_valid),
        .read_block(store_read_block),
        .read_words(store_read_words)
    );

    // SWEEP
    pia_sweep #(
        .LANES(LANES)
    ) u_sweep (
        .clk(sweep_clk),
        .rst,
        .command_valid,
        .command_data,
        .command_ready,
        .auction_open,
        .auction_class,
        .insert_hold,
        .sweep_release,
        .sweep_busy,
        .lanes_busy,
        .guarantee,
        .class_rules,
        .search_valid,
        .search_auction,
        .search_side,
        .search_first,
        .search_tick,
        .result_valid,
        .result_found,
        .result_tick,
        .result_customer,
        .result_professional,
        .clear_valid,
        .clear_auction,
        .ladder_read_valid,
        .ladder_read_auction,
        .ladder_read_tick,
        .ladder_entry_valid,
        .ladder_pro_total,
        .ladder_head,
        .ladder_customer_tail,
        .ladder_pro_tail,
        .store_read_valid,
        .store_read_block,
        .store_read_words,
        .chase_block,
        .chase_next,
        .sweep_auction,
        .sweep_tick,
        .sweep_customer_used,
        .sweep_professional_used,
        .release_valid,
        .release_auction,
        .lane_advance,
        .lane_valid,
        .lane_size,
        .lane_quantity,
        .lane_total,
        .lane_bonus,
        .lane_payload,
        .lane_out_valid,
        .lane_out_share,
        .lane_out_payload,
        .beat_valid,
        .beat_data,
        .beat_ready,
        .sweep_done,
        .command_rejected,
        .records_sent
    );

    // LANES
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic lane_clk;

        pia_clock_gate u_lane_gate (
            .clk,
            .enable(lane_enable),
            .test_enable(scan_en),
            .gated_clk(lane_clk)
        );

        pia_lane #(
            .PAYLOAD_WIDTH(32)
        ) u_lane (
            .clk(lane_clk),
            .rst,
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

    // FILL OUTPUT
    pia_fill_out u_fill_out (
        .clk(fill_out_clk),
        .rst,
        .in_valid(beat_valid),
        .in_data(beat_data),
        .in_ready(beat_ready),
        .fill_valid(fill_valid),
        .fill_ready,
        .fill_data
    );

    // CONFIGURATION
    pia_config #(
        .LANES(LANES)
    ) u_config (
        .clk(config_clk),
        .event_clk(clk),
        .rst,
        .aclk_edge(aclken_q),
        .counter_enable,
        .accepted,
        .inserted,
        .reject_closed,
        .reject_tick,
        .reject_size,
        .reject_full,
        .reject_total,
        .command_rejected,
        .sweep_done,
        .records_sent,
        .auction_open,
        .sweep_busy,
        .free_count,
        .aclk,
        .s_axi_aresetn,
        .s_axi_awvalid,
        .s_axi_awready,
        .s_axi_awaddr,
        .s_axi_wvalid,
        .s_axi_wready,
        .s_axi_wdata,
        .s_axi_wstrb,
        .s_axi_bvalid,
        .s_axi_bready,
        .s_axi_bresp,
        .s_axi_arvalid,
        .s_axi_arready,
        .s_axi_araddr,
        .s_axi_rvalid,
        .s_axi_rready,
        .s_axi_rdata,
        .s_axi_rresp,
        .guarantee,
        .class_rules,
        .tick_table
    );

endmodule
