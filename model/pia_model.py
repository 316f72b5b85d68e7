from dataclasses import dataclass

# SIZES
AUCTIONS = 16
TICKS = 32
TABLES = 4
CLASSES = 16
BLOCKS = 256
SLOTS = 4
TOTAL_LIMIT = (1 << 20) - 1
SEQUENCE_MODULUS = 1 << 16
COUNTER_MODULUS = 1 << 32

# OPCODES AND TYPES
OPCODE_START = 0b01
OPCODE_CLOSE = 0b10
BUY = 0
SELL = 1
CUSTOMER = 0
PROFESSIONAL = 1

# RECORD KINDS
KIND_CUSTOMER = 0
KIND_INITIATOR = 1
KIND_PROFESSIONAL = 2
KIND_END = 3

# RESPONSE OUTCOMES
INSERTED = "inserted"
REJECT_CLOSED = "REJECT_CLOSED"
REJECT_TICK = "REJECT_TICK"
REJECT_SIZE = "REJECT_SIZE"
REJECT_FULL = "REJECT_FULL"
REJECT_TOTAL = "REJECT_TOTAL"

# AXI RESPONSES
OKAY = 0b00
SLVERR = 0b10

# REGISTER MAP
ID_ADDRESS = 0x000
GUARANTEE_ADDRESS = 0x004
STATUS_ADDRESS = 0x008
CONFIG_INFO_ADDRESS = 0x00C
COUNTER_CONTROL_ADDRESS = 0x010
COUNTER_BASE = 0x040
CLASS_BASE = 0x100
TICK_BASE = 0x400
ID_VALUE = 0x50494101
GUARANTEE_RESET = 40
GUARANTEE_MAXIMUM = 100
CLASS_MASK = 0x00FF_FFFF
TICK_MASK = 0x0000_FFFF

COUNTER_NAMES = (
    "RESPONSES_ACCEPTED",
    "RESPONSES_INSERTED",
    "REJECT_CLOSED",
    "REJECT_TICK",
    "REJECT_SIZE",
    "REJECT_FULL",
    "REJECT_TOTAL",
    "COMMANDS_REJECTED",
    "SWEEPS",
    "FILL_RECORDS",
)
COUNTER_ADDRESSES = {name: COUNTER_BASE + 4 * index for index, name in enumerate(COUNTER_NAMES)}


def class_address(number):
    return CLASS_BASE + 4 * number


def tick_address(table, tick):
    return TICK_BASE + 128 * table + 4 * tick


# COMMAND, RESPONSE AND RECORD WORDS
def start_command(auction, side, limit_tick, class_number, quantity, initiator):
    return (
        (OPCODE_START << 62)
        | ((auction & 0xF) << 58)
        | ((side & 1) << 57)
        | ((limit_tick & 0x1F) << 52)
        | ((class_number & 0xF) << 48)
        | ((quantity & 0xFFFFF) << 28)
        | ((initiator & 0xFFFF) << 12)
    )


def close_command(auction):
    return (OPCODE_CLOSE << 62) | ((auction & 0xF) << 58)


def response_word(auction, kind, price, size, responder):
    return (
        ((auction & 0xF) << 124)
        | ((kind & 1) << 123)
        | ((price & 0xFFFF) << 107)
        | ((size & 0xFFFFF) << 87)
        | ((responder & 0xFFFF) << 71)
    )


@dataclass(frozen=True)
class Record:
    kind: int
    auction: int
    tick: int
    quantity: int
    firm: int
    sequence: int

    def word(self):
        return (
            (1 << 63)
            | (self.kind << 61)
            | (self.auction << 57)
            | (self.tick << 52)
            | (self.quantity << 32)
            | (self.firm << 16)
            | self.sequence
        )


def decode_record(word):
    return Record(
        kind=(word >> 61) & 0x3,
        auction=(word >> 57) & 0xF,
        tick=(word >> 52) & 0x1F,
        quantity=(word >> 32) & 0xFFFFF,
        firm=(word >> 16) & 0xFFFF,
        sequence=word & 0xFFFF,
    )


@dataclass(frozen=True)
class ClassRule:
    enable: bool
    guarantee: bool
    table: int
    maximum: int


def decode_class(value):
    return ClassRule(
        enable=bool(value & 1),
        guarantee=bool((value >> 1) & 1),
        table=(value >> 2) & 0x3,
        maximum=(value >> 4) & 0xFFFFF,
    )


@dataclass
class Auction:
    side: int
    limit_tick: int
    class_number: int
    quantity: int
    initiator: int


@dataclass
class Entry:
    responder: int
    size: int
    sequence: int
    void: bool = False


def merge_strobes(old, data, strobe):
    value = old
    for lane in range(4):
        if (strobe >> lane) & 1:
            mask = 0xFF << (8 * lane)
            value = (value & ~mask) | (data & mask)
    return value & 0xFFFF_FFFF


class PiaModel:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.records = []
        self.axi_reset()
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.auctions = {}
        self.chains = {}
        self.totals = {}
        self.blocks_in_use = 0
        self.sequence = 0
        self.clear_counters()

    def axi_reset(self):
        self.guarantee = GUARANTEE_RESET
        self.classes = [0] * CLASSES
        self.ticks = [list(range(TICKS)) for _ in range(TABLES)]

    # CONFIGURATION AS THE FUNCTION SEES IT
    def guarantee_percent(self):
        return self.guarantee

    def class_rule(self, number):
        return decode_class(self.classes[number])

    def tick_entry(self, table, tick):
        return self.ticks[table][tick]

    def map_price(self, table, price):
        for tick in range(TICKS):
            if self.tick_entry(table, tick) == price:
                return tick
        return None

    # STORE SPACE
    def free_blocks(self):
        return BLOCKS - self.blocks_in_use

    # COUNTERS
    def clear_counters(self):
        self.counters = {name: 0 for name in COUNTER_NAMES}

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) % COUNTER_MODULUS

    # COMMANDS
    def command(self, word):
        opcode = (word >> 62) & 0x3
        number = (word >> 58) & 0xF

        if opcode == OPCODE_START:
            quantity = (word >> 28) & 0xFFFFF
            class_number = (word >> 48) & 0xF
            if number in self.auctions or quantity == 0 or not self.class_rule(class_number).enable:
                self._count("COMMANDS_REJECTED")
                return []
            self.auctions[number] = Auction(
                side=(word >> 57) & 1,
                limit_tick=(word >> 52) & 0x1F,
                class_number=class_number,
                quantity=quantity,
                initiator=(word >> 12) & 0xFFFF,
            )
            return []

        if opcode == OPCODE_CLOSE:
            if number not in self.auctions:
                self._count("COMMANDS_REJECTED")
                return []
            records = self._sweep(number)
            self._count("SWEEPS")
            self._count("FILL_RECORDS", len(records))
            self.records.extend(records)
            return records

        self._count("COMMANDS_REJECTED")
        return []

    # RESPONSES
    def response(self, word):
        number = (word >> 124) & 0xF
        kind = (word >> 123) & 1
        price = (word >> 107) & 0xFFFF
        size = (word >> 87) & 0xFFFFF
        responder = (word >> 71) & 0xFFFF

        sequence = self.sequence
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        self._count("RESPONSES_ACCEPTED")

        # checks in order
        auction = self.auctions.get(number)
        if auction is None:
            return self._reject(REJECT_CLOSED)

        rule = self.class_rule(auction.class_number)
        tick = self.map_price(rule.table, price)
        if tick is None:
            return self._reject(REJECT_TICK)

        if size == 0 or (rule.maximum != 0 and size > rule.maximum):
            return self._reject(REJECT_SIZE)

        key = (number, tick, kind)
        chain = self.chains.get(key, [])
        if len(chain) % SLOTS == 0:
            if self.free_blocks() == 0:
                return self._reject(REJECT_FULL)
            self.blocks_in_use += 1

        # The slot is kept as void on overflow, because the hardware hands out slots before the add.
        self.chains[key] = chain
        total = self.totals.get(key, 0)
        if total + size > TOTAL_LIMIT:
            chain.append(Entry(responder, size, sequence, void=True))
            return self._reject(REJECT_TOTAL)

        chain.append(Entry(responder, size, sequence))
        self.totals[key] = total + size
        self._count("RESPONSES_INSERTED")
        return INSERTED

    def _reject(self, outcome):
        self._count(outcome)
        return outcome

    # SWEEP
    def initiator_matches(self, auction, tick):
        if auction.side == BUY:
            return tick >= auction.limit_tick
        return tick <= auction.limit_tick

    def _sweep(self, number):
        auction = self.auctions.pop(number)
        rule = self.class_rule(auction.class_number)
        percent = self.guarantee_percent()
        remaining = auction.quantity
        records = []

        order = range(TICKS) if auction.side == BUY else range(TICKS - 1, -1, -1)
        for tick in order:
            if remaining == 0:
                break
            customers = [entry for entry in self.chains.get((number, tick, CUSTOMER), []) if not entry.void]
            professionals = [entry for entry in self.chains.get((number, tick, PROFESSIONAL), []) if not entry.void]
            if not customers and not professionals:
                continue

            # customer pass
            for entry in customers:
                quantity = min(entry.size, remaining)
                if quantity:
                    records.append(Record(KIND_CUSTOMER, number, tick, quantity, entry.responder, entry.sequence))
                remaining -= quantity

            # guarantee
            if rule.guarantee and self.initiator_matches(auction, tick):
                share = remaining * percent // 100
                if share:
                    records.append(Record(KIND_INITIATOR, number, tick, share, auction.initiator, 0))
                remaining -= share

            # professional pass
            for entry, quantity in zip(professionals, self.professional_shares(professionals, remaining)):
                if quantity:
                    records.append(Record(KIND_PROFESSIONAL, number, tick, quantity, entry.responder, entry.sequence))
                remaining -= quantity

        records.append(Record(KIND_END, number, auction.limit_tick, remaining, auction.initiator, 0))

        # teardown
        for key in [key for key in self.chains if key[0] == number]:
            self.blocks_in_use -= (len(self.chains.pop(key)) + SLOTS - 1) // SLOTS
            self.totals.pop(key, None)
        return records

    @staticmethod
    def professional_shares(professionals, quantity):
        total = sum(entry.size for entry in professionals)
        if quantity >= total:
            return [entry.size for entry in professionals]
        shares = [entry.size * quantity // total for entry in professionals]
        residue = quantity - sum(shares)
        return [share + (1 if index < residue else 0) for index, share in enumerate(shares)]

    # AXI4-LITE
    def status(self):
        open_bits = 0
        for number in self.auctions:
            open_bits |= 1 << number
        return open_bits | (self.free_blocks() << 17)

    def axi_read(self, address):
        address &= 0xFFC
        if address == ID_ADDRESS:
            return ID_VALUE, OKAY
        if address == GUARANTEE_ADDRESS:
            return self.guarantee, OKAY
        if address == STATUS_ADDRESS:
            return self.status(), OKAY
        if address == CONFIG_INFO_ADDRESS:
            return self.lanes, OKAY
        if address == COUNTER_CONTROL_ADDRESS:
            return 0, OKAY
        for name, counter_address in COUNTER_ADDRESSES.items():
            if address == counter_address:
                return self.counters[name], OKAY
        if CLASS_BASE <= address < CLASS_BASE + 4 * CLASSES:
            return self.classes[(address - CLASS_BASE) // 4], OKAY
        if TICK_BASE <= address < TICK_BASE + 4 * TABLES * TICKS:
            offset = (address - TICK_BASE) // 4
            return self.ticks[offset // TICKS][offset % TICKS], OKAY
        return 0, SLVERR

    def axi_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address == GUARANTEE_ADDRESS:
            value = merge_strobes(self.guarantee, data, strobe)
            if value > GUARANTEE_MAXIMUM:
                return SLVERR
            self.guarantee = value
            return OKAY
        if address == COUNTER_CONTROL_ADDRESS:
            if strobe & 1 and data & 1:
                self.clear_counters()
            return OKAY
        if CLASS_BASE <= address < CLASS_BASE + 4 * CLASSES:
            number = (address - CLASS_BASE) // 4
            self.classes[number] = merge_strobes(self.classes[number], data, strobe) & CLASS_MASK
            return OKAY
        if TICK_BASE <= address < TICK_BASE + 4 * TABLES * TICKS:
            offset = (address - TICK_BASE) // 4
            table, tick = offset // TICKS, offset % TICKS
            self.ticks[table][tick] = merge_strobes(self.ticks[table][tick], data, strobe) & TICK_MASK
            return OKAY
        return SLVERR

    def axi_write_and_read(self, write_address, data, strobe, read_address):
        read_data, read_response = self.axi_read(read_address)
        write_response = self.axi_write(write_address, data, strobe)
        return write_response, read_data, read_response
