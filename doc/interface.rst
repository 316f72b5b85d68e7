Inhassoro-PIA interface
=======================

This document defines the behaviour of ``pia`` as seen at its ports, including the outcome wherever two requests can meet on one address or resource. The design behind the ports is described in the Inhassoro-PIA specification.

Ports
-----

All ports are synchronous to ``clk`` except ``rst_n``, which is asynchronous, and the AXI4-Lite channel ports, which are synchronous to the AXI clock (every second ``clk`` edge, as selected by ``s_axi_aclken``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, held low in mission mode
   * - ``scan_in``
     - in
     - 8
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - Scan chain outputs (low in the RTL, stitched after placement)
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 64
     - west
     - Command link from the auction dispatcher
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - in, out, in
     - 1, 1, 128
     - west
     - Response link
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - out, in, out
     - 1, 1, 256
     - east
     - Fill link to the trade reporter, four records a beat
   * - ``s_axi_aclken``
     - in
     - 1
     - south
     - AXI clock phase, driven by the chip's clock controller
   * - ``s_axi_aresetn``
     - in
     - 1
     - south
     - AXI reset, active low, synchronous to the AXI clock
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data

A transfer happens on a link at a rising ``clk`` edge where valid and ready are both high. All valid and data inputs are registered at the pin, and all outputs come from registers. The ready inputs (``fill_ready``, ``s_axi_bready``, ``s_axi_rready``) drive only the load enables of their link's output register and skid buffer.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Start
     - Close
   * - 63:62
     - opcode
     - ``01``
     - ``10``
   * - 61:58
     - auction
     - auction number, 0 to 15
     - auction number
   * - 57
     - side
     - 0 when the auctioned order buys, 1 when it sells
     - ignored
   * - 56:52
     - limit tick
     - the initiator's limit, a tick index
     - ignored
   * - 51:48
     - class
     - class rule number, 0 to 15
     - ignored
   * - 47:28
     - quantity
     - auctioned quantity in lots, 1 to 1,048,575
     - ignored
   * - 27:12
     - initiator
     - initiator's firm number
     - ignored
   * - 11:0
     - reserved
     - ignored
     - ignored

A start opens the auction. It is refused, and counted in ``COMMANDS_REJECTED``, when the auction is already open, when the quantity is zero, or when the class rule is not enabled. Opcodes ``00`` and ``11`` are refused the same way and have no other effect.

A close ends the auction and starts its sweep. ``cmd_ready`` falls in the cycle after a close is accepted and rises again at the ``clk`` edge after the one at which the sweep's teardown ends. Every response accepted while it was low passes the insert check before a later close stops the inserts. A close of an auction that is not open is consumed in the same way, sends no fill record, and is counted in ``COMMANDS_REJECTED``.

An auction is open from the cycle after its start is accepted until the cycle in which its close is accepted.

Responses
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:124
     - auction
     - auction number
   * - 123
     - type
     - 0 for a priority customer, 1 for a professional
   * - 122:107
     - price
     - price offset from the auction's base price, in the smallest price unit
   * - 106:87
     - size
     - lots, 1 to 1,048,575
   * - 86:71
     - responder
     - responder's firm number
   * - 70:0
     - reserved
     - ignored

Each response accepted at the port gets a sequence number, the count of responses accepted since the end of the last core reset, modulo 65,536 (the first is 0). Responses are in time priority in the order in which they are accepted. A response is checked in this order, and the first failing check rejects it and adds one to its counter:

.. list-table::
   :header-rows: 1

   * - Check
     - Rejected when
     - Counter
   * - Open
     - the auction was not open in the cycle in which the response was accepted (a response accepted in the same cycle as its auction's close, or later, is late)
     - ``REJECT_CLOSED``
   * - Tick
     - the price matches no entry of the tick table that the auction's class selects
     - ``REJECT_TICK``
   * - Size
     - the size is zero, or above the class's maximum size when that is not zero
     - ``REJECT_SIZE``
   * - Space
     - the tail block of the response's tick and type has no free slot and no block is free
     - ``REJECT_FULL``
   * - Total
     - the tick's total for the response's type would pass 1,048,575
     - ``REJECT_TOTAL``

A price maps to the lowest tick index ``k`` whose entry ``TICK[t][k]`` equals it, where ``t`` is the class rule's tick table. A start reads the class enable, and a close reads ``GUARANTEE`` and its class's guarantee enable, at the ``clk`` edge after the edge that accepts it. A response reads its class's tick table and maximum size at the ``clk`` edge after its transfer or, when the response link is stalled behind a sweep, at a later edge no later than the one at which ``cmd_ready`` rises again. A write performed before that edge applies, and one performed at that edge does not. A rejected response sends nothing. The store holds 1,024 responses in 256 blocks of four. Each tick keeps one chain of blocks, with its customer blocks ahead of its professional blocks. A block holds responses of only one auction, tick and type, and a response needs a new block only when the tail block of its type is full.

Fill records
------------

A beat carries four 64-bit records, record ``i`` in ``fill_data[64*i+63:64*i]``. A record is present when its valid bit is set. Records are in sending order from record 0 to record 3 and from beat to beat, and a beat may have empty places between them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63
     - valid
     - record present
   * - 62:61
     - kind
     - 0 customer fill, 1 initiator fill, 2 professional fill, 3 end of auction
   * - 60:57
     - auction
     - auction number
   * - 56:52
     - tick
     - price level of the fill (limit tick for an end record)
   * - 51:32
     - quantity
     - lots filled (lots left unfilled for an end record)
   * - 31:16
     - firm
     - responder, or the initiator for kinds 1 and 3
   * - 15:0
     - sequence
     - the response's sequence number (0 for kinds 1 and 3)

No record has a quantity of zero, except an end record. Each sweep of an open auction ends with exactly one end record.

Allocation
----------

The quantity ``R`` of the auction is allocated over the occupied ticks, best first, from tick 0 upward for a buying order and from tick 31 downward for a selling order. At each level, in this order:

1. Priority customers fill in time priority, each ``min(size, R)``, and ``R`` falls by each fill.
2. When the class rule enables the guarantee and the initiator matches the level, the initiator takes ``G = floor(R * GUARANTEE / 100)``, and ``R`` falls by ``G``. The initiator matches a level whose tick is at or above its limit tick for a buying order, and at or below it for a selling order.
3. Professionals share ``Q = R``. When ``Q`` is at least their total ``P`` at the level, each fills its size. Otherwise each gets ``floor(size * Q / P)``, and the residue ``Q`` minus the sum of those shares is given one lot each to the first professionals in time priority. ``R`` falls by what they fill.

The sweep stops when ``R`` reaches zero or no occupied tick is left, and sends the end record with the lots left. No fill exceeds the size of its response, and the fills of an auction add up to at most its quantity.

Records of one level are sent in this order: customers in time priority, the initiator, then professionals in time priority. Levels follow one another in sweep order.

These rules have the following consequences:

- The guarantee is taken at each level where the class enables it and the initiator matches, including a level with customers only. It is computed from ``R`` as it stands after the customers of that level.
- No record is sent for a quantity of zero, so a customer reached when ``R`` is zero, a guarantee of zero, or a professional whose share and residue lot are both zero sends nothing.
- The residue lots go to the first professionals of the level in time priority, whatever their shares.
- Best and outward follow the tick index, not the price in the table, and so does the initiator's match against its limit tick. Each tick table's entries must therefore not fall as ``k`` rises.
- A void slot (a response rejected for its total) is skipped by the sweep and is not part of ``P``, but it stays taken until the close.

AXI4-Lite registers
-------------------

The slave accepts a write address and write data independently, in either order, and performs the write when it holds both. It then answers on B and accepts the next write. A write is performed, and takes effect, at the AXI clock edge at which ``s_axi_bvalid`` rises for it. It holds one read at a time. When a write and a read are both ready to be performed in the same AXI cycle, the read is performed first and returns the value from before the write. ``s_axi_awprot`` and ``s_axi_arprot`` are ignored. A write to a read-only or unmapped address, or a guarantee above 100, changes nothing and answers ``SLVERR``. A read of an unmapped address returns 0 with ``SLVERR``. Byte strobes select the bytes written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x50494101
     - block identifier
   * - 0x004
     - ``GUARANTEE``
     - RW
     - 40
     - bits 6:0, the initiator's guarantee in percent, 0 to 100
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - bits 15:0 open auctions, bit ``a`` set while auction ``a`` is open. Bit 16 sweep running, set from the ``clk`` edge after a close is accepted until its teardown ends (also for a close of an auction that is not open). Bits 25:17 free blocks
   * - 0x00C
     - ``CONFIG_INFO``
     - RO
     - 
     - bits 2:0, the number of allocator lanes
   * - 0x010
     - ``COUNTER_CONTROL``
     - WO
     - 
     - bit 0, write 1 to clear the ten counters (release 1.2)
   * - 0x040
     - ``RESPONSES_ACCEPTED``
     - RO
     - 0
     - responses accepted at the port
   * - 0x044
     - ``RESPONSES_INSERTED``
     - RO
     - 0
     - responses placed in the ladder
   * - 0x048
     - ``REJECT_CLOSED``
     - RO
     - 0
     - responses to an auction that was not open
   * - 0x04C
     - ``REJECT_TICK``
     - RO
     - 0
     - responses at a price not in the tick table
   * - 0x050
     - ``REJECT_SIZE``
     - RO
     - 0
     - responses of size zero or over the class maximum
   * - 0x054
     - ``REJECT_FULL``
     - RO
     - 0
     - responses refused for lack of store space
   * - 0x058
     - ``REJECT_TOTAL``
     - RO
     - 0
     - responses that would pass the 20-bit tick total
   * - 0x05C
     - ``COMMANDS_REJECTED``
     - RO
     - 0
     - refused starts, closes of auctions not open, and unknown opcodes
   * - 0x060
     - ``SWEEPS``
     - RO
     - 0
     - sweeps of open auctions completed
   * - 0x064
     - ``FILL_RECORDS``
     - RO
     - 0
     - records put into the fill output, end records included, counted before the port takes them
   * - 0x100 + 4c
     - ``CLASS[c]``
     - RW
     - 0
     - c = 0 to 15: bit 0 enable, bit 1 guarantee enable, bits 3:2 tick table, bits 23:4 maximum size (0 for none)
   * - 0x400 + 128t + 4k
     - ``TICK[t][k]``
     - RW
     - k
     - t = 0 to 3, k = 0 to 31: bits 15:0, the price offset of tick ``k`` in table ``t``. Entries must not fall as ``k`` rises, and a write is not checked for it

The counters are 32 bits wide, count on ``clk``, wrap, and are cleared by the core reset and by a ``COUNTER_CONTROL`` write. ``ID``, ``STATUS``, ``CONFIG_INFO`` and the counters are read-only, and ``COUNTER_CONTROL`` is write-only. ``RESPONSES_ACCEPTED`` counts all responses accepted at the port and equals ``RESPONSES_INSERTED`` plus the five reject counters once the pipeline is empty. ``SWEEPS`` counts closes of open auctions, those with no responses included. ``FILL_RECORDS`` runs ahead of the port by the records held in the fill output register and skid buffer, so after a ``COUNTER_CONTROL`` clear the records formed before the clear and taken after it are not counted. Register bits outside a field are ignored on write and read as zero, and address bits 1:0 are ignored. A ``GUARANTEE`` write is refused when bits 6:0 after the merge of the strobed bytes are above 100. Bits 31:7 of the write data are ignored, so a write of 0x80 sets 0.

The class enable bit is checked only when a start is accepted. A later response is still checked against its class's tick table and maximum size, and its close still uses the class's guarantee enable. A refused start leaves an auction that is already open unchanged.

Counter clear
-------------

Release 1.2 adds ``COUNTER_CONTROL``, so that software can clear the ten counters (0x040 to 0x064) between trading sessions without a core reset, which would also close every open auction. In release 1.1 the address is unmapped, and a write or read there answers ``SLVERR``.

A write to ``COUNTER_CONTROL`` with bit 0 set and ``s_axi_wstrb[0]`` high clears all ten counters on one ``clk`` edge, exactly once. That edge is the one at which the write is performed (the clear edge, C below). The other bits are ignored, and a write with bit 0 clear or with ``s_axi_wstrb[0]`` low changes nothing. Every such write answers ``OKAY``. A read of ``COUNTER_CONTROL`` returns 0 with ``OKAY``. The clear changes nothing else: sequence numbers, ``STATUS``, the configuration, open auctions, the ladder and the pipelines are untouched.

An event counted at C is lost, and the counter reads 0 after C and counts from the edge after C. ``RESPONSES_ACCEPTED`` counts a response at the second ``clk`` edge after its transfer at the port, so a response transferred at C-2 or earlier is cleared, and one transferred at C-1 or later is counted.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An event counted at C
     - Lost. The counter is 0 after C.
   * - An event counted between the AXI edge at which the write's address or data is taken and C
     - Cleared with the rest.
   * - An event counted at C+1
     - Counted. The counter is 1 after C+1.
   * - A counter read performed at the AXI edge before C, or at C itself
     - Returns the value from before the clear, as for any read performed in the same AXI cycle as a write.
   * - A counter read performed at the first AXI edge after C or later
     - Returns the count since C, so at most the events counted from C+1 to the edge before the read.
   * - ``RESPONSES_ACCEPTED`` against ``RESPONSES_INSERTED`` plus the five reject counters, after a clear with responses in the ingress or insert pipeline
     - Once the pipeline is empty, the sum exceeds ``RESPONSES_ACCEPTED`` by the number of responses transferred at C-2 or earlier whose insert or reject is counted after C. With no response in the pipeline at C, the two are equal once it is empty.
   * - Two clears back to back, the second while the block is idle
     - Each clears the counters at its own edge. A clear needs no event to open the counters' clock gate.
   * - A clear during the core reset
     - The write is answered ``OKAY``, and the counters stay 0 from the reset. A clear whose edge C falls after the core reset ends clears at C.
   * - A clear performed at the first AXI edge after the core reset ends
     - Clears at C. Events are counted from the edge after C.
   * - A clear written during the AXI reset
     - Not possible. The write channels are not ready while the AXI reset is in effect.
   * - The first clear after the AXI reset
     - Clears at C, as any other.
   * - A clear held in the write registers behind an unaccepted B response when the AXI reset arrives
     - Dropped without a response by the AXI reset, and clears nothing.
   * - A clear while a sweep runs or a response is in the insert pipeline
     - Clears the counters only. The sweep and the inserts go on, and their later events are counted from C+1.

AXI clock phase
---------------

The AXI clock rises on every second ``clk`` edge. The chip drives ``s_axi_aclken`` high in the ``clk`` cycle that ends one edge before each AXI clock edge (for AXI edges at E2 and E4, high in the cycles ending at E1 and E3, and low in the others). The block registers ``s_axi_aclken`` at E1, and its AXI clock then rises at E2. AXI inputs are sampled, and AXI outputs change, only at AXI clock edges. While ``s_axi_aclken`` is held low the AXI side is stopped.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` low
     - 8 ``clk`` cycles
     - open auctions, ladder occupancy, free list, insert and sweep pipelines, fill output, counters, sequence numbers
     - configuration registers, AXI channel state
   * - ``s_axi_aresetn`` low
     - 4 AXI clock cycles, with ``s_axi_aclken`` running
     - AXI channel state, configuration registers (to their reset values)
     - open auctions, ladder, store, counters

The core reset reaches the logic through a two-stage synchroniser, so it takes effect within three ``clk`` edges after ``rst_n`` falls. From then until the core is released, ``cmd_ready``, ``rsp_ready`` and ``fill_valid`` are low, and they come from registers. A transfer that completes in the cycles between ``rst_n`` falling and the reset taking effect is accepted by logic that is not yet in reset, and is then dropped by the reset. ``cmd_ready`` and ``rsp_ready`` rise within 4 cycles after ``rst_n`` rises. While the AXI reset is in effect ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and an AXI valid may rise after the AXI clock edge that samples ``s_axi_aresetn`` high. The readies rise at the next AXI clock edge. A transfer in progress on a link when its domain's reset arrives is dropped. Open auctions see the configuration's reset values from the AXI reset on.

Neither reset stops or shifts the AXI clock, which follows ``s_axi_aclken`` alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two responses to one tick and type in consecutive cycles
     - Both are inserted in arrival order at one per cycle, and the second sees the first's total and slot.
   * - A response accepted 1 or 2 cycles before its auction's close
     - It takes part in the sweep, at a new tick or an existing one.
   * - A response accepted in the same cycle as its auction's close, or later
     - Rejected as late (``REJECT_CLOSED``).
   * - A response accepted before a close, but held in the response skid buffer or the insert check during another sweep
     - It takes part in its auction's sweep, because it passes the insert check before that close stops the inserts.
   * - A response accepted in the same cycle as its auction's start
     - Rejected as not open.
   * - A command while a sweep runs
     - ``cmd_ready`` is low, so it waits at the port.
   * - A start and a close of one auction in consecutive accepted commands
     - The auction is swept with no responses, and sends only its end record.
   * - A close of an auction that is not open
     - No record, ``COMMANDS_REJECTED`` counts it, and ``cmd_ready`` rises after the teardown.
   * - A configuration write that an open auction uses
     - Applies to a start, close or response that reads it after the write is performed, at the edges given under Responses.
   * - Responses held behind a sweep when the store is full, against the blocks that its teardown frees
     - They are checked after the teardown and can take those blocks.
   * - AXI write and read of one address in the same AXI cycle
     - The read returns the value from before the write.
   * - A ``COUNTER_CONTROL`` clear and a counted event
     - Given under Counter clear.
   * - Write address before write data, or write data before write address
     - Either order is accepted, and the write is performed when both are held.
   * - Core reset during a command, response or fill transfer
     - The transfer is dropped, and the link is idle after the reset.
   * - AXI reset during an AXI transfer
     - The transfer is dropped without a response, and the channels are idle after the reset.
   * - Two closes accepted back to back
     - Not possible, because ``cmd_ready`` falls in the cycle after the first close.
