import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import vsync_model as model  # noqa: E402


def updating_engine(done=750):
    engine = model.Engine(2)
    engine.mode = "run"
    engine.active = 0b11
    engine.updating[done - 1] = model.Reception(start=0, receiving=True, mask=0b11)
    return engine


def held(engine):
    return sorted((cycle, arguments[0]) for cycle, _, _, _, _, arguments in engine.heap)


def test_register_writes_are_in_the_register_from_h_plus_4():
    for timing in (model.EARLY, model.LATE):
        engine = model.Engine(2, timing)
        commands = [model.Command(101, "WR", model.LOCK_LIMIT, 7, 0xF | model.PRESENT_TOGETHER),
                    model.Command(301, "WR", model.TX_BASE + model.TX_GAIN_T, 7, 0xF)]
        (first, _, _, _), (second, _, _, _) = engine.plan_transfers(commands, [], [])
        assert first == 106
        assert second == 306 + timing.accept


def test_engine_sees_enable_one_cycle_after_the_register_holds_it():
    for timing in (model.EARLY, model.LATE):
        engine = model.Engine(2, timing)
        commands = [model.Command(101, "WR", model.CTRL, 1 | 3 << 8, 0xF | model.PRESENT_TOGETHER),
                    model.Command(140, "END")]
        result = engine.run(commands, [], [])
        assert (106, "activate 0") in result.log
        assert (107, "enable") in result.log


def gain_at_last_beat(handshake):
    engine = model.Engine(2)
    engine.mode = "run"
    engine.last_rx_end = 0
    engine.rx = model.Reception(start=500, receiving=True, mask=0b01, slope=[[0, 0]] * 2, drift=[[0, 0]] * 2)
    engine.schedule(handshake + model.REGISTER_FROM, 2, engine.transfer, 0,
                    model.Command(handshake, "WR", model.TX_BASE + model.TX_GAIN_T, 0xFFFFFFFF, 0xF), True,
                    engine=False)
    for cycle in range(handshake, 1012):
        while engine.heap and engine.heap[0][0] <= cycle:
            _, _, _, _, action, arguments = model.heapq.heappop(engine.heap)
            action(cycle, *arguments)
    engine.symbol_end(1011)
    return next(arguments[1][0][0] for _, _, _, _, action, arguments in engine.heap if action == engine.track)


def test_a_gain_write_held_at_the_last_beat_is_in_force():
    assert gain_at_last_beat(1011 - 4) == 0xFFFFFFFF
    assert gain_at_last_beat(1011 - 3) == 0


def test_closing_port_releases_a_held_write_before_the_core_reset():
    engine = updating_engine()
    engine.port_closes = [(700, 730)]
    engine.transfer(650, 0, model.Command(640, "WR", model.LOCK_LIMIT, 0x1234, 0xF), True)
    assert held(engine) == [(700, 0)]
    engine.heap.clear()
    engine.transfer(700, 0, model.Command(640, "WR", model.LOCK_LIMIT, 0x1234, 0xF), True)
    assert engine.lock_limit == 0x1234 and engine.result.responses == {0: model.OKAY}
    engine.reset_core(710)
    assert engine.lock_limit == 0


def test_write_after_the_port_closed_is_not_held():
    engine = updating_engine()
    engine.port_closes = [(700, 730)]
    engine.transfer(704, 0, model.Command(690, "WR", model.LOCK_CTRL, 9, 0xF), True)
    assert engine.lock_count == 9 and held(engine) == []


def test_core_reset_after_the_update_leaves_the_hold_alone():
    engine = updating_engine()
    engine.port_closes = [(800, 830)]
    engine.transfer(650, 0, model.Command(640, "WR", model.LOCK_CTRL, 9, 0xF), True)
    assert held(engine) == [(750, 0)]


def test_configuration_reset_does_not_drop_a_write_that_reached_the_register_file():
    for timing in (model.EARLY, model.LATE):
        engine = model.Engine(2, timing)
        commands = [model.Command(101, "WR", model.LOCK_LIMIT, 7, 0xF | model.PRESENT_TOGETHER),
                    model.Command(110, "RST", 2, 4)]
        _, cfg = engine.plan_resets(commands)
        (effect, _, _, performed), = engine.plan_transfers(commands, [], cfg)
        assert effect == 106 and performed
