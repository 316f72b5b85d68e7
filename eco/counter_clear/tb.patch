diff -Naru a/tb/pia_model.sv b/tb/pia_model.sv
--- a/tb/pia_model.sv
+++ b/tb/pia_model.sv
@@ -97,7 +97,7 @@
       total[i] = 0;
     end
     blocks_used = 0;
-    for (int i = 0; i < 10; i++) counter[i] = 0;
+    clear_counters();
     next_sequence = 0;
     expected.delete();
     invariants.reset();
@@ -111,6 +111,15 @@
         tick_table[t][k] = k;
   endfunction
 
+  // COUNTERS
+  function void clear_counters();
+    for (int i = 0; i < 10; i++) counter[i] = 0;
+  endfunction
+
+  function bit clears_counters(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
+    return address[11:2] == 10'h004 && strobe[0] && data[0];
+  endfunction
+
   function int chain_index(int auction, int tick, bit professional);
     return (auction * 32 + tick) * 2 + int'(professional);
   endfunction
@@ -147,6 +156,8 @@
       guarantee = value[6:0];
       return 2'b00;
     end
+    // The clear takes effect at the edge where the slave performs the write, so the bench applies it.
+    if (address == 12'h010) return 2'b00;
     if (address >= 12'h100 && address < 12'h140) begin
       value = merge(class_rule[address[5:2]], data, strobe);
       class_rule[address[5:2]] = value & 32'h00ff_ffff;
@@ -169,6 +180,7 @@
     else if (address == 12'h004) data = guarantee;
     else if (address == 12'h008) data = open_mask() | (free_blocks() << 17);
     else if (address == 12'h00c) data = lanes;
+    else if (address == 12'h010) data = 0;
     else if (address >= 12'h040 && address <= 12'h064) data = counter[(address - 12'h040) >> 2];
     else if (address >= 12'h100 && address < 12'h140) data = class_rule[address[5:2]];
     else if (address >= 12'h400 && address < 12'h600) data = tick_table[address[8:7]][address[6:2]];
diff -Naru a/tb/pia_tb.sv b/tb/pia_tb.sv
--- a/tb/pia_tb.sv
+++ b/tb/pia_tb.sv
@@ -193,6 +193,35 @@
   bit          raw_drive;             // random inputs with no checking, before the first reset
   bit          raw_drive_end;
 
+  // COUNTER CLEAR
+  typedef struct {
+    longint      edge_number;
+    bit          response;
+    int unsigned step [10];
+  } counted_t;
+
+  typedef struct {
+    axi_t        item;
+    bit [1:0]    resp;
+    longint      taken_edge;
+  } write_flight_t;
+
+  counted_t    counted [$];           // model counter steps since the bench last drained
+  int unsigned counter_slack [10];    // counts the DUT may hold above the model after a clear
+  axi_t        held_writes [$];       // taken by the slave and not yet performed, oldest first
+  int          held_reads [$];
+  longint      clear_edges [$];
+  longint      axi_perform_edge [int];
+  longint      records_at_clear;
+  bit          write_overlap;         // next write may go out while an earlier write waits for B
+  write_flight_t write_flight [$];
+  longint      bready_low_until;      // bready held low before this clk edge
+  bit          bready_in_reset;
+  longint      core_rise_edge;        // first edge that samples rst_n high after a core reset
+  bit [31:0]   counter_values [10];
+  int          clear_lost_latest [10];
+  int          clear_kept_earliest [10];
+
   // ERRORS
   function void fail(string message);
     errors++;
@@ -276,6 +305,10 @@
       return;
     end
 
+    // WRITE AND READ PERFORMED AT THIS EDGE
+    if (s_axi_bvalid === 1'b1 && sample.bvalid !== 1'b1) write_performed_now();
+    if (s_axi_rvalid === 1'b1 && sample.rvalid !== 1'b1) read_performed_now();
+
     // TRANSFERS AT THIS EDGE
     core_live = rst_n === 1'b1;
     if (core_live) core_low_edges = 0;
@@ -422,12 +455,15 @@
       core_reset_left = core_reset_request;
       core_reset_request = 0;
       model.reset_core();
+      counted.delete();
+      for (int i = 0; i < 10; i++) counter_slack[i] = 0;
       drop_core_traffic();
     end else if (core_reset_left > 0) begin
       core_reset_left--;
       if (core_reset_left == 0) begin
         rst_n = 1;
         core_release_edge = edge_count + 1;
+        core_rise_edge = edge_count + 1;
         core_ready_seen_cmd = 0;
         core_ready_seen_rsp = 0;
       end
@@ -450,9 +486,12 @@
   // COMMAND LINK
   task automatic take_command();
     bit [63:0] d = cmd_data;
+    int unsigned previous [10];
+    previous = model.counter;
     commands_done++;
     last_command_edge = edge_count;
     model.command(d);
+    note_counted(0, previous);
     if (d[63:62] == 2'b10) begin
       last_close_edge = edge_count;
       expect_cmd_ready_low = 1;
@@ -478,9 +517,12 @@
 
   // RESPONSE LINK
   task automatic take_response(bit open_at_acceptance);
+    int unsigned previous [10];
+    previous = model.counter;
     responses_done++;
     last_response_edge = edge_count;
     model.response(rsp_data, open_at_acceptance);
+    note_counted(1, previous);
     response_edges.push_back(edge_count);
     response_outcomes.push_back(model.last_outcome);
   endtask
@@ -556,6 +598,7 @@
       else begin
         ar_done = 1;
         read_accepted_edge = axi_edge_count;
+        held_reads.push_back(read_item.id);
         model.read_register(read_item.address, data, resp);
         read_expected = data;
         read_expected_resp = resp;
@@ -573,6 +616,7 @@
       write_performed = 1;
       write_performed_edge = axi_edge_count;
       write_expected = model.write_register(write_item.address, write_item.data, write_item.strobe);
+      held_writes.push_back(write_item);
     end
 
     // answers still standing in the two AXI edges after the reset is sampled belong to dropped transfers
@@ -582,9 +626,17 @@
       return;
     end
 
-    if (sample.bvalid === 1'b1 && !(write_active && write_performed))
+    if (sample.bvalid === 1'b1 && !(write_active && write_performed) && write_flight.size() == 0)
       fail("bvalid with no write performed");
-    else if (b_fire) begin
+    else if (b_fire && write_flight.size() != 0) begin
+      if (sample.bresp !== write_flight[0].resp)
+        fail($sformatf("write of %h to %03h (strobe %b): bresp %0d, expected %0d", write_flight[0].item.data,
+                       write_flight[0].item.address, write_flight[0].item.strobe, sample.bresp, write_flight[0].resp));
+      axi_resp[write_flight[0].item.id] = sample.bresp;
+      axi_write_edge[write_flight[0].item.id] = write_flight[0].taken_edge;
+      axi_done[write_flight[0].item.id] = 1;
+      void'(write_flight.pop_front());
+    end else if (b_fire) begin
       if (sample.bresp !== write_expected)
         fail($sformatf("write of %h to %03h (strobe %b): bresp %0d, expected %0d",
                        write_item.data, write_item.address, write_item.strobe, sample.bresp, write_expected));
@@ -601,6 +653,7 @@
       bit [31:0] expected;
       bit [1:0] expected_resp;
       longint accepted_edge;
+      int counter_index;
 
       if (read_flight.size() != 0) begin
         item = read_flight[0].item;
@@ -622,7 +675,11 @@
         model.lanes = sample.rdata;
         expected = sample.rdata;
       end
-      if (item.check == 0 && (sample.rdata !== expected || sample.rresp !== expected_resp))
+      counter_index = int'(item.address[11:2]) - 16;
+      if (item.check == 0 && counter_index >= 0 && counter_index < 10 && counter_slack[counter_index] != 0 &&
+          sample.rresp === expected_resp)
+        adopt_counter(counter_index, sample.rdata, expected);
+      else if (item.check == 0 && (sample.rdata !== expected || sample.rresp !== expected_resp))
         fail($sformatf("read of %03h: %h resp %0d, expected %h resp %0d",
                        item.address, sample.rdata, sample.rresp, expected, expected_resp));
       if (item.check == 2 && (sample.rdata !== expected && sample.rdata !== item.alternate))
@@ -658,7 +715,7 @@
       s_axi_awvalid = 0;
       s_axi_wvalid = 0;
       s_axi_arvalid = 0;
-      s_axi_bready = 0;
+      s_axi_bready = bready_in_reset;
       s_axi_rready = 0;
       return;
     end
@@ -673,6 +730,14 @@
       return;
     end
 
+    if (write_overlap && write_active && write_performed) begin
+      write_flight_t flight;
+      flight.item = write_item;
+      flight.resp = write_expected;
+      flight.taken_edge = write_performed_edge;
+      write_flight.push_back(flight);
+      write_active = 0;
+    end
     if (!write_active && write_queue.size() != 0 && edge_count >= write_queue[0].not_before) begin
       write_item = write_queue.pop_front();
       write_active = 1;
@@ -687,7 +752,7 @@
     s_axi_awprot = 3'($urandom);
     s_axi_wdata = write_item.data;
     s_axi_wstrb = write_item.strobe;
-    s_axi_bready = axi_ready_random ? 1'($urandom) : 1'b1;
+    s_axi_bready = edge_count < bready_low_until ? 1'b0 : axi_ready_random ? 1'($urandom) : 1'b1;
     if (write_active) write_age++;
 
     if (read_overlap && read_active && ar_done) begin
@@ -728,7 +793,14 @@
       axi_dropped[read_flight[i].item.id] = 1;
       axi_done[read_flight[i].item.id] = 1;
     end
+    foreach (write_flight[i]) begin
+      axi_dropped[write_flight[i].item.id] = 1;
+      axi_done[write_flight[i].item.id] = 1;
+    end
     read_flight.delete();
+    write_flight.delete();
+    held_writes.delete();
+    held_reads.delete();
     write_queue.delete();
     read_queue.delete();
     write_active = 0;
@@ -737,6 +809,115 @@
     r_held = 0;
   endtask
 
+  // COUNTER CLEAR
+  function automatic string counter_name(int index);
+    case (index)
+      0: return "RESPONSES_ACCEPTED";
+      1: return "RESPONSES_INSERTED";
+      2: return "REJECT_CLOSED";
+      3: return "REJECT_TICK";
+      4: return "REJECT_SIZE";
+      5: return "REJECT_FULL";
+      6: return "REJECT_TOTAL";
+      7: return "COMMANDS_REJECTED";
+      8: return "SWEEPS";
+      default: return "FILL_RECORDS";
+    endcase
+  endfunction
+
+  function automatic string from_clear(longint edge_number, longint clear_edge);
+    if (edge_number == clear_edge) return "C";
+    if (edge_number > clear_edge) return $sformatf("C+%0d", edge_number - clear_edge);
+    return $sformatf("C-%0d", clear_edge - edge_number);
+  endfunction
+
+  function automatic void note_counted(bit response, int unsigned previous [10]);
+    counted_t entry;
+    entry.edge_number = edge_count;
+    entry.response = response;
+    for (int i = 0; i < 10; i++) entry.step[i] = model.counter[i] - previous[i];
+    counted.push_back(entry);
+  endfunction
+
+  // The model takes a clear at the edge where bvalid rises for it. A response transferred at C-1 is
+  // counted at C+1 and is kept whole. Any other step since the bench last drained may be counted on
+  // either side of C, so it becomes slack that the next quiet read of the counter settles.
+  function automatic void counters_cleared();
+    clear_edges.push_back(edge_count);
+    records_at_clear = records_received;
+    model.clear_counters();
+    for (int i = 0; i < 10; i++) counter_slack[i] = 0;
+    foreach (counted[n]) begin
+      if (counted[n].response && counted[n].edge_number == edge_count - 1)
+        for (int i = 0; i < 10; i++) model.counter[i] += counted[n].step[i];
+      else
+        for (int i = 1; i < 10; i++) counter_slack[i] += counted[n].step[i];
+    end
+  endfunction
+
+  function automatic void write_performed_now();
+    axi_t item;
+    if (held_writes.size() == 0) return;
+    item = held_writes.pop_front();
+    axi_perform_edge[item.id] = edge_count;
+    if (model.clears_counters(item.address, item.data, item.strobe)) counters_cleared();
+  endfunction
+
+  function automatic void read_performed_now();
+    if (held_reads.size() == 0) return;
+    axi_perform_edge[held_reads.pop_front()] = edge_count;
+  endfunction
+
+  function automatic void adopt_counter(int index, logic [31:0] value, bit [31:0] expected);
+    if ($isunknown(value) || 32'(value - expected) > counter_slack[index])
+      fail($sformatf("%s reads %0d after a counter clear, expected %0d to %0d", counter_name(index), value,
+                     expected, expected + counter_slack[index]));
+    else
+      model.counter[index] += value - expected;
+    counter_slack[index] = 0;
+  endfunction
+
+  // RESPONSES_ACCEPTED after a clk edge, from the transfer edges and the clears. It holds while no
+  // core reset falls after the clear that starts the count.
+  function automatic longint accepted_at(longint edge_number);
+    longint start = 0;
+    longint count = 0;
+    foreach (clear_edges[i])
+      if (clear_edges[i] <= edge_number) start = clear_edges[i];
+    foreach (response_edges[i])
+      if (response_edges[i] + 2 > start && response_edges[i] + 2 <= edge_number) count++;
+    return count;
+  endfunction
+
+  function automatic int responses_within(int first, longint from, longint to, int outcome = -1);
+    int count = 0;
+    for (int i = first; i < response_edges.size(); i++)
+      if (response_edges[i] >= from && response_edges[i] <= to && (outcome < 0 || response_outcomes[i] == outcome))
+        count++;
+    return count;
+  endfunction
+
+  task automatic read_counter_values();
+    int id;
+    for (int i = 0; i < 10; i++) begin
+      id = post_read(12'h040 + 12'(4 * i), 1);
+      wait_axi(id);
+      counter_values[i] = axi_data[id];
+      if (axi_resp[id] !== 2'b00) fail($sformatf("read of %s answered %0d", counter_name(i), axi_resp[id]));
+    end
+  endtask
+
+  function automatic void adopt_counter_values();
+    for (int i = 0; i < 10; i++) adopt_counter(i, counter_values[i], model.counter[i]);
+  endfunction
+
+  // Over all passes, an event that a clear keeps must lie later after C than every event it loses.
+  function automatic void note_kept(int index, longint offset, bit [31:0] value);
+    if (value > 1) fail($sformatf("%s reads %0d with one event since the drain", counter_name(index), value));
+    else if (value == 0 && offset > clear_lost_latest[index]) clear_lost_latest[index] = offset;
+    else if (value == 1 && offset < clear_kept_earliest[index]) clear_kept_earliest[index] = offset;
+  endfunction
+
   // TEST HELPERS
   task automatic wait_edges(longint n);
     repeat (n) @(posedge clk);
@@ -897,6 +1078,7 @@
         return;
       end
     end
+    counted.delete();
   endtask
 
   task automatic reset_core(int cycles = 8);
@@ -1309,6 +1491,27 @@
     end
     close_all();
     check_counters();
+
+    set_phase("random round with counter clears");
+    clears_in_random_round();
+  endtask
+
+  task automatic clears_in_random_round();
+    longint times [$];
+    int ids [$];
+    int clears_before = clear_edges.size();
+
+    for (int i = 0; i < 4; i++) times.push_back(edge_count + 20 + $urandom % 900);
+    times.sort();
+    foreach (times[i]) ids.push_back(post_write(12'h010, 32'h1, 4'hf, 0, 0, times[i]));
+    random_round(150, 1);
+    foreach (ids[i]) wait_axi(ids[i]);
+    drain();
+    check_counters();
+    if (clear_edges.size() != clears_before + 4)
+      fail($sformatf("%0d counter clears performed, expected 4", clear_edges.size() - clears_before));
+    close_all();
+    check_counters();
   endtask
 
   task automatic test_random_start();
@@ -1407,6 +1610,41 @@
       check_read(12'h110);
     end
     check_counters();
+
+    set_phase("counter clear around the core reset");
+    clears_around_core_reset();
+  endtask
+
+  // The clear edge moves from inside the core reset to past the first responses after it, which go
+  // to an auction that the reset closed.
+  task automatic clears_around_core_reset();
+    int id;
+    int first;
+    longint clear_edge;
+    longint first_edge;
+    bit during_reset = 0;
+    bit straddled = 0;
+
+    for (int delay = 0; delay < 20; delay += 2) begin
+      drain();
+      first = response_edges.size();
+      reset_core();
+      id = post_write(12'h010, 32'h1, 4'hf, 0, 0, edge_count + delay);
+      for (int i = 0; i < 12; i++) send_response(9, i % 2, 4, 10, 900 + i);
+      wait_axi(id);
+      wait_core_ready();
+      wait_responses();
+      drain();
+      clear_edge = axi_perform_edge[id];
+      first_edge = response_edges[first];
+      $display("core reset: rst_n rose at %s, first response at %s", from_clear(core_rise_edge, clear_edge),
+               from_clear(first_edge, clear_edge));
+      if (clear_edge < core_rise_edge) during_reset = 1;
+      if (first_edge <= clear_edge - 2 && response_edges[$] >= clear_edge - 1) straddled = 1;
+      check_counters();
+    end
+    if (!during_reset) fail("no counter clear was performed inside the core reset");
+    if (!straddled) fail("no counter clear fell among the first responses after the core reset");
   endtask
 
   // AXI RESET
@@ -1481,6 +1719,80 @@
     close_auction(4);
     drain();
     check_counters();
+
+    set_phase("counter clear at the first AXI edge after the AXI reset");
+    clear_after_axi_reset();
+
+    set_phase("counter clear held behind a write answer at the AXI reset");
+    clear_held_at_axi_reset();
+  endtask
+
+  // The clear waits in the master through the reset, and responses run across it.
+  task automatic clear_after_axi_reset();
+    int id;
+    int first;
+    longint clear_edge;
+    longint release_edge;
+
+    drain();
+    first = response_edges.size();
+    @(posedge clk);
+    for (int i = 0; i < 40; i++) send_response(9, i % 2, 4, 10, 800 + i);
+    axi_reset_request = 4;
+    while (axi_reset_request != 0) @(posedge clk);
+    id = post_write(12'h010, 32'h1);
+    while (axi_reset_left != 0) @(posedge clk);
+    release_edge = axi_release_step + 2;
+    wait_axi(id);
+    wait_responses();
+    drain();
+    clear_edge = axi_perform_edge[id];
+    $display("AXI reset: aresetn first sampled high at %s", from_clear(release_edge, clear_edge));
+    if (responses_within(first, 0, clear_edge - 2) == 0 || responses_within(first, clear_edge - 1, edge_count) == 0)
+      fail($sformatf("responses did not run across the clear at edge %0d", clear_edge));
+    check_counters();
+  endtask
+
+  // The first write's answer is held with bready low, so the clear stays in the write registers until
+  // the AXI reset drops it. In the second pass bready rises with the reset.
+  task automatic clear_held_at_axi_reset();
+    int write_id;
+    int clear_id;
+    longint start;
+
+    for (int pass = 0; pass < 2; pass++) begin
+      drain();
+      check_counters();
+      if (model.counter[0] == 0) fail("no responses counted before the held counter clear");
+      @(posedge clk);
+      write_overlap = 1;
+      bready_low_until = edge_count + 100000;
+      write_id = post_write(12'h004, 33);
+      clear_id = post_write(12'h010, 32'h1);
+      start = edge_count;
+      while (!(held_writes.size() != 0 && held_writes[0].id == clear_id)) begin
+        @(posedge clk);
+        if (edge_count - start > 400) begin
+          fail("the counter clear was not taken behind the waiting write answer");
+          break;
+        end
+      end
+      wait_edges(8);
+      bready_in_reset = pass == 1;
+      axi_reset_request = 4;
+      while (axi_reset_request != 0) @(posedge clk);
+      bready_low_until = 0;
+      write_overlap = 0;
+      while (axi_reset_left != 0) @(posedge clk);
+      wait_edges(8);
+      bready_in_reset = 0;
+      if (!axi_dropped[write_id] || !axi_dropped[clear_id])
+        fail("a write held at the AXI reset was answered");
+      check_counters();
+      check_read(12'h004);
+    end
+    axi_write(12'h010, 32'h1);
+    check_counters();
   endtask
 
   // RESETS ACROSS AN AXI TRANSFER
@@ -2030,6 +2342,314 @@
     drain();
     for (int round = 0; round < 2; round++) random_round(80, round);
     check_counters();
+
+    // COUNTER CLEAR
+    set_phase("COUNTER_CONTROL writes that clear nothing");
+    axi_ready_random = 0;
+    fill_ready_mode = 0;
+    close_all();
+    check_counters();
+    if (model.counter[0] == 0) fail("no responses counted before the COUNTER_CONTROL writes");
+    axi_write(12'h010, 32'h0);
+    axi_write(12'h010, 32'hffff_fffe);
+    axi_write(12'h010, 32'h1, 4'he);
+    axi_write(12'h010, 32'hffff_ffff, 4'h0);
+    axi_write(12'h012, 32'h0000_0100, 4'h3);
+    check_read(12'h010);
+    check_read(12'h013);
+    check_counters();
+
+    set_phase("COUNTER_CONTROL write with every bit set");
+    axi_write(12'h011, 32'hffff_ffff, 4'h1);
+    check_read(12'h010);
+    check_counters();
+
+    // auction 10 holds a customer total at the limit on tick 30, and auction 11 stays closed
+    set_phase("counter clear against responses");
+    start_auction(10, 0, 31, 0, 1000000, 10);
+    send_response(10, 0, 30, 1048575, 1);
+    wait_responses();
+    clear_against_responses();
+
+    set_phase("counter reads around the clear edge");
+    clear_against_reads();
+
+    set_phase("counter clears back to back");
+    clears_back_to_back();
+
+    set_phase("counter clear after a long idle");
+    clear_after_idle();
+
+    set_phase("counter clear during a sweep");
+    clear_during_sweep();
+    close_all();
+    check_counters();
+  endtask
+
+  // Each pass sends one response for each of five outcomes and one refused command, while the clear
+  // edge C moves across them. Passes of kinds 1 and 2 hold back the write address or the write data
+  // for two AXI edges, so that the other half is taken early.
+  task automatic clear_against_responses();
+    int id;
+    int first;
+    int index;
+    int accepted;
+    int outcomes;
+    int kept_early;
+    longint start;
+    longint clear_edge;
+    longint offset;
+    bit reached [longint];
+
+    for (int i = 0; i < 10; i++) begin
+      clear_lost_latest[i] = -1000;
+      clear_kept_earliest[i] = 1000;
+    end
+
+    for (int kind = 0; kind < 3; kind++)
+      for (int lead = -8; lead <= 6; lead++) begin
+        drain();
+        first = response_edges.size();
+        @(posedge clk);
+        start = edge_count + 10;
+        id = post_write(12'h010, 32'h1, 4'hf, kind == 1 ? 2 : 0, kind == 2 ? 2 : 0, start);
+        post_response(customer_word(10, 5, 10, 100), start + lead + (kind == 0 ? 0 : 4));
+        post_response(customer_word(11, 5, 10, 101));
+        post_response(customer_word(10, 777, 10, 102));
+        post_response(customer_word(10, 6, 0, 103));
+        post_response(customer_word(10, 30, 1, 104));
+        post_command({2'b11, 62'h0}, start + lead + (kind == 0 ? 0 : 4));
+        wait_axi(id);
+        wait_responses();
+        wait_commands();
+        drain();
+        read_counter_values();
+        clear_edge = axi_perform_edge[id];
+        reached[response_edges[first] - clear_edge] = 1;
+
+        // RESPONSES_ACCEPTED counts at the second edge after the transfer
+        accepted = responses_within(first, clear_edge - 1, edge_count);
+        if (counter_values[0] != accepted)
+          fail($sformatf("RESPONSES_ACCEPTED reads %0d after a clear at edge %0d with responses from %s, expected %0d",
+                         counter_values[0], clear_edge, from_clear(response_edges[first], clear_edge), accepted));
+
+        kept_early = 0;
+        for (int n = first; n < response_edges.size(); n++) begin
+          index = response_outcomes[n] + 1;
+          offset = response_edges[n] - clear_edge;
+          note_kept(index, offset, counter_values[index]);
+          if (offset >= -1 && counter_values[index] != 1)
+            fail($sformatf("%s reads %0d, but its response came at %s and is counted after the clear",
+                           counter_name(index), counter_values[index], from_clear(response_edges[n], clear_edge)));
+          if (offset <= -2 && counter_values[index] == 1) kept_early++;
+        end
+        outcomes = 0;
+        for (int i = 1; i < 7; i++) outcomes += counter_values[i];
+        if (outcomes != accepted + kept_early)
+          fail($sformatf("inserted and rejected responses add up to %0d after the clear, against %0d accepted and %0d transferred by C-2 and kept",
+                         outcomes, accepted, kept_early));
+
+        offset = last_command_edge - clear_edge;
+        note_kept(7, offset, counter_values[7]);
+        if (offset >= 0 && counter_values[7] != 1)
+          fail($sformatf("COMMANDS_REJECTED reads %0d, but its command came at %s", counter_values[7],
+                         from_clear(last_command_edge, clear_edge)));
+        foreach (counter_values[i])
+          if ((i == 5 || i > 7) && counter_values[i] != 0)
+            fail($sformatf("%s reads %0d with no such event near the clear", counter_name(i), counter_values[i]));
+        adopt_counter_values();
+      end
+
+    for (longint offset = -6; offset <= 1; offset++)
+      if (!reached.exists(offset)) fail($sformatf("no pass sent its first response at %s", from_clear(offset, 0)));
+    for (int i = 1; i < 8; i++) begin
+      if (i == 5) continue;
+      if (clear_lost_latest[i] >= clear_kept_earliest[i])
+        fail($sformatf("%s lost an event from %s but kept one from %s", counter_name(i),
+                       from_clear(clear_lost_latest[i], 0), from_clear(clear_kept_earliest[i], 0)));
+      else
+        $display("counter clear: %s keeps the events of transfers from %s on", counter_name(i),
+                 from_clear(clear_kept_earliest[i], 0));
+    end
+  endtask
+
+  // A stream of responses, every second one to the closed auction 11, runs across the clear, and one
+  // counter is read at C-2, C, C+2 or C+4.
+  task automatic clear_against_reads();
+    int shifts [4] = '{-2, 0, 2, 4};
+    bit [11:0] address;
+    int write_id;
+    int read_id;
+    int first;
+    int low;
+    int high;
+    longint start;
+    longint clear_edge;
+    longint read_edge;
+    bit [31:0] data;
+
+    for (int n = 0; n < 8; n++) begin
+      address = n < 4 ? 12'h040 : 12'h048;
+      drain();
+      axi_write(12'h010, 32'h1);
+      first = response_edges.size();
+      @(posedge clk);
+      start = edge_count + 40;
+      for (int i = 0; i < 60; i++)
+        post_response(customer_word(i % 2 ? 10 : 11, 7, 1, i), i == 0 ? start - 30 : 0);
+      write_id = post_write(12'h010, 32'h1, 4'hf, 0, 0, start);
+      read_id = post_read(address, 1, 0, start + shifts[n % 4]);
+      wait_axi(write_id);
+      wait_axi(read_id);
+      wait_responses();
+      drain();
+      clear_edge = axi_perform_edge[write_id];
+      read_edge = axi_perform_edge[read_id];
+      data = axi_data[read_id];
+      if (read_edge - clear_edge != shifts[n % 4])
+        fail($sformatf("read of %03h performed at %s, wanted %s", address, from_clear(read_edge, clear_edge),
+                       from_clear(shifts[n % 4], 0)));
+      if (responses_within(first, clear_edge - 1, clear_edge - 1) != 1)
+        fail($sformatf("no response transferred at C-1 for the clear at edge %0d", clear_edge));
+
+      if (address == 12'h040) begin
+        if (data != accepted_at(read_edge - 1))
+          fail($sformatf("RESPONSES_ACCEPTED read at %s returned %0d, expected %0d", from_clear(read_edge, clear_edge),
+                         data, accepted_at(read_edge - 1)));
+      end else if (read_edge > clear_edge) begin
+        if (data > read_edge - 1 - clear_edge)
+          fail($sformatf("REJECT_CLOSED read at %s returned %0d, more than the edges from C+1 to the read",
+                         from_clear(read_edge, clear_edge), data));
+      end else begin
+        // The response pipeline drains within the 16 edges that drain allows for.
+        low = responses_within(first, 0, read_edge - 17, pia_model::OUT_CLOSED);
+        high = responses_within(first, 0, read_edge - 2, pia_model::OUT_CLOSED);
+        if (data < low || data > high)
+          fail($sformatf("REJECT_CLOSED read at %s returned %0d, expected the count from before the clear, %0d to %0d",
+                         from_clear(read_edge, clear_edge), data, low, high));
+      end
+      check_counters();
+    end
+  endtask
+
+  // The stream ends near the first clear, so the second one finds at most the tail of its events.
+  // The two reads are performed between the clears and after the second.
+  task automatic clears_back_to_back();
+    int first_id;
+    int second_id;
+    int between_id;
+    int after_id;
+    int first;
+    longint start;
+    longint first_clear;
+    longint second_clear;
+    bit ended_at_c1 = 0;
+
+    for (int length = 21; length <= 26; length++) begin
+      drain();
+      first = response_edges.size();
+      @(posedge clk);
+      start = edge_count + 40;
+      for (int i = 0; i < length; i++) post_response(customer_word(11, 8, 1, i), i == 0 ? start - 20 : 0);
+      first_id = post_write(12'h010, 32'h1, 4'hf, 0, 0, start);
+      second_id = post_write(12'h010, 32'h1);
+      between_id = post_read(12'h040, 1, 0, start + 2);
+      after_id = post_read(12'h040, 1);
+      wait_axi(first_id);
+      wait_axi(second_id);
+      wait_axi(between_id);
+      wait_axi(after_id);
+      wait_responses();
+      drain();
+      first_clear = axi_perform_edge[first_id];
+      second_clear = axi_perform_edge[second_id];
+      if (!(axi_perform_edge[between_id] > first_clear && axi_perform_edge[between_id] <= second_clear &&
+            axi_perform_edge[after_id] > second_clear))
+        fail($sformatf("reads at edges %0d and %0d do not fall between and after the clears at %0d and %0d",
+                       axi_perform_edge[between_id], axi_perform_edge[after_id], first_clear, second_clear));
+      if (axi_data[between_id] != accepted_at(axi_perform_edge[between_id] - 1))
+        fail($sformatf("RESPONSES_ACCEPTED read between the clears returned %0d, expected %0d", axi_data[between_id],
+                       accepted_at(axi_perform_edge[between_id] - 1)));
+      if (axi_data[after_id] != accepted_at(axi_perform_edge[after_id] - 1))
+        fail($sformatf("RESPONSES_ACCEPTED read after the second clear returned %0d, expected %0d", axi_data[after_id],
+                       accepted_at(axi_perform_edge[after_id] - 1)));
+      if (response_edges[$] == first_clear - 1) ended_at_c1 = 1;
+      check_counters();
+    end
+    $display("back-to-back clears %0d edges apart", second_clear - first_clear);
+    if (!ended_at_c1) fail("no stream ended at C-1 of the first of two clears");
+  endtask
+
+  task automatic clear_after_idle();
+    bit [31:0] data;
+    bit [1:0] resp;
+
+    drain();
+    for (int i = 0; i < 6; i++) send_response(11, 0, 9, 1, i);
+    wait_responses();
+    drain();
+    check_counters();
+    axi_read(12'h040, data, resp);
+    if (data == 0) fail("no responses counted before the idle stretch");
+    wait_edges(3000);
+    axi_write(12'h010, 32'h1);
+    axi_read(12'h040, data, resp);
+    if (data != 0) fail($sformatf("RESPONSES_ACCEPTED reads %0d after a clear on an idle block", data));
+    check_counters();
+  endtask
+
+  // Auction 12 sweeps one pro-rata level of 120 professionals, and responses to auction 13 wait
+  // behind the sweep while the clear falls inside it.
+  task automatic clear_during_sweep();
+    int id;
+    int first;
+    int accepted;
+    int held;
+    longint start;
+    longint clear_edge;
+    longint records_before;
+    longint records_after;
+
+    drain();
+    start_auction(12, 0, 31, 0, 6000, 12);
+    start_auction(13, 0, 31, 0, 100000, 13);
+    for (int i = 0; i < 120; i++) send_response(12, 1, 7, 100, 600 + i);
+    wait_responses();
+    drain();
+    check_counters();
+    first = response_edges.size();
+    @(posedge clk);
+    start = edge_count + 10;
+    post_command(close_word(12), start);
+    for (int i = 0; i < 8; i++) post_response(customer_word(13, 3, 10 + i, 700 + i), i == 0 ? start + 2 : 0);
+    id = post_write(12'h010, 32'h1, 4'hf, 0, 0, start + 60);
+    wait_axi(id);
+    records_before = records_at_clear;
+    wait_commands();
+    wait_responses();
+    drain();
+    read_counter_values();
+    clear_edge = axi_perform_edge[id];
+    records_after = records_received - records_before;
+
+    // Two beats fit in the fill output, so nine records after C mean that the sweep ended after it.
+    if (records_after < 9)
+      fail($sformatf("only %0d records were received after the clear at edge %0d", records_after, clear_edge));
+    if (counter_values[8] != 1) fail($sformatf("SWEEPS reads %0d, expected 1", counter_values[8]));
+    if (counter_values[9] + 8 < records_after || counter_values[9] > records_after + 8)
+      fail($sformatf("FILL_RECORDS reads %0d with %0d records received after the clear", counter_values[9], records_after));
+    accepted = responses_within(first, clear_edge - 1, edge_count);
+    held = responses_within(first, 0, clear_edge - 2);
+    if (counter_values[0] != accepted)
+      fail($sformatf("RESPONSES_ACCEPTED reads %0d, expected %0d", counter_values[0], accepted));
+    if (counter_values[1] != accepted + held)
+      fail($sformatf("RESPONSES_INSERTED reads %0d, expected %0d accepted and %0d held behind the sweep",
+                     counter_values[1], accepted, held));
+    if (held == 0) fail("no response was held behind the sweep before the clear");
+    for (int i = 2; i < 8; i++)
+      if (counter_values[i] != 0)
+        fail($sformatf("%s reads %0d with no such event since the clear", counter_name(i), counter_values[i]));
+    adopt_counter_values();
   endtask
 
 
@@ -2111,6 +2731,12 @@
     rsp_valid_edges = 0;
     raw_drive = 0;
     raw_drive_end = 0;
+    records_at_clear = 0;
+    write_overlap = 0;
+    bready_low_until = 0;
+    bready_in_reset = 0;
+    core_rise_edge = 0;
+    for (int i = 0; i < 10; i++) counter_slack[i] = 0;
     for (int a = 0; a < 16; a++) begin
       pro_first_edge[a] = 0;
       pro_last_edge[a] = 0;
