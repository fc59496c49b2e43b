import pytest

from psb_model import (
    ACK, DOWN, DRAINING, ECN, LOSS, PLANE_DOWN, PLANES, RESTORE_WAIT, BANK_ROWS, RESTORING, RING,
    RTT, SUSPECT, TAGS, UP, Config, Event, PsbModel, Record, bank_location, debit_of, lfsr_step,
    row_mate,
)


def ready_model(**settings):
    config = Config(quiesce=4, **settings)
    model = PsbModel(config)
    model.run_until_ready()
    return model


def only_plane(model, conn, plane, credit):
    for other in range(PLANES):
        model.records[other][conn].credit = credit if other == plane else 0


def restore(model, plane):
    model.command(plane, "up")
    model.step(RESTORE_WAIT + BANK_ROWS + 2)
    assert model.state[plane] == UP


def ack(plane, conn, tag, credit=1, ack_map=1):
    return Event(ACK, plane, conn=conn, tag=tag, ack_map=ack_map, credit=credit)


# formats and mapping

def test_debit_rounds_up_to_64_bytes():
    assert [debit_of(n) for n in (0, 1, 64, 65, 16383)] == [0, 1, 1, 2, 256]


def test_row_mate_shares_row_and_macro():
    for conn in range(512):
        macro, row, half = bank_location(conn)
        mate = bank_location(row_mate(conn))
        assert (mate[0], mate[1]) == (macro, row) and mate[2] != half


def test_p3_parity_spreads_low_connections_over_both_macros():
    macros = [bank_location(conn)[0] for conn in range(256)]
    assert macros.count(0) == macros.count(1) == 128
    assert len({bank_location(conn) for conn in range(512)}) == 512


def test_lfsr_period_is_127_and_never_zero():
    value, seen = 1, set()
    for _ in range(127):
        seen.add(value)
        value = lfsr_step(value)
    assert value == 1 and len(seen) == 127 and 0 not in seen


def test_record_packing_round_trip():
    record = Record(0x1234, 0x56, 0x7, 0x8)
    assert Record.unpack(record.pack()) == record


# selection

def test_r1_back_to_back_debits_never_lose_a_write():
    model = ready_model()
    only_plane(model, 5, 3, 10)
    for _ in range(12):
        model.send(5, 64)
    model.step(30)
    assert len(model.sent[3]) == 10
    assert model.credit(3, 5) == 0
    assert len(model.parked()) == 2


def test_lowest_cost_wins_and_suspect_costs_1024():
    model = ready_model()
    for plane in range(PLANES):
        model.records[plane][9].rtt = 50
    model.records[2][9].rtt = 10
    model.records[6][9].rtt = 20
    model.records[6][9].ecn = 1
    model.send(9, 100)
    model.step(2)
    assert len(model.sent[2]) == 1

    model.state[2] = SUSPECT
    model.send(9, 100)
    model.step(2)
    assert len(model.sent[6]) == 1


def test_ties_rotate_with_the_lfsr():
    model = ready_model()
    winners = set()
    for _ in range(40):
        model.send(1, 64)
        model.step(1)
    for plane in range(PLANES):
        if model.sent[plane]:
            winners.add(plane)
    assert len(winners) >= 6


def test_r2_event_and_selection_on_one_row_both_apply():
    model = ready_model(init_credit=20)
    conn = 7
    model.send(conn, 64)
    model.feedback(Event(ECN, 0, conn=row_mate(conn), marked=1))
    model.feedback(Event(RTT, 0, conn=conn, rtt=9))
    model.step(4)
    plane = next(p for p in range(PLANES) if model.sent[p])
    assert model.credit(plane, conn) == 19
    assert model.records[0][row_mate(conn)].ecn == 1
    assert model.records[0][conn].rtt == 5


def test_r3_parked_connection_keeps_order_while_others_flow():
    model = ready_model()
    only_plane(model, 4, 1, 0)
    first = model.send(4, 64)
    second = model.send(4, 64)
    for _ in range(5):
        model.send(8, 64)
    model.step(10)
    assert sum(len(words) for words in model.sent) == 5
    assert model.parked() == [first, second]

    model.feedback(ack(1, 4, 0, credit=2, ack_map=0))
    model.step(6)
    assert [desc for _, desc in model.sent[1] if desc.conn == 4] == [first, second]


def test_g7_parked_descriptors_reenter_one_a_cycle_in_age_order():
    model = ready_model()
    only_plane(model, 4, 1, 0)
    descs = [model.send(4, 64) for _ in range(6)]
    model.step(10)
    assert model.parked() == descs

    model.feedback(ack(1, 4, 0, credit=6, ack_map=0))
    tails = []
    for _ in range(12):
        model.step(1)
        tails.append(model.trackers[1].tail)
    steps = [now - last for last, now in zip(tails, tails[1:])]
    first = steps.index(1)
    assert steps[first:first + 5] == [1] * 5 and sum(steps) == 5
    assert [desc for _, desc in model.sent[1]] == descs


def test_g7_younger_waits_while_an_older_one_parks_again():
    model = ready_model()
    only_plane(model, 4, 1, 0)
    large = model.send(4, 640)
    small = model.send(4, 64)
    only_plane(model, 8, 2, 5)
    model.step(6)
    model.feedback(ack(1, 4, 0, credit=1, ack_map=0))
    model.send(8, 64)
    model.step(2)
    assert model.trackers[2].tail == 1
    assert model.parked() == [large, small] and model.credit(1, 4) == 1

    model.feedback(ack(1, 4, 0, credit=10, ack_map=0))
    model.step(6)
    assert [desc for _, desc in model.sent[1]] == [large, small]
    assert model.credit(1, 4) == 0


def test_r4_ring_never_holds_more_than_256():
    model = ready_model(init_credit=1000)
    for plane in range(1, PLANES):
        model.state[plane] = DOWN
    for _ in range(RING + 3):
        model.send(2, 64)
    model.step(RING + 20)
    assert model.trackers[0].count == RING
    assert len(model.sent[0]) == RING
    assert len(model.parked()) == 3


def test_r4_skid_buffer_fills_and_parks():
    model = ready_model(skid_depth=4)
    model.mac_ready = [False] * PLANES
    for plane in range(1, PLANES):
        model.state[plane] = DOWN
    for _ in range(6):
        model.send(2, 64)
    model.step(10)
    assert len(model.skid[0]) == 4 and len(model.parked()) == 2

    model.mac_ready[0] = True
    model.step(10)
    assert len(model.sent[0]) == 6


def test_r5_ack_map_marks_only_named_slots():
    model = ready_model()
    for plane in range(1, PLANES):
        model.state[plane] = DOWN
    descs = [model.send(conn, 64) for conn in (5, 9, 5, 9)]
    model.step(6)
    model.feedback(ack(0, 9, 1, ack_map=0b101))
    model.step(3)
    tracker = model.trackers[0]
    assert [tracker.slots[slot].acked for slot in range(4)] == [False, True, False, True]

    model.command(0, "drain")
    model.step(20)
    reissued = [desc for plane in range(PLANES) for _, desc in model.sent[plane][1:] if plane]
    assert model.state[0] in (DRAINING, DOWN)
    assert {desc.ident for desc in model.parked()} == {descs[0].ident, descs[2].ident}
    assert not reissued


def test_r5_cumulative_ack_is_not_applied():
    model = ready_model()
    for plane in range(1, PLANES):
        model.state[plane] = DOWN
    model.send(5, 64)
    model.send(9, 64)
    model.step(4)
    model.feedback(ack(0, 9, 1))
    model.step(3)
    assert model.trackers[0].count == 2 and not model.trackers[0].slots[0].acked


def test_r6_ack_of_the_previous_lap_is_ignored():
    model = ready_model(init_credit=1000)
    for plane in range(1, PLANES):
        model.state[plane] = DOWN
    for _ in range(RING):
        model.send(1, 64)
    model.step(RING + 4)
    model.feedback(ack(0, 1, 0, ack_map=(1 << 24) - 1))
    model.feedback(ack(0, 1, 24, ack_map=(1 << 24) - 1))
    model.step(60)
    model.send(1, 64)
    model.step(4)
    assert model.sent[0][-1][0] == RING
    model.feedback(ack(0, 1, 0, credit=0))
    model.step(4)
    assert not model.trackers[0].slots[0].acked


def test_r7_ahb_reset_keeps_core_state_and_core_reset_clears_it():
    model = ready_model()
    model.send(3, 64)
    model.step(3)
    model.ahb_reset(Config(quiesce=4))
    assert sum(tracker.count for tracker in model.trackers) == 1
    model.reset()
    assert not model.ready and sum(t.count for t in model.trackers) == 0
    assert model.plane_status() == 0
    model.run_until_ready()
    assert model.credit(0, 3) == model.config.init_credit


@pytest.mark.parametrize("port_ready", [True, False])
def test_r8_port_register_keeps_its_word_at_draining(port_ready):
    model = ready_model()
    model.mac_ready[0] = False
    for plane in range(1, PLANES):
        model.records[plane][6].credit = 0
    for _ in range(3):
        model.send(6, 64)
    model.step(5)
    head = model.skid[0][0]
    model.command(0, "drain")
    model.step(1)
    assert list(model.skid[0]) == [head]
    assert len(model.dropped) == 2
    model.mac_ready[0] = port_ready
    for plane in range(1, PLANES):
        model.records[plane][6].credit = 10
    model.feedback(ack(1, 6, 0, credit=0, ack_map=0))
    model.step(20)
    assert (head in model.sent[0]) == port_ready
    reissued = sum(len(model.sent[plane]) for plane in range(1, PLANES))
    assert reissued == 3


# trackers, credit and health

def test_p1_loss_retires_the_slot_and_returns_credit():
    model = ready_model()
    only_plane(model, 2, 4, 1)
    model.send(2, 64)
    model.step(3)
    model.feedback(Event(LOSS, 4, conn=2, tag=0, credit=1))
    model.step(3)
    assert model.trackers[4].count == 0
    assert model.credit(4, 2) == 1 and model.records[4][2].loss == 1


def test_p2_park_queue_holds_16_and_drops_desc_ready():
    model = ready_model()
    for plane in range(PLANES):
        model.records[plane][3].credit = 0
    for _ in range(20):
        model.send(3, 64)
    model.step(25)
    assert len(model.entries) == 16 and not model.desc_ready
    assert len(model.port) == 4


def test_p4_restore_rewrites_credit_and_discards_old_credit():
    model = ready_model()
    only_plane(model, 2, 0, 5)
    model.send(2, 64)
    model.step(3)
    model.command(0, "drain")
    model.step(3)
    model.feedback(ack(0, 2, 0, credit=1))
    model.step(3)
    restore(model, 0)
    model.step(3)
    assert model.sent[0][-1][0] == 1
    assert model.credit(0, 2) == model.config.init_credit - 1
    model.feedback(ack(0, 2, 0, credit=1))
    model.step(3)
    assert model.credit(0, 2) == model.config.init_credit - 1


def test_p5_up_command_accepted_while_draining_clears_masks():
    model = ready_model()
    model.mac_ready = [False] * PLANES
    model.send(1, 64)
    model.step(3)
    plane = next(p for p in range(PLANES) if model.skid[p])
    for other in range(PLANES):
        model.command(other, "drain")
    model.step(10)
    assert all(state in (DRAINING, DOWN) for state in model.state)
    assert model.parked() and model.entries[0].mask == 1 << plane
    model.mac_ready = [True] * PLANES
    restore(model, plane)
    model.step(5)
    assert model.entries == []
    assert len(model.sent[plane]) == 2


def test_p6_feedback_during_quiesce_is_discarded():
    model = ready_model()
    only_plane(model, 1, 0, 3)
    model.send(1, 64)
    model.step(3)
    model.reset()
    model.step(BANK_ROWS)
    assert model.quiescing
    model.feedback(ack(0, 1, 0, credit=7))
    model.run_until_ready()
    assert model.credit(0, 1) == model.config.init_credit
    assert model.trackers[0].count == 0


def test_health_thresholds_and_window():
    model = ready_model(suspect_threshold=2, drain_threshold=4, window_log2=5)
    model.step(32 - model.window_count % 32)
    for _ in range(2):
        model.feedback(Event(LOSS, 3, conn=0, tag=400))
    model.step(3)
    assert model.state[3] == SUSPECT
    model.step(32)
    assert model.state[3] == SUSPECT
    model.step(32)
    assert model.state[3] == UP
    model.step(32 - model.window_count % 32)
    for _ in range(4):
        model.feedback(Event(LOSS, 3, conn=0, tag=400))
    model.step(5)
    assert model.state[3] in (DRAINING, DOWN)


def test_command_wins_over_threshold_and_plane_down():
    model = ready_model(suspect_threshold=1)
    model.feedback(Event(PLANE_DOWN, 5))
    model.step(3)
    assert model.state[5] == DOWN
    model.command(5, "up")
    model.step(1)
    assert model.state[5] == RESTORING
    assert model.plane_status() >> 20 & 0xF == RESTORING


# counterexamples of the protocol models

def test_counterexample_1_record_write_lowers_credit_before_a_selection():
    model = ready_model()
    only_plane(model, 3, 0, 1)
    model.record_write(0, 3, Record(0))
    model.send(3, 64)
    model.step(4)
    assert model.sent[0] == [] and model.credit(0, 3) == 0
    assert len(model.parked()) == 1


def test_counterexample_2_slot_freed_while_parked_for_space_wakes_it():
    model = ready_model()
    only_plane(model, 4, 1, 5)
    model.mac_ready[1] = False
    for _ in range(5):
        model.send(4, 64)
    model.step(8)
    assert len(model.parked()) == 1 and model.entries[0].space_reason
    model.mac_ready[1] = True
    model.step(8)
    assert model.entries == [] and len(model.sent[1]) == 5


def test_counterexample_2_older_dispatch_wakes_the_younger():
    model = ready_model()
    only_plane(model, 4, 1, 0)
    model.send(4, 64)
    model.send(4, 64)
    model.step(4)
    model.feedback(ack(1, 4, 0, credit=2, ack_map=0))
    model.step(4)
    assert len(model.sent[1]) == 2


def test_counterexample_3_credit_floor_lasts_two_laps():
    model = ready_model(init_credit=2000)
    for plane in range(1, PLANES):
        model.state[plane] = DOWN
    model.send(0, 64)
    model.step(3)
    model.command(0, "drain")
    model.step(2)
    restore(model, 0)
    for _ in range(300):
        model.send(7, 64)
        model.step(1)
        if model.trackers[0].count > 200:
            head = model.trackers[0].head
            model.feedback(ack(0, 7, head, credit=0, ack_map=(1 << 24) - 1))
    model.step(40)
    assert model.trackers[0].issued_since_restore >= RING
    before = model.credit(0, 0)
    model.feedback(ack(0, 0, 0, credit=5, ack_map=0))
    model.step(3)
    assert model.credit(0, 0) == before


def held_word_over_restores(model, rounds, stop=None):
    depth = model.config.skid_depth
    for plane in range(2, PLANES):
        model.state[plane] = DOWN
    model.records[1][0].rtt = 100
    model.records[1][7].rtt = 100
    model.mac_ready[0] = False
    for _ in range(depth):
        model.send(0, 64)
    model.step(depth + 2)
    held_tag = model.skid[0][0][0]
    tracker = model.trackers[0]

    spans = []
    for _ in range(rounds):
        model.command(0, "drain")
        model.step(20)
        restore(model, 0)
        for _ in range(depth - 1):
            model.send(7, 0)
        model.step(8)
        model.feedback(ack(1, 7, model.trackers[1].head, credit=0, ack_map=(1 << 24) - 1))
        spans.append((tracker.tail - held_tag) % TAGS)
        if stop and stop(tracker, held_tag):
            break
    assert model.skid[0][0][0] == held_tag
    return held_tag, spans


def in_floor_window(tracker, tag):
    return (tag - tracker.floor) % TAGS < tracker.issued_since_restore


def test_counterexample_4_held_word_returns_no_credit():
    model = ready_model(init_credit=2000, skid_depth=6)
    held_tag, spans = held_word_over_restores(model, 120, stop=in_floor_window)
    tracker = model.trackers[0]
    assert max(spans) <= 2 * model.config.skid_depth - 1
    assert not in_floor_window(tracker, held_tag)

    model.mac_ready[0] = True
    model.step(2)
    assert model.sent[0][0][0] == held_tag
    model.feedback(ack(0, 0, held_tag, credit=1))
    model.step(3)
    assert model.credit(0, 0) == model.config.init_credit
    assert tracker.slots[held_tag % RING] is None

    # the withheld entries come back once the word is taken
    model.step(model.config.skid_depth)
    assert model.withheld[0] == 0
    before = tracker.tail
    for _ in range(model.config.skid_depth):
        model.send(7, 0)
    model.step(8)
    assert (tracker.tail - before) % TAGS == model.config.skid_depth


def test_counterexample_4_without_withheld_entries():
    model = ready_model(init_credit=2000, skid_depth=6)
    model.keep_held_space = False
    held_tag, spans = held_word_over_restores(model, 200, stop=in_floor_window)
    tracker = model.trackers[0]
    assert in_floor_window(tracker, held_tag) and len(spans) > 2

    model.mac_ready[0] = True
    model.step(2)
    assert model.sent[0][0][0] == held_tag
    newer = tracker.slots[held_tag % RING]
    assert newer is not None and newer.desc.conn == 7
    model.feedback(ack(0, 0, held_tag, credit=1))
    model.step(3)
    assert model.credit(0, 0) == model.config.init_credit + 1
    assert newer.acked
