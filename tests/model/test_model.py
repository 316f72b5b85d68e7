from pathlib import Path

import make_cases
import pytest
from make_cases import class_value
from pia_model import (
    BUY,
    COUNTER_ADDRESSES,
    COUNTER_CONTROL_ADDRESS,
    COUNTER_NAMES,
    CUSTOMER,
    GUARANTEE_ADDRESS,
    ID_ADDRESS,
    ID_VALUE,
    INSERTED,
    KIND_CUSTOMER,
    KIND_END,
    KIND_INITIATOR,
    KIND_PROFESSIONAL,
    OKAY,
    PROFESSIONAL,
    REJECT_CLOSED,
    REJECT_FULL,
    REJECT_SIZE,
    REJECT_TICK,
    REJECT_TOTAL,
    SELL,
    SLVERR,
    STATUS_ADDRESS,
    TOTAL_LIMIT,
    PiaModel,
    Record,
    class_address,
    close_command,
    decode_class,
    decode_record,
    response_word,
    start_command,
    tick_address,
)

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


# HELPERS
def model_with_class(number=1, **fields):
    model = PiaModel()
    assert model.axi_write(class_address(number), class_value(**fields)) == OKAY
    return model


def fills(records):
    return [(record.kind, record.tick, record.quantity, record.firm) for record in records]


def respond(model, auction, kind, price, size, responder):
    return model.response(response_word(auction, kind, price, size, responder))


# ALLOCATION
def test_customers_fill_in_time_priority():
    model = model_with_class()
    model.command(start_command(0, BUY, 0, 1, 100, 0xAA))
    respond(model, 0, CUSTOMER, 3, 30, 1)
    respond(model, 0, CUSTOMER, 3, 50, 2)
    respond(model, 0, CUSTOMER, 3, 40, 3)
    respond(model, 0, CUSTOMER, 5, 10, 4)

    # 100 - 30 - 50 leaves 20 for the third, and nothing for tick 5
    records = model.command(close_command(0))
    assert fills(records) == [
        (KIND_CUSTOMER, 3, 30, 1),
        (KIND_CUSTOMER, 3, 50, 2),
        (KIND_CUSTOMER, 3, 20, 3),
        (KIND_END, 0, 0, 0xAA),
    ]
    assert [record.sequence for record in records] == [0, 1, 2, 0]


def test_pro_rata_residue_in_time_priority():
    model = model_with_class()
    model.command(start_command(2, BUY, 0, 1, 10, 0xC))
    for responder, size in ((1, 3), (2, 5), (3, 7)):
        respond(model, 2, PROFESSIONAL, 4, size, responder)

    # P = 15, Q = 10: 30 // 15 = 2, 50 // 15 = 3, 70 // 15 = 4, sum 9, residue 1 to the first
    assert fills(model.command(close_command(2))) == [
        (KIND_PROFESSIONAL, 4, 3, 1),
        (KIND_PROFESSIONAL, 4, 3, 2),
        (KIND_PROFESSIONAL, 4, 4, 3),
        (KIND_END, 0, 0, 0xC),
    ]


def test_residue_lot_goes_to_a_zero_share():
    model = model_with_class()
    model.command(start_command(3, BUY, 0, 1, 3, 0xD))
    for responder, size in ((1, 1), (2, 1), (3, 1), (4, 10)):
        respond(model, 3, PROFESSIONAL, 0, size, responder)

    # P = 13, Q = 3: shares 0, 0, 0, 30 // 13 = 2, residue 1 to the first, so two records
    assert fills(model.command(close_command(3))) == [
        (KIND_PROFESSIONAL, 0, 1, 1),
        (KIND_PROFESSIONAL, 0, 2, 4),
        (KIND_END, 0, 0, 0xD),
    ]


def test_full_level_then_pro_rata_at_the_next():
    model = model_with_class()
    model.command(start_command(5, BUY, 0, 1, 1000, 0xF))
    respond(model, 5, PROFESSIONAL, 9, 400, 1)
    respond(model, 5, PROFESSIONAL, 2, 300, 2)
    respond(model, 5, PROFESSIONAL, 9, 250, 3)
    respond(model, 5, PROFESSIONAL, 2, 200, 4)

    # tick 2 fills 500 in full, then Q = 500 of P = 650 at tick 9:
    # 400 * 500 // 650 = 307, 250 * 500 // 650 = 192, residue 1
    assert fills(model.command(close_command(5))) == [
        (KIND_PROFESSIONAL, 2, 300, 2),
        (KIND_PROFESSIONAL, 2, 200, 4),
        (KIND_PROFESSIONAL, 9, 308, 1),
        (KIND_PROFESSIONAL, 9, 192, 3),
        (KIND_END, 0, 0, 0xF),
    ]


def test_guarantee_when_initiator_matches():
    model = model_with_class(3, guarantee=True)
    model.command(start_command(5, BUY, 2, 3, 1000, 0x1111))
    respond(model, 5, PROFESSIONAL, 2, 300, 1)
    respond(model, 5, CUSTOMER, 2, 100, 2)
    respond(model, 5, PROFESSIONAL, 2, 500, 3)

    # R = 1000 - 100 = 900, G = 900 * 40 // 100 = 360, Q = 540 of P = 800:
    # 300 * 540 // 800 = 202, 500 * 540 // 800 = 337, residue 1
    assert fills(model.command(close_command(5))) == [
        (KIND_CUSTOMER, 2, 100, 2),
        (KIND_INITIATOR, 2, 360, 0x1111),
        (KIND_PROFESSIONAL, 2, 203, 1),
        (KIND_PROFESSIONAL, 2, 337, 3),
        (KIND_END, 2, 0, 0x1111),
    ]


def test_guarantee_only_where_initiator_matches():
    model = model_with_class(3, guarantee=True)
    model.command(start_command(7, SELL, 10, 3, 700, 0x3333))
    respond(model, 7, PROFESSIONAL, 20, 50, 1)
    respond(model, 7, PROFESSIONAL, 20, 50, 2)
    respond(model, 7, PROFESSIONAL, 10, 200, 3)
    respond(model, 7, PROFESSIONAL, 5, 100, 4)
    respond(model, 7, CUSTOMER, 5, 30, 5)

    # tick 20 is above the sell limit 10: 700 - 100 = 600
    # tick 10 matches: G = 240, 360 fills 200 in full, 160 left
    # tick 5: customer 30, G = 130 * 40 // 100 = 52, 78 to the professional
    assert fills(model.command(close_command(7))) == [
        (KIND_PROFESSIONAL, 20, 50, 1),
        (KIND_PROFESSIONAL, 20, 50, 2),
        (KIND_INITIATOR, 10, 240, 0x3333),
        (KIND_PROFESSIONAL, 10, 200, 3),
        (KIND_CUSTOMER, 5, 30, 5),
        (KIND_INITIATOR, 5, 52, 0x3333),
        (KIND_PROFESSIONAL, 5, 78, 4),
        (KIND_END, 10, 0, 0x3333),
    ]


def test_guarantee_off_in_class():
    model = model_with_class(3, guarantee=False)
    model.command(start_command(8, BUY, 0, 3, 100, 0x44))
    respond(model, 8, PROFESSIONAL, 3, 40, 1)
    respond(model, 8, PROFESSIONAL, 3, 80, 2)

    # no guarantee: 40 * 100 // 120 = 33, 80 * 100 // 120 = 66, residue 1
    assert fills(model.command(close_command(8))) == [
        (KIND_PROFESSIONAL, 3, 34, 1),
        (KIND_PROFESSIONAL, 3, 66, 2),
        (KIND_END, 0, 0, 0x44),
    ]


@pytest.mark.parametrize(
    "percent, expected",
    [
        (0, [(KIND_PROFESSIONAL, 0, 50, 1), (KIND_PROFESSIONAL, 0, 50, 2)]),
        (100, [(KIND_INITIATOR, 0, 100, 0x66)]),
        (25, [(KIND_INITIATOR, 0, 25, 0x66), (KIND_PROFESSIONAL, 0, 38, 1), (KIND_PROFESSIONAL, 0, 37, 2)]),
    ],
)
def test_guarantee_percentages(percent, expected):
    # 25: G = 25, Q = 75 of 120: 60 * 75 // 120 = 37 twice, residue 1 to the first
    model = model_with_class(3, guarantee=True)
    assert model.axi_write(GUARANTEE_ADDRESS, percent) == OKAY
    model.command(start_command(9, BUY, 0, 3, 100, 0x66))
    respond(model, 9, PROFESSIONAL, 0, 60, 1)
    respond(model, 9, PROFESSIONAL, 0, 60, 2)
    assert fills(model.command(close_command(9))) == expected + [(KIND_END, 0, 0, 0x66)]


def test_sweep_order_by_side():
    for side, ticks in ((BUY, [1, 4, 30]), (SELL, [30, 4, 1])):
        model = model_with_class()
        model.command(start_command(0, side, 0, 1, 1000, 0x1))
        for tick in (4, 30, 1):
            respond(model, 0, CUSTOMER, tick, 10, tick)
        records = model.command(close_command(0))
        assert [record.tick for record in records[:-1]] == ticks
        assert records[-1].quantity == 970


def test_empty_auction_sends_only_its_end_record():
    model = model_with_class()
    model.command(start_command(6, SELL, 17, 1, 77, 0x1006))
    assert model.command(close_command(6)) == [Record(KIND_END, 6, 17, 77, 0x1006, 0)]


def test_record_word_layout():
    record = Record(KIND_PROFESSIONAL, 5, 31, 0xABCDE, 0x1234, 0xFFFF)
    word = record.word()
    assert word == (1 << 63) | (2 << 61) | (5 << 57) | (31 << 52) | (0xABCDE << 32) | (0x1234 << 16) | 0xFFFF
    assert decode_record(word) == record


# RESPONSE CHECKS
def test_lowest_matching_tick_index():
    model = model_with_class(4, table=2)
    for tick, price in ((3, 700), (20, 700), (9, 65535)):
        assert model.axi_write(tick_address(2, tick), price) == OKAY
    model.command(start_command(0, BUY, 0, 4, 1000, 0x1))
    assert respond(model, 0, CUSTOMER, 700, 5, 1) == INSERTED
    assert respond(model, 0, CUSTOMER, 65535, 5, 2) == INSERTED
    assert respond(model, 0, CUSTOMER, 3, 5, 3) == REJECT_TICK
    assert [record.tick for record in model.command(close_command(0))] == [3, 9, 0]


def test_size_checks():
    model = model_with_class(1, maximum=500)
    model.axi_write(class_address(2), class_value())
    model.command(start_command(0, BUY, 0, 1, 1000, 0x1))
    model.command(start_command(1, BUY, 0, 2, 1000, 0x1))
    assert respond(model, 0, CUSTOMER, 0, 500, 1) == INSERTED
    assert respond(model, 0, CUSTOMER, 0, 501, 2) == REJECT_SIZE
    assert respond(model, 0, CUSTOMER, 0, 0, 3) == REJECT_SIZE
    assert respond(model, 1, CUSTOMER, 0, TOTAL_LIMIT, 4) == INSERTED


def test_first_failing_check_wins():
    model = model_with_class(1, maximum=5)
    assert respond(model, 0, CUSTOMER, 99, 0, 1) == REJECT_CLOSED
    model.command(start_command(0, BUY, 0, 1, 1000, 0x1))
    assert respond(model, 0, CUSTOMER, 99, 0, 2) == REJECT_TICK
    assert respond(model, 0, CUSTOMER, 1, 9, 3) == REJECT_SIZE
    assert model.counters["RESPONSES_ACCEPTED"] == 3
    assert model.counters["RESPONSES_INSERTED"] == 0


def test_full_store_of_full_blocks():
    model = model_with_class()
    model.command(start_command(0, BUY, 0, 1, 1000, 0x1))
    model.command(start_command(1, BUY, 0, 1, 1000, 0x1))

    # 2 auctions x 32 ticks x 2 types = 128 chains of 8 responses = 256 full blocks
    for auction in (0, 1):
        for tick in range(32):
            for kind in (CUSTOMER, PROFESSIONAL):
                for _ in range(8):
                    assert respond(model, auction, kind, tick, 1, 1) == INSERTED
    assert model.free_blocks() == 0
    assert respond(model, 0, PROFESSIONAL, 0, 1, 1) == REJECT_FULL
    model.command(start_command(2, BUY, 0, 1, 1000, 0x1))
    assert respond(model, 2, CUSTOMER, 0, 1, 1) == REJECT_FULL

    # closing auction 0 releases its 128 blocks
    model.command(close_command(0))
    assert model.free_blocks() == 128
    assert respond(model, 2, CUSTOMER, 0, 1, 1) == INSERTED


def test_partly_used_tail_blocks():
    model = model_with_class()
    for auction in range(8):
        model.command(start_command(auction, BUY, 0, 1, 1000, 0x1))
        for tick in range(32):
            respond(model, auction, PROFESSIONAL, tick, 1, 1)
    assert model.free_blocks() == 0

    # three more fit in the tail block of (0, 0, professional), the fourth and any new chain do not
    for _ in range(3):
        assert respond(model, 0, PROFESSIONAL, 0, 1, 1) == INSERTED
    assert respond(model, 0, PROFESSIONAL, 0, 1, 1) == REJECT_FULL
    assert respond(model, 0, CUSTOMER, 0, 1, 1) == REJECT_FULL


def test_total_overflow_keeps_a_void_slot():
    model = model_with_class()
    model.command(start_command(0, BUY, 0, 1, 600_000, 0xF))
    assert respond(model, 0, PROFESSIONAL, 2, 1_000_000, 1) == INSERTED
    assert respond(model, 0, PROFESSIONAL, 2, 48_575, 2) == INSERTED
    assert model.totals[(0, 2, PROFESSIONAL)] == TOTAL_LIMIT

    # three void slots: the third one opens a second block
    for responder in (3, 4, 5):
        assert respond(model, 0, PROFESSIONAL, 2, 1, responder) == REJECT_TOTAL
    assert model.free_blocks() == 254
    assert model.counters["REJECT_TOTAL"] == 3

    # Q = 600,000 of P = 1,048,575, void slots skipped:
    # 1,000,000 * 600,000 // 1,048,575 = 572,205, 48,575 * 600,000 // 1,048,575 = 27,794, residue 1
    assert fills(model.command(close_command(0))) == [
        (KIND_PROFESSIONAL, 2, 572_206, 1),
        (KIND_PROFESSIONAL, 2, 27_794, 2),
        (KIND_END, 0, 0, 0xF),
    ]
    assert model.free_blocks() == 256


def test_types_have_separate_totals():
    model = model_with_class()
    model.command(start_command(0, BUY, 0, 1, 10, 0x1))
    assert respond(model, 0, CUSTOMER, 9, TOTAL_LIMIT, 1) == INSERTED
    assert respond(model, 0, PROFESSIONAL, 9, TOTAL_LIMIT, 2) == INSERTED
    assert respond(model, 0, CUSTOMER, 9, 1, 3) == REJECT_TOTAL


def test_sequence_numbers_count_every_accepted_response_and_wrap():
    model = model_with_class()
    for _ in range(65_535):
        model.response(response_word(0, CUSTOMER, 0, 1, 1))
    model.command(start_command(0, BUY, 0, 1, 100, 0x1))
    respond(model, 0, CUSTOMER, 0, 1, 1)
    respond(model, 0, CUSTOMER, 0, 1, 2)
    records = model.command(close_command(0))
    assert [record.sequence for record in records] == [65_535, 0, 0]
    assert model.counters["RESPONSES_ACCEPTED"] == 65_537


def test_late_response_after_close():
    model = model_with_class()
    model.command(start_command(0, BUY, 0, 1, 100, 0x1))
    assert respond(model, 0, CUSTOMER, 0, 1, 1) == INSERTED
    model.command(close_command(0))
    assert respond(model, 0, CUSTOMER, 0, 1, 2) == REJECT_CLOSED


# COMMANDS
def test_command_rejections():
    model = model_with_class()
    model.command(start_command(0, BUY, 0, 1, 100, 0x1))
    model.command(start_command(0, SELL, 9, 1, 900, 0x2))
    model.command(start_command(1, BUY, 0, 1, 0, 0x3))
    model.command(start_command(2, BUY, 0, 9, 100, 0x4))
    model.command(0)
    model.command(0b11 << 62)
    assert model.command(close_command(3)) == []
    assert model.counters["COMMANDS_REJECTED"] == 6
    assert model.auctions[0].quantity == 100
    assert sorted(model.auctions) == [0]


def test_class_enable_is_checked_at_start_only():
    model = model_with_class(5, maximum=300)
    model.command(start_command(0, BUY, 0, 5, 500, 0x1))
    model.axi_write(class_address(5), class_value(enable=False, maximum=300))
    assert respond(model, 0, PROFESSIONAL, 4, 250, 1) == INSERTED
    model.command(start_command(1, BUY, 0, 5, 500, 0x1))
    assert 1 not in model.auctions
    assert model.command(close_command(0))[0].quantity == 250


# REGISTERS
def test_register_access_rules():
    model = PiaModel()
    assert model.axi_read(ID_ADDRESS) == (ID_VALUE, OKAY)
    assert model.axi_read(GUARANTEE_ADDRESS) == (40, OKAY)
    assert model.axi_read(tick_address(3, 17)) == (17, OKAY)
    assert model.axi_read(0x014) == (0, SLVERR)
    assert model.axi_read(0x600) == (0, SLVERR)
    assert model.axi_write(ID_ADDRESS, 0) == SLVERR
    assert model.axi_write(STATUS_ADDRESS, 0) == SLVERR
    assert model.axi_write(COUNTER_ADDRESSES["SWEEPS"], 5) == SLVERR
    assert model.axi_write(0x140, 5) == SLVERR
    assert model.axi_read(COUNTER_ADDRESSES["SWEEPS"]) == (0, OKAY)

    # guarantee range and strobes
    assert model.axi_write(GUARANTEE_ADDRESS, 101) == SLVERR
    assert model.axi_read(GUARANTEE_ADDRESS) == (40, OKAY)
    assert model.axi_write(GUARANTEE_ADDRESS, 100) == OKAY
    assert model.axi_write(GUARANTEE_ADDRESS, 0xFFFF_FF32, strobe=0x1) == OKAY
    assert model.axi_read(GUARANTEE_ADDRESS) == (50, OKAY)

    # 0x00FFFFFF merged with bytes 0 and 2 of 0x12345678 gives 0x0034FF78
    assert model.axi_write(class_address(5), 0xFFFF_FFFF) == OKAY
    assert model.axi_read(class_address(5)) == (0x00FF_FFFF, OKAY)
    assert model.axi_write(class_address(5), 0x1234_5678, strobe=0x5) == OKAY
    assert model.axi_read(class_address(5)) == (0x0034_FF78, OKAY)
    assert decode_class(0x0034_FF78).maximum == 0x34FF7
    assert model.axi_write(tick_address(2, 9), 0xABCD_1234) == OKAY
    assert model.axi_read(tick_address(2, 9)) == (0x1234, OKAY)


def test_read_before_write_in_one_cycle():
    model = PiaModel()
    write_response, data, read_response = model.axi_write_and_read(
        GUARANTEE_ADDRESS, 70, 0xF, GUARANTEE_ADDRESS
    )
    assert (write_response, data, read_response) == (OKAY, 40, OKAY)
    assert model.axi_read(GUARANTEE_ADDRESS) == (70, OKAY)


def test_status_fields():
    model = model_with_class()
    model.command(start_command(3, BUY, 0, 1, 100, 0x1))
    model.command(start_command(12, BUY, 0, 1, 100, 0x1))
    respond(model, 3, CUSTOMER, 0, 1, 1)
    respond(model, 3, PROFESSIONAL, 0, 1, 1)

    # auctions 3 and 12 open, 254 blocks free
    assert model.axi_read(STATUS_ADDRESS) == ((1 << 3) | (1 << 12) | (254 << 17), OKAY)


def test_counters_wrap_at_32_bits():
    model = PiaModel()
    model.counters["COMMANDS_REJECTED"] = 0xFFFF_FFFF
    model.command(0)
    assert model.axi_read(COUNTER_ADDRESSES["COMMANDS_REJECTED"]) == (0, OKAY)


# COUNTER CLEAR
# all ten counters above zero, auction 0 open
def busy_model():
    model = model_with_class(1, maximum=500)
    for auction in range(8):
        model.command(start_command(auction, BUY, 0, 1, 1000, 0x10 + auction))
        for tick in range(32):
            respond(model, auction, PROFESSIONAL, tick, 1, tick)
    assert respond(model, 0, CUSTOMER, 0, 1, 1) == REJECT_FULL
    for auction in range(1, 8):
        model.command(close_command(auction))
    assert respond(model, 0, CUSTOMER, 3, 499, 2) == INSERTED
    assert respond(model, 9, CUSTOMER, 3, 10, 3) == REJECT_CLOSED
    assert respond(model, 0, CUSTOMER, 999, 10, 4) == REJECT_TICK
    assert respond(model, 0, CUSTOMER, 3, 501, 5) == REJECT_SIZE
    model.axi_write(class_address(1), class_value())
    assert respond(model, 0, CUSTOMER, 9, TOTAL_LIMIT, 6) == INSERTED
    assert respond(model, 0, CUSTOMER, 9, 1, 7) == REJECT_TOTAL
    model.command(0)
    assert all(model.counters[name] != 0 for name in COUNTER_NAMES)
    return model


def counter_reads(model):
    return [model.axi_read(COUNTER_ADDRESSES[name]) for name in COUNTER_NAMES]


@pytest.mark.parametrize("data, strobe", [(0x1, 0xF), (0xFFFF_FFFF, 0xF), (0xFFFF_FFFF, 0x1), (0x0000_0101, 0x1)])
def test_counter_control_clears_the_ten_counters(data, strobe):
    model = busy_model()
    assert model.axi_write(COUNTER_CONTROL_ADDRESS, data, strobe) == OKAY
    assert counter_reads(model) == [(0, OKAY)] * 10


@pytest.mark.parametrize(
    "data, strobe",
    [(0x0, 0xF), (0xFFFF_FFFE, 0xF), (0x1, 0xE), (0xFFFF_FFFF, 0x0), (0x0000_0100, 0x2)],
)
def test_counter_control_writes_that_clear_nothing(data, strobe):
    model = busy_model()
    before = counter_reads(model)
    assert model.axi_write(COUNTER_CONTROL_ADDRESS, data, strobe) == OKAY
    assert counter_reads(model) == before


def test_counter_control_reads_zero():
    model = busy_model()
    assert model.axi_read(COUNTER_CONTROL_ADDRESS) == (0, OKAY)
    assert model.axi_read(COUNTER_CONTROL_ADDRESS | 0x3) == (0, OKAY)
    assert model.axi_write(COUNTER_CONTROL_ADDRESS | 0x2, 0x1) == OKAY
    assert model.axi_read(COUNTER_CONTROL_ADDRESS) == (0, OKAY)
    assert counter_reads(model) == [(0, OKAY)] * 10


def test_counter_clear_keeps_everything_else():
    model = busy_model()
    twin = busy_model()
    assert model.axi_write(COUNTER_CONTROL_ADDRESS, 0x1) == OKAY

    # sequence numbers, STATUS, configuration and the open auction are those of a model never cleared
    assert model.sequence == twin.sequence
    assert model.axi_read(STATUS_ADDRESS) == twin.axi_read(STATUS_ADDRESS)
    assert model.axi_read(class_address(1)) == twin.axi_read(class_address(1))
    assert respond(model, 0, CUSTOMER, 3, 7, 8) == respond(twin, 0, CUSTOMER, 3, 7, 8)
    assert model.command(close_command(0)) == twin.command(close_command(0))


def test_counters_count_from_zero_after_a_clear():
    model = busy_model()
    model.axi_write(COUNTER_CONTROL_ADDRESS, 0x1)
    respond(model, 0, CUSTOMER, 4, 20, 1)
    respond(model, 0, CUSTOMER, 4, 0, 2)
    respond(model, 12, CUSTOMER, 4, 20, 3)
    records = model.command(close_command(0))
    model.command(close_command(0))

    counters = model.counters
    assert counters["RESPONSES_ACCEPTED"] == 3
    assert counters["RESPONSES_INSERTED"] == 1
    assert counters["REJECT_SIZE"] == 1
    assert counters["REJECT_CLOSED"] == 1
    assert counters["COMMANDS_REJECTED"] == 1
    assert counters["SWEEPS"] == 1
    assert counters["FILL_RECORDS"] == len(records)

    # with the pipeline empty the accepted responses are those inserted or rejected
    outcomes = sum(counters[name] for name in COUNTER_NAMES[1:7])
    assert outcomes == counters["RESPONSES_ACCEPTED"]


def test_counter_read_and_clear_in_one_cycle():
    model = busy_model()
    accepted = model.counters["RESPONSES_ACCEPTED"]
    write_response, data, read_response = model.axi_write_and_read(
        COUNTER_CONTROL_ADDRESS, 0x1, 0xF, COUNTER_ADDRESSES["RESPONSES_ACCEPTED"]
    )
    assert (write_response, data, read_response) == (OKAY, accepted, OKAY)
    assert model.axi_read(COUNTER_ADDRESSES["RESPONSES_ACCEPTED"]) == (0, OKAY)


def test_axi_reset_keeps_counters_and_clear_still_works():
    model = busy_model()
    before = counter_reads(model)
    model.axi_reset()
    assert counter_reads(model) == before
    assert model.axi_write(COUNTER_CONTROL_ADDRESS, 0x1) == OKAY
    assert counter_reads(model) == [(0, OKAY)] * 10


# RESETS
def test_core_reset_keeps_configuration():
    model = model_with_class(1, guarantee=True)
    model.axi_write(GUARANTEE_ADDRESS, 70)
    model.command(start_command(0, BUY, 0, 1, 100, 0x1))
    respond(model, 0, CUSTOMER, 0, 1, 1)
    model.core_reset()

    assert model.auctions == {}
    assert model.free_blocks() == 256
    assert all(value == 0 for value in model.counters.values())
    assert model.axi_read(GUARANTEE_ADDRESS) == (70, OKAY)
    assert model.command(close_command(0)) == []
    model.command(start_command(0, BUY, 0, 1, 100, 0x1))
    respond(model, 0, CUSTOMER, 0, 1, 1)
    assert model.command(close_command(0))[0].sequence == 0


def test_axi_reset_restores_defaults_and_keeps_auctions():
    model = model_with_class(1, guarantee=True, table=1)
    model.axi_write(tick_address(1, 0), 500)
    model.axi_write(GUARANTEE_ADDRESS, 90)
    model.command(start_command(0, BUY, 0, 1, 100, 0x1))
    assert respond(model, 0, PROFESSIONAL, 500, 60, 1) == INSERTED
    model.axi_reset()

    # the open auction now sees class 0 rules: identity tick table, no guarantee
    assert respond(model, 0, PROFESSIONAL, 500, 60, 2) == REJECT_TICK
    assert respond(model, 0, PROFESSIONAL, 0, 60, 3) == INSERTED
    assert model.counters["RESPONSES_ACCEPTED"] == 3
    assert fills(model.command(close_command(0))) == [
        (KIND_PROFESSIONAL, 0, 50, 1),
        (KIND_PROFESSIONAL, 0, 50, 3),
        (KIND_END, 0, 0, 0x1),
    ]
    assert model.axi_read(GUARANTEE_ADDRESS) == (40, OKAY)


# CASE FILES
def case_files():
    count = make_cases.parse_hex((CASES / "count.hex").read_text())[0]
    return [
        (
            make_cases.parse_hex((CASES / f"case_{index:02d}.stim.hex").read_text()),
            make_cases.parse_hex((CASES / f"case_{index:02d}.fills.hex").read_text()),
        )
        for index in range(count)
    ]


def test_generator_is_reproducible(tmp_path):
    make_cases.write_cases(tmp_path)
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES.glob("*.hex") if path.name.startswith(("case_", "count")))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_case_file_format():
    count = make_cases.parse_hex((CASES / "count.hex").read_text())[0]
    assert count == len(list(CASES.glob("case_*.stim.hex")))
    for index in range(count):
        for suffix in ("stim", "fills"):
            lines = (CASES / f"case_{index:02d}.{suffix}.hex").read_text().splitlines()
            assert lines[0] == make_cases.HEADER
            width = 64 if suffix == "stim" else 16
            assert all(len(line) == width for line in lines[1:])
    total_ops = 0
    for stim, fill_words in case_files():
        assert stim[-1] >> 248 == make_cases.OP_END
        assert fill_words[-1] == 0
        assert all(word >> 63 for word in fill_words[:-1])
        total_ops += len(stim)
    assert total_ops < 6000


def test_cases_replay_without_mismatch():
    for stim, fill_words in case_files():
        assert make_cases.replay(stim, fill_words) == []


def test_replay_reports_a_wrong_expectation():
    stim, fill_words = case_files()[2]
    wrong_fills = list(fill_words)
    wrong_fills[0] += 1 << 32
    mismatches = make_cases.replay(stim, wrong_fills)
    assert len(mismatches) == 1 and mismatches[0].startswith("record 0")

    read_index = next(index for index, word in enumerate(stim) if word >> 248 == make_cases.OP_READ)
    wrong_stim = list(stim)
    wrong_stim[read_index] ^= 1
    mismatches = make_cases.replay(wrong_stim, fill_words)
    assert len(mismatches) == 1 and mismatches[0].startswith(f"op {read_index}: read")

    assert make_cases.replay(stim[:-1], fill_words) == ["no end op"]


def test_cases_keep_the_invariants():
    for stim, fill_words in case_files():
        sizes = []
        starts = {}
        records = [decode_record(word) for word in fill_words[:-1]]
        for word in stim:
            if word >> 248 == make_cases.OP_RESPONSE:
                sizes.append((word >> 87) & 0xFFFFF)
            elif word >> 248 == make_cases.OP_COMMAND and (word >> 62) & 0x3 == 0b01:
                auction = (word >> 58) & 0xF
                starts.setdefault(auction, []).append(
                    ((word >> 57) & 1, (word >> 52) & 0x1F, (word >> 28) & 0xFFFFF, (word >> 12) & 0xFFFF)
                )

        sweep = []
        for record in records:
            if record.kind != KIND_END:
                assert 0 < record.quantity
                if record.kind != KIND_INITIATOR:
                    assert record.quantity <= sizes[record.sequence]
                sweep.append(record)
                continue

            # the start that opened this auction is the one whose limit and initiator the end record repeats
            side, _, quantity, _ = next(
                start for start in starts[record.auction] if start[1] == record.tick and start[3] == record.firm
            )
            assert all(entry.auction == record.auction for entry in sweep)
            assert sum(entry.quantity for entry in sweep) + record.quantity == quantity
            ticks = [entry.tick for entry in sweep]
            assert ticks == sorted(ticks, reverse=side == SELL)
            for tick in set(ticks):
                level = [entry for entry in sweep if entry.tick == tick]
                assert [entry.kind for entry in level] == sorted(entry.kind for entry in level)
                for kind in (KIND_CUSTOMER, KIND_PROFESSIONAL):
                    sequences = [entry.sequence for entry in level if entry.kind == kind]
                    assert sequences == sorted(sequences)
            sweep = []
        assert sweep == []


def test_every_configuration_field_changes_an_outcome():
    class Perturbed(PiaModel):
        def __init__(self, register, index, mask):
            self.register, self.index, self.mask = register, index, mask
            super().__init__()

        def guarantee_percent(self):
            value = super().guarantee_percent()
            return value ^ self.mask if self.register == "guarantee" else value

        def class_rule(self, number):
            if self.register == "class" and number == self.index:
                return decode_class(self.classes[number] ^ self.mask)
            return super().class_rule(number)

        def tick_entry(self, table, tick):
            value = super().tick_entry(table, tick)
            return value ^ self.mask if self.register == "tick" and (table, tick) == self.index else value

    # enable, guarantee enable, both tick table bits, lowest maximum size bit
    fields = [("guarantee", None, 1)]
    fields += [("class", number, mask) for number in range(16) for mask in (0x1, 0x2, 0x4, 0x8, 0x10)]
    fields += [("tick", (table, tick), 1) for table in range(4) for tick in range(32)]
    cases = case_files()
    unused = [field for field in fields if not any(make_cases.replay(stim, words, Perturbed(*field)) for stim, words in cases)]
    assert unused == []
