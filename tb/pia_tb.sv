module pia_tb;

  // RUN SETTINGS
  real         period_ns;
  real         drive_delay_ns;
  string       test_name;
  int unsigned seed;
  longint      edge_limit;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [127:0] rsp_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         s_axi_aclken;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  pia dut (.*);

  // OUTPUT SAMPLES
  typedef struct packed {
    logic         cmd_ready;
    logic         rsp_ready;
    logic         fill_valid;
    logic [255:0] fill_data;
    logic         awready;
    logic         wready;
    logic         bvalid;
    logic [1:0]   bresp;
    logic         arready;
    logic         rvalid;
    logic [31:0]  rdata;
    logic [1:0]   rresp;
  } outputs_t;

  outputs_t    sample;                // outputs as they stand at the coming edge
  outputs_t    earlier;

  // QUEUES
  typedef struct {
    bit [63:0]  data;
    longint     not_before;
  } command_t;

  typedef struct {
    bit [127:0] data;
    longint     not_before;
  } response_t;

  typedef struct {
    int         id;
    bit [11:0]  address;
    bit [31:0]  data;
    bit [3:0]   strobe;
    int         aw_delay;
    int         w_delay;
    longint     not_before;
    int         check;                // 0 against the model, 1 no check, 2 model or alternate
    bit [31:0]  alternate;
  } axi_t;

  typedef struct {
    axi_t       item;
    bit [31:0]  data;
    bit [1:0]   resp;
    longint     accepted_edge;
  } read_flight_t;

  command_t    command_queue [$];
  response_t   response_queue [$];
  axi_t        write_queue [$];
  axi_t        read_queue [$];

  // STATE
  pia_model    model;
  longint      edge_count;
  longint      axi_edge_count;
  int          errors;
  int          printed;
  string       phase;

  // The chip's AXI clock. Edge n is an AXI edge when aclken was high in the cycle ending at edge n-1.
  bit          axi_parity;
  bit          axi_running;
  bit          axi_edge_now;
  bit          axi_plan_next;
  bit          axi_plan_after;
  bit          axi_checks_on;

  // RESET CONTROL
  int          core_reset_left;
  int          core_reset_request;
  bit          core_checks_on;
  longint      core_release_edge;
  bit          core_ready_seen_cmd;
  bit          core_ready_seen_rsp;
  int          axi_reset_left;
  int          axi_reset_request;
  longint      axi_reset_first_low;   // AXI edge number that first sampled aresetn low
  longint      axi_reset_release;     // AXI edge number that first samples it high again
  longint      axi_release_step;

  // LINK DRIVERS
  longint      commands_done;
  longint      commands_queued;
  longint      responses_done;
  longint      responses_queued;
  int          fill_ready_mode;       // 0 high, 1 random half, 2 random mostly low, 3 low
  bit          axi_ready_random;
  longint      rready_low_until;      // rready held low before this clk edge

  // AXI MASTER
  bit          write_active;
  axi_t        write_item;
  int          write_age;
  bit          aw_done;
  bit          w_done;
  bit          write_performed;
  bit [1:0]    write_expected;
  longint      write_performed_edge;
  bit          read_active;
  axi_t        read_item;
  int          read_age;
  bit          ar_done;
  bit [31:0]   read_expected;
  bit [1:0]    read_expected_resp;
  longint      read_accepted_edge;
  bit          read_overlap;          // next AR may go out while earlier reads wait for R
  read_flight_t read_flight [$];      // accepted reads ahead of read_item, oldest first
  bit          b_held;
  bit [1:0]    b_held_resp;
  bit          r_held;
  bit [33:0]   r_held_value;
  int          next_axi_id;
  bit [31:0]   axi_data [int];
  bit [1:0]    axi_resp [int];
  bit          axi_done [int];
  bit          axi_dropped [int];
  longint      axi_write_edge [int];
  longint      axi_read_edge [int];

  // OBSERVATIONS
  longint      last_command_edge;
  longint      last_close_edge;
  longint      last_response_edge;
  longint      last_beat_edge;
  longint      records_received;
  longint      response_edges [$];
  int          response_outcomes [$];
  bit          expect_cmd_ready_low;
  bit          latency_armed;
  longint      latency_close_edge;
  int          latency_max;
  int          latency_count;
  bit          latency_enforced;
  longint      pro_first_edge [16];
  longint      pro_last_edge [16];
  longint      pro_records [16];
  longint      level_close;           // edge that accepted the close of the measured pro-rata level
  bit          case_collect;
  bit [63:0]   case_records [$];
  bit          fill_held;
  logic [255:0] fill_held_data;
  longint      rsp_valid_edges;       // edges with rsp_valid high
  bit          raw_drive;             // random inputs with no checking, before the first reset
  bit          raw_drive_end;

  // COUNTER CLEAR
  typedef struct {
    longint      edge_number;
    bit          response;
    int unsigned step [10];
  } counted_t;

  typedef struct {
    axi_t        item;
    bit [1:0]    resp;
    longint      taken_edge;
  } write_flight_t;

  counted_t    counted [$];           // model counter steps since the bench last drained
  int unsigned counter_slack [10];    // counts the DUT may hold above the model after a clear
  axi_t        held_writes [$];       // taken by the slave and not yet performed, oldest first
  int          held_reads [$];
  longint      clear_edges [$];
  longint      axi_perform_edge [int];
  longint      records_at_clear;
  bit          write_overlap;         // next write may go out while an earlier write waits for B
  write_flight_t write_flight [$];
  longint      bready_low_until;      // bready held low before this clk edge
  bit          bready_in_reset;
  longint      core_rise_edge;        // first edge that samples rst_n high after a core reset
  bit [31:0]   counter_values [10];
  int          clear_lost_latest [10];
  int          clear_kept_earliest [10];

  // ERRORS
  function void fail(string message);
    errors++;
    if (printed < 60) begin
      printed++;
      $display("ERROR %0.1f ns [%s] %s", $realtime, phase, message);
    end
  endfunction

  function void set_phase(string name);
    phase = name;
    model.phase = name;
    model.invariants.phase = name;
  endfunction

  // CLOCK
  initial begin
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    drive_delay_ns = period_ns / 4.0;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CYCLE STEP
  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      step();
    end
  end

  function outputs_t read_outputs();
    outputs_t o;
    o.cmd_ready = cmd_ready;
    o.rsp_ready = rsp_ready;
    o.fill_valid = fill_valid;
    o.fill_data = fill_data;
    o.awready = s_axi_awready;
    o.wready = s_axi_wready;
    o.bvalid = s_axi_bvalid;
    o.bresp = s_axi_bresp;
    o.arready = s_axi_arready;
    o.rvalid = s_axi_rvalid;
    o.rdata = s_axi_rdata;
    o.rresp = s_axi_rresp;
    return o;
  endfunction

  function bit [63:0] axi_view(outputs_t o);
    return {o.awready, o.wready, o.bvalid, o.bresp, o.arready, o.rvalid, o.rdata, o.rresp};
  endfunction

  int core_low_edges;                    // edges sampled since rst_n fell

  task automatic step();
    bit cmd_fire;
    bit rsp_fire;
    bit fill_fire;
    bit rsp_open;
    bit core_live;
    int rsp_auction;

    edge_count++;
    axi_edge_now = axi_plan_next;
    axi_plan_next = axi_plan_after;
    axi_plan_after = axi_running && ((edge_count % 2) == axi_parity);
    if (axi_edge_now) axi_edge_count++;
    if (edge_count > edge_limit) begin
      fail($sformatf("watchdog: %0d clk edges passed", edge_count));
      finish_run();
    end

    if (raw_drive) begin
      drive_raw();
      drive_resets();
      if (axi_edge_now) axi_drive();
      s_axi_aclken = axi_plan_after;
      sample = read_outputs();
      return;
    end

    // WRITE AND READ PERFORMED AT THIS EDGE
    if (s_axi_bvalid === 1'b1 && sample.bvalid !== 1'b1) write_performed_now();
    if (s_axi_rvalid === 1'b1 && sample.rvalid !== 1'b1) read_performed_now();

    // TRANSFERS AT THIS EDGE
    core_live = rst_n === 1'b1;
    if (core_live) core_low_edges = 0;
    else core_low_edges++;
    if (core_live && rsp_valid) rsp_valid_edges++;
    cmd_fire = cmd_valid && sample.cmd_ready === 1'b1;
    rsp_fire = rsp_valid && sample.rsp_ready === 1'b1;
    fill_fire = sample.fill_valid === 1'b1 && fill_ready;

    // The synchronised reset reaches the link registers at the third edge after rst_n falls, so
    // their outputs are first sampled low at the fourth.
    if (!core_live && core_checks_on && core_low_edges >= 4) begin
      if (sample.cmd_ready !== 1'b0 || sample.rsp_ready !== 1'b0 || sample.fill_valid !== 1'b0)
        fail($sformatf("edge %0d with rst_n low: cmd_ready %b rsp_ready %b fill_valid %b, expected all low",
                       edge_count, sample.cmd_ready, sample.rsp_ready, sample.fill_valid));
    end
    if (!core_live) begin
      cmd_fire = 0;
      rsp_fire = 0;
      fill_fire = 0;
    end

    // After a random start the outputs carry that state until the first reset has acted, so no
    // transfer counts before then.
    if (!core_checks_on) begin
      cmd_fire = 0;
      rsp_fire = 0;
      fill_fire = 0;
    end

    if (fill_held && core_live && core_checks_on) begin
      if (sample.fill_valid !== 1'b1 || sample.fill_data !== fill_held_data)
        fail($sformatf("fill beat withdrawn or changed while fill_ready was low (edge %0d)", edge_count));
    end

    rsp_open = 0;
    if (rsp_fire) begin
      rsp_auction = rsp_data[127:124];
      rsp_open = model.open[rsp_auction];
      if (cmd_fire && cmd_data[63:62] == 2'b10 && cmd_data[61:58] == rsp_auction) rsp_open = 0;
    end
    if (cmd_fire) take_command();
    if (rsp_fire) take_response(rsp_open);

    if (latency_armed && core_live && sample.fill_valid === 1'b1) begin
      int latency = int'(edge_count - latency_close_edge);
      latency_armed = 0;
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency_enforced && latency > 9)
        fail($sformatf("close accepted at edge %0d: first fill_valid at edge %0d, %0d cycles, limit 9",
                       latency_close_edge, edge_count, latency));
    end
    if (fill_fire) take_beat(sample.fill_data);

    if (axi_edge_now) axi_monitor();

    // SAMPLE AND CHECK
    earlier = sample;
    sample = read_outputs();

    if (axi_checks_on && !axi_edge_now && axi_view(sample) !== axi_view(earlier))
      fail($sformatf("AXI outputs changed at clk edge %0d, which is not an AXI edge: %h -> %h",
                     edge_count, axi_view(earlier), axi_view(sample)));

    if (expect_cmd_ready_low) begin
      expect_cmd_ready_low = 0;
      if (sample.cmd_ready !== 1'b0 && core_live)
        fail($sformatf("cmd_ready high at edge %0d, the cycle after the close accepted at edge %0d",
                       edge_count + 1, edge_count));
    end

    if (core_live && core_release_edge > 0) begin
      if (sample.cmd_ready === 1'b1) core_ready_seen_cmd = 1;
      if (sample.rsp_ready === 1'b1) core_ready_seen_rsp = 1;
      if (edge_count == core_release_edge + 3) begin
        if (!core_ready_seen_cmd || !core_ready_seen_rsp)
          fail($sformatf("cmd_ready %b rsp_ready %b still low 4 cycles after rst_n rose before edge %0d",
                         core_ready_seen_cmd, core_ready_seen_rsp, core_release_edge));
        core_release_edge = 0;
      end
    end

    // DRIVE
    drive_resets();
    drive_command(cmd_fire);
    drive_response(rsp_fire);
    void'(fill_ready_next());
    fill_held = core_live && sample.fill_valid === 1'b1 && !fill_ready;
    fill_held_data = sample.fill_data;
    if (axi_edge_now) axi_drive();
    s_axi_aclken = axi_plan_after;
  endtask

  // fill_ready for the coming edge is chosen here so that the hold check knows it
  bit fill_ready_choice;
  function bit fill_ready_next();
    case (fill_ready_mode)
      0: fill_ready_choice = 1;
      1: fill_ready_choice = $urandom % 2;
      2: fill_ready_choice = ($urandom % 5) == 0;
      default: fill_ready_choice = 0;
    endcase
    fill_ready = fill_ready_choice;
    return fill_ready_choice;
  endfunction

  task automatic drive_raw();
    if (raw_drive_end) begin
      raw_drive = 0;
      raw_drive_end = 0;
      cmd_valid = 0;
      rsp_valid = 0;
      fill_ready = 1;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      return;
    end
    cmd_valid = 1'($urandom);
    cmd_data = {$urandom, $urandom};
    rsp_valid = 1'($urandom);
    rsp_data = {$urandom, $urandom, $urandom, $urandom};
    fill_ready = 1'($urandom);
    if (axi_edge_now) begin
      s_axi_awvalid = 1'($urandom);
      s_axi_awaddr = 12'($urandom);
      s_axi_wvalid = 1'($urandom);
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
      s_axi_bready = 1'($urandom);
      s_axi_arvalid = 1'($urandom);
      s_axi_araddr = 12'($urandom);
      s_axi_rready = 1'($urandom);
    end
  endtask

  // RESETS
  task automatic drive_resets();
    if (core_reset_request > 0) begin
      rst_n = 0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      model.reset_core();
      counted.delete();
      for (int i = 0; i < 10; i++) counter_slack[i] = 0;
      drop_core_traffic();
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1;
        core_release_edge = edge_count + 1;
        core_rise_edge = edge_count + 1;
        core_ready_seen_cmd = 0;
        core_ready_seen_rsp = 0;
      end
    end
  endtask

  task automatic drop_core_traffic();
    commands_done += command_queue.size();
    responses_done += response_queue.size();
    if (cmd_valid) commands_done++;
    if (rsp_valid) responses_done++;
    command_queue.delete();
    response_queue.delete();
    cmd_valid = 0;
    rsp_valid = 0;
    latency_armed = 0;
    fill_held = 0;
  endtask

  // COMMAND LINK
  task automatic take_command();
    bit [63:0] d = cmd_data;
    int unsigned previous [10];
    previous = model.counter;
    commands_done++;
    last_command_edge = edge_count;
    model.command(d);
    note_counted(0, previous);
    if (d[63:62] == 2'b10) begin
      last_close_edge = edge_count;
      expect_cmd_ready_low = 1;
      if (model.last_close_swept && model.last_close_customer_best && fill_ready_mode == 0) begin
        latency_armed = 1;
        latency_close_edge = edge_count;
      end
    end
  endtask

  task automatic drive_command(bit fired);
    if (fired) cmd_valid = 0;
    if (rst_n !== 1'b1) begin
      cmd_valid = 0;
      return;
    end
    if (!cmd_valid && command_queue.size() != 0 && edge_count >= command_queue[0].not_before) begin
      command_t c = command_queue.pop_front();
      cmd_data = c.data;
      cmd_valid = 1;
    end
  endtask

  // RESPONSE LINK
  task automatic take_response(bit open_at_acceptance);
    int unsigned previous [10];
    previous = model.counter;
    responses_done++;
    last_response_edge = edge_count;
    model.response(rsp_data, open_at_acceptance);
    note_counted(1, previous);
    response_edges.push_back(edge_count);
    response_outcomes.push_back(model.last_outcome);
  endtask

  task automatic drive_response(bit fired);
    if (fired) rsp_valid = 0;
    if (rst_n !== 1'b1) begin
      rsp_valid = 0;
      return;
    end
    if (!rsp_valid && response_queue.size() != 0 && edge_count >= response_queue[0].not_before) begin
      response_t r = response_queue.pop_front();
      rsp_data = r.data;
      rsp_valid = 1;
    end
  endtask

  // FILL LINK
  task automatic take_beat(logic [255:0] beat);
    bit [63:0] r;
    last_beat_edge = edge_count;
    for (int i = 0; i < 4; i++) begin
      r = beat[64*i +: 64];
      if (!r[63]) continue;
      records_received++;
      model.record_received(r);
      if (case_collect) case_records.push_back(r);
      if (r[62:61] == 2) begin
        if (pro_records[r[60:57]] == 0) pro_first_edge[r[60:57]] = edge_count;
        pro_last_edge[r[60:57]] = edge_count;
        pro_records[r[60:57]]++;
      end
    end
  endtask

  // AXI MONITOR
  task automatic axi_monitor();
    bit aw_fire = s_axi_awvalid && sample.awready === 1'b1;
    bit w_fire = s_axi_wvalid && sample.wready === 1'b1;
    bit ar_fire = s_axi_arvalid && sample.arready === 1'b1;
    bit b_fire = sample.bvalid === 1'b1 && s_axi_bready;
    bit r_fire = sample.rvalid === 1'b1 && s_axi_rready;
    bit in_reset;
    bit [31:0] data;
    bit [1:0] resp;

    in_reset = axi_reset_first_low > 0 && axi_edge_count >= axi_reset_first_low + 2
               && (axi_reset_release == 0 || axi_edge_count <= axi_reset_release + 1);
    if (in_reset && axi_checks_on) begin
      if (sample.awready !== 1'b0 || sample.wready !== 1'b0 || sample.arready !== 1'b0 ||
          sample.bvalid !== 1'b0 || sample.rvalid !== 1'b0)
        fail($sformatf("AXI edge %0d in reset: awready %b wready %b arready %b bvalid %b rvalid %b, expected all low",
                       axi_edge_count, sample.awready, sample.wready, sample.arready, sample.bvalid, sample.rvalid));
    end
    if (axi_reset_release > 0 && axi_edge_count > axi_reset_release + 1) begin
      axi_reset_first_low = 0;
      axi_reset_release = 0;
    end
    if (!axi_checks_on) return;

    if (b_held && (sample.bvalid !== 1'b1 || sample.bresp !== b_held_resp))
      fail("bvalid or bresp changed while bready was low");
    if (r_held && (sample.rvalid !== 1'b1 || {sample.rdata, sample.rresp} !== r_held_value))
      fail("rvalid or read data changed while rready was low");
    b_held = sample.bvalid === 1'b1 && !s_axi_bready;
    b_held_resp = sample.bresp;
    r_held = sample.rvalid === 1'b1 && !s_axi_rready;
    r_held_value = {sample.rdata, sample.rresp};

    // reads go first, so a read and a write performed in one AXI cycle return the old value
    if (ar_fire) begin
      if (!read_active || ar_done) fail("AR accepted with no read waiting");
      else begin
        ar_done = 1;
        read_accepted_edge = axi_edge_count;
        held_reads.push_back(read_item.id);
        model.read_register(read_item.address, data, resp);
        read_expected = data;
        read_expected_resp = resp;
      end
    end
    if (aw_fire) begin
      if (!write_active || aw_done) fail("AW accepted with no write waiting");
      else aw_done = 1;
    end
    if (w_fire) begin
      if (!write_active || w_done) fail("W accepted with no write waiting");
      else w_done = 1;
    end
    if (write_active && aw_done && w_done && !write_performed) begin
      write_performed = 1;
      write_performed_edge = axi_edge_count;
      write_expected = model.write_register(write_item.address, write_item.data, write_item.strobe);
      held_writes.push_back(write_item);
    end

    // answers still standing in the two AXI edges after the reset is sampled belong to dropped transfers
    if (axi_reset_first_low > 0 && axi_edge_count <= axi_reset_first_low + 1) begin
      b_held = 0;
      r_held = 0;
      return;
    end

    if (sample.bvalid === 1'b1 && !(write_active && write_performed) && write_flight.size() == 0)
      fail("bvalid with no write performed");
    else if (b_fire && write_flight.size() != 0) begin
      if (sample.bresp !== write_flight[0].resp)
        fail($sformatf("write of %h to %03h (strobe %b): bresp %0d, expected %0d", write_flight[0].item.data,
                       write_flight[0].item.address, write_flight[0].item.strobe, sample.bresp, write_flight[0].resp));
      axi_resp[write_flight[0].item.id] = sample.bresp;
      axi_write_edge[write_flight[0].item.id] = write_flight[0].taken_edge;
      axi_done[write_flight[0].item.id] = 1;
      void'(write_flight.pop_front());
    end else if (b_fire) begin
      if (sample.bresp !== write_expected)
        fail($sformatf("write of %h to %03h (strobe %b): bresp %0d, expected %0d",
                       write_item.data, write_item.address, write_item.strobe, sample.bresp, write_expected));
      axi_resp[write_item.id] = sample.bresp;
      axi_write_edge[write_item.id] = write_performed_edge;
      axi_done[write_item.id] = 1;
      write_active = 0;
    end

    if (sample.rvalid === 1'b1 && !(read_active && ar_done) && read_flight.size() == 0)
      fail("rvalid with no read accepted");
    else if (r_fire) begin
      axi_t item;
      bit [31:0] expected;
      bit [1:0] expected_resp;
      longint accepted_edge;
      int counter_index;

      if (read_flight.size() != 0) begin
        item = read_flight[0].item;
        expected = read_flight[0].data;
        expected_resp = read_flight[0].resp;
        accepted_edge = read_flight[0].accepted_edge;
        void'(read_flight.pop_front());
      end else begin
        item = read_item;
        expected = read_expected;
        expected_resp = read_expected_resp;
        accepted_edge = read_accepted_edge;
        read_active = 0;
      end

      if (item.address == 12'h00c && model.lanes == 0 && sample.rresp == 2'b00) begin
        if (sample.rdata < 2 || sample.rdata > 4)
          fail($sformatf("CONFIG_INFO reads %0d lanes, expected 2 to 4", sample.rdata));
        model.lanes = sample.rdata;
        expected = sample.rdata;
      end
      counter_index = int'(item.address[11:2]) - 16;
      if (item.check == 0 && counter_index >= 0 && counter_index < 10 && counter_slack[counter_index] != 0 &&
          sample.rresp === expected_resp)
        adopt_counter(counter_index, sample.rdata, expected);
      else if (item.check == 0 && (sample.rdata !== expected || sample.rresp !== expected_resp))
        fail($sformatf("read of %03h: %h resp %0d, expected %h resp %0d",
                       item.address, sample.rdata, sample.rresp, expected, expected_resp));
      if (item.check == 2 && (sample.rdata !== expected && sample.rdata !== item.alternate))
        fail($sformatf("read of %03h: %h, expected %h or %h",
                       item.address, sample.rdata, expected, item.alternate));
      axi_data[item.id] = sample.rdata;
      axi_resp[item.id] = sample.rresp;
      axi_read_edge[item.id] = accepted_edge;
      axi_done[item.id] = 1;
    end
  endtask

  // AXI MASTER
  task automatic axi_drive();
    if (axi_reset_request > 0) begin
      s_axi_aresetn = 0;
      axi_reset_left = axi_reset_request;
      axi_reset_request = 0;
      axi_reset_first_low = axi_edge_count + 1;
      axi_reset_release = 0;
      model.reset_axi();
      drop_axi_traffic();
    end else if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left == 0) begin
        s_axi_aresetn = 1;
        axi_reset_release = axi_edge_count + 1;
        axi_release_step = edge_count;
      end
    end
    if (raw_drive) return;
    if (s_axi_aresetn !== 1'b1) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = bready_in_reset;
      s_axi_rready = 0;
      return;
    end
    if (axi_reset_release > 0 && axi_edge_count + 1 >= axi_reset_release && !axi_checks_on)
      axi_checks_on = 1;

    // no new transfer is started before the edge that samples aresetn high has passed
    if (edge_count < axi_release_step + 2) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      return;
    end

    if (write_overlap && write_active && write_performed) begin
      write_flight_t flight;
      flight.item = write_item;
      flight.resp = write_expected;
      flight.taken_edge = write_performed_edge;
      write_flight.push_back(flight);
      write_active = 0;
    end
    if (!write_active && write_queue.size() != 0 && edge_count >= write_queue[0].not_before) begin
      write_item = write_queue.pop_front();
      write_active = 1;
      write_age = 0;
      aw_done = 0;
      w_done = 0;
      write_performed = 0;
    end
    s_axi_awvalid = write_active && !aw_done && write_age >= write_item.aw_delay;
    s_axi_wvalid = write_active && !w_done && write_age >= write_item.w_delay;
    s_axi_awaddr = write_item.address;
    s_axi_awprot = 3'($urandom);
    s_axi_wdata = write_item.data;
    s_axi_wstrb = write_item.strobe;
    s_axi_bready = edge_count < bready_low_until ? 1'b0 : axi_ready_random ? 1'($urandom) : 1'b1;
    if (write_active) write_age++;

    if (read_overlap && read_active && ar_done) begin
      read_flight_t flight;
      flight.item = read_item;
      flight.data = read_expected;
      flight.resp = read_expected_resp;
      flight.accepted_edge = read_accepted_edge;
      read_flight.push_back(flight);
      read_active = 0;
    end
    if (!read_active && read_queue.size() != 0 && edge_count >= read_queue[0].not_before) begin
      read_item = read_queue.pop_front();
      read_active = 1;
      read_age = 0;
      ar_done = 0;
    end
    s_axi_arvalid = read_active && !ar_done;
    s_axi_araddr = read_item.address;
    s_axi_arprot = 3'($urandom);
    s_axi_rready = edge_count < rready_low_until ? 1'b0 : axi_ready_random ? 1'($urandom) : 1'b1;
  endtask

  task automatic drop_axi_traffic();
    if (write_active) axi_dropped[write_item.id] = 1;
    if (read_active) axi_dropped[read_item.id] = 1;
    if (write_active) axi_done[write_item.id] = 1;
    if (read_active) axi_done[read_item.id] = 1;
    foreach (write_queue[i]) begin
      axi_dropped[write_queue[i].id] = 1;
      axi_done[write_queue[i].id] = 1;
    end
    foreach (read_queue[i]) begin
      axi_dropped[read_queue[i].id] = 1;
      axi_done[read_queue[i].id] = 1;
    end
    foreach (read_flight[i]) begin
      axi_dropped[read_flight[i].item.id] = 1;
      axi_done[read_flight[i].item.id] = 1;
    end
    foreach (write_flight[i]) begin
      axi_dropped[write_flight[i].item.id] = 1;
      axi_done[write_flight[i].item.id] = 1;
    end
    read_flight.delete();
    write_flight.delete();
    held_writes.delete();
    held_reads.delete();
    write_queue.delete();
    read_queue.delete();
    write_active = 0;
    read_active = 0;
    b_held = 0;
    r_held = 0;
  endtask

  // COUNTER CLEAR
  function automatic string counter_name(int index);
    case (index)
      0: return "RESPONSES_ACCEPTED";
      1: return "RESPONSES_INSERTED";
      2: return "REJECT_CLOSED";
      3: return "REJECT_TICK";
      4: return "REJECT_SIZE";
      5: return "REJECT_FULL";
      6: return "REJECT_TOTAL";
      7: return "COMMANDS_REJECTED";
      8: return "SWEEPS";
      default: return "FILL_RECORDS";
    endcase
  endfunction

  function automatic string from_clear(longint edge_number, longint clear_edge);
    if (edge_number == clear_edge) return "C";
    if (edge_number > clear_edge) return $sformatf("C+%0d", edge_number - clear_edge);
    return $sformatf("C-%0d", clear_edge - edge_number);
  endfunction

  function automatic void note_counted(bit response, int unsigned previous [10]);
    counted_t entry;
    entry.edge_number = edge_count;
    entry.response = response;
    for (int i = 0; i < 10; i++) entry.step[i] = model.counter[i] - previous[i];
    counted.push_back(entry);
  endfunction

  // The model takes a clear at the edge where bvalid rises for it. A response transferred at C-1 is
  // counted at C+1 and is kept whole. Any other step since the bench last drained may be counted on
  // either side of C, so it becomes slack that the next quiet read of the counter settles.
  function automatic void counters_cleared();
    clear_edges.push_back(edge_count);
    records_at_clear = records_received;
    model.clear_counters();
    for (int i = 0; i < 10; i++) counter_slack[i] = 0;
    foreach (counted[n]) begin
      if (counted[n].response && counted[n].edge_number == edge_count - 1)
        for (int i = 0; i < 10; i++) model.counter[i] += counted[n].step[i];
      else
        for (int i = 1; i < 10; i++) counter_slack[i] += counted[n].step[i];
    end
  endfunction

  function automatic void write_performed_now();
    axi_t item;
    if (held_writes.size() == 0) return;
    item = held_writes.pop_front();
    axi_perform_edge[item.id] = edge_count;
    if (model.clears_counters(item.address, item.data, item.strobe)) counters_cleared();
  endfunction

  function automatic void read_performed_now();
    if (held_reads.size() == 0) return;
    axi_perform_edge[held_reads.pop_front()] = edge_count;
  endfunction

  function automatic void adopt_counter(int index, logic [31:0] value, bit [31:0] expected);
    if ($isunknown(value) || 32'(value - expected) > counter_slack[index])
      fail($sformatf("%s reads %0d after a counter clear, expected %0d to %0d", counter_name(index), value,
                     expected, expected + counter_slack[index]));
    else
      model.counter[index] += value - expected;
    counter_slack[index] = 0;
  endfunction

  // RESPONSES_ACCEPTED after a clk edge, from the transfer edges and the clears. It holds while no
  // core reset falls after the clear that starts the count.
  function automatic longint accepted_at(longint edge_number);
    longint start = 0;
    longint count = 0;
    foreach (clear_edges[i])
      if (clear_edges[i] <= edge_number) start = clear_edges[i];
    foreach (response_edges[i])
      if (response_edges[i] + 2 > start && response_edges[i] + 2 <= edge_number) count++;
    return count;
  endfunction

  function automatic int responses_within(int first, longint from, longint to, int outcome = -1);
    int count = 0;
    for (int i = first; i < response_edges.size(); i++)
      if (response_edges[i] >= from && response_edges[i] <= to && (outcome < 0 || response_outcomes[i] == outcome))
        count++;
    return count;
  endfunction

  task automatic read_counter_values();
    int id;
    for (int i = 0; i < 10; i++) begin
      id = post_read(12'h040 + 12'(4 * i), 1);
      wait_axi(id);
      counter_values[i] = axi_data[id];
      if (axi_resp[id] !== 2'b00) fail($sformatf("read of %s answered %0d", counter_name(i), axi_resp[id]));
    end
  endtask

  function automatic void adopt_counter_values();
    for (int i = 0; i < 10; i++) adopt_counter(i, counter_values[i], model.counter[i]);
  endfunction

  // Over all passes, an event that a clear keeps must lie later after C than every event it loses.
  function automatic void note_kept(int index, longint offset, bit [31:0] value);
    if (value > 1) fail($sformatf("%s reads %0d with one event since the drain", counter_name(index), value));
    else if (value == 0 && offset > clear_lost_latest[index]) clear_lost_latest[index] = offset;
    else if (value == 1 && offset < clear_kept_earliest[index]) clear_kept_earliest[index] = offset;
  endfunction

  // TEST HELPERS
  task automatic wait_edges(longint n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit [63:0] start_word(int auction, bit side, int limit, int class_number, int quantity, int initiator);
    return {2'b01, 4'(auction), side, 5'(limit), 4'(class_number), 20'(quantity), 16'(initiator), 12'h0};
  endfunction

  function automatic bit [63:0] close_word(int auction);
    return {2'b10, 4'(auction), 58'h0};
  endfunction

  function automatic bit [127:0] response_word(int auction, bit professional, int price, int size, int firm);
    return {4'(auction), professional, 16'(price), 20'(size), 16'(firm), 71'h0};
  endfunction

  task automatic post_command(bit [63:0] data, longint not_before = 0);
    command_t c;
    c.data = data;
    c.not_before = not_before;
    command_queue.push_back(c);
    commands_queued++;
  endtask

  task automatic post_response(bit [127:0] data, longint not_before = 0);
    response_t r;
    r.data = data;
    r.not_before = not_before;
    response_queue.push_back(r);
    responses_queued++;
  endtask

  task automatic wait_commands();
    longint start = edge_count;
    while (commands_done < commands_queued) begin
      @(posedge clk);
      if (edge_count - start > 40000) begin
        fail("command not accepted within 40000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic wait_responses();
    longint start = edge_count;
    while (responses_done < responses_queued) begin
      @(posedge clk);
      if (edge_count - start > 40000) begin
        fail("responses not accepted within 40000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic send_command(bit [63:0] data);
    post_command(data);
    wait_commands();
  endtask

  task automatic start_auction(int auction, bit side, int limit, int class_number, int quantity, int initiator);
    send_command(start_word(auction, side, limit, class_number, quantity, initiator));
  endtask

  task automatic close_auction(int auction);
    send_command(close_word(auction));
  endtask

  task automatic send_response(int auction, bit professional, int price, int size, int firm);
    post_response(response_word(auction, professional, price, size, firm));
  endtask

  function automatic int post_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf,
                                    int aw_delay = 0, int w_delay = 0, longint not_before = 0);
    axi_t item;
    item.id = next_axi_id++;
    item.address = address;
    item.data = data;
    item.strobe = strobe;
    item.aw_delay = aw_delay;
    item.w_delay = w_delay;
    item.not_before = not_before;
    item.check = 0;
    item.alternate = 0;
    axi_done[item.id] = 0;
    axi_dropped[item.id] = 0;
    write_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int post_read(bit [11:0] address, int check = 0, bit [31:0] alternate = 0, longint not_before = 0);
    axi_t item;
    item.id = next_axi_id++;
    item.address = address;
    item.data = 0;
    item.strobe = 0;
    item.aw_delay = 0;
    item.w_delay = 0;
    item.not_before = not_before;
    item.check = check;
    item.alternate = alternate;
    axi_done[item.id] = 0;
    axi_dropped[item.id] = 0;
    read_queue.push_back(item);
    return item.id;
  endfunction

  task automatic wait_axi(int id);
    longint start = edge_count;
    while (!axi_done[id]) begin
      @(posedge clk);
      if (edge_count - start > 4000) begin
        fail($sformatf("AXI access %0d not answered within 4000 cycles", id));
        finish_run();
      end
    end
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    int id = post_write(address, data, strobe);
    wait_axi(id);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
    int id = post_read(address);
    wait_axi(id);
    data = axi_data[id];
    resp = axi_resp[id];
  endtask

  task automatic check_read(bit [11:0] address);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(address, data, resp);
  endtask

  task automatic check_counters();
    for (int i = 0; i < 10; i++) check_read(12'h040 + 4 * i);
    check_read(12'h008);
  endtask

  task automatic drain(int quiet = 64);
    longint start = edge_count;
    while (command_queue.size() != 0 || cmd_valid || response_queue.size() != 0 || rsp_valid ||
           write_active || read_active || write_queue.size() != 0 || read_queue.size() != 0 ||
           read_flight.size() != 0 ||
           sample.cmd_ready !== 1'b1 || model.expected.size() != 0 || model.invariants.sweeps.size() != 0 ||
           edge_count - last_beat_edge < quiet || edge_count - last_response_edge < 16 ||
           rst_n !== 1'b1 || s_axi_aresetn !== 1'b1) begin
      @(posedge clk);
      if (edge_count - start > 30000) begin
        fail($sformatf("drain timed out: %0d records missing (next %s), %0d sweeps open, cmd_ready %b",
                       model.expected.size(),
                       model.expected.size() != 0 ? pia_fill_checker::describe(model.expected[0]) : "none",
                       model.invariants.sweeps.size(), sample.cmd_ready));
        model.expected.delete();
        model.invariants.reset();
        return;
      end
    end
    counted.delete();
  endtask

  task automatic reset_core(int cycles = 8);
    @(posedge clk);
    core_reset_request = cycles;
    @(posedge clk);
  endtask

  task automatic reset_axi(int cycles = 4);
    @(posedge clk);
    axi_reset_request = cycles;
    while (axi_reset_request != 0 || axi_reset_left != 0) @(posedge clk);
  endtask

  task automatic reset_both();
    @(posedge clk);
    while (!axi_plan_next) @(posedge clk);
    core_reset_request = 8;
    axi_reset_request = 4;
    while (axi_reset_request != 0 || axi_reset_left != 0 || core_reset_left != 0) @(posedge clk);
  endtask

  task automatic wait_core_ready();
    while (rst_n !== 1'b1 || sample.cmd_ready !== 1'b1 || sample.rsp_ready !== 1'b1) @(posedge clk);
  endtask

  function automatic bit [31:0] class_value(bit enable, bit guarantee_enable, int tick_table, int maximum);
    return {8'h0, 20'(maximum), 2'(tick_table), guarantee_enable, enable};
  endfunction

  task automatic write_class(int class_number, bit enable, bit guarantee_enable, int tick_table, int maximum);
    axi_write(12'h100 + 4 * class_number, class_value(enable, guarantee_enable, tick_table, maximum));
  endtask

  task automatic write_tick(int tick_table, int k, int price);
    axi_write(12'h400 + 128 * tick_table + 4 * k, price);
  endtask

  task automatic read_lanes();
    check_read(12'h00c);
  endtask

  // Index 0 is GUARANTEE, 1 to 16 are CLASS[0] to [15], and the rest TICK[0][0] to TICK[3][31].
  function automatic bit [11:0] configuration_address(int index);
    if (index == 0) return 12'h004;
    if (index <= 16) return 12'h100 + 12'(4 * (index - 1));
    return 12'h400 + 12'(4 * (index - 17));
  endfunction

  task automatic read_configuration();
    for (int i = 0; i < 145; i++) check_read(configuration_address(i));
  endtask

  // Each byte is written twice, the second time inverted under its own strobe, so every byte of a
  // class rule or tick entry changes at least once whatever its earlier value.
  task automatic walk_configuration();
    bit [11:0] address;
    bit [31:0] value;

    for (int i = 0; i < 145; i++) begin
      address = configuration_address(i);
      value = $urandom;
      if (i == 0) value[6:0] = 7'($urandom % 101);
      axi_write(address, value);
      check_read(address);
      for (int b = 0; b < 4; b++) axi_write(address, ~value, 4'(1 << b));
      check_read(address);
    end
  endtask

  // RANDOM TRAFFIC
  function automatic int random_price(int auction);
    int table_number = model.class_rule[model.class_number[auction]][3:2];
    if ($urandom % 8 == 0) return $urandom % 65536;
    return model.tick_table[table_number][$urandom % 32];
  endfunction

  function automatic int random_size(int auction);
    int maximum = model.class_rule[model.class_number[auction]][23:4];
    int pick = $urandom % 40;
    if (pick == 0) return 0;
    if (pick == 1 && maximum != 0) return maximum + 1 + $urandom % 50;
    if (pick == 2) return 1 + $urandom % 5000;
    if (maximum != 0) return 1 + $urandom % maximum;
    return 1 + $urandom % 400;
  endfunction

  task automatic random_configuration();
    int price;
    for (int t = 1; t < 4; t++) begin
      price = $urandom % 20;
      for (int k = 0; k < 32; k++) begin
        if ($urandom % 6 != 0) price += 1 + $urandom % 4;
        write_tick(t, k, price & 16'hffff);
      end
    end
    for (int c = 0; c < 16; c++)
      write_class(c, ($urandom % 6) != 0, $urandom % 2, $urandom % 4, ($urandom % 3 == 0) ? 0 : 50 + $urandom % 900);
    axi_write(12'h004, $urandom % 101);
  endtask

  task automatic random_round(int responses, bit overlap);
    int auction;
    for (int i = 0; i < 6; i++) begin
      auction = $urandom % 16;
      post_command(start_word(auction, $urandom % 2, $urandom % 32, $urandom % 16,
                              ($urandom % 30 == 0) ? 0 : 1 + $urandom % 3000, $urandom % 65536));
    end
    if ($urandom % 4 == 0) post_command({2'($urandom % 2 ? 2'b00 : 2'b11), 62'($urandom)});
    wait_commands();
    for (int i = 0; i < responses; i++) begin
      auction = ($urandom % 8 == 0) ? $urandom % 16 : pick_open();
      post_response(response_word(auction, $urandom % 2, random_price(auction), random_size(auction), $urandom % 65536),
                    ($urandom % 10 == 0) ? edge_count + $urandom % 6 : 0);
      if (overlap && i == responses / 2)
        for (int k = 0; k < 3; k++) post_command(close_word(pick_open()));
    end
    wait_responses();
    for (int a = 0; a < 16; a++)
      if (model.open[a] && $urandom % 3 != 0) post_command(close_word(a));
    if ($urandom % 2) post_command(close_word($urandom % 16));
    wait_commands();
    drain();
  endtask

  function automatic int pick_open();
    int candidates [$];
    for (int a = 0; a < 16; a++)
      if (model.open[a]) candidates.push_back(a);
    if (candidates.size() == 0) return $urandom % 16;
    return candidates[$urandom % candidates.size()];
  endfunction

  task automatic close_all();
    for (int a = 0; a < 16; a++)
      if (model.open[a]) post_command(close_word(a));
    wait_commands();
    drain();
  endtask

  // TESTS
  task automatic basic_configuration();
    write_class(0, 1, 1, 0, 0);
    write_class(1, 1, 0, 0, 0);
  endtask

  function automatic bit [127:0] customer_word(int auction, int price, int size, int firm);
    return response_word(auction, 0, price, size, firm);
  endfunction

  function automatic bit [127:0] professional_word(int auction, int price, int size, int firm);
    return response_word(auction, 1, price, size, firm);
  endfunction

  // WORKLOAD
  task automatic workload_round(output int insert_rate, output longint level_span);
    bit [127:0] words [$];
    longint valid_before;
    longint accepted_before;
    int ticks [8];
    int pick;
    bit [127:0] swap;

    post_command(start_word(0, 0, 31, 1, 30000, 900));
    for (int a = 1; a < 9; a++)
      post_command(start_word(a, a % 2, $urandom % 32, 0, 2500 + $urandom % 2000, 900 + a));
    wait_commands();

    // pro-rata level of auction 0 and eight levels of four customers and four professionals elsewhere
    for (int i = 0; i < 512; i++) words.push_back(professional_word(0, 5, 90 + $urandom % 21, 1000 + i));
    for (int a = 1; a < 9; a++) begin
      for (int k = 0; k < 8; k++) ticks[k] = 4 * k + $urandom % 4;
      for (int k = 0; k < 8; k++)
        for (int i = 0; i < 4; i++) begin
          words.push_back(customer_word(a, ticks[k], 20 + $urandom % 120, 2000 + 64 * a + 8 * k + i));
          words.push_back(professional_word(a, ticks[k], 20 + $urandom % 120, 3000 + 64 * a + 8 * k + i));
        end
    end
    for (int i = words.size() - 1; i > 0; i--) begin
      pick = $urandom % (i + 1);
      swap = words[i];
      words[i] = words[pick];
      words[pick] = swap;
    end

    // insert stretch with rsp_valid held high
    @(posedge clk);
    valid_before = rsp_valid_edges;
    accepted_before = responses_done;
    foreach (words[i]) post_response(words[i]);
    wait_responses();
    @(posedge clk);
    insert_rate = int'(((responses_done - accepted_before) * 100) / (rsp_valid_edges - valid_before));
    $display("workload: %0d responses accepted over %0d cycles with rsp_valid high",
             responses_done - accepted_before, rsp_valid_edges - valid_before);
    wait_edges(16);
    check_read(12'h008);

    for (int a = 0; a < 16; a++) begin
      pro_records[a] = 0;
      pro_first_edge[a] = 0;
      pro_last_edge[a] = 0;
    end
    for (int a = 1; a < 9; a++) post_command(close_word(a));
    post_command(close_word(0));
    wait_commands();
    level_close = last_close_edge;
    drain();
    if (pro_records[0] != 512) fail($sformatf("pro-rata level sent %0d professional records, expected 512", pro_records[0]));
    level_span = pro_last_edge[0] - level_close;
    $display("workload: %0d professional records, close at edge %0d, last professional record at edge %0d, %0d lanes",
             pro_records[0], level_close, pro_last_edge[0], model.lanes);
  endtask

  // PRO-RATA REFERENCE LEVEL
  // The same level with 64 professionals. Its span from the close to the last professional record
  // holds the same fixed latency, so the difference of the two spans is the lanes' time for the
  // other 448 professionals, sizing included.
  task automatic reference_level(output longint level_span);
    longint quantity;
    longint total;
    int sizes [64];

    total = 0;
    for (int i = 0; i < 64; i++) begin
      sizes[i] = 90 + $urandom % 21;
      total += sizes[i];
    end
    quantity = total * 30000 / 51200;
    post_command(start_word(0, 0, 31, 1, int'(quantity), 900));
    wait_commands();
    for (int i = 0; i < 64; i++) post_response(professional_word(0, 5, sizes[i], 1000 + i));
    wait_responses();
    wait_edges(16);
    pro_records[0] = 0;
    pro_first_edge[0] = 0;
    pro_last_edge[0] = 0;
    close_auction(0);
    level_close = last_close_edge;
    drain();
    if (pro_records[0] != 64) fail($sformatf("reference level sent %0d professional records, expected 64", pro_records[0]));
    level_span = pro_last_edge[0] - level_close;
    $display("workload: reference level of %0d professional records, close at edge %0d, last professional record at edge %0d",
             pro_records[0], level_close, pro_last_edge[0]);
  endtask

  task automatic test_workload();
    int insert_rate;
    int insert_worst;
    int alloc_worst;
    longint level_span [2];
    longint reference_span;
    longint added_cycles;
    int alloc_rate;
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;

    read_lanes();
    basic_configuration();
    axi_write(12'h004, 40);
    latency_enforced = 0;

    insert_worst = 1000;
    @(posedge clk);
    load_start = $realtime;
    for (int round = 0; round < 2; round++) begin
      set_phase($sformatf("workload round %0d", round));
      workload_round(insert_rate, level_span[round]);
      if (insert_rate < insert_worst) insert_worst = insert_rate;
    end
    load_end = $realtime;
    check_counters();

    // idle with no open auction and quiet links
    set_phase("workload idle");
    wait_edges(8);
    idle_start = $realtime;
    wait_edges(2200);
    idle_end = $realtime;

    // first command, response and AXI write after the idle stretch
    set_phase("workload after idle");
    post_command(start_word(3, 0, 0, 0, 700, 77));
    wait_commands();
    post_response(customer_word(3, 2, 300, 5));
    post_response(professional_word(3, 2, 600, 6));
    wait_responses();
    axi_write(12'h004, 60);
    close_auction(3);
    drain();
    check_read(12'h004);

    // allocation rate over the whole pro-rata level, from the two spans
    set_phase("workload reference level");
    reference_level(reference_span);
    alloc_worst = 1000;
    for (int round = 0; round < 2; round++) begin
      added_cycles = level_span[round] - reference_span;
      if (added_cycles <= 0) begin
        fail($sformatf("the 512-professional level took %0d cycles, not more than the reference level's %0d", level_span[round], reference_span));
        added_cycles = 1;
      end
      alloc_rate = int'((448 * 100) / (longint'(model.lanes) * added_cycles));
      $display("workload: round %0d, 448 more professionals took %0d more cycles with %0d lanes",
               round, added_cycles, model.lanes);
      if (alloc_rate < alloc_worst) alloc_worst = alloc_rate;
    end
    check_counters();

    $display("FIGURE insert_rate_pct %0d", insert_worst);
    $display("FIGURE alloc_rate_pct %0d", alloc_worst);
    $display("FIGURE close_to_fill_cycles %0d", latency_max);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start + 0.999));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end - 0.5));
    if (latency_count == 0) fail("no close with a customer at the best level was measured");
  endtask

  // CASE REPLAY
  logic [255:0] stim [0:16383];
  logic [63:0]  fills [0:16383];
  logic [31:0]  case_count [0:0];

  task automatic replay_case(string name);
    int pc;
    int id;
    int expected_count;
    bit [7:0] op;
    bit [15:0] argument;
    bit [127:0] payload;
    int file;

    file = $fopen({name, ".stim.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("%s.stim.hex cannot be read", name));
      return;
    end
    $fclose(file);
    file = $fopen({name, ".fills.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("%s.fills.hex cannot be read", name));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 16384; i++) begin
      stim[i] = '0;
      fills[i] = '0;
    end
    $readmemh({name, ".stim.hex"}, stim);
    $readmemh({name, ".fills.hex"}, fills);

    reset_both();
    wait_core_ready();
    case_records.delete();
    case_collect = 1;

    pc = 0;
    forever begin
      if (pc >= 16384) begin
        fail($sformatf("%s has no end op", name));
        break;
      end
      op = stim[pc][255:248];
      argument = stim[pc][247:232];
      payload = stim[pc][127:0];
      if (op == 8'h02) begin
        while (pc < 16384 && stim[pc][255:248] == 8'h02) begin
          post_response(stim[pc][127:0]);
          pc++;
        end
        wait_responses();
        continue;
      end
      if (op == 8'hff) break;
      case (op)
        8'h01: send_command(payload[63:0]);
        8'h03: begin
          id = post_write(argument[11:0], payload[31:0], payload[35:32]);
          wait_axi(id);
          if (axi_resp[id] !== payload[41:40])
            fail($sformatf("%s op %0d: write of %h to %03h answered %0d, the model expects %0d",
                           name, pc, payload[31:0], argument[11:0], axi_resp[id], payload[41:40]));
        end
        8'h04: begin
          id = post_read(argument[11:0]);
          wait_axi(id);
          if (axi_data[id] !== payload[31:0] || axi_resp[id] !== payload[41:40])
            fail($sformatf("%s op %0d: read of %03h returned %h resp %0d, the model expects %h resp %0d",
                           name, pc, argument[11:0], axi_data[id], axi_resp[id], payload[31:0], payload[41:40]));
        end
        8'h05: drain();
        8'h06: wait_edges(argument);
        default: begin
          fail($sformatf("%s op %0d: unknown op %02h", name, pc, op));
          break;
        end
      endcase
      pc++;
    end
    drain();
    case_collect = 0;

    expected_count = 0;
    while (expected_count < 16384 && fills[expected_count] != 0) expected_count++;
    for (int i = 0; i < expected_count || i < case_records.size(); i++) begin
      if (i >= case_records.size()) begin
        fail($sformatf("%s record %0d missing, the model expects %s", name, i, pia_fill_checker::describe(fills[i])));
        break;
      end
      if (i >= expected_count) begin
        fail($sformatf("%s record %0d extra: %s", name, i, pia_fill_checker::describe(case_records[i])));
        break;
      end
      if (case_records[i] !== fills[i]) begin
        fail($sformatf("%s record %0d: got %s, the model expects %s", name, i,
                       pia_fill_checker::describe(case_records[i]), pia_fill_checker::describe(fills[i])));
        break;
      end
    end
    $display("%s: %0d ops, %0d records", name, pc, case_records.size());
  endtask

  task automatic test_cases();
    int file;
    file = $fopen("tests/cases/count.hex", "r");
    if (file == 0) begin
      fail("tests/cases/count.hex cannot be read");
      return;
    end
    $fclose(file);
    case_count[0] = 0;
    $readmemh("tests/cases/count.hex", case_count);
    if (case_count[0] == 0 || case_count[0] > 999) begin
      fail($sformatf("tests/cases/count.hex gives %0d cases", case_count[0]));
      return;
    end
    for (int i = 0; i < case_count[0]; i++) begin
      set_phase($sformatf("case_%02d", i));
      replay_case($sformatf("tests/cases/case_%02d", i));
    end
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    fill_ready_mode = 1;
    axi_ready_random = 1;
    read_lanes();
    random_configuration();
    for (int round = 0; round < 8; round++) begin
      set_phase($sformatf("random round %0d", round));
      random_round(60 + $urandom % 140, round % 2);
      check_counters();
      if (round == 3) begin
        random_configuration();
        fill_ready_mode = 2;
      end
    end
    close_all();
    check_counters();

    set_phase("random round with counter clears");
    clears_in_random_round();
  endtask

  task automatic clears_in_random_round();
    longint times [$];
    int ids [$];
    int clears_before = clear_edges.size();

    for (int i = 0; i < 4; i++) times.push_back(edge_count + 20 + $urandom % 900);
    times.sort();
    foreach (times[i]) ids.push_back(post_write(12'h010, 32'h1, 4'hf, 0, 0, times[i]));
    random_round(150, 1);
    foreach (ids[i]) wait_axi(ids[i]);
    drain();
    check_counters();
    if (clear_edges.size() != clears_before + 4)
      fail($sformatf("%0d counter clears performed, expected 4", clear_edges.size() - clears_before));
    close_all();
    check_counters();
  endtask

  task automatic test_random_start();
    wait_edges(200);
    raw_drive_end = 1;
    wait_edges(2);
    set_phase("random start reset");
    reset_both();
    wait_core_ready();
    core_checks_on = 1;
    set_phase("random start traffic");
    read_lanes();
    for (int c = 0; c < 16; c++) check_read(12'h100 + 4 * c);
    check_read(12'h004);
    check_read(12'h408);
    check_counters();
    basic_configuration();
    for (int round = 0; round < 3; round++) begin
      random_round(80, round % 2);
      check_counters();
    end
    close_all();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    longint target;
    int id;

    basic_configuration();
    axi_write(12'h004, 55);
    write_tick(1, 3, 77);
    write_class(2, 1, 1, 1, 900);

    set_phase("core reset during responses");
    for (int a = 0; a < 4; a++) start_auction(a, a % 2, 10, 0, 5000, 40 + a);
    for (int i = 0; i < 60; i++) send_response(i % 4, i % 3 == 0, $urandom % 32, 10 + $urandom % 90, i);
    target = responses_done + 25;
    while (responses_done < target) @(posedge clk);
    reset_core();
    post_command(start_word(5, 0, 8, 2, 4000, 55));
    post_response(customer_word(5, 77, 10, 1));
    post_command(start_word(6, 1, 20, 0, 3000, 66));
    wait_commands();
    wait_responses();
    for (int i = 0; i < 40; i++) send_response(5, i % 2, (i % 5 == 0) ? 77 : $urandom % 32, 20 + $urandom % 60, 100 + i);
    for (int i = 0; i < 64; i++) send_response(6, 1, 9, 30 + $urandom % 50, 200 + i);
    wait_responses();
    drain();
    check_counters();
    check_read(12'h004);
    check_read(12'h48c);
    check_read(12'h108);

    set_phase("core reset during a sweep under back-pressure");
    fill_ready_mode = 2;
    target = records_received + 3;
    close_auction(5);
    while (records_received < target) @(posedge clk);
    reset_core();
    fill_ready_mode = 0;
    wait_core_ready();
    drain();
    check_counters();

    set_phase("core reset with a command waiting");
    start_auction(6, 1, 20, 0, 3000, 66);
    for (int i = 0; i < 64; i++) send_response(6, 1, 9, 30 + $urandom % 50, 300 + i);
    wait_responses();
    post_command(close_word(6));
    post_command(start_word(7, 0, 3, 0, 100, 1));
    wait_edges(12);
    if (commands_done != commands_queued - 1)
      fail("start command did not wait behind the sweep");
    reset_core();
    wait_core_ready();

    set_phase("close of an auction dropped by the core reset");
    close_auction(6);
    wait_edges(4);
    start_auction(7, 0, 3, 0, 100, 1);
    post_response(customer_word(7, 1, 40, 9));
    wait_responses();
    close_auction(7);
    drain();
    check_counters();

    set_phase("core reset during an AXI write");
    for (int offset = 0; offset < 6; offset++) begin
      @(posedge clk);
      id = post_write(12'h110, class_value(1, offset % 2, offset % 4, 100 + offset));
      wait_edges(offset);
      reset_core();
      wait_axi(id);
      wait_core_ready();
      check_read(12'h110);
    end
    check_counters();

    set_phase("counter clear around the core reset");
    clears_around_core_reset();
  endtask

  // The clear edge moves from inside the core reset to past the first responses after it, which go
  // to an auction that the reset closed.
  task automatic clears_around_core_reset();
    int id;
    int first;
    longint clear_edge;
    longint first_edge;
    bit during_reset = 0;
    bit straddled = 0;

    for (int delay = 0; delay < 20; delay += 2) begin
      drain();
      first = response_edges.size();
      reset_core();
      id = post_write(12'h010, 32'h1, 4'hf, 0, 0, edge_count + delay);
      for (int i = 0; i < 12; i++) send_response(9, i % 2, 4, 10, 900 + i);
      wait_axi(id);
      wait_core_ready();
      wait_responses();
      drain();
      clear_edge = axi_perform_edge[id];
      first_edge = response_edges[first];
      $display("core reset: rst_n rose at %s, first response at %s", from_clear(core_rise_edge, clear_edge),
               from_clear(first_edge, clear_edge));
      if (clear_edge < core_rise_edge) during_reset = 1;
      if (first_edge <= clear_edge - 2 && response_edges[$] >= clear_edge - 1) straddled = 1;
      check_counters();
    end
    if (!during_reset) fail("no counter clear was performed inside the core reset");
    if (!straddled) fail("no counter clear fell among the first responses after the core reset");
  endtask

  // AXI RESET
  task automatic test_axi_reset();
    int id;
    longint target;

    set_phase("every configuration byte written and read back");
    walk_configuration();

    set_phase("configuration after the AXI reset");
    reset_axi();
    read_configuration();

    basic_configuration();
    write_class(3, 1, 1, 1, 300);
    for (int k = 0; k < 32; k++) write_tick(1, k, 100 + 3 * k);
    axi_write(12'h004, 70);

    set_phase("AXI reset during AXI and core traffic");
    start_auction(0, 0, 4, 0, 6000, 10);
    start_auction(1, 1, 28, 3, 6000, 11);
    for (int i = 0; i < 10; i++) send_response(1, i % 2, 100 + 3 * ($urandom % 32), 20 + $urandom % 200, 50 + i);
    wait_responses();
    for (int i = 0; i < 120; i++) send_response(0, i % 3 == 0, $urandom % 32, 10 + $urandom % 90, i);
    for (int i = 0; i < 8; i++) begin
      void'(post_write(12'h124, class_value(1, 1, 2, 50 + i)));
      void'(post_read(12'h000));
      void'(post_read(12'h124));
    end
    target = responses_done + 40;
    while (responses_done < target) @(posedge clk);
    reset_axi();
    id = post_read(12'h004);
    post_command(start_word(2, 0, 1, 0, 100, 12));
    wait_axi(id);
    wait_commands();
    wait_responses();
    for (int c = 0; c < 16; c++) check_read(12'h100 + 4 * c);
    for (int k = 0; k < 32; k += 5) check_read(12'h480 + 4 * k);
    check_counters();

    set_phase("open auctions after the AXI reset");
    for (int i = 0; i < 12; i++) send_response(1, i % 2, $urandom % 32, 20 + $urandom % 200, 70 + i);
    send_response(1, 0, 103, 50, 99);
    wait_responses();
    close_auction(0);
    close_auction(1);
    close_auction(2);
    drain();
    check_counters();

    set_phase("AXI reset during a read");
    basic_configuration();
    for (int offset = 0; offset < 6; offset++) begin
      @(posedge clk);
      id = post_read(12'h100);
      void'(post_write(12'h004, 20 + offset));
      wait_edges(offset);
      reset_axi();
      check_read(12'h004);
      check_read(12'h100);
    end

    set_phase("AXI clock after the AXI reset");
    basic_configuration();
    axi_write(12'h004, 90);
    start_auction(4, 0, 0, 0, 1000, 44);
    send_response(4, 0, 3, 100, 1);
    send_response(4, 1, 3, 5000, 2);
    wait_responses();
    close_auction(4);
    drain();
    check_counters();

    set_phase("counter clear at the first AXI edge after the AXI reset");
    clear_after_axi_reset();

    set_phase("counter clear held behind a write answer at the AXI reset");
    clear_held_at_axi_reset();
  endtask

  // The clear waits in the master through the reset, and responses run across it.
  task automatic clear_after_axi_reset();
    int id;
    int first;
    longint clear_edge;
    longint release_edge;

    drain();
    first = response_edges.size();
    @(posedge clk);
    for (int i = 0; i < 40; i++) send_response(9, i % 2, 4, 10, 800 + i);
    axi_reset_request = 4;
    while (axi_reset_request != 0) @(posedge clk);
    id = post_write(12'h010, 32'h1);
    while (axi_reset_left != 0) @(posedge clk);
    release_edge = axi_release_step + 2;
    wait_axi(id);
    wait_responses();
    drain();
    clear_edge = axi_perform_edge[id];
    $display("AXI reset: aresetn first sampled high at %s", from_clear(release_edge, clear_edge));
    if (responses_within(first, 0, clear_edge - 2) == 0 || responses_within(first, clear_edge - 1, edge_count) == 0)
      fail($sformatf("responses did not run across the clear at edge %0d", clear_edge));
    check_counters();
  endtask

  // The first write's answer is held with bready low, so the clear stays in the write registers until
  // the AXI reset drops it. In the second pass bready rises with the reset.
  task automatic clear_held_at_axi_reset();
    int write_id;
    int clear_id;
    longint start;

    for (int pass = 0; pass < 2; pass++) begin
      drain();
      check_counters();
      if (model.counter[0] == 0) fail("no responses counted before the held counter clear");
      @(posedge clk);
      write_overlap = 1;
      bready_low_until = edge_count + 100000;
      write_id = post_write(12'h004, 33);
      clear_id = post_write(12'h010, 32'h1);
      start = edge_count;
      while (!(held_writes.size() != 0 && held_writes[0].id == clear_id)) begin
        @(posedge clk);
        if (edge_count - start > 400) begin
          fail("the counter clear was not taken behind the waiting write answer");
          break;
        end
      end
      wait_edges(8);
      bready_in_reset = pass == 1;
      axi_reset_request = 4;
      while (axi_reset_request != 0) @(posedge clk);
      bready_low_until = 0;
      write_overlap = 0;
      while (axi_reset_left != 0) @(posedge clk);
      wait_edges(8);
      bready_in_reset = 0;
      if (!axi_dropped[write_id] || !axi_dropped[clear_id])
        fail("a write held at the AXI reset was answered");
      check_counters();
      check_read(12'h004);
    end
    axi_write(12'h010, 32'h1);
    check_counters();
  endtask

  // RESETS ACROSS AN AXI TRANSFER
  task automatic test_reset_transfer();
    int write_id;
    int read_id;
    bit [31:0] count_before;
    string reset_names [3] = '{"core", "AXI", "both"};

    basic_configuration();
    start_auction(0, 0, 0, 0, 1000, 1);
    for (int i = 0; i < 6; i++) send_response(0, 0, i, 10, i);
    wait_responses();
    wait_edges(8);

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 10; offset++) begin
        set_phase($sformatf("%s reset %0d cycles into an AXI transfer", reset_names[kind], offset));
        if (kind != 0) basic_configuration();
        axi_write(12'h004, 55);
        if (kind != 0 && offset % 2 == 1) continue;
        @(posedge clk);
        while (!axi_plan_next) @(posedge clk);
        count_before = model.counter[0];
        write_id = post_write(12'h004, 77);
        read_id = post_read(12'h040, 2, count_before);
        wait_edges(offset);
        if (kind == 0) core_reset_request = 8;
        if (kind == 1) axi_reset_request = 4;
        if (kind == 2) begin
          core_reset_request = 8;
          axi_reset_request = 4;
        end
        @(posedge clk);
        @(posedge clk);
        if (kind != 1) begin
          post_command(start_word(1, 0, 0, 0, 50, 2));
          post_response(customer_word(1, 0, 20, 3));
        end
        if (kind != 0) void'(post_read(12'h004));
        while (core_reset_left != 0 || axi_reset_left != 0 || axi_reset_request != 0) @(posedge clk);
        wait_axi(write_id);
        wait_axi(read_id);
        wait_commands();
        wait_responses();
        wait_core_ready();
        check_read(12'h004);
        check_read(12'h040);
        if (model.open[1]) close_auction(1);
        drain();
      end
    check_counters();
  endtask

  // REJECTIONS
  task automatic test_rejections();
    bit [31:0] data;
    bit [1:0] resp;
    int left;
    int burst;

    set_phase("configuration for rejections");
    write_class(0, 1, 1, 0, 0);
    write_class(1, 1, 0, 1, 500);
    write_class(2, 0, 1, 0, 0);
    for (int k = 0; k < 32; k++) write_tick(1, k, (k < 4) ? 10 * k : (k < 8) ? 30 : 10 * k + 5);

    set_phase("command rejections");
    start_auction(0, 0, 5, 1, 3000, 10);
    start_auction(0, 0, 5, 1, 3000, 10);
    start_auction(1, 0, 5, 1, 0, 10);
    start_auction(2, 0, 5, 2, 100, 10);
    send_command({2'b00, 4'd3, 58'h1234});
    send_command({2'b11, 4'd3, 58'h5678});
    close_auction(4);
    drain();
    check_counters();

    set_phase("response rejections");
    send_response(5, 0, 10, 100, 1);
    send_response(0, 0, 11, 100, 2);
    send_response(0, 0, 30, 100, 3);
    send_response(0, 1, 75, 100, 4);
    send_response(0, 0, 10, 0, 5);
    send_response(0, 1, 10, 501, 6);
    send_response(0, 1, 10, 500, 7);
    send_response(0, 0, 65535, 1, 8);
    wait_responses();
    @(posedge clk);
    post_command(start_word(6, 0, 0, 0, 100, 10), edge_count + 3);
    post_response(customer_word(6, 0, 10, 9), edge_count + 3);
    wait_commands();
    wait_responses();
    if (response_edges[$] != last_command_edge)
      fail("response and start were not accepted in one cycle");
    start_auction(7, 0, 0, 0, 1048575, 10);
    send_response(7, 0, 4, 1048575, 11);
    send_response(7, 0, 4, 1, 12);
    send_response(7, 1, 4, 1048575, 13);
    send_response(7, 1, 4, 1048575, 14);
    wait_responses();
    drain();
    check_counters();

    set_phase("late responses");
    @(posedge clk);
    post_command(close_word(0), edge_count + 3);
    post_response(customer_word(0, 10, 7, 20), edge_count + 3);
    post_response(customer_word(0, 10, 7, 21), edge_count + 4);
    wait_commands();
    wait_responses();
    drain();
    close_auction(6);
    close_auction(7);
    drain();
    check_counters();

    set_phase("store space rejection");
    for (int a = 8; a < 16; a++) start_auction(a, 0, 0, 0, 100000, a);
    for (int a = 8; a < 16; a++)
      for (int tick = 0; tick < 32; tick++)
        for (int i = 0; i < 4; i++) send_response(a, 1, tick, 1 + i, a * 100 + tick);
    send_response(8, 0, 0, 5, 1);
    wait_responses();
    drain();
    check_counters();
    close_all();
    check_counters();

    set_phase("AXI error responses");
    axi_write(12'h000, 32'h1);
    axi_write(12'h008, 32'hffff);
    axi_write(12'h00c, 32'h7);
    axi_write(12'h040, 32'h5);
    axi_write(12'h064, 32'h5);
    axi_write(12'h010, 32'h5);
    axi_write(12'h068, 32'h5);
    axi_write(12'h140, 32'h5);
    axi_write(12'h200, 32'h5);
    axi_write(12'h3fc, 32'h5);
    axi_write(12'h600, 32'h5);
    axi_write(12'hffc, 32'h5);
    check_read(12'h000);
    check_read(12'h00c);
    check_read(12'h010);
    check_read(12'h068);
    check_read(12'h140);
    check_read(12'h600);
    check_read(12'hffc);

    set_phase("guarantee range");
    axi_write(12'h004, 100);
    check_read(12'h004);
    axi_write(12'h004, 101);
    check_read(12'h004);
    axi_write(12'h004, 127);
    check_read(12'h004);
    axi_write(12'h004, 0);
    check_read(12'h004);
    axi_write(12'h004, 33, 4'h0);
    check_read(12'h004);
    axi_write(12'h004, 100);
    start_auction(3, 0, 0, 0, 1000, 30);
    send_response(3, 0, 2, 100, 1);
    send_response(3, 1, 2, 5000, 2);
    wait_responses();
    axi_write(12'h004, 127);
    close_auction(3);
    drain();
    check_counters();
    axi_read(12'h004, data, resp);
    if (data != 100) fail($sformatf("guarantee %0d after refused writes, expected 100", data));

    // Responses to an auction that is not open are refused but still take a sequence number, one
    // a cycle, which brings the wrap within reach of a short run.
    set_phase("sequence numbers across the wrap");
    start_auction(4, 0, 31, 1, 100000, 40);
    left = (65533 - int'(model.next_sequence) + 65536) % 65536;
    while (left > 0) begin
      burst = left < 8192 ? left : 8192;
      for (int i = 0; i < burst; i++) send_response(5, i % 2, 0, 1, i);
      wait_responses();
      left -= burst;
    end
    for (int i = 0; i < 6; i++) send_response(4, i % 2, 10 * (i % 3), 50 + i, 1000 + i);
    wait_responses();
    if (model.last_sequence != 2)
      fail($sformatf("last response got sequence number %0d in the model, expected 2", model.last_sequence));
    close_auction(4);
    drain();
    check_counters();
  endtask

  // STORE SPACE
  task automatic test_store_full();
    int sizes [256];
    int id;

    basic_configuration();

    set_phase("1024 responses fill the store");
    for (int a = 0; a < 16; a++) start_auction(a, a % 2, 16, 0, 1000000, a);
    for (int tick = 0; tick < 16; tick++)
      for (int a = 0; a < 16; a++)
        for (int i = 0; i < 4; i++) send_response(a, a % 3 == 0, a % 2 ? 31 - tick : tick, 1 + $urandom % 1000, 4 * tick + i);
    send_response(0, 0, 20, 10, 1);
    send_response(5, 0, 1, 10, 2);
    send_response(9, 1, 30, 10, 3);
    wait_responses();
    drain();
    check_counters();
    close_all();
    check_counters();

    set_phase("store nearly full with new-block responses back to back");
    for (int a = 0; a < 8; a++) start_auction(a, 0, 0, 0, 500000, a);
    for (int c = 0; c < 254; c++) begin
      sizes[c] = 1 + $urandom % 4;
      for (int i = 0; i < sizes[c]; i++) send_response(c / 32, 0, c % 32, 1 + $urandom % 500, c);
    end
    wait_responses();
    wait_edges(8);
    check_read(12'h008);
    send_response(7, 0, 30, 11, 1);
    send_response(7, 0, 31, 12, 2);
    send_response(7, 1, 31, 13, 3);
    send_response(7, 1, 0, 14, 4);
    for (int c = 0; c < 254; c++)
      if (sizes[c] < 4) begin
        send_response(c / 32, 0, c % 32, 15, 5);
        break;
      end
    wait_responses();
    drain();
    check_counters();
    close_all();
    check_counters();

    set_phase("256 blocks of one professional each");
    for (int a = 0; a < 8; a++) start_auction(a, a % 2, 16, 1, 400000, a);
    for (int tick = 0; tick < 32; tick++)
      for (int a = 0; a < 8; a++) send_response(a, 1, tick, 100 + $urandom % 100, a * 32 + tick);
    wait_responses();
    wait_edges(8);
    check_read(12'h008);
    for (int a = 0; a < 8; a++) send_response(a, 1, (a * 5) % 32, 77, 500 + a);
    send_response(3, 1, 15, 78, 600);
    send_response(3, 1, 15, 79, 601);
    send_response(3, 1, 15, 80, 602);
    send_response(3, 0, 15, 81, 603);
    wait_responses();
    drain();
    check_counters();
    close_all();
    check_counters();

    // The store keeps read data for one cycle only, so a block that comes back during a stall is
    // held in the sweep. Every pass here is longer than the sweep pipeline, so that blocks come back
    // while the fill link is stalled for several cycles.
    set_phase("passes of several blocks under back-pressure");
    fill_ready_mode = 2;
    start_auction(0, 0, 31, 1, 1000000, 70);
    start_auction(1, 1, 31, 0, 3000, 71);
    start_auction(2, 0, 31, 1, 1500, 72);
    start_auction(3, 0, 0, 0, 100, 73);
    for (int i = 0; i < 22; i++) send_response(0, 0, 6, 1 + $urandom % 400, 100 + i);
    for (int i = 0; i < 21; i++) send_response(0, 1, 6, 1 + $urandom % 400, 200 + i);
    for (int i = 0; i < 9; i++) send_response(0, 0, 7, 1 + $urandom % 400, 300 + i);
    for (int i = 0; i < 6; i++) send_response(1, 0, 25, 40 + $urandom % 50, 400 + i);
    for (int i = 0; i < 5; i++) send_response(1, 1, 25, 80 + $urandom % 40, 500 + i);
    for (int i = 0; i < 3; i++) send_response(1, 0, 20, 100 + $urandom % 100, 600 + i);
    for (int i = 0; i < 30; i++) send_response(1, 1, 20, 100 + $urandom % 200, 700 + i);
    for (int i = 0; i < 24; i++) send_response(2, 0, 3, 100, 800 + i);
    send_response(3, 0, 9, 10, 900);
    wait_responses();
    close_auction(0);
    close_auction(2);
    drain();

    set_phase("STATUS read during a stalled sweep");
    fill_ready_mode = 3;
    close_auction(1);
    wait_edges(40);
    id = post_read(12'h008, 1);
    wait_axi(id);
    if (axi_data[id][16] !== 1'b1 || axi_data[id][15:0] !== 16'(model.open_mask()))
      fail($sformatf("STATUS %h during the sweep of auction 1, expected sweep running and open auctions %04h",
                     axi_data[id], model.open_mask()));
    fill_ready_mode = 2;
    drain();
    fill_ready_mode = 0;
    close_all();
    check_counters();
  endtask

  // TICK TOTALS
  task automatic test_tick_limit();
    basic_configuration();
    axi_write(12'h004, 100);
    write_class(2, 1, 0, 0, 0);

    set_phase("customer totals at the limit");
    start_auction(0, 0, 0, 2, 1048575, 5);
    send_response(0, 0, 3, 1048575, 1);
    send_response(0, 0, 3, 1, 2);
    send_response(0, 0, 4, 1040000, 3);
    send_response(0, 0, 4, 20000, 4);
    send_response(0, 0, 4, 8575, 5);
    send_response(0, 0, 4, 1, 6);
    send_response(0, 0, 5, 1000000, 7);
    send_response(0, 0, 5, 48576, 8);
    send_response(0, 0, 5, 48575, 9);
    wait_responses();
    drain();
    check_counters();
    check_read(12'h008);
    close_auction(0);
    drain();

    set_phase("professional totals at the limit");
    start_auction(1, 1, 31, 2, 1048575, 6);
    send_response(1, 1, 30, 524288, 1);
    send_response(1, 1, 30, 524287, 2);
    send_response(1, 1, 30, 1, 3);
    send_response(1, 1, 30, 7, 4);
    send_response(1, 1, 20, 1048575, 5);
    send_response(1, 1, 20, 1048575, 6);
    send_response(1, 0, 20, 1048575, 7);
    wait_responses();
    close_auction(1);
    drain();

    set_phase("pro rata at the limit");
    start_auction(2, 0, 0, 1, 1048574, 7);
    send_response(2, 1, 9, 349525, 1);
    send_response(2, 1, 9, 349525, 2);
    send_response(2, 1, 9, 349525, 3);
    send_response(2, 1, 9, 1, 4);
    send_response(2, 1, 9, 1, 5);
    wait_responses();
    close_auction(2);
    drain();

    set_phase("guarantee at the largest quantity");
    axi_write(12'h004, 99);
    start_auction(3, 1, 0, 0, 1048575, 8);
    send_response(3, 1, 12, 1048575, 1);
    send_response(3, 0, 12, 1, 2);
    wait_responses();
    close_auction(3);
    drain();
    check_counters();
  endtask

  // CLOSES AGAINST RESPONSES
  task automatic race_case(int auction, bit professional_type, bit new_tick, int lead);
    longint base;
    int tick = new_tick ? 4 : 10;

    start_auction(auction, 0, 31, 1, 100000, 50 + auction);
    send_response(auction, 0, 10, 100, 1);
    send_response(auction, 1, 10, 200, 2);
    send_response(auction, 0, 12, 300, 3);
    send_response(auction, 1, 12, 400, 4);
    wait_responses();
    wait_edges(6);
    @(posedge clk);
    base = edge_count + 2;
    post_response(response_word(auction, professional_type, tick, 77, 9), base);
    post_command(close_word(auction), base + lead);
    wait_commands();
    wait_responses();
    if (last_close_edge - response_edges[$] != lead)
      fail($sformatf("response accepted at edge %0d and close at edge %0d, wanted %0d cycles apart",
                     response_edges[$], last_close_edge, lead));
    drain();
  endtask

  task automatic test_close_race();
    longint first_close;
    longint b_close;
    longint b_accepted;

    basic_configuration();
    latency_enforced = 1;

    for (int lead = 0; lead < 4; lead++)
      for (int kind = 0; kind < 4; kind++) begin
        set_phase($sformatf("%s at %s tick %0d cycles before the close", kind % 2 ? "professional" : "customer",
                            kind / 2 ? "a new" : "an existing", lead));
        race_case(kind, kind % 2, kind / 2, lead);
      end
    check_counters();

    set_phase("back-to-back closes");
    for (int a = 0; a < 4; a++) begin
      start_auction(a, a % 2, 16, 0, 500, a);
      send_response(a, 0, 3 + a, 100, a);
      send_response(a, 1, 3 + a, 300, a);
      send_response(a, 0, 28 - a, 100, a);
    end
    wait_responses();
    @(posedge clk);
    for (int a = 0; a < 4; a++) post_command(close_word(a), edge_count + 2);
    wait_commands();
    drain();

    set_phase("start and close in consecutive commands");
    @(posedge clk);
    post_command(start_word(9, 0, 3, 0, 250, 9), edge_count + 2);
    post_command(close_word(9), edge_count + 2);
    wait_commands();
    drain();
    check_counters();

    set_phase("response held in the skid buffer during another sweep");
    start_auction(0, 0, 31, 1, 9000, 1);
    start_auction(1, 0, 31, 1, 9000, 2);
    for (int i = 0; i < 96; i++) send_response(0, 1, 6, 90 + $urandom % 30, i);
    send_response(1, 0, 9, 50, 500);
    wait_responses();
    @(posedge clk);
    post_command(close_word(0), edge_count + 2);
    post_command(close_word(1), edge_count + 2);
    for (int i = 0; i < 12; i++) post_response(customer_word(1, 2, 10 + i, 600 + i), edge_count + 4);
    while (commands_done < commands_queued - 1) @(posedge clk);
    first_close = last_close_edge;
    wait_commands();
    b_close = last_close_edge;
    wait_responses();
    b_accepted = 0;
    foreach (response_edges[i])
      if (response_edges[i] > first_close && response_edges[i] < b_close) b_accepted++;
    if (b_accepted == 0)
      fail("no response for the second auction was accepted during the first sweep");
    $display("skid case: %0d responses accepted between the closes at edges %0d and %0d", b_accepted, first_close, b_close);
    drain();
    check_counters();

    set_phase("first transfers after a long idle");
    wait_edges(3000);
    post_command(start_word(2, 1, 0, 0, 600, 3));
    wait_commands();
    post_response(customer_word(2, 20, 100, 1));
    wait_responses();
    wait_edges(3000);
    axi_write(12'h004, 25);
    wait_edges(3000);
    post_response(professional_word(2, 20, 800, 2));
    wait_responses();
    close_auction(2);
    drain();
    check_read(12'h004);
    check_counters();
  endtask

  // AXI CLOCK PHASE
  task automatic test_axi_phase();
    int write_id;
    int read_id;
    int queued_ids [5];
    bit [11:0] address;
    bit [11:0] queued_addresses [5] = '{12'h000, 12'h104, 12'h424, 12'h00c, 12'h530};

    read_lanes();
    basic_configuration();
    axi_ready_random = 1;

    set_phase("write address and data in either order");
    for (int delay = 0; delay < 4; delay++) begin
      write_id = post_write(12'h104, class_value(1, delay % 2, delay, 10 * delay), 4'hf, delay, 0);
      wait_axi(write_id);
      check_read(12'h104);
      write_id = post_write(12'h420 + 4 * delay, 1000 + delay, 4'hf, 0, delay);
      wait_axi(write_id);
      check_read(12'h420 + 4 * delay);
    end

    set_phase("write and read of one address in one AXI cycle");
    axi_ready_random = 0;
    for (int i = 0; i < 6; i++) begin
      address = i % 3 == 0 ? 12'h004 : i % 3 == 1 ? 12'h10c : 12'h514;
      @(posedge clk);
      write_id = post_write(address, i % 3 == 0 ? 10 + i : 200 + i, 4'hf, 0, 0, edge_count + 4);
      read_id = post_read(address, 0, 0, edge_count + 4);
      wait_axi(write_id);
      wait_axi(read_id);
      if (axi_read_edge[read_id] == axi_write_edge[write_id])
        $display("same-cycle access of %03h: read returned %h", address, axi_data[read_id]);
      else
        fail($sformatf("write and read of %03h were performed at AXI edges %0d and %0d, not in one cycle",
                       address, axi_write_edge[write_id], axi_read_edge[read_id]));
      check_read(address);
    end

    set_phase("read in the AXI cycle after a write");
    @(posedge clk);
    write_id = post_write(12'h004, 66, 4'hf, 0, 0, edge_count + 4);
    read_id = post_read(12'h004, 0, 0, edge_count + 6);
    wait_axi(write_id);
    wait_axi(read_id);

    // The expected value is taken when AR is accepted, and a read held behind a waiting answer is
    // performed later, so these reads name registers that nothing writes meanwhile.
    set_phase("reads issued while a read answer waits");
    read_overlap = 1;
    for (int stall = 0; stall < 12; stall += 3) begin
      @(posedge clk);
      rready_low_until = edge_count + 4 * stall;
      foreach (queued_addresses[i]) queued_ids[i] = post_read(queued_addresses[i]);
      foreach (queued_ids[i]) wait_axi(queued_ids[i]);
    end
    read_overlap = 0;

    set_phase("byte strobes");
    axi_write(12'h530, 32'hffff_ffff, 4'h1);
    check_read(12'h530);
    axi_write(12'h530, 32'h0000_ab00, 4'h2);
    check_read(12'h530);
    axi_write(12'h118, 32'h00ff_fff3, 4'h4);
    check_read(12'h118);
    axi_write(12'h118, 32'h0000_0033, 4'h1);
    check_read(12'h118);
    axi_write(12'h004, 32'h0000_0050, 4'h1);
    check_read(12'h004);

    set_phase("AXI clock held by the chip");
    @(posedge clk);
    write_id = post_write(12'h108, class_value(1, 1, 0, 77));
    wait_edges(2);
    axi_running = 0;
    wait_edges(14);
    axi_running = 1;
    wait_axi(write_id);
    check_read(12'h108);

    set_phase("configuration used by the sweep");
    axi_ready_random = 1;
    fill_ready_mode = 1;
    write_class(4, 1, 1, 2, 0);
    for (int k = 0; k < 32; k++) write_tick(2, k, 500 - 7 * k);
    axi_write(12'h004, 35);
    start_auction(0, 1, 20, 4, 4000, 17);
    for (int i = 0; i < 40; i++) send_response(0, i % 2, 500 - 7 * ($urandom % 32), 50 + $urandom % 200, i);
    wait_responses();
    close_auction(0);
    drain();
    for (int round = 0; round < 2; round++) random_round(80, round);
    check_counters();

    // COUNTER CLEAR
    set_phase("COUNTER_CONTROL writes that clear nothing");
    axi_ready_random = 0;
    fill_ready_mode = 0;
    close_all();
    check_counters();
    if (model.counter[0] == 0) fail("no responses counted before the COUNTER_CONTROL writes");
    axi_write(12'h010, 32'h0);
    axi_write(12'h010, 32'hffff_fffe);
    axi_write(12'h010, 32'h1, 4'he);
    axi_write(12'h010, 32'hffff_ffff, 4'h0);
    axi_write(12'h012, 32'h0000_0100, 4'h3);
    check_read(12'h010);
    check_read(12'h013);
    check_counters();

    set_phase("COUNTER_CONTROL write with every bit set");
    axi_write(12'h011, 32'hffff_ffff, 4'h1);
    check_read(12'h010);
    check_counters();

    // auction 10 holds a customer total at the limit on tick 30, and auction 11 stays closed
    set_phase("counter clear against responses");
    start_auction(10, 0, 31, 0, 1000000, 10);
    send_response(10, 0, 30, 1048575, 1);
    wait_responses();
    clear_against_responses();

    set_phase("counter reads around the clear edge");
    clear_against_reads();

    set_phase("counter clears back to back");
    clears_back_to_back();

    set_phase("counter clear after a long idle");
    clear_after_idle();

    set_phase("counter clear during a sweep");
    clear_during_sweep();
    close_all();
    check_counters();
  endtask

  // Each pass sends one response for each of five outcomes and one refused command, while the clear
  // edge C moves across them. Passes of kinds 1 and 2 hold back the write address or the write data
  // for two AXI edges, so that the other half is taken early.
  task automatic clear_against_responses();
    int id;
    int first;
    int index;
    int accepted;
    int outcomes;
    int kept_early;
    longint start;
    longint clear_edge;
    longint offset;
    bit reached [longint];

    for (int i = 0; i < 10; i++) begin
      clear_lost_latest[i] = -1000;
      clear_kept_earliest[i] = 1000;
    end

    for (int kind = 0; kind < 3; kind++)
      for (int lead = -8; lead <= 6; lead++) begin
        drain();
        first = response_edges.size();
        @(posedge clk);
        start = edge_count + 10;
        id = post_write(12'h010, 32'h1, 4'hf, kind == 1 ? 2 : 0, kind == 2 ? 2 : 0, start);
        post_response(customer_word(10, 5, 10, 100), start + lead + (kind == 0 ? 0 : 4));
        post_response(customer_word(11, 5, 10, 101));
        post_response(customer_word(10, 777, 10, 102));
        post_response(customer_word(10, 6, 0, 103));
        post_response(customer_word(10, 30, 1, 104));
        post_command({2'b11, 62'h0}, start + lead + (kind == 0 ? 0 : 4));
        wait_axi(id);
        wait_responses();
        wait_commands();
        drain();
        read_counter_values();
        clear_edge = axi_perform_edge[id];
        reached[response_edges[first] - clear_edge] = 1;

        // RESPONSES_ACCEPTED counts at the second edge after the transfer
        accepted = responses_within(first, clear_edge - 1, edge_count);
        if (counter_values[0] != accepted)
          fail($sformatf("RESPONSES_ACCEPTED reads %0d after a clear at edge %0d with responses from %s, expected %0d",
                         counter_values[0], clear_edge, from_clear(response_edges[first], clear_edge), accepted));

        kept_early = 0;
        for (int n = first; n < response_edges.size(); n++) begin
          index = response_outcomes[n] + 1;
          offset = response_edges[n] - clear_edge;
          note_kept(index, offset, counter_values[index]);
          if (offset >= -1 && counter_values[index] != 1)
            fail($sformatf("%s reads %0d, but its response came at %s and is counted after the clear",
                           counter_name(index), counter_values[index], from_clear(response_edges[n], clear_edge)));
          if (offset <= -2 && counter_values[index] == 1) kept_early++;
        end
        outcomes = 0;
        for (int i = 1; i < 7; i++) outcomes += counter_values[i];
        if (outcomes != accepted + kept_early)
          fail($sformatf("inserted and rejected responses add up to %0d after the clear, against %0d accepted and %0d transferred by C-2 and kept",
                         outcomes, accepted, kept_early));

        offset = last_command_edge - clear_edge;
        note_kept(7, offset, counter_values[7]);
        if (offset >= 0 && counter_values[7] != 1)
          fail($sformatf("COMMANDS_REJECTED reads %0d, but its command came at %s", counter_values[7],
                         from_clear(last_command_edge, clear_edge)));
        foreach (counter_values[i])
          if ((i == 5 || i > 7) && counter_values[i] != 0)
            fail($sformatf("%s reads %0d with no such event near the clear", counter_name(i), counter_values[i]));
        adopt_counter_values();
      end

    for (longint offset = -6; offset <= 1; offset++)
      if (!reached.exists(offset)) fail($sformatf("no pass sent its first response at %s", from_clear(offset, 0)));
    for (int i = 1; i < 8; i++) begin
      if (i == 5) continue;
      if (clear_lost_latest[i] >= clear_kept_earliest[i])
        fail($sformatf("%s lost an event from %s but kept one from %s", counter_name(i),
                       from_clear(clear_lost_latest[i], 0), from_clear(clear_kept_earliest[i], 0)));
      else
        $display("counter clear: %s keeps the events of transfers from %s on", counter_name(i),
                 from_clear(clear_kept_earliest[i], 0));
    end
  endtask

  // A stream of responses, every second one to the closed auction 11, runs across the clear, and one
  // counter is read at C-2, C, C+2 or C+4.
  task automatic clear_against_reads();
    int shifts [4] = '{-2, 0, 2, 4};
    bit [11:0] address;
    int write_id;
    int read_id;
    int first;
    int low;
    int high;
    longint start;
    longint clear_edge;
    longint read_edge;
    bit [31:0] data;

    for (int n = 0; n < 8; n++) begin
      address = n < 4 ? 12'h040 : 12'h048;
      drain();
      axi_write(12'h010, 32'h1);
      first = response_edges.size();
      @(posedge clk);
      start = edge_count + 40;
      for (int i = 0; i < 60; i++)
        post_response(customer_word(i % 2 ? 10 : 11, 7, 1, i), i == 0 ? start - 30 : 0);
      write_id = post_write(12'h010, 32'h1, 4'hf, 0, 0, start);
      read_id = post_read(address, 1, 0, start + shifts[n % 4]);
      wait_axi(write_id);
      wait_axi(read_id);
      wait_responses();
      drain();
      clear_edge = axi_perform_edge[write_id];
      read_edge = axi_perform_edge[read_id];
      data = axi_data[read_id];
      if (read_edge - clear_edge != shifts[n % 4])
        fail($sformatf("read of %03h performed at %s, wanted %s", address, from_clear(read_edge, clear_edge),
                       from_clear(shifts[n % 4], 0)));
      if (responses_within(first, clear_edge - 1, clear_edge - 1) != 1)
        fail($sformatf("no response transferred at C-1 for the clear at edge %0d", clear_edge));

      if (address == 12'h040) begin
        if (data != accepted_at(read_edge - 1))
          fail($sformatf("RESPONSES_ACCEPTED read at %s returned %0d, expected %0d", from_clear(read_edge, clear_edge),
                         data, accepted_at(read_edge - 1)));
      end else if (read_edge > clear_edge) begin
        if (data > read_edge - 1 - clear_edge)
          fail($sformatf("REJECT_CLOSED read at %s returned %0d, more than the edges from C+1 to the read",
                         from_clear(read_edge, clear_edge), data));
      end else begin
        // The response pipeline drains within the 16 edges that drain allows for.
        low = responses_within(first, 0, read_edge - 17, pia_model::OUT_CLOSED);
        high = responses_within(first, 0, read_edge - 2, pia_model::OUT_CLOSED);
        if (data < low || data > high)
          fail($sformatf("REJECT_CLOSED read at %s returned %0d, expected the count from before the clear, %0d to %0d",
                         from_clear(read_edge, clear_edge), data, low, high));
      end
      check_counters();
    end
  endtask

  // The stream ends near the first clear, so the second one finds at most the tail of its events.
  // The two reads are performed between the clears and after the second.
  task automatic clears_back_to_back();
    int first_id;
    int second_id;
    int between_id;
    int after_id;
    int first;
    longint start;
    longint first_clear;
    longint second_clear;
    bit ended_at_c1 = 0;

    for (int length = 21; length <= 26; length++) begin
      drain();
      first = response_edges.size();
      @(posedge clk);
      start = edge_count + 40;
      for (int i = 0; i < length; i++) post_response(customer_word(11, 8, 1, i), i == 0 ? start - 20 : 0);
      first_id = post_write(12'h010, 32'h1, 4'hf, 0, 0, start);
      second_id = post_write(12'h010, 32'h1);
      between_id = post_read(12'h040, 1, 0, start + 2);
      after_id = post_read(12'h040, 1);
      wait_axi(first_id);
      wait_axi(second_id);
      wait_axi(between_id);
      wait_axi(after_id);
      wait_responses();
      drain();
      first_clear = axi_perform_edge[first_id];
      second_clear = axi_perform_edge[second_id];
      if (!(axi_perform_edge[between_id] > first_clear && axi_perform_edge[between_id] <= second_clear &&
            axi_perform_edge[after_id] > second_clear))
        fail($sformatf("reads at edges %0d and %0d do not fall between and after the clears at %0d and %0d",
                       axi_perform_edge[between_id], axi_perform_edge[after_id], first_clear, second_clear));
      if (axi_data[between_id] != accepted_at(axi_perform_edge[between_id] - 1))
        fail($sformatf("RESPONSES_ACCEPTED read between the clears returned %0d, expected %0d", axi_data[between_id],
                       accepted_at(axi_perform_edge[between_id] - 1)));
      if (axi_data[after_id] != accepted_at(axi_perform_edge[after_id] - 1))
        fail($sformatf("RESPONSES_ACCEPTED read after the second clear returned %0d, expected %0d", axi_data[after_id],
                       accepted_at(axi_perform_edge[after_id] - 1)));
      if (response_edges[$] == first_clear - 1) ended_at_c1 = 1;
      check_counters();
    end
    $display("back-to-back clears %0d edges apart", second_clear - first_clear);
    if (!ended_at_c1) fail("no stream ended at C-1 of the first of two clears");
  endtask

  task automatic clear_after_idle();
    bit [31:0] data;
    bit [1:0] resp;

    drain();
    for (int i = 0; i < 6; i++) send_response(11, 0, 9, 1, i);
    wait_responses();
    drain();
    check_counters();
    axi_read(12'h040, data, resp);
    if (data == 0) fail("no responses counted before the idle stretch");
    wait_edges(3000);
    axi_write(12'h010, 32'h1);
    axi_read(12'h040, data, resp);
    if (data != 0) fail($sformatf("RESPONSES_ACCEPTED reads %0d after a clear on an idle block", data));
    check_counters();
  endtask

  // Auction 12 sweeps one pro-rata level of 120 professionals, and responses to auction 13 wait
  // behind the sweep while the clear falls inside it.
  task automatic clear_during_sweep();
    int id;
    int first;
    int accepted;
    int held;
    longint start;
    longint clear_edge;
    longint records_before;
    longint records_after;

    drain();
    start_auction(12, 0, 31, 0, 6000, 12);
    start_auction(13, 0, 31, 0, 100000, 13);
    for (int i = 0; i < 120; i++) send_response(12, 1, 7, 100, 600 + i);
    wait_responses();
    drain();
    check_counters();
    first = response_edges.size();
    @(posedge clk);
    start = edge_count + 10;
    post_command(close_word(12), start);
    for (int i = 0; i < 8; i++) post_response(customer_word(13, 3, 10 + i, 700 + i), i == 0 ? start + 2 : 0);
    id = post_write(12'h010, 32'h1, 4'hf, 0, 0, start + 60);
    wait_axi(id);
    records_before = records_at_clear;
    wait_commands();
    wait_responses();
    drain();
    read_counter_values();
    clear_edge = axi_perform_edge[id];
    records_after = records_received - records_before;

    // Two beats fit in the fill output, so nine records after C mean that the sweep ended after it.
    if (records_after < 9)
      fail($sformatf("only %0d records were received after the clear at edge %0d", records_after, clear_edge));
    if (counter_values[8] != 1) fail($sformatf("SWEEPS reads %0d, expected 1", counter_values[8]));
    if (counter_values[9] + 8 < records_after || counter_values[9] > records_after + 8)
      fail($sformatf("FILL_RECORDS reads %0d with %0d records received after the clear", counter_values[9], records_after));
    accepted = responses_within(first, clear_edge - 1, edge_count);
    held = responses_within(first, 0, clear_edge - 2);
    if (counter_values[0] != accepted)
      fail($sformatf("RESPONSES_ACCEPTED reads %0d, expected %0d", counter_values[0], accepted));
    if (counter_values[1] != accepted + held)
      fail($sformatf("RESPONSES_INSERTED reads %0d, expected %0d accepted and %0d held behind the sweep",
                     counter_values[1], accepted, held));
    if (held == 0) fail("no response was held behind the sweep before the clear");
    for (int i = 2; i < 8; i++)
      if (counter_values[i] != 0)
        fail($sformatf("%s reads %0d with no such event since the clear", counter_name(i), counter_values[i]));
    adopt_counter_values();
  endtask


  // RUN
  task automatic finish_run();
    int total;
    model.invariants.finish();
    total = errors + model.errors + model.invariants.errors;
    $display("SUMMARY test %s: %0d clk edges, %0d records, %0d responses, %0d commands, errors: bench %0d, model %0d, invariants %0d",
             test_name, edge_count, records_received, responses_done, commands_done, errors, model.errors,
             model.invariants.errors);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    errors = 0;
    printed = 0;
    phase = "start";
    model = new();
    test_name = "workload";
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    edge_limit = 400000;

    edge_count = 0;
    axi_edge_count = 0;
    axi_parity = seed % 2;
    axi_running = 1;
    axi_edge_now = 0;
    axi_plan_next = 0;
    axi_plan_after = axi_parity == 0;
    axi_checks_on = 0;
    core_reset_left = 0;
    core_reset_request = 0;
    core_checks_on = 0;
    core_release_edge = 0;
    core_ready_seen_cmd = 0;
    core_ready_seen_rsp = 0;
    axi_reset_left = 0;
    axi_reset_request = 0;
    axi_reset_first_low = 0;
    axi_reset_release = 0;
    axi_release_step = 0;
    commands_done = 0;
    commands_queued = 0;
    responses_done = 0;
    responses_queued = 0;
    fill_ready_mode = 0;
    axi_ready_random = 0;
    rready_low_until = 0;
    write_active = 0;
    read_active = 0;
    read_overlap = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    write_performed = 0;
    write_age = 0;
    read_age = 0;
    b_held = 0;
    r_held = 0;
    next_axi_id = 0;
    last_command_edge = 0;
    last_close_edge = 0;
    last_response_edge = 0;
    last_beat_edge = 0;
    records_received = 0;
    expect_cmd_ready_low = 0;
    latency_armed = 0;
    latency_max = 0;
    latency_count = 0;
    latency_enforced = 0;
    case_collect = 0;
    fill_held = 0;
    rsp_valid_edges = 0;
    raw_drive = 0;
    raw_drive_end = 0;
    records_at_clear = 0;
    write_overlap = 0;
    bready_low_until = 0;
    bready_in_reset = 0;
    core_rise_edge = 0;
    for (int i = 0; i < 10; i++) counter_slack[i] = 0;
    for (int a = 0; a < 16; a++) begin
      pro_first_edge[a] = 0;
      pro_last_edge[a] = 0;
      pro_records[a] = 0;
    end
    sample = '0;
    earlier = '0;

    scan_en = 0;
    scan_in = 0;
    cmd_valid = 0;
    cmd_data = 0;
    rsp_valid = 0;
    rsp_data = 0;
    fill_ready = 1;
    s_axi_aclken = axi_plan_after;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_rready = 0;

    // power-up reset of both domains at their minimum lengths, unless the test starts from a random state
    if (test_name == "random_start") begin
      rst_n = 1;
      s_axi_aresetn = 1;
      raw_drive = 1;
    end else begin
      rst_n = 0;
      s_axi_aresetn = 0;
      core_reset_left = 8;
      axi_reset_left = 4;
      axi_reset_first_low = 1;
      wait_edges(2);
      while (core_reset_left != 0 || axi_reset_left != 0) @(posedge clk);
      core_checks_on = 1;
      wait_core_ready();
    end

    set_phase(test_name);
    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "random": test_random();
      "random_start": test_random_start();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_transfer": test_reset_transfer();
      "rejections": test_rejections();
      "store_full": test_store_full();
      "tick_limit": test_tick_limit();
      "close_race": test_close_race();
      "axi_phase": test_axi_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
