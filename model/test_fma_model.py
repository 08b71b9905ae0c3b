"""Rules of the window engine, run through the reference model."""

import random

import pytest

from fma_model import (
    Address, Control, EngineStall, FmaModel, PortClosed, Request, Response,
    ATOMIC_RESERVED, BURST_INCR, BURST_WRAP, COMPARE_SWAP, FENCED, FULL_MASK,
    HDR_COMPARE_SWAP, HDR_FETCH_ADD, HDR_GET, HDR_PUT, HDR_PUT_SIGNAL, HDR_SWAP,
    OKAY, OP_ATOMIC, OP_GET, OP_RESERVED, ORDERED, OUTSTANDING_LIMIT, PARK_ENTRIES,
    REG_CONTROL, REG_DESC_COMMIT, REG_DESC_WINDOW, REG_DROPPED, REG_ID,
    REG_OUTSTANDING, REG_STATUS, RELAXED, RSP_ACK, RSP_DATA, SLVERR, SWAP, SYNC_SLOTS,
    TAGS, build_request_flit, build_response_flit, decode_request_flit,
    decode_response_flit, response_for,
)


def pattern(seed):
    return bytes((seed * 7 + byte) & 0xFF for byte in range(64))


def node_of(window):
    return 0x100 + window


def configure(model, window, ordering=RELAXED, operation=0, atomic=0,
              signal=0, signal_index=0, node=None, counter=0, increment=0):
    control = Control(1, operation, ordering, atomic, signal, signal_index)
    address = Address(node_of(window) if node is None else node, window, window * 16,
                      counter, increment)
    assert model.write_descriptor(window, control, address) is None
    model.run()
    assert model.cfg_write_responses.pop() == OKAY


@pytest.fixture
def model():
    engine = FmaModel()
    for window in range(8):
        configure(engine, window)
    return engine


def acknowledge(model, request, status=0):
    return model.respond(response_for(request, status))


def half(upper):
    return (0xFFFFFFFF << 32) if upper else 0xFFFFFFFF


# header and flit layout

HEADER_LAYOUT = {
    "opcode": (0, 4), "adaptive": (4, 1), "epoch": (5, 1), "reference": (6, 8),
    "node": (14, 12), "handle": (26, 8), "offset": (34, 18), "counter": (52, 8),
    "increment": (60, 4), "operation": (64, 64),
}


def blank_request(**values):
    fields = {name: 0 for name in HEADER_LAYOUT}
    fields.update(values)
    return Request(**fields)


@pytest.mark.parametrize("name", sorted(HEADER_LAYOUT))
def test_header_field_position(name):
    lsb, width = HEADER_LAYOUT[name]
    ones = (1 << width) - 1
    flit = build_request_flit(blank_request(**{name: ones}))
    assert flit == ones << lsb
    assert getattr(decode_request_flit(flit), name) == ones


def test_header_fields_fill_128_bits():
    everything = {name: (1 << width) - 1 for name, (lsb, width) in HEADER_LAYOUT.items()}
    assert build_request_flit(blank_request(**everything)) == (1 << 128) - 1


def test_header_round_trip():
    generator = random.Random(11)
    for _ in range(300):
        values = {name: generator.getrandbits(width) for name, (lsb, width) in HEADER_LAYOUT.items()}
        payload = bytes(generator.getrandbits(8) for _ in range(64))
        request = blank_request(payload=payload, **values)
        flit = build_request_flit(request)
        assert flit < 1 << 640
        assert decode_request_flit(flit) == request


def test_payload_byte_positions():
    payload = bytes(range(64))
    flit = build_request_flit(blank_request(payload=payload))
    for byte in range(64):
        assert (flit >> (128 + 8 * byte)) & 0xFF == byte


@pytest.mark.parametrize("name", sorted(HEADER_LAYOUT))
def test_header_field_overflow_is_refused(name):
    lsb, width = HEADER_LAYOUT[name]
    with pytest.raises(ValueError):
        build_request_flit(blank_request(**{name: 1 << width}))


def test_response_flit_layout():
    assert build_response_flit(Response(1, 0, 0, 0)) == 1
    assert build_response_flit(Response(0, 1, 0, 0)) == 1 << 1
    assert build_response_flit(Response(0, 0, 0xFF, 0)) == 0xFF << 2
    assert build_response_flit(Response(0, 0, 0, 3)) == 3 << 10
    generator = random.Random(5)
    for _ in range(100):
        response = Response(generator.getrandbits(1), generator.getrandbits(1),
                            generator.getrandbits(8), generator.getrandbits(2))
        noise = generator.getrandbits(116) << 12
        assert decode_response_flit(build_response_flit(response) | noise) == response


def test_descriptor_word_layout():
    control = Control(1, OP_ATOMIC, FENCED, COMPARE_SWAP, 1, 0x3FFF)
    assert control.encode() == 1 | 2 << 1 | 2 << 3 | 2 << 5 | 1 << 7 | 0x3FFF << 8
    assert Control.decode(control.encode() | 0x5 << 40) == control
    address = Address(0xABC, 0x5A, 0x3FFFF, 0xC3, 0xF)
    assert address.encode() == 0xABC | 0x5A << 12 | 0x3FFFF << 20 | 0xC3 << 38 | 0xF << 46
    assert Address.decode(address.encode()) == address


# puts and write combining

def test_full_line_put(model):
    model.request_credit(4)
    assert model.write_line(3, 0x11, pattern(1)) == OKAY
    [request] = model.run()
    assert request.opcode == HDR_PUT
    assert request.adaptive == 1
    assert request.epoch == 0
    assert request.reference == 3
    assert request.node == node_of(3)
    assert request.handle == 3
    assert request.offset == 3 * 16 + 0x11
    assert request.operation == FULL_MASK
    assert request.payload == pattern(1)
    assert model.issue_count[3] == 1
    assert model.outstanding == 1


def test_remote_offset_wraps_at_18_bits():
    engine = FmaModel()
    control = Control(1)
    engine.write_descriptor(2, control, Address(1, 2, (1 << 18) - 3))
    engine.run()
    engine.request_credit()
    engine.write_line(2, 5, pattern(0))
    [request] = engine.run()
    assert request.offset == 2


def test_partial_stores_merge_into_one_line(model):
    model.request_credit(4)
    model.write_line(1, 7, pattern(2), half(False))
    assert model.run() == []
    assert model.open_line_count() == 1
    model.write_line(1, 7, pattern(3), half(True))
    [request] = model.run()
    assert request.operation == FULL_MASK
    assert request.payload == pattern(2)[:32] + pattern(3)[32:]


def test_idle_close_sends_byte_mask_and_zero_fill(model):
    model.request_credit(4)
    model.write_line(1, 7, pattern(4), 0x0F0)
    assert model.idle_close() == 1
    [request] = model.run()
    assert request.operation == 0x0F0
    assert request.payload == bytes(4) + pattern(4)[4:8] + bytes(56)


def test_idle_close_off_when_control_is_zero(model):
    assert model.cfg_write(REG_CONTROL, 0) == OKAY
    model.write_line(1, 7, pattern(4), 0x1)
    assert model.idle_close() == 0
    assert model.open_line_count() == 1


def test_beat_without_strobes_changes_nothing(model):
    configure(model, 5, operation=OP_GET)
    model.write_line(1, 7, pattern(4), 1)
    assert model.write_line(1, 8, pattern(4), 0) == OKAY
    assert model.write_line(5, 8, pattern(4), 0) == OKAY
    assert model.write_line(200, 8, pattern(4), 0) == SLVERR
    assert model.open_line_count() == 1
    assert not model.queue


def test_lru_close_picks_least_recently_written():
    engine = FmaModel(open_lines=16)
    configure(engine, 0)
    engine.request_credit(8)
    for index in range(16):
        engine.write_line(0, index, pattern(index), 1)
    engine.write_line(0, 0, pattern(0), 2)
    assert engine.run() == []
    engine.write_line(0, 100, pattern(9), 1)
    [request] = engine.run()
    assert request.offset == 0 + 1
    assert engine.open_line_count() == 16


def test_incr_burst_of_narrow_beats_fills_one_line(model):
    model.request_credit(2)
    data = pattern(6)
    beats = []
    for beat in range(4):
        strobe = 0xFFFF << (16 * beat)
        beats.append((data, strobe))
    assert model.host_write(9, 2 << 20 | 5 << 6, beats, awsize=4, awburst=BURST_INCR) == OKAY
    [request] = model.run()
    assert request.payload == data
    assert model.write_responses == [(9, OKAY)]


def test_wrap_burst_is_dropped_with_slverr(model):
    assert model.host_write(4, 1 << 20, [(pattern(0), FULL_MASK)] * 4, awsize=6, awburst=BURST_WRAP) == SLVERR
    assert not model.queue
    assert model.open_line_count() == 0


def test_disabled_and_reserved_windows_give_slverr(model):
    assert model.write_line(200, 1, pattern(0)) == SLVERR
    configure(model, 6, operation=OP_RESERVED)
    assert model.write_line(6, 1, pattern(0)) == SLVERR
    assert not model.queue


def test_relaxed_window_may_leave_out_of_store_order(model):
    model.request_credit(4)
    model.write_line(2, 1, pattern(1), 1)
    model.write_line(2, 2, pattern(2))
    [first] = model.run()
    assert first.offset == 2 * 16 + 2
    assert first.adaptive == 1


def test_buffer_lines_run_out_without_credits(model):
    for index in range(128):
        model.write_line(1, index, pattern(index))
    with pytest.raises(EngineStall):
        model.write_line(1, 500, pattern(0))
    model.request_credit(1)
    model.write_line(1, 500, pattern(0))
    assert len(model.requests) == 1


# gets, atomics and tags

def test_get_carries_tag_and_return_address(model):
    configure(model, 5, operation=OP_GET)
    model.request_credit(2)
    data = pattern(8)
    model.write_line(5, 3, data, 0xFF | 1 << 40)
    [request] = model.run()
    assert request.opcode == HDR_GET
    assert request.reference == 0
    assert request.operation == int.from_bytes(data[:8], "little")
    assert request.payload == data[:8] + bytes(32) + data[40:41] + bytes(23)
    assert model.tags[0] == 5
    assert acknowledge(model, request) == "completed"
    assert model.tags[0] is None
    assert model.complete_count[5] == 1


@pytest.mark.parametrize("function, opcode", [
    (0, HDR_FETCH_ADD), (SWAP, HDR_SWAP), (COMPARE_SWAP, HDR_COMPARE_SWAP),
    (ATOMIC_RESERVED, HDR_FETCH_ADD),
])
def test_atomic_opcodes(model, function, opcode):
    configure(model, 5, operation=OP_ATOMIC, atomic=function)
    model.request_credit()
    model.write_line(5, 3, pattern(1))
    [request] = model.run()
    assert request.opcode == opcode


def test_get_waits_for_a_free_tag(model):
    configure(model, 5, operation=OP_GET)
    model.request_credit(63)
    issued = []
    for number in range(TAGS + 1):
        if model.credits == 0:
            model.request_credit(60)
        model.write_line(5, number, pattern(number), 1)
        issued += model.run()
    assert len(issued) == TAGS
    assert len(model.queue) == 1
    acknowledge(model, issued[17])
    [late] = model.run()
    assert late.reference == 17


def test_response_to_free_tag_is_dropped(model):
    assert model.respond(Response(RSP_DATA, 0, 44)) == "dropped"
    assert model.cfg_read(REG_DROPPED) == (1, OKAY)
    assert model.cfg_write(REG_DROPPED, 0) == OKAY
    assert model.cfg_read(REG_DROPPED) == (0, OKAY)


def test_remote_error_is_counted_and_completes(model):
    model.request_credit()
    model.write_line(1, 1, pattern(0))
    [request] = model.run()
    assert acknowledge(model, request, status=2) == "completed"
    assert model.remote_errors == 1
    assert model.complete_count[1] == 1


# counters, credits and limits

def test_nothing_issues_without_a_credit(model):
    model.write_line(1, 1, pattern(0))
    assert model.run() == []
    model.request_credit()
    assert len(model.run()) == 1
    with pytest.raises(ValueError):
        model.request_credit(64)


def test_outstanding_limit_stops_issue(model):
    for number in range(OUTSTANDING_LIMIT + 1):
        if model.credits == 0:
            model.request_credit(63)
        model.write_line(number % 8, number // 8, pattern(0))
        model.run()
    assert model.outstanding == OUTSTANDING_LIMIT
    assert model.cfg_read(REG_OUTSTANDING) == (OUTSTANDING_LIMIT, OKAY)
    assert len(model.queue) == 1
    acknowledge(model, model.requests[0])
    assert len(model.run()) == 1


def test_fence_across_counter_wrap(model):
    configure(model, 4, ordering=FENCED)
    model.issue_count[4] = model.complete_count[4] = 0xFFFF
    model.request_credit(4)
    model.write_line(4, 1, pattern(1))
    model.write_line(4, 2, pattern(2))
    [first] = model.run()
    assert model.issue_count[4] == 0
    assert 4 in model.parking
    acknowledge(model, first)
    assert model.complete_count[4] == 0
    [second] = model.run()
    assert second.offset == 4 * 16 + 2


# review cases

def test_dr1_sync_waits_for_parked_put(model):
    configure(model, 2, ordering=FENCED)
    model.request_credit(4)
    model.write_line(2, 1, pattern(1))
    model.write_line(2, 2, pattern(2))
    model.host_read(7, 2 << 20)
    [put_a] = model.run()
    assert 2 in model.parking
    acknowledge(model, put_a)
    [put_b] = model.run()
    assert model.take_read_responses() == []
    acknowledge(model, put_b)
    model.run()
    assert model.take_read_responses() == [(7, 2)]


def test_dr2_descriptor_write_travels_in_window_order(model):
    configure(model, 9)
    model.write_line(9, 1, pattern(1))
    model.write_line(9, 2, pattern(2))
    model.write_line(9, 3, pattern(3), 1)
    new_control = Control(1, 0, ORDERED)
    assert model.write_descriptor(9, new_control, Address(0xFED, 9, 0)) is None
    model.write_line(9, 4, pattern(4))
    model.run()
    assert model.cfg_write_responses == []
    assert model.cfg_read(REG_STATUS)[0] & 1 == 1
    assert model.cfg_write(REG_DESC_WINDOW, 3) == SLVERR
    model.request_credit(8)
    requests = model.run()
    assert [request.node for request in requests] == [node_of(9)] * 3 + [0xFED]
    assert [request.adaptive for request in requests] == [1, 1, 1, 0]
    assert model.cfg_write_responses == [OKAY]


def test_dr2_descriptor_write_joins_parked_list(model):
    configure(model, 9, ordering=FENCED)
    model.request_credit(4)
    model.write_line(9, 1, pattern(1))
    model.write_line(9, 2, pattern(2))
    model.write_descriptor(9, Control(1, 0, FENCED), Address(0xFED, 9, 0))
    [put_a] = model.run()
    assert model.cfg_write_responses == []
    acknowledge(model, put_a)
    [put_b] = model.run()
    assert put_b.node == node_of(9)
    assert model.cfg_write_responses == [OKAY]


def test_dr3_ordered_window_keeps_store_order(model):
    configure(model, 3, ordering=ORDERED)
    model.request_credit(4)
    model.write_line(3, 10, pattern(1), 1)
    model.write_line(3, 11, pattern(2))
    requests = model.run()
    assert [request.offset - 3 * 16 for request in requests] == [10, 11]
    assert [request.operation for request in requests] == [1, FULL_MASK]
    assert all(request.adaptive == 0 for request in requests)


def test_dr4_signal_line_waits_alone():
    engine = FmaModel(revision="final")
    configure(engine, 1, signal=1, signal_index=5, counter=0x42, increment=3)
    engine.request_credit(20)
    for index in range(4):
        engine.write_line(1, index, pattern(index))
    bulk = engine.run()
    assert len(bulk) == 4 and not engine.parking
    engine.write_line(1, 9, pattern(9), 1)
    engine.write_line(1, 5, pattern(5))
    assert len(engine.run()) == 1
    assert 1 in engine.parking
    for request in engine.requests:
        acknowledge(engine, request)
    [signal_put] = engine.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL
    assert signal_put.counter == 0x42 and signal_put.increment == 3
    assert engine.cfg_read(REG_ID) == (0x464D4102, OKAY)
    engine.write_line(1, 6, pattern(6))
    [later] = engine.run()
    assert later.opcode == HDR_PUT and later.counter == 0


def test_dr5_fenced_backlog_does_not_block_other_windows(model):
    configure(model, 3, ordering=FENCED)
    model.request_credit(60)
    for index in range(20):
        model.write_line(3, index, pattern(index))
    for index in range(20):
        model.write_line(4, index, pattern(index))
    requests = model.run()
    assert len(requests) == 21
    assert len(model.parking) == 1
    assert len(model.parking[3].items) == 19


def test_dr6_same_id_syncs_return_in_acceptance_order(model):
    model.request_credit(2)
    model.write_line(1, 1, pattern(1))
    model.host_read(5, 1 << 20)
    model.host_read(5, 2 << 20)
    [put] = model.run()
    assert model.syncs[1].count == 0
    assert model.take_read_responses() == []
    acknowledge(model, put)
    assert model.take_read_responses() == [(5, 1), (5, 0)]


def test_dr7_core_reset_drops_old_responses(model):
    configure(model, 5, operation=OP_GET)
    model.request_credit(4)
    model.write_line(1, 1, pattern(1))
    model.write_line(5, 1, pattern(1))
    old_put, old_get = model.run()
    model.reset_core()
    assert model.epoch == 1
    assert model.cfg_read(REG_STATUS) == (1 << 2, OKAY)
    assert model.write_line(1, 1, pattern(1)) == SLVERR
    configure(model, 1)
    configure(model, 5, operation=OP_GET)
    model.request_credit(4)
    model.write_line(1, 2, pattern(2))
    model.write_line(5, 2, pattern(2))
    new_put, new_get = model.run()
    assert new_put.epoch == 1 and new_get.reference == 0
    model.host_read(0, 1 << 20)
    model.run()
    assert acknowledge(model, old_put) == "dropped"
    assert acknowledge(model, old_get) == "dropped"
    assert model.tags[0] == 5
    assert model.take_read_responses() == []
    assert model.cfg_read(REG_DROPPED) == (2, OKAY)
    acknowledge(model, new_put)
    assert model.take_read_responses() == [(0, 1)]


def test_r2_1_later_ack_cannot_stand_for_earlier(model):
    model.request_credit(4)
    model.write_line(1, 1, pattern(1))
    [put_a] = model.run()
    model.host_read(3, 1 << 20)
    model.write_line(1, 2, pattern(2))
    assert model.run() == []
    assert 1 in model.parking
    acknowledge(model, put_a)
    [put_b] = model.run()
    assert model.take_read_responses() == [(3, 1)]
    assert put_b.offset == 16 + 2
    assert not model.parking


def test_r2_2_ordered_window_has_one_open_line(model):
    configure(model, 3, ordering=ORDERED)
    model.request_credit(8)
    model.write_line(3, 1, pattern(1), 0x1)
    model.write_line(3, 2, pattern(2), 0x1)
    assert model.open_line_count(3) == 1
    model.write_line(3, 2, pattern(2), 0x2)
    model.write_line(3, 1, pattern(3), 0x4)
    model.idle_close()
    requests = model.run()
    assert [(request.offset - 48, request.operation) for request in requests] == [(1, 1), (2, 3), (1, 4)]


def test_r2_3_park_reservation_stalls_queue_head(model):
    for window in range(8, 8 + PARK_ENTRIES + 1):
        configure(model, window, ordering=FENCED)
    model.request_credit(60)
    for window in range(8, 8 + PARK_ENTRIES):
        model.write_line(window, 1, pattern(1))
        model.write_line(window, 2, pattern(2))
    first_puts = model.run()
    assert len(first_puts) == PARK_ENTRIES and len(model.parking) == PARK_ENTRIES
    late_window = 8 + PARK_ENTRIES
    model.write_line(late_window, 1, pattern(1))
    model.write_line(1, 1, pattern(1))
    assert model.run() == []
    acknowledge(model, first_puts[0])
    woken, late, relaxed = model.run()
    assert woken.reference == 8 and late.reference == late_window and relaxed.reference == 1


# syncs

def test_sync_slots_run_out(model):
    model.request_credit()
    model.write_line(1, 1, pattern(1))
    model.run()
    slots = [model.host_read(number, 1 << 20) for number in range(SYNC_SLOTS)]
    assert slots == list(range(SYNC_SLOTS))
    assert model.host_read(9, 1 << 20) is None


def test_sync_flushes_open_lines(model):
    model.request_credit(4)
    model.write_line(2, 1, pattern(1), 1)
    model.host_read(1, 2 << 20)
    [put] = model.run()
    assert put.operation == 1
    acknowledge(model, put)
    assert model.take_read_responses() == [(1, 1)]


# resets and registers

def test_reset_alone_keeps_descriptor_and_disables_window(model):
    model.reset_core()
    assert model.address(3).node == node_of(3)
    assert not any(model.window_enable)
    assert model.issue_count == [0] * 256
    assert model.credits == 0


def test_ports_closed_in_reset(model):
    model.set_rst_n(0)
    with pytest.raises(PortClosed):
        model.write_line(1, 1, pattern(0))
    with pytest.raises(PortClosed):
        model.host_read(0, 0)
    with pytest.raises(PortClosed):
        model.respond(Response(RSP_ACK, 1, 1))
    assert model.cfg_read(REG_STATUS)[0] & 2
    model.set_rst_n(1)
    model.set_cfg_rst_n(0)
    with pytest.raises(PortClosed):
        model.cfg_read(REG_ID)
    model.set_cfg_rst_n(1)


def test_cfg_reset_alone_keeps_epoch_and_traffic(model):
    model.reset_core()
    configure(model, 1)
    model.cfg_write(REG_CONTROL, 9)
    model.request_credit()
    model.write_line(1, 1, pattern(1))
    [put] = model.run()
    model.reset_cfg()
    assert model.epoch == 1
    assert model.cfg_read(REG_CONTROL) == (64, OKAY)
    assert acknowledge(model, put) == "completed"


def test_both_resets_restart_epoch(model):
    model.set_cfg_rst_n(0)
    model.set_rst_n(0)
    model.set_cfg_rst_n(1)
    model.set_rst_n(1)
    assert model.epoch == 0
    model.reset_core()
    model.set_rst_n(0)
    model.set_cfg_rst_n(0)
    assert model.epoch == 0


def test_descriptor_write_cut_by_core_reset_is_redone(model):
    model.request_credit()
    model.write_line(4, 1, pattern(1), 1)
    model.write_descriptor(4, Control(1, 0, ORDERED), Address(0x222, 4, 0))
    model.set_rst_n(0)
    assert model.cfg_read(REG_STATUS)[0] & 1
    model.set_rst_n(1)
    model.run()
    assert model.cfg_write_responses == [OKAY]
    assert model.address(4).node == 0x222
    assert model.window_enable[4]


def test_descriptor_write_cut_by_cfg_reset_finishes_without_response(model):
    model.write_line(4, 1, pattern(1))
    model.write_descriptor(4, Control(1), Address(0x222, 4, 0))
    model.reset_cfg()
    assert model.cfg_read(REG_STATUS)[0] & 1
    assert model.cfg_write(REG_DESC_COMMIT, 1) == SLVERR
    model.request_credit()
    model.run()
    assert model.cfg_write_responses == []
    assert model.cfg_read(REG_STATUS)[0] & 1 == 0


def test_commit_lost_when_both_resets_overlap(model):
    model.set_rst_n(0)
    model.write_descriptor(4, Control(1), Address(0x222, 4, 0))
    model.reset_cfg()
    assert model.cfg_read(REG_STATUS)[0] & 1 == 0
    model.set_rst_n(1)
    model.run()
    assert model.address(4).node == node_of(4)
    assert model.cfg_write_responses == []


def test_commit_during_core_reset_runs_after_it(model):
    model.set_rst_n(0)
    assert model.write_descriptor(4, Control(1), Address(0x222, 4, 0)) is None
    model.set_rst_n(1)
    model.run()
    assert model.cfg_write_responses == [OKAY]
    assert model.window_enable[4] and model.address(4).node == 0x222


def test_register_access_rules(model):
    assert model.cfg_read(REG_ID) == (0x464D4101, OKAY)
    assert model.cfg_write(REG_ID, 0) == SLVERR
    assert model.cfg_write(REG_OUTSTANDING, 0) == SLVERR
    assert model.cfg_read(REG_ID) == (0x464D4101, OKAY)
    assert model.cfg_read(REG_DESC_COMMIT) == (0, OKAY)
    assert model.cfg_read(0x0100) == (0, SLVERR)
    assert model.cfg_write(0x0100, 1) == SLVERR
    assert model.cfg_write(REG_CONTROL, 0x1234, strobe=0x2) == OKAY
    assert model.cfg_read(REG_CONTROL) == (0x1240, OKAY)


# final revision: signal lines

SIGNAL_WINDOW = 6
SIGNAL_INDEX = 5


@pytest.fixture
def final():
    engine = FmaModel(revision="final")
    for window in range(8):
        configure(engine, window)
    configure(engine, SIGNAL_WINDOW, signal=1, signal_index=SIGNAL_INDEX, counter=0x42, increment=3)
    return engine


def offsets(requests, window=SIGNAL_WINDOW):
    return [request.offset - window * 16 for request in requests]


def acknowledge_all(model, requests):
    for request in requests:
        acknowledge(model, request)


def test_signal_fields_ignored_in_base(model):
    configure(model, SIGNAL_WINDOW, signal=1, signal_index=SIGNAL_INDEX, counter=0x42, increment=3)
    model.request_credit(4)
    model.write_line(SIGNAL_WINDOW, 1, pattern(1))
    model.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(2))
    first, second = model.run()
    assert second.opcode == HDR_PUT
    assert (second.counter, second.increment) == (0, 0)
    assert build_request_flit(second) >> 52 & 0xFFF == 0


def test_signal_line_marked_at_allocation(final):
    final.request_credit(4)
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(1), half(False))
    assert final.open_lines[0].signal
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(2), half(True))
    [request] = final.run()
    assert request.opcode == HDR_PUT_SIGNAL
    assert request.reference == SIGNAL_WINDOW
    assert (request.counter, request.increment) == (0x42, 3)
    assert request.adaptive == 1
    assert request.operation == FULL_MASK
    assert request.payload == pattern(1)[:32] + pattern(2)[32:]
    flit = build_request_flit(request)
    assert flit & 0xF == 9
    assert flit >> 52 & 0xFF == 0x42 and flit >> 60 & 0xF == 3


def test_other_lines_keep_counter_fields_zero(final):
    final.request_credit(4)
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX + 1, pattern(1))
    final.write_line(1, SIGNAL_INDEX, pattern(2))
    for request in final.run():
        assert request.opcode == HDR_PUT
        assert build_request_flit(request) >> 52 & 0xFFF == 0


@pytest.mark.parametrize("ordering", [RELAXED, ORDERED, FENCED])
def test_store_to_another_line_closes_signal_line_first(final, ordering):
    configure(final, SIGNAL_WINDOW, ordering, signal=1, signal_index=SIGNAL_INDEX, counter=0x42)
    final.request_credit(4)
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(1), 0x1)
    final.write_line(SIGNAL_WINDOW, 9, pattern(2), 0x2)
    assert final.open_line_count(SIGNAL_WINDOW) == 1
    assert final.open_lines[0].index == 9
    final.idle_close()
    signal_put, *rest = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL and signal_put.operation == 0x1
    if ordering == FENCED:
        assert rest == []
        acknowledge(final, signal_put)
        rest = final.run()
    assert offsets(rest) == [9]


@pytest.mark.parametrize("ordering", [RELAXED, ORDERED, FENCED])
def test_signal_store_closes_other_lines_oldest_first(final, ordering):
    configure(final, SIGNAL_WINDOW, ordering, signal=1, signal_index=SIGNAL_INDEX)
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1), 0x1)
    if ordering == RELAXED:
        final.write_line(SIGNAL_WINDOW, 2, pattern(2), 0x1)
        final.write_line(SIGNAL_WINDOW, 3, pattern(3), 0x1)
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(4), 0x1)
    assert final.open_line_count(SIGNAL_WINDOW) == 1
    assert final.open_lines[0].signal
    earlier = [item.line.index for item in final.queue if item.window == SIGNAL_WINDOW]
    assert earlier == ([1, 2, 3] if ordering == RELAXED else [1])
    final.idle_close()
    requests = final.run()
    while final.parking:
        acknowledge_all(final, requests)
        requests = final.run()
    assert requests[-1].opcode == HDR_PUT_SIGNAL
    assert [request.opcode for request in final.requests].count(HDR_PUT_SIGNAL) == 1
    assert final.requests[-1] is requests[-1]


def test_signal_put_waits_for_every_earlier_request(final):
    final.request_credit(8)
    for index in range(3):
        final.write_line(SIGNAL_WINDOW, index, pattern(index))
    bulk = final.run()
    assert len(bulk) == 3
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    assert final.run() == []
    assert SIGNAL_WINDOW in final.parking
    acknowledge(final, bulk[2])
    acknowledge(final, bulk[0])
    assert final.run() == []
    acknowledge(final, bulk[1])
    [signal_put] = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL
    assert not final.parking


def test_signal_put_in_idle_window_issues_at_once(final):
    final.request_credit(2)
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    [signal_put] = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL


def test_later_put_does_not_wait_for_signal_acknowledgement(final):
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    [first] = final.run()
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    final.write_line(SIGNAL_WINDOW, 2, pattern(2))
    final.write_line(SIGNAL_WINDOW, 3, pattern(3))
    assert final.run() == []
    acknowledge(final, first)
    signal_put, second, third = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL
    assert offsets([second, third]) == [2, 3]


def test_later_fenced_request_waits_for_signal_acknowledgement(final):
    configure(final, SIGNAL_WINDOW, FENCED, signal=1, signal_index=SIGNAL_INDEX)
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    final.write_line(SIGNAL_WINDOW, 2, pattern(2))
    [signal_put] = final.run()
    assert signal_put.adaptive == 0
    assert final.run() == []
    acknowledge(final, signal_put)
    [later] = final.run()
    assert offsets([later]) == [2]


def test_two_signal_lines_in_flight(final):
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    [first] = final.run()
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(6))
    assert final.run() == []
    assert len(final.parking[SIGNAL_WINDOW].items) == 2
    acknowledge(final, first)
    [signal_one] = final.run()
    assert signal_one.payload == pattern(5)
    assert final.run() == []
    acknowledge(final, signal_one)
    [signal_two] = final.run()
    assert signal_two.opcode == HDR_PUT_SIGNAL and signal_two.payload == pattern(6)


def test_signal_put_behind_sync(final):
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    [first] = final.run()
    final.host_read(4, SIGNAL_WINDOW << 20)
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    assert final.run() == []
    assert final.syncs[0].target == 1
    assert final.parking[SIGNAL_WINDOW].target == 1
    acknowledge(final, first)
    [signal_put] = final.run()
    assert final.take_read_responses() == [(4, 1)]
    assert signal_put.opcode == HDR_PUT_SIGNAL


def test_signal_put_behind_descriptor_write(final):
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    new_address = Address(0x3AB, SIGNAL_WINDOW, 0, 0x77, 9)
    new_control = Control(1, 0, ORDERED, 0, 1, SIGNAL_INDEX)
    assert final.write_descriptor(SIGNAL_WINDOW, new_control, new_address) is None
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    final.request_credit(8)
    [first] = final.run()
    assert first.node == node_of(SIGNAL_WINDOW) and first.adaptive == 1
    assert final.cfg_write_responses == [OKAY]
    acknowledge(final, first)
    [signal_put] = final.run()
    assert signal_put.node == 0x3AB
    assert (signal_put.counter, signal_put.increment) == (0x77, 9)
    assert signal_put.adaptive == 0


def test_descriptor_write_flushes_signal_line_under_old_mark(final):
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    [first] = final.run()
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5), 0x1)
    final.write_descriptor(SIGNAL_WINDOW, Control(1), Address(0x3AB, SIGNAL_WINDOW, 0, 0x77, 9))
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(6))
    assert final.run() == []
    acknowledge(final, first)
    signal_put, plain = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL and signal_put.operation == 0x1
    assert (signal_put.counter, signal_put.node) == (0x42, node_of(SIGNAL_WINDOW))
    assert plain.opcode == HDR_PUT and plain.node == 0x3AB and plain.counter == 0


def test_signal_put_behind_parked_request(final):
    configure(final, SIGNAL_WINDOW, FENCED, signal=1, signal_index=SIGNAL_INDEX)
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    final.write_line(SIGNAL_WINDOW, 2, pattern(2))
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    [put_a] = final.run()
    assert len(final.parking[SIGNAL_WINDOW].items) == 2
    acknowledge(final, put_a)
    [put_b] = final.run()
    assert final.parking[SIGNAL_WINDOW].target == 2
    acknowledge(final, put_b)
    [signal_put] = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL
    assert not final.parking


def test_error_acknowledgement_counts_for_the_fence(final):
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    [first] = final.run()
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    assert final.run() == []
    acknowledge(final, first, status=3)
    [signal_put] = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL
    assert final.remote_errors == 1

@pytest.mark.parametrize("early", [True, False])
def test_acknowledgement_before_or_after_the_signal_put_parks(final, early):
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    [first] = final.run()
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    if early:
        acknowledge(final, first)
    requests = final.run()
    if not early:
        assert requests == []
        acknowledge(final, first)
        requests = final.run()
    assert [request.opcode for request in requests] == [HDR_PUT_SIGNAL]


def test_core_reset_loses_waiting_signal_put(final):
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    [first] = final.run()
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    final.run()
    final.reset_core()
    assert not final.parking and final.epoch == 1
    assert acknowledge(final, first) == "dropped"
    final.request_credit(8)
    assert final.run() == []
    assert final.requests == [first]


def test_cfg_reset_keeps_waiting_signal_put(final):
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    [first] = final.run()
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    final.run()
    final.reset_cfg()
    acknowledge(final, first)
    [signal_put] = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL and signal_put.epoch == 0


@pytest.mark.parametrize("operation, opcode", [(OP_GET, HDR_GET), (OP_ATOMIC, HDR_FETCH_ADD)])
def test_signal_fields_ignored_outside_put_windows(final, operation, opcode):
    configure(final, SIGNAL_WINDOW, operation=operation, signal=1, signal_index=SIGNAL_INDEX,
              counter=0x42, increment=3)
    final.request_credit(4)
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    [request] = final.run()
    assert request.opcode == opcode and (request.counter, request.increment) == (0, 0)


def test_signal_enable_off_gives_plain_put(final):
    configure(final, SIGNAL_WINDOW, signal=0, signal_index=SIGNAL_INDEX, counter=0x42, increment=3)
    final.request_credit(4)
    final.write_line(SIGNAL_WINDOW, 1, pattern(1))
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    assert [request.opcode for request in final.run()] == [HDR_PUT, HDR_PUT]


def test_signal_line_closed_by_least_recently_written(final):
    final.request_credit(8)
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5), 0x1)
    for index in range(final.open_line_limit):
        final.write_line(index % 4, 100 + index, pattern(index), 0x1)
    [signal_put] = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL and signal_put.operation == 0x1


def test_random_traffic_keeps_signal_rules():
    generator = random.Random(23)
    engine = FmaModel(revision="final")
    for window in range(4):
        ordering = generator.choice([RELAXED, ORDERED, FENCED])
        configure(engine, window, ordering, signal=1, signal_index=window)
    unacknowledged = {window: [] for window in range(4)}
    stored = {window: 0 for window in range(4)}
    for step in range(3000):
        choice = generator.random()
        window = generator.randrange(4)
        if choice < 0.6:
            index = generator.randrange(6)
            strobe = generator.choice([FULL_MASK, 0x1, 0x3 << 8, 1 << 63])
            try:
                engine.write_line(window, index, pattern(step), strobe)
            except EngineStall:
                continue
            stored[window] += bin(strobe).count("1")
            signal_lines = [line for line in engine.open_lines if line.window == window and line.signal]
            assert not signal_lines or engine.open_line_count(window) == 1
        elif choice < 0.75:
            engine.idle_close(window)
        elif choice < 0.85 and engine.credits < 60:
            engine.request_credit(3)
        else:
            waiting = unacknowledged[window]
            if waiting:
                acknowledge(engine, waiting.pop(generator.randrange(len(waiting))))
        for request in engine.run():
            window_of = request.reference
            if request.opcode == HDR_PUT_SIGNAL or request.adaptive == 0 and engine.control(window_of).fenced:
                assert unacknowledged[window_of] == []
            unacknowledged[window_of].append(request)
    assert any(request.opcode == HDR_PUT_SIGNAL for request in engine.requests)


# pipeline model findings of the final revision

def test_signal_put_behind_puts_held_for_credit(final):
    final.write_line(SIGNAL_WINDOW, 0, pattern(0))
    final.write_line(SIGNAL_WINDOW, 0, pattern(1))
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    final.request_credit()
    [first] = final.run()
    final.request_credit()
    [second] = final.run()
    final.request_credit()
    assert final.run() == []
    acknowledge(final, first)
    assert final.run() == []
    acknowledge(final, second)
    [signal_put] = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL


def test_fenced_put_beside_woken_signal_put(final):
    neighbour = SIGNAL_WINDOW + 1
    configure(final, neighbour, FENCED)
    final.request_credit(8)
    final.write_line(neighbour, 1, pattern(1))
    [earlier] = final.run()
    final.write_line(SIGNAL_WINDOW, SIGNAL_INDEX, pattern(5))
    final.write_line(neighbour, 2, pattern(2))
    signal_put, *rest = final.run()
    assert signal_put.opcode == HDR_PUT_SIGNAL and rest == []
    assert final.parking[neighbour].target == 1
    acknowledge(final, earlier)
    [later] = final.run()
    assert later.reference == neighbour and later.offset == neighbour * 16 + 2


def test_put_beside_a_drained_entry_keeps_its_neighbour_count(final):
    fenced = SIGNAL_WINDOW + 1
    configure(final, fenced, FENCED)
    final.request_credit(8)
    final.write_line(fenced, 1, pattern(1))
    final.write_line(SIGNAL_WINDOW, 1, pattern(2))
    first, neighbour = final.run()
    assert first.reference == fenced and neighbour.reference == SIGNAL_WINDOW
    final.write_line(fenced, 2, pattern(3))
    assert final.run() == []
    acknowledge(final, first)
    [second] = final.run()
    assert final.issue_count[fenced] == 2
    final.host_read(2, fenced << 20)
    final.write_line(fenced, 3, pattern(4))
    assert final.run() == []
    acknowledge(final, second)
    [third] = final.run()
    assert final.take_read_responses() == [(2, 2)]
    assert third.offset == fenced * 16 + 3
