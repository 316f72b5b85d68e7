class pia_model;

  typedef struct {
    int unsigned sequence_number;
    int unsigned firm;
    int unsigned size;
    longint      order;
    bit          void_slot;
  } slot_t;

  localparam int unsigned TOTAL_LIMIT = 1048575;
  localparam int unsigned BLOCKS = 256;

  // COUNTER INDEX
  localparam int ACCEPTED = 0;
  localparam int INSERTED = 1;
  localparam int REJECT_CLOSED = 2;
  localparam int REJECT_TICK = 3;
  localparam int REJECT_SIZE = 4;
  localparam int REJECT_FULL = 5;
  localparam int REJECT_TOTAL = 6;
  localparam int COMMANDS_REJECTED = 7;
  localparam int SWEEPS = 8;
  localparam int FILL_RECORDS = 9;

  // RESPONSE OUTCOME
  localparam int OUT_INSERTED = 0;
  localparam int OUT_CLOSED = 1;
  localparam int OUT_TICK = 2;
  localparam int OUT_SIZE = 3;
  localparam int OUT_FULL = 4;
  localparam int OUT_TOTAL = 5;

  // CONFIGURATION
  int unsigned guarantee;
  int unsigned class_rule [16];
  int unsigned tick_table [4][32];
  int unsigned lanes;                 // 0 until CONFIG_INFO is first read

  // AUCTION TABLE
  bit          open [16];
  bit          side [16];
  int unsigned limit_tick [16];
  int unsigned class_number [16];
  int unsigned quantity [16];
  int unsigned initiator [16];

  // LADDER AND STORE
  slot_t       chain [1024][$];       // index {auction, tick, professional}
  int unsigned total [1024];
  int unsigned blocks_used;

  int unsigned counter [10];
  int unsigned next_sequence;
  longint      next_order;

  bit [63:0]   expected [$];
  longint      expected_made;

  // LAST DECISIONS
  int unsigned last_sequence;
  int          last_outcome;
  bit          last_close_swept;
  bit          last_close_customer_best;
  int          last_close_levels;

  pia_fill_checker invariants;
  string       phase;
  int          errors;
  int          printed;

  function new();
    invariants = new();
    phase = "start";
    errors = 0;
    printed = 0;
    lanes = 0;
    expected_made = 0;
    next_order = 0;
    reset_axi();
    reset_core();
  endfunction

  function void fail(string message);
    errors++;
    if (printed < 40) begin
      printed++;
      $display("ERROR %0.1f ns [%s] model: %s", $realtime, phase, message);
    end
  endfunction

  // RESETS
  function void reset_core();
    for (int a = 0; a < 16; a++) open[a] = 0;
    for (int i = 0; i < 1024; i++) begin
      chain[i].delete();
      total[i] = 0;
    end
    blocks_used = 0;
    clear_counters();
    next_sequence = 0;
    expected.delete();
    invariants.reset();
  endfunction

  function void reset_axi();
    guarantee = 40;
    for (int c = 0; c < 16; c++) class_rule[c] = 0;
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 32; k++)
        tick_table[t][k] = k;
  endfunction

  // COUNTERS
  function void clear_counters();
    for (int i = 0; i < 10; i++) counter[i] = 0;
  endfunction

  function bit clears_counters(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    return address[11:2] == 10'h004 && strobe[0] && data[0];
  endfunction

  function int chain_index(int auction, int tick, bit professional);
    return (auction * 32 + tick) * 2 + int'(professional);
  endfunction

  function int unsigned blocks_of(int index);
    return (chain[index].size() + 3) / 4;
  endfunction

  function int unsigned free_blocks();
    return BLOCKS - blocks_used;
  endfunction

  function int unsigned open_mask();
    int unsigned mask = 0;
    for (int a = 0; a < 16; a++)
      if (open[a]) mask |= 1 << a;
    return mask;
  endfunction

  // AXI REGISTERS
  function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  function bit [1:0] write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] value;
    address[1:0] = 2'b00;
    if (address == 12'h004) begin
      value = merge(guarantee, data, strobe);
      if (value[6:0] > 100) return 2'b10;
      guarantee = value[6:0];
      return 2'b00;
    end
    // The clear takes effect at the edge where the slave performs the write, so the bench applies it.
    if (address == 12'h010) return 2'b00;
    if (address >= 12'h100 && address < 12'h140) begin
      value = merge(class_rule[address[5:2]], data, strobe);
      class_rule[address[5:2]] = value & 32'h00ff_ffff;
      return 2'b00;
    end
    if (address >= 12'h400 && address < 12'h600) begin
      value = merge(tick_table[address[8:7]][address[6:2]], data, strobe);
      tick_table[address[8:7]][address[6:2]] = value & 32'h0000_ffff;
      return 2'b00;
    end
    return 2'b10;
  endfunction

  // A CONFIG_INFO read with no lane count known yet returns 0, and the bench takes the read value.
  function void read_register(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
    data = 0;
    resp = 2'b00;
    address[1:0] = 2'b00;
    if (address == 12'h000) data = 32'h5049_4101;
    else if (address == 12'h004) data = guarantee;
    else if (address == 12'h008) data = open_mask() | (free_blocks() << 17);
    else if (address == 12'h00c) data = lanes;
    else if (address == 12'h010) data = 0;
    else if (address >= 12'h040 && address <= 12'h064) data = counter[(address - 12'h040) >> 2];
    else if (address >= 12'h100 && address < 12'h140) data = class_rule[address[5:2]];
    else if (address >= 12'h400 && address < 12'h600) data = tick_table[address[8:7]][address[6:2]];
    else resp = 2'b10;
  endfunction

  // COMMANDS
  function void command(bit [63:0] data);
    int a = data[61:58];
    last_close_swept = 0;
    last_close_customer_best = 0;
    case (data[63:62])
      2'b01: begin
        if (open[a] || data[47:28] == 0 || !class_rule[data[51:48]][0]) begin
          counter[COMMANDS_REJECTED]++;
        end else begin
          open[a] = 1;
          side[a] = data[57];
          limit_tick[a] = data[56:52];
          class_number[a] = data[51:48];
          quantity[a] = data[47:28];
          initiator[a] = data[27:12];
        end
      end
      2'b10: begin
        if (!open[a]) counter[COMMANDS_REJECTED]++;
        else sweep(a);
      end
      default: counter[COMMANDS_REJECTED]++;
    endcase
  endfunction

  // RESPONSES
  // The caller decides lateness from the acceptance cycle: open before this edge and not closed at it.
  function void response(bit [127:0] data, bit open_at_acceptance);
    int a = data[127:124];
    bit professional = data[123];
    int unsigned price = data[122:107];
    int unsigned size = data[106:87];
    int unsigned table_number;
    int unsigned maximum;
    int tick = -1;
    int index;
    bit needs_block;
    slot_t slot;

    last_sequence = next_sequence;
    next_sequence = (next_sequence + 1) & 16'hffff;
    counter[ACCEPTED]++;
    slot.sequence_number = last_sequence;
    slot.firm = data[86:71];
    slot.size = size;
    slot.order = next_order++;
    slot.void_slot = 0;

    if (!open_at_acceptance) begin
      counter[REJECT_CLOSED]++;
      last_outcome = OUT_CLOSED;
      return;
    end

    table_number = class_rule[class_number[a]][3:2];
    for (int k = 31; k >= 0; k--)
      if (tick_table[table_number][k] == price) tick = k;
    if (tick < 0) begin
      counter[REJECT_TICK]++;
      last_outcome = OUT_TICK;
      return;
    end

    maximum = class_rule[class_number[a]][23:4];
    if (size == 0 || (maximum != 0 && size > maximum)) begin
      counter[REJECT_SIZE]++;
      last_outcome = OUT_SIZE;
      return;
    end

    index = chain_index(a, tick, professional);
    needs_block = (chain[index].size() % 4) == 0;
    if (needs_block && blocks_used == BLOCKS) begin
      counter[REJECT_FULL]++;
      last_outcome = OUT_FULL;
      return;
    end
    if (needs_block) blocks_used++;

    if (total[index] + size > TOTAL_LIMIT) begin
      slot.void_slot = 1;
      chain[index].push_back(slot);
      counter[REJECT_TOTAL]++;
      last_outcome = OUT_TOTAL;
      return;
    end

    total[index] += size;
    chain[index].push_back(slot);
    counter[INSERTED]++;
    last_outcome = OUT_INSERTED;
  endfunction

  // SWEEP
  function void emit(int kind, int auction, int tick, int unsigned lots, int unsigned firm, int unsigned sequence_number);
    bit [63:0] record;
    record = {1'b1, 2'(kind), 4'(auction), 5'(tick), 20'(lots), 16'(firm), 16'(sequence_number)};
    expected.push_back(record);
    expected_made++;
    counter[FILL_RECORDS]++;
  endfunction

  function bit initiator_matches(int a, int tick);
    if (side[a] == 0) return tick >= int'(limit_tick[a]);
    return tick <= int'(limit_tick[a]);
  endfunction

  function bit tick_occupied(int a, int tick);
    for (int p = 0; p < 2; p++)
      foreach (chain[chain_index(a, tick, p)][i])
        if (!chain[chain_index(a, tick, p)][i].void_slot) return 1;
    return 0;
  endfunction

  function void sweep(int a);
    longint remaining = quantity[a];
    bit first_level = 1;
    int customers;
    int professionals;
    longint pro_total;
    longint share_sum;
    longint residue;
    longint lots;
    longint shares [$];

    invariants.open_sweep(a, side[a], quantity[a], limit_tick[a], initiator[a]);
    for (int tick = 0; tick < 32; tick++)
      for (int p = 0; p < 2; p++)
        foreach (chain[chain_index(a, tick, p)][i])
          if (!chain[chain_index(a, tick, p)][i].void_slot)
            invariants.add_response(chain[chain_index(a, tick, p)][i].sequence_number, tick, p,
                                 chain[chain_index(a, tick, p)][i].size, chain[chain_index(a, tick, p)][i].order);

    last_close_swept = 1;
    last_close_customer_best = 0;
    last_close_levels = 0;

    for (int step = 0; step < 32 && remaining != 0; step++) begin
      int tick = side[a] ? 31 - step : step;
      int customer_index = chain_index(a, tick, 0);
      int pro_index = chain_index(a, tick, 1);
      if (!tick_occupied(a, tick)) continue;
      last_close_levels++;

      // customers in time priority
      customers = 0;
      foreach (chain[customer_index][i]) begin
        if (chain[customer_index][i].void_slot) continue;
        customers++;
        lots = chain[customer_index][i].size < remaining ? chain[customer_index][i].size : remaining;
        if (lots != 0)
          emit(0, a, tick, lots, chain[customer_index][i].firm, chain[customer_index][i].sequence_number);
        remaining -= lots;
      end
      if (first_level) last_close_customer_best = customers != 0;
      first_level = 0;

      // initiator guarantee
      if (remaining != 0 && class_rule[class_number[a]][1] && initiator_matches(a, tick)) begin
        lots = (remaining * guarantee) / 100;
        if (lots != 0) emit(1, a, tick, lots, initiator[a], 0);
        remaining -= lots;
      end

      // professionals
      pro_total = 0;
      professionals = 0;
      foreach (chain[pro_index][i])
        if (!chain[pro_index][i].void_slot) begin
          pro_total += chain[pro_index][i].size;
          professionals++;
        end
      if (remaining == 0 || professionals == 0) continue;

      if (remaining >= pro_total) begin
        foreach (chain[pro_index][i])
          if (!chain[pro_index][i].void_slot)
            emit(2, a, tick, chain[pro_index][i].size, chain[pro_index][i].firm, chain[pro_index][i].sequence_number);
        remaining -= pro_total;
      end else begin
        shares.delete();
        share_sum = 0;
        foreach (chain[pro_index][i])
          if (!chain[pro_index][i].void_slot) begin
            lots = (longint'(chain[pro_index][i].size) * remaining) / pro_total;
            shares.push_back(lots);
            share_sum += lots;
          end
        residue = remaining - share_sum;
        professionals = 0;
        foreach (chain[pro_index][i])
          if (!chain[pro_index][i].void_slot) begin
            lots = shares[professionals] + (professionals < residue ? 1 : 0);
            if (lots != 0)
              emit(2, a, tick, lots, chain[pro_index][i].firm, chain[pro_index][i].sequence_number);
            professionals++;
          end
        remaining = 0;
      end
    end

    emit(3, a, limit_tick[a], remaining, initiator[a], 0);

    // teardown
    for (int tick = 0; tick < 32; tick++)
      for (int p = 0; p < 2; p++) begin
        blocks_used -= blocks_of(chain_index(a, tick, p));
        chain[chain_index(a, tick, p)].delete();
        total[chain_index(a, tick, p)] = 0;
      end
    open[a] = 0;
    counter[SWEEPS]++;
  endfunction

  // RECORD COMPARISON
  function void record_received(bit [63:0] record);
    bit [63:0] want;
    invariants.record(record);
    if (expected.size() == 0) begin
      fail($sformatf("unexpected record %s", pia_fill_checker::describe(record)));
      return;
    end
    want = expected.pop_front();
    if (want != record)
      fail($sformatf("record mismatch: expected %s, got %s", pia_fill_checker::describe(want), pia_fill_checker::describe(record)));
  endfunction

endclass
