import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import vsync_model as model  # noqa: E402

LIMIT_MAX = 0xFFFFFFFF


def limit(timing, carrier):
    return timing | carrier << 16


def lock_events(engine):
    return [cycle for cycle, name in engine.result.events if name == "LOCK"]


def running_engine(num_tx=2, count=2, runs=(0, 0)):
    engine = model.Engine(num_tx)
    engine.mode = "run"
    engine.active = (1 << num_tx) - 1
    engine.lock_limit = LIMIT_MAX
    engine.lock_count = count
    engine.runs = list(runs)
    engine.lock_previous = engine.lock_status()
    return engine


def received(mask, previous_valid, num_tx=2):
    rx = model.Reception(start=0, receiving=True, mask=mask)
    rx.previous_valid = list(previous_valid)
    rx.slope = [[1 << 20, 1 << 18] for _ in range(num_tx)]
    rx.drift = [[1 << 20, -(1 << 17)] for _ in range(num_tx)]
    return rx


def gains(num_tx=2):
    return [(32768 | 6554 << 16, 58982 | 19661 << 16)] * num_tx


def test_pass_needs_both_loops():
    assert not model.update_passes((0, None), LIMIT_MAX)
    assert not model.update_passes((None, 0), LIMIT_MAX)
    assert not model.update_passes((None, None), LIMIT_MAX)
    assert model.update_passes((0, 0), 0)


def test_limits_scale_by_256_on_their_own_loop():
    assert model.update_passes((3 * 256, -5 * 256), limit(3, 5))
    assert model.update_passes((-3 * 256, 5 * 256), limit(3, 5))
    assert not model.update_passes((3 * 256 + 1, 0), limit(3, 5))
    assert not model.update_passes((0, -5 * 256 - 1), limit(3, 5))
    assert not model.update_passes((0, 1), limit(0xFFFF, 0))
    assert not model.update_passes((1, 0), limit(0, 0xFFFF))


def test_limit_of_zero_and_largest_limit():
    assert not model.update_passes((1, 0), 0)
    assert not model.update_passes((0, -1), 0)
    assert model.update_passes((-(1 << 23), -(1 << 23)), LIMIT_MAX)
    assert model.update_passes(((1 << 23) - 1, (1 << 23) - 1), LIMIT_MAX)


def test_run_count_saturates_and_clears():
    assert model.next_run(0, True) == 1
    assert model.next_run(14, True) == 15
    assert model.next_run(15, True) == 15
    assert model.next_run(15, False) == 0


def test_locked_bits():
    runs = [3, 2, 15]
    assert model.locked_bits(runs, 0, 0b111, False) == 0
    assert model.locked_bits(runs, 3, 0b111, False) == 0b101
    assert model.locked_bits(runs, 2, 0b111, False) == 0b111
    assert model.locked_bits(runs, 2, 0b110, False) == 0b110
    assert model.locked_bits(runs, 1, 0b111, True) == 0
    assert model.locked_bits(runs, 15, 0b111, False) == 0b100


def test_innovations_of_a_tracker_update():
    states = [1000, 20, 3000, 400]
    sums = ((1 << 30, 1 << 28), (1 << 30, -(1 << 27)))
    new, angles, (timing_error, carrier_error) = model.track_with_innovations(states, *sums, True, 2, 32768, 58982)
    assert (new, angles) == model.track_transmitter(states, *sums, True, 2, 32768, 58982)
    slope = model.vector_angle(*model.normalise(*sums[0])[:2])
    drift = model.vector_angle(*model.normalise(*sums[1])[:2])
    assert timing_error == model.rnd(model.wrap((slope << 8) - 2 * 1020, 24) * model.inverse_spacing(2), 16)
    assert carrier_error == model.wrap((drift << 8) - 400, 24)


def test_skipped_loop_has_no_innovation():
    _, _, innovations = model.track_with_innovations([0] * 4, (0, 0), (1 << 20, 0), True, 1, 0, 0)
    assert innovations[0] is None and innovations[1] is not None
    _, _, innovations = model.track_with_innovations([0] * 4, (1 << 20, 0), (1 << 20, 0), False, 1, 0, 0)
    assert innovations[0] is not None and innovations[1] is None


def test_lock_registers():
    engine = model.Engine(2)
    assert [engine.read_register(address) for address in (0x018, 0x01C, 0x020)] == [0, 0, 0]
    engine.write_register(10, model.LOCK_LIMIT, 0x12345678, 0x5)
    assert engine.read_register(model.LOCK_LIMIT) == 0x00340078
    engine.write_register(12, model.LOCK_CTRL, 0xFFFFFFF9, 0xF)
    assert engine.read_register(model.LOCK_CTRL) == 9
    engine.write_register(14, model.IRQ_ENABLE, 0xFFFFFFFF, 0xF)
    assert engine.read_register(model.IRQ_ENABLE) == 0xFF
    assert engine.read_register(0x024) == 0


def test_status_bits_above_num_tx_read_zero():
    engine = running_engine(num_tx=2, count=1, runs=(1, 1))
    engine.active = 0x3F
    assert engine.read_register(model.LOCK_STATUS) == 0b11


def test_update_passes_count_up_and_lock_is_seen_in_the_update_cycle():
    engine = running_engine(count=2, runs=(1, 0))
    engine.track(100, received(0b11, (True, True)), gains())
    assert engine.runs == [2, 1]
    assert engine.read_register(model.LOCK_STATUS) == 0b01
    engine.lock_cycle(100)
    assert lock_events(engine) == [100]
    assert [cycle for cycle, name in engine.result.events if name == "SYMBOL"] == [100]


def test_first_update_after_activation_never_passes():
    engine = running_engine(count=1, runs=(5, 5))
    engine.track(100, received(0b11, (False, True)), gains())
    assert engine.runs == [0, 6]


def test_transmitter_outside_the_symbol_keeps_its_run_count():
    engine = running_engine(count=1, runs=(4, 4))
    engine.track(100, received(0b01, (True, True)), gains())
    assert engine.runs == [5, 4]


def test_active_cleared_wins_over_an_update_in_the_same_cycle():
    engine = running_engine(count=1, runs=(3, 3))
    engine.track(100, received(0b11, (True, True)), gains())
    engine.write_register(100, model.CTRL, 1 | 0b01 << 8, 0xF)
    engine.lock_cycle(100)
    assert engine.runs == [4, 0]
    assert engine.read_register(model.LOCK_STATUS) == 0b01
    assert lock_events(engine) == [100]


def test_disable_clears_lock_with_an_event():
    engine = running_engine(count=1, runs=(3, 3))
    engine.finish_flush(200)
    engine.lock_cycle(200)
    assert engine.runs == [0, 0]
    assert engine.read_register(model.LOCK_STATUS) == 0
    assert [cycle for cycle, name in engine.result.events if name in ("IDLE", "LOCK")] == [200, 200]


def test_activation_and_enable_clear_the_run_count_without_an_event():
    engine = running_engine(count=1, runs=(0, 0))
    engine.active = 0b01
    engine.runs = [0, 0]
    engine.write_register(300, model.CTRL, 1 | 0b11 << 8, 0xF)
    engine.lock_cycle(300)
    assert engine.runs == [0, 0] and lock_events(engine) == []
    engine.mode = "disabled"
    engine.enable_engine(400)
    engine.lock_cycle(400)
    assert engine.runs == [0, 0] and lock_events(engine) == []


def test_count_write_outside_an_update_acts_at_once():
    engine = running_engine(count=4, runs=(3, 5))
    engine.transfer(500, 0, model.Command(490, "WR", model.LOCK_CTRL, 3, 0xF), True)
    assert engine.read_register(model.LOCK_STATUS) == 0b11
    engine.lock_cycle(500)
    assert lock_events(engine) == [500]
    engine.transfer(520, 1, model.Command(510, "WR", model.LOCK_CTRL, 0, 0xF), True)
    engine.lock_cycle(520)
    assert engine.read_register(model.LOCK_STATUS) == 0 and lock_events(engine) == [500, 520]


def test_lock_writes_during_an_update_are_held_until_it_is_done():
    engine = running_engine(count=1, runs=(1, 1))
    engine.updating[650] = received(0b11, (True, True))
    engine.transfer(600, 0, model.Command(590, "WR", model.LOCK_CTRL, 2, 0xF), True)
    engine.transfer(602, 1, model.Command(592, "WR", model.LOCK_LIMIT, 0, 0xF), True)
    assert engine.lock_count == 1 and engine.lock_limit == LIMIT_MAX
    assert engine.result.responses == {}
    held = sorted((cycle, arguments[0]) for cycle, _, _, _, _, arguments in engine.heap)
    assert held == [(651, 0), (651, 1)]


def test_dropped_symbol_leaves_the_run_counts():
    engine = running_engine(count=1, runs=(7, 2))
    engine.rx = model.Reception(start=0, receiving=True)
    engine.drop(700, "SYM_LEN")
    engine.lock_cycle(700)
    assert engine.runs == [7, 2]
    assert engine.previous_valid == [False, False]
    assert lock_events(engine) == []


def test_core_reset_clears_lock_without_an_event():
    engine = running_engine(count=1, runs=(7, 7))
    engine.reset_core(800)
    assert (engine.lock_limit, engine.lock_count, engine.runs, engine.lock_previous) == (0, 0, [0, 0], 0)
    assert lock_events(engine) == []


def test_timed_clear_meets_the_update_edge():
    for timing in (model.EARLY, model.LATE):
        engine = model.Engine(2, timing)
        commands = [model.Command(1000, "FFT", 0, 512, 511), model.Command(1513, "W1C", 0xFFFFFFFE, 0x80)]
        (effect, line, write, performed), = engine.plan_transfers(commands, [], [])
        seen = model.symbol_seen(1511, timing.symbol)
        assert effect == seen - 2 and line == 1 and performed
        assert (write.op, write.a, write.b, write.c) == ("WR", model.IRQ_STATUS, 0x80, 0xF | model.PRESENT_TOGETHER)


def test_spoiled_run_count_wraps():
    model.RUN_WRAPS = True
    try:
        assert model.next_run(15, True) == 0
    finally:
        model.RUN_WRAPS = False
    assert model.next_run(15, True) == 15


def gap_engine(num_tx, last=1000, done=None):
    engine = running_engine(num_tx=num_tx, count=1, runs=[0] * num_tx)
    rx = received((1 << num_tx) - 1, [True] * num_tx, num_tx)
    engine.pending = rx
    engine.last_rx_end = last
    if done is not None:
        engine.updating[done] = rx
    tx = num_tx - 1
    engine.active &= ~(1 << tx)
    engine.states[tx] = [5, 6, 7, 8]
    return engine, rx


def activate_last(engine, gap):
    active = engine.active | 1 << (engine.num_tx - 1)
    engine.write_register(engine.last_rx_end + 1 + gap, model.CTRL, 1 | active << 8, 0xF)


def test_activation_from_the_slot_to_symbol_cancels_the_update():
    for num_tx in (2, 6):
        slot = model.SLOT_START + model.SLOT_CYCLES * (num_tx - 1)
        symbol = model.SLOT_START + model.SLOT_CYCLES * num_tx
        for gap in (slot, symbol):
            engine, rx = gap_engine(num_tx, done=1000 + 1 + 110)
            activate_last(engine, gap)
            engine.track(1111, rx, gains(num_tx))
            assert engine.result.hazards == []
            assert engine.states[num_tx - 1] == [0, 0, 0, 0] and engine.runs[num_tx - 1] == 0
            assert engine.angles[num_tx - 1] != [0, 0]
            assert engine.states[0] != [0, 0, 0, 0] and engine.runs[0] == 1


def test_activation_after_an_early_update_clears_the_states_it_wrote():
    engine, rx = gap_engine(2)
    engine.track(1013, rx, gains())
    assert engine.states[1] != [0, 0, 0, 0]
    activate_last(engine, model.SLOT_START + model.SLOT_CYCLES)
    assert engine.result.hazards == []
    assert engine.states[1] == [0, 0, 0, 0] and engine.runs[1] == 0


def test_activation_outside_the_slot_during_an_update_stays_a_hazard():
    for num_tx in (2, 6):
        slot = model.SLOT_START + model.SLOT_CYCLES * (num_tx - 1)
        symbol = model.SLOT_START + model.SLOT_CYCLES * num_tx
        for gap in (slot - 1, symbol + 1):
            engine, rx = gap_engine(num_tx, done=1000 + 1 + 110)
            activate_last(engine, gap)
            assert engine.result.hazards and rx.cancelled == 0
