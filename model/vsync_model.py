import heapq
from dataclasses import dataclass, field

SUBCARRIERS = 512
MIN_GAP = 128
MAP_TAKE_GAP = 120
MAP_MARGIN = 8
MASK_MARGIN = 4
PAUSE_LIMIT = 640

# configuration port, in clk cycles after the handshake cycle of a write (address and data both accepted). The
# register file performs a write in H + 3, the register holds it from H + 4, and the engine sees ENABLE in H + 5.
REGISTER_FROM = 4
ENABLE_SEEN = 5
INTERRUPT_WRITE = 3
PRESENT_TOGETHER = 0x100

# a flush that is past gap cycle 128 starts in the cycle after the disable is seen
FLUSH_START = 1

# an event flag rises in the cycle after its cause, and its bit is set in IRQ_STATUS at the first cfg_clk
# edge that ends the cycle after that or a later one
EVENT_RAISE = 1

# at a shared edge the clear is applied first, so the new event wins
EVENT_BEFORE_CLEAR = False

# the tracker slot of transmitter t starts in gap cycle 20 + 13t, and SYMBOL is raised in gap cycle 20 + 13 x NUM_TX
SLOT_START = 20
SLOT_CYCLES = 13

# a dropped symbol leaves the run counts as they are, and a run count saturates
DROP_CLEARS_RUNS = False
RUN_WRAPS = False

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
QUARTER_TURN = 16384
ROTATION_GAIN = 19898

CTRL = 0x000
STATUS = 0x004
IRQ_STATUS = 0x008
IRQ_ENABLE = 0x00C
SYMBOLS = 0x010
PARAMS = 0x014
LOCK_LIMIT = 0x018
LOCK_CTRL = 0x01C
LOCK_STATUS = 0x020
TX_BASE = 0x100
TX_STRIDE = 0x20
TX_COMB = 0x00
TX_GAIN_T = 0x04
TX_GAIN_C = 0x08
TX_SLOPE = 0x0C
TX_DRIFT = 0x10
TX_PHASE = 0x14
TX_FREQ = 0x18
TX_ANGLES = 0x1C
COMB_RESET = 0x01000001
COMB_FIELDS = 0x01FF003F

EVENT_BITS = {
    "SYMBOL": 0,
    "IDLE": 1,
    "MAP_ERR": 2,
    "MAP_LATE": 3,
    "SYM_LEN": 4,
    "SHORT_GAP": 5,
    "BAD_INDEX": 6,
    "LOCK": 7,
}
EVENT_FIELDS = 0xFF

RUN_LIMIT = 15
LIMIT_SCALE = 256

OKAY = 0
SLVERR = 2


# arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def quotient(xi, xq, ri, rq):
    pi = xi * ri - xq * rq
    pq = xi * rq + xq * ri
    return sat(rnd(pi, 10), 16), sat(rnd(pq, 10), 16)


def narrow12(value):
    return sat(rnd(value, 4), 12)


def conj_product(ai, aq, bi, bq):
    return ai * bi + aq * bq, aq * bi - ai * bq


def signed_length(value):
    return value.bit_length() if value >= 0 else (-value - 1).bit_length()


def normalise(sum_i, sum_q):
    length = max(signed_length(sum_i), signed_length(sum_q))
    shift = max(0, length - 14)
    zero = sum_i == 0 and sum_q == 0
    return rnd(sum_i, shift), rnd(sum_q, shift), zero


def vector_angle(x, y):
    if x < 0 and y >= 0:
        x, y, z = y, -x, QUARTER_TURN
    elif x < 0:
        x, y, z = -y, x, -QUARTER_TURN
    else:
        z = 0
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + rnd(y, i), y - rnd(x, i), z + step
        else:
            x, y, z = x - rnd(y, i), y + rnd(x, i), z - step
    return wrap(z, 16)


def inverse_spacing(spacing):
    if spacing == 0:
        return 0
    return ((1 << 17) + spacing) // (2 * spacing)


def timing_innovation(tau, delta, slope_angle, spacing):
    tau_predicted = wrap(tau + delta, 24)
    error = wrap((slope_angle << 8) - spacing * tau_predicted, 24)
    return tau_predicted, rnd(error * inverse_spacing(spacing), 16)


def timing_update(tau, delta, slope_angle, spacing, k_slope, k_drift):
    tau_predicted, error = timing_innovation(tau, delta, slope_angle, spacing)
    tau = wrap(tau_predicted + rnd(error * k_slope, 16), 24)
    delta = wrap(delta + rnd(error * k_drift, 16), 24)
    return tau, delta


def carrier_innovation(freq, drift_angle):
    return wrap((drift_angle << 8) - freq, 24)


def carrier_update(phi, freq, drift_angle, k_phase, k_freq):
    error = carrier_innovation(freq, drift_angle)
    phi = wrap(phi + freq + rnd(error * k_phase, 16), 24)
    freq = wrap(freq + rnd(error * k_freq, 16), 24)
    return phi, freq


def track_with_innovations(states, slope_sum, drift_sum, previous_valid, spacing, gain_t, gain_c):
    tau, delta, phi, freq = states
    timing_error = carrier_error = None
    x, y, zero = normalise(*slope_sum)
    slope_angle = 0 if zero else vector_angle(x, y)
    if not zero:
        timing_error = timing_innovation(tau, delta, slope_angle, spacing)[1]
        tau, delta = timing_update(tau, delta, slope_angle, spacing, gain_t & 0xFFFF, gain_t >> 16)
    x, y, zero = normalise(*drift_sum)
    drift_angle = 0 if zero else vector_angle(x, y)
    if previous_valid and not zero:
        carrier_error = carrier_innovation(freq, drift_angle)
        phi, freq = carrier_update(phi, freq, drift_angle, gain_c & 0xFFFF, gain_c >> 16)
    return [tau, delta, phi, freq], [slope_angle, drift_angle], (timing_error, carrier_error)


def track_transmitter(states, slope_sum, drift_sum, previous_valid, spacing, gain_t, gain_c):
    states, angles, _ = track_with_innovations(states, slope_sum, drift_sum, previous_valid, spacing, gain_t, gain_c)
    return states, angles


# lock rule: both loops ran and both innovations within their limits, limits in 2^-16 turn
def update_passes(innovations, limit):
    timing_error, carrier_error = innovations
    if timing_error is None or carrier_error is None:
        return False
    timing_limit = (limit & 0xFFFF) * LIMIT_SCALE
    carrier_limit = (limit >> 16 & 0xFFFF) * LIMIT_SCALE
    return abs(timing_error) <= timing_limit and abs(carrier_error) <= carrier_limit


def next_run(run, passed):
    if not passed:
        return 0
    if RUN_WRAPS:
        return (run + 1) & RUN_LIMIT
    return min(run + 1, RUN_LIMIT)


def locked_bits(runs, count, active, disabled):
    if count == 0 or disabled:
        return 0
    return sum(1 << tx for tx, run in enumerate(runs) if active >> tx & 1 and run >= count)


def correction_angle(phi, tau, position, centre):
    theta = wrap(phi + (position - centre) * tau, 24)
    return -wrap(rnd(theta, 8), 16)


def rotate(x, y, angle):
    if angle > QUARTER_TURN:
        x, y, angle = -y, x, angle - QUARTER_TURN
    elif angle < -QUARTER_TURN:
        x, y, angle = y, -x, angle + QUARTER_TURN
    for i, step in enumerate(CORDIC_ANGLES):
        if angle >= 0:
            x, y, angle = x - rnd(y, i), y + rnd(x, i), angle - step
        else:
            x, y, angle = x + rnd(y, i), y - rnd(x, i), angle + step
    return x, y


def correct(qi, qq, phi, tau, position, centre):
    x, y = rotate(qi, qq, correction_angle(phi, tau, position, centre))
    return sat(rnd(x * ROTATION_GAIN, 15), 16), sat(rnd(y * ROTATION_GAIN, 15), 16)


# words

def field_signed(word, low, bits):
    return wrap(word >> low, bits)


def fft_word(xi, xq):
    return ((xq & 0xFFFF) << 16) | (xi & 0xFFFF)


def split_fft(word):
    return field_signed(word, 0, 16), field_signed(word, 16, 16)


def map_word(ri, rq, index, null, spare=0):
    return (spare & 0xF) << 28 | (1 if null else 0) << 27 | (index & 7) << 24 | (rq & 0xFFF) << 12 | (ri & 0xFFF)


def split_map(word):
    return field_signed(word, 0, 12), field_signed(word, 12, 12), (word >> 24) & 7, (word >> 27) & 1


def out_word(last, user, xi, xq):
    return (1 if last else 0) << 36 | (user & 0xF) << 32 | fft_word(xi, xq)


def tx_register(address):
    if address < TX_BASE:
        return None, None
    return (address - TX_BASE) // TX_STRIDE, (address - TX_BASE) % TX_STRIDE


def byte_mask(strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


# engine

@dataclass(frozen=True)
class Timing:
    accept: int
    read: int
    transfer: int
    symbol: int
    idle: int
    ready: int
    output: int
    core_close: int
    core_assert: int
    core_release: int
    core_open: int
    cfg_close: int
    cfg_open: int


# delays that the specification leaves open, at both ends, so the generator runs both bounds and
# accepts a run only when their expectations agree
EARLY = Timing(accept=0, read=2, transfer=6, symbol=12, idle=1, ready=1,
               output=11, core_close=2, core_assert=4, core_release=2, core_open=4, cfg_close=2,
               cfg_open=2)
LATE = Timing(accept=6, read=24, transfer=24, symbol=110, idle=16, ready=4,
              output=11, core_close=8, core_assert=18, core_release=6, core_open=8, cfg_close=6,
              cfg_open=6)


@dataclass
class Command:
    cycle: int
    op: str
    a: int = 0
    b: int = 0
    c: int = 0


@dataclass
class TakenMap:
    words: list
    cycle: int
    mask: int


@dataclass
class Reception:
    start: int
    receiving: bool = False
    words: list = None
    mask: int = 0
    previous_valid: list = None
    spacing: list = None
    quotients: list = None
    neighbours: list = None
    slope: list = None
    drift: list = None
    bad_index: bool = False
    cancelled: int = 0


@dataclass
class Result:
    beats: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    responses: dict = field(default_factory=dict)
    irq: dict = field(default_factory=dict)
    events: list = field(default_factory=list)
    flushes: list = field(default_factory=list)
    log: list = field(default_factory=list)
    hazards: list = field(default_factory=list)


def even_at_or_after(cycle):
    return cycle + (cycle & 1)


# the core reset closes the configuration port after the third cfg_clk edge that samples rst_n low, so a
# handshake at that edge is still accepted
def port_refuses(asserted, handshake):
    return handshake >= even_at_or_after(asserted) + 6


def status_edge(raised):
    return even_at_or_after(raised + 1)


# the cycle in which the SYMBOL bit of a symbol that ended in cycle last is first seen set
def symbol_seen(last, symbol_delay):
    return status_edge(last + 1 + symbol_delay) + 1


class Engine:
    def __init__(self, num_tx, timing=EARLY):
        assert 2 <= num_tx <= 6
        self.num_tx = num_tx
        self.timing = timing
        self.irq_status = 0
        self.irq_enable = 0
        self.held_events = 0
        self.cfg_reset = False
        self.epoch = 0
        self.heap = []
        self.port_closes = []
        self.core_closing = []
        self.held_until = -1
        self.written_before_reset = None
        self.sequence = 0
        self.result = Result()
        self.reset_core(0)

    # state

    def reset_core(self, cycle):
        n = self.num_tx
        self.epoch += 1
        self.enable = 0
        self.enable_seen = 0
        self.active = 0
        self.comb = [COMB_RESET] * n
        self.gain_t = [0] * n
        self.gain_c = [0] * n
        self.states = [[0, 0, 0, 0] for _ in range(n)]
        self.angles = [[0, 0] for _ in range(n)]
        self.received = 0
        self.dropped = 0
        self.mode = "disabled"
        self.disable_seen = False
        self.flushing = False
        self.rx = None
        self.pending = None
        self.pass_symbol = None
        self.pass_until = -1
        self.took = None
        self.last_end = None
        self.last_rx_end = None
        self.discard_next = False
        self.previous_valid = [False] * n
        self.previous_quotients = None
        self.word_index = 0
        self.discarding = False
        self.buffer = [0] * SUBCARRIERS
        self.committed = None
        self.owned = None
        self.ready_from = 0
        self.mask_written = None
        self.updating = {}
        self.lock_limit = 0
        self.lock_count = 0
        self.runs = [0] * n
        self.lock_previous = 0
        beats = self.result.beats
        while beats and beats[-1][0] >= cycle:
            beats.pop()

    def schedule(self, cycle, priority, action, *arguments, engine=True):
        self.sequence += 1
        epoch = self.epoch if engine else None
        heapq.heappush(self.heap, (cycle, priority, self.sequence, epoch, action, arguments))

    def note(self, cycle, text):
        self.result.log.append((cycle, text))

    def hazard(self, cycle, text):
        self.result.hazards.append((cycle, text))

    # events

    def raise_event(self, cycle, name, before_reset=False):
        self.result.events.append((cycle, name))
        priority = 1 if EVENT_BEFORE_CLEAR else 3
        if before_reset:
            self.schedule(status_edge(cycle) + 1, priority, self.deliver_before_reset, EVENT_BITS[name], engine=False)
        else:
            self.schedule(status_edge(cycle) + 1, priority, self.deliver, EVENT_BITS[name])

    def deliver(self, cycle, bit):
        if self.cfg_reset:
            self.held_events |= 1 << bit
        else:
            self.irq_status |= 1 << bit

    # the core reset waits until the slave has taken the response of the write, one cfg_clk edge after the event's
    # flag was set, so the event is delivered unless the configuration port is in reset too
    def deliver_before_reset(self, cycle, bit):
        if not self.cfg_reset:
            self.irq_status |= 1 << bit

    def irq_level(self):
        return not self.cfg_reset and (self.irq_status & self.irq_enable) != 0

    # registers

    def status_value(self):
        return (int(self.mode == "disabled") | int(self.mode == "run") << 1
                | int(self.flushing) << 2)

    def read_register(self, address):
        n = self.num_tx
        if address == CTRL:
            return self.enable | self.active << 8
        if address == STATUS:
            return self.status_value()
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == SYMBOLS:
            return (self.received & 0xFFFF) | (self.dropped & 0xFFFF) << 16
        if address == PARAMS:
            return n
        if address == LOCK_LIMIT:
            return self.lock_limit
        if address == LOCK_CTRL:
            return self.lock_count
        if address == LOCK_STATUS:
            return self.lock_status()
        tx, offset = tx_register(address)
        if tx is None or tx >= n:
            return 0
        if offset == TX_COMB:
            return self.comb[tx]
        if offset == TX_GAIN_T:
            return self.gain_t[tx]
        if offset == TX_GAIN_C:
            return self.gain_c[tx]
        if offset in (TX_SLOPE, TX_DRIFT, TX_PHASE, TX_FREQ):
            return self.states[tx][(offset - TX_SLOPE) // 4] & 0xFFFFFFFF
        if offset == TX_ANGLES:
            slope, drift = self.angles[tx]
            return (slope & 0xFFFF) | (drift & 0xFFFF) << 16
        return 0

    def write_register(self, cycle, address, data, strobe):
        mask = byte_mask(strobe)
        n = self.num_tx

        def merge(old):
            return (old & ~mask) | (data & mask)

        if address == CTRL:
            value = merge(self.enable | self.active << 8)
            active = (value >> 8) & ((1 << n) - 1)
            if active != self.active:
                self.mask_written = cycle
                if self.took is not None and cycle - self.took.cycle <= MASK_MARGIN:
                    self.hazard(cycle, "ACTIVE written within 4 cycles after a map take")
            for tx in range(n):
                if active >> tx & 1 and not self.active >> tx & 1:
                    self.activate(cycle, tx)
            self.enable = value & 1
            self.active = active
            self.schedule(cycle + ENABLE_SEEN - REGISTER_FROM, 1, self.see_enable, self.enable)
            return OKAY
        if address == IRQ_STATUS:
            self.irq_status &= ~(data & mask)
            return OKAY
        if address == IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable) & EVENT_FIELDS
            return OKAY
        if address == LOCK_LIMIT:
            self.lock_limit = merge(self.lock_limit)
            return OKAY
        if address == LOCK_CTRL:
            self.lock_count = merge(self.lock_count) & 0xF
            return OKAY
        tx, offset = tx_register(address)
        if tx is None or tx >= n:
            return OKAY
        if offset == TX_COMB:
            if self.mode != "disabled":
                return SLVERR
            self.comb[tx] = merge(self.comb[tx]) & COMB_FIELDS
        elif offset == TX_GAIN_T:
            self.gain_t[tx] = merge(self.gain_t[tx])
        elif offset == TX_GAIN_C:
            self.gain_c[tx] = merge(self.gain_c[tx])
        return OKAY

    # the received symbol whose update of tx an activation in this cycle cancels, from the first cycle of the
    # slot of tx to the SYMBOL cycle of the gap schedule
    def cancelled_update(self, cycle, tx):
        rx = self.pending
        if rx is None or not rx.mask >> tx & 1:
            return None
        gap = cycle - self.last_rx_end - 1
        if SLOT_START + SLOT_CYCLES * tx <= gap <= SLOT_START + SLOT_CYCLES * self.num_tx:
            return rx
        return None

    def activate(self, cycle, tx):
        cancelled = self.cancelled_update(cycle, tx)
        in_use = []
        if self.rx is not None and self.rx.receiving and self.rx.mask >> tx & 1:
            in_use.append("symbol in reception")
        if self.pending is not None and self.pending is not cancelled and self.pending.mask >> tx & 1:
            in_use.append("pending symbol")
        if self.pass_symbol is not None and cycle <= self.pass_until and self.pass_symbol.mask >> tx & 1:
            in_use.append("output pass")
        if any(rx is not cancelled and rx.mask >> tx & 1 for rx in self.updating.values()):
            in_use.append("tracker update")
        if in_use:
            self.hazard(cycle, f"transmitter {tx} activated while its states serve the "
                               + ", ".join(in_use))
        if cancelled is not None:
            cancelled.cancelled |= 1 << tx
            self.note(cycle, f"update of {tx} cancelled by its activation")
        self.states[tx] = [0, 0, 0, 0]
        self.runs[tx] = 0
        self.previous_valid[tx] = False
        self.note(cycle, f"activate {tx}")

    # engine control

    def see_enable(self, cycle, enable):
        self.enable_seen = enable

    def enable_engine(self, cycle):
        n = self.num_tx
        self.states = [[0, 0, 0, 0] for _ in range(n)]
        self.runs = [0] * n
        self.previous_valid = [False] * n
        self.mode = "align"
        self.disable_seen = False
        self.note(cycle, "enable")

    def boundary(self, cycle):
        self.mode = "closing"
        self.disable_seen = False
        self.note(cycle, "disable boundary")
        if self.pending is not None:
            start = max(self.last_rx_end + 1 + MIN_GAP, cycle + FLUSH_START)
            self.schedule(start, 1, self.start_flush)
        else:
            end = max(cycle, self.pass_until + 1)
            self.schedule(end + self.timing.idle, 1, self.finish_flush)

    def start_flush(self, cycle):
        self.flushing = True
        self.result.flushes.append(cycle + self.timing.output)
        self.note(cycle, "flush start")
        self.start_pass(cycle, self.pending)
        self.pending = None
        self.schedule(cycle + SUBCARRIERS - 1 + self.timing.idle, 1, self.finish_flush)

    def finish_flush(self, cycle):
        self.flushing = False
        self.mode = "disabled"
        if self.committed is not None:
            self.note(cycle, "pending map discarded")
        self.committed = None
        self.owned = None
        self.took = None
        self.ready_from = cycle + self.timing.ready
        self.raise_event(cycle, "IDLE")

    def control(self, cycle):
        if self.mode == "disabled":
            if self.enable_seen:
                self.enable_engine(cycle)
        elif self.mode in ("align", "run") and not self.enable_seen and not self.disable_seen:
            if self.mode == "run" and self.rx is not None:
                self.disable_seen = True
                self.note(cycle, "disable seen")
            else:
                self.boundary(cycle)

    # maps

    def ready(self, cycle):
        if cycle < self.ready_from:
            return False
        busy = self.mode in ("run", "closing") and self.committed is not None and self.owned is not None
        return not busy

    def accept_word(self, cycle, word, last):
        if self.discarding:
            if last:
                self.discarding = False
            return
        self.buffer[self.word_index] = word
        if last and self.word_index < SUBCARRIERS - 1:
            self.note(cycle, f"short map of {self.word_index + 1} words")
            self.raise_event(cycle + EVENT_RAISE, "MAP_ERR")
            self.word_index = 0
            return
        if self.word_index == SUBCARRIERS - 1:
            self.word_index = 0
            if last:
                self.schedule(cycle + 1, 0, self.commit, list(self.buffer))
            else:
                self.note(cycle, "long map")
                self.raise_event(cycle + EVENT_RAISE, "MAP_ERR")
                self.discarding = True
            return
        self.word_index += 1

    def commit(self, cycle, words):
        if self.discard_next:
            self.discard_next = False
            self.note(cycle, "map committed and discarded for a dropped symbol")
            return
        if self.committed is not None:
            self.note(cycle, "map replaced")
        self.note(cycle, "map committed")
        self.committed = words

    def take(self, cycle):
        if self.mode != "run" or self.disable_seen or self.rx is not None or self.took is not None:
            return
        if self.committed is None or cycle < self.last_end + 1 + MAP_TAKE_GAP:
            return
        if self.mask_written is not None and cycle - self.mask_written <= MASK_MARGIN:
            self.hazard(cycle, "map taken within 4 cycles after an ACTIVE write")
        self.took = TakenMap(self.committed, cycle, self.active)
        if self.owned is not None:
            self.ready_from = cycle + self.timing.ready
        self.owned = self.committed
        self.committed = None
        self.note(cycle, "map taken")

    # symbols

    def first_beat(self, cycle):
        n = self.num_tx
        gap = cycle - self.last_end - 1
        if gap > PAUSE_LIMIT:
            self.previous_valid = [False] * n
        rx = Reception(start=cycle)
        self.rx = rx
        if gap < MIN_GAP or cycle <= self.pass_until:
            self.drop(cycle, "SHORT_GAP")
        else:
            if self.pending is not None:
                self.start_pass(cycle, self.pending)
                self.pending = None
            taken = self.took
            if taken is None or taken.cycle > cycle - MAP_MARGIN:
                self.drop(cycle, "MAP_LATE")
            else:
                rx.receiving = True
                rx.words = taken.words
                rx.mask = taken.mask
                rx.previous_valid = list(self.previous_valid)
                rx.spacing = [comb & 0x3F for comb in self.comb]
                rx.quotients = [None] * SUBCARRIERS
                rx.neighbours = [None] * n
                rx.slope = [[0, 0] for _ in range(n)]
                rx.drift = [[0, 0] for _ in range(n)]
        if not rx.receiving and self.took is None:
            if self.committed is not None:
                self.committed = None
                self.note(cycle, "committed map used up by a dropped symbol")
            else:
                self.discard_next = True
        self.took = None

    def drop(self, cycle, cause):
        self.rx.receiving = False
        self.dropped += 1
        self.previous_valid = [False] * self.num_tx
        if DROP_CLEARS_RUNS:
            self.runs = [0] * self.num_tx
        self.note(cycle, f"symbol dropped {cause}")
        self.raise_event(cycle + EVENT_RAISE, cause)

    def process_beat(self, rx, position, word):
        ri, rq, index, null = split_map(rx.words[position])
        if null:
            return
        if index >= self.num_tx:
            rx.bad_index = True
            return
        if not rx.mask >> index & 1:
            return
        xi, xq = split_fft(word)
        qi, qq = quotient(xi, xq, ri, rq)
        rx.quotients[position] = (qi, qq)
        ci, cq = narrow12(qi), narrow12(qq)
        neighbour = rx.neighbours[index]
        if neighbour is not None and position - neighbour[0] == rx.spacing[index]:
            re, im = conj_product(ci, cq, neighbour[1], neighbour[2])
            rx.slope[index][0] += re
            rx.slope[index][1] += im
        rx.neighbours[index] = (position, ci, cq)
        if rx.previous_valid[index]:
            previous = self.previous_quotients[position]
            assert previous is not None, f"no previous quotient at {position}"
            re, im = conj_product(ci, cq, narrow12(previous[0]), narrow12(previous[1]))
            rx.drift[index][0] += re
            rx.drift[index][1] += im

    def beat(self, cycle, word, last):
        rx = self.rx
        position = cycle - rx.start
        if rx.receiving:
            self.process_beat(rx, position, word)
            if last and position < SUBCARRIERS - 1:
                self.drop(cycle, "SYM_LEN")
            elif position == SUBCARRIERS - 1 and not last:
                self.drop(cycle, "SYM_LEN")
        if last:
            self.symbol_end(cycle)

    def symbol_end(self, cycle):
        rx = self.rx
        self.rx = None
        self.last_end = cycle
        self.discard_next = False
        if rx.receiving:
            self.previous_quotients = rx.quotients
            self.previous_valid = [bool(rx.mask >> tx & 1) for tx in range(self.num_tx)]
            self.pending = rx
            self.last_rx_end = cycle
            gains = list(zip(self.gain_t, self.gain_c))
            update = cycle + 1 + self.timing.symbol
            self.updating[update] = rx
            self.schedule(update, 1, self.track, rx, gains)
            if rx.bad_index:
                self.raise_event(cycle + EVENT_RAISE, "BAD_INDEX")
            self.note(cycle, "symbol received")
        if self.disable_seen:
            self.boundary(cycle)

    def track(self, cycle, rx, gains):
        self.updating.pop(cycle, None)
        for tx in range(self.num_tx):
            if not rx.mask >> tx & 1:
                continue
            states, self.angles[tx], innovations = track_with_innovations(
                self.states[tx], rx.slope[tx], rx.drift[tx], rx.previous_valid[tx], self.comb[tx] & 0x3F,
                *gains[tx])
            # a cancelled update keeps the angles of its vectoring but writes no state and no run count
            if rx.cancelled >> tx & 1:
                continue
            self.states[tx] = states
            passed = update_passes(innovations, self.lock_limit)
            self.runs[tx] = next_run(self.runs[tx], passed)
            self.note(cycle, f"update of {tx}: innovations {innovations}, run {self.runs[tx]}")
        self.received += 1
        self.raise_event(cycle, "SYMBOL")

    # lock detection

    def lock_status(self):
        return locked_bits(self.runs, self.lock_count, self.active, self.mode == "disabled")

    def lock_cycle(self, cycle):
        disabled = self.mode == "disabled"
        for tx in range(self.num_tx):
            if disabled or not self.active >> tx & 1:
                self.runs[tx] = 0
        status = self.lock_status()
        if status != self.lock_previous:
            self.raise_event(cycle, "LOCK", self.written_before_reset == cycle)
            self.note(cycle, f"LOCK_STATUS {self.lock_previous:x} to {status:x}")
        self.lock_previous = status

    def start_pass(self, cycle, symbol):
        n = self.num_tx
        self.pass_symbol = symbol
        self.pass_until = cycle + SUBCARRIERS - 1
        fields = self.owned if self.owned is not None else symbol.words
        if any((a ^ b) & 0x0F000000 for a, b in zip(fields, symbol.words)):
            self.hazard(cycle, "the owned map and the map of the symbol sent differ in index or null fields")
        beats = self.result.beats
        for position in range(SUBCARRIERS):
            _, _, index, null = split_map(fields[position])
            flagged = bool(null) or index >= n
            user = int(flagged) << 3 | index
            xi = xq = 0
            if not flagged and symbol.mask >> index & 1:
                qi, qq = symbol.quotients[position]
                tau, _, phi, _ = self.states[index]
                centre = (self.comb[index] >> 16) & 0x1FF
                xi, xq = correct(qi, qq, phi, tau, position, centre)
            last = position == SUBCARRIERS - 1
            beats.append((cycle + position + self.timing.output, out_word(last, user, xi, xq)))
        self.note(cycle, "pass start")

    def stream(self, cycle, beat):
        if self.mode == "align":
            if beat is not None and beat[1]:
                self.mode = "run"
                self.last_end = cycle
                self.note(cycle, "aligned")
            return
        if self.mode != "run":
            return
        if self.rx is None:
            if beat is None or self.disable_seen:
                return
            self.first_beat(cycle)
            self.beat(cycle, *beat)
        elif beat is None:
            if self.rx.receiving:
                self.drop(cycle, "SYM_LEN")
        else:
            self.beat(cycle, *beat)

    # run

    def plan_resets(self, commands):
        timing = self.timing
        core, cfg = [], []
        for command in commands:
            if command.op != "RST":
                continue
            start, length = command.cycle, command.b
            if command.a & 1:
                core.append((start + timing.core_close, start + timing.core_assert,
                             start + 2 * length + timing.core_release, start + 2 * length + timing.core_open,
                             start))
            if command.a & 2:
                cfg.append((start + timing.cfg_close, start + 2 * length + timing.cfg_open, start))
        return core, cfg

    def plan_transfers(self, commands, core, cfg):
        timing = self.timing
        plans = []
        free = 0
        ends = [command.cycle + command.c for command in commands if command.op == "FFT" and command.c < command.b]
        for line, command in enumerate(commands):
            if command.op == "W1C":
                last = max(end for end in ends if end <= command.cycle)
                plans.append(self.plan_timed_clear(line, command, last, free))
                free = plans[-1][0] - INTERRUPT_WRITE + timing.transfer
                continue
            if command.op not in ("WR", "RD"):
                continue
            start = even_at_or_after(max(command.cycle, free))
            accept = 0 if command.op == "RD" or command.c & PRESENT_TOGETHER else timing.accept
            moved = True
            while moved:
                moved = False
                for _, _, _, reopen, asserted in core:
                    if port_refuses(asserted, start + accept) and start < reopen:
                        start = even_at_or_after(reopen)
                        moved = True
                for _, reopen, asserted in cfg:
                    if asserted <= start < reopen:
                        start = even_at_or_after(reopen)
                        moved = True
            if command.op == "RD":
                effect = start + timing.read
            elif command.a in (IRQ_STATUS, IRQ_ENABLE):
                effect = start + accept + INTERRUPT_WRITE
            else:
                effect = start + accept + REGISTER_FROM
            performed = True
            free = start + timing.transfer

            # an accepted request completes before the core domain enters reset
            for _, assert_cycle, _, _, asserted in core:
                if not port_refuses(asserted, start + accept) and effect >= assert_cycle:
                    effect = assert_cycle - 1

            # the master abandons a transfer in flight when the configuration reset starts
            for close, reopen, asserted in cfg:
                if start < asserted < start + timing.transfer:
                    performed = effect < close
                    free = max(free, even_at_or_after(reopen))
            plans.append((effect, line, command, performed))
        return plans

    # a clear of IRQ_STATUS timed against the edge at which the events of the update of the last symbol are set,
    # the edge being measured on the symbol before
    def plan_timed_clear(self, line, command, last, free):
        shift = wrap(command.a, 32)
        start = symbol_seen(last, self.timing.symbol) + shift - INTERRUPT_WRITE
        if start & 1 or start < free or start <= command.cycle:
            self.hazard(command.cycle, f"timed clear cannot start at cycle {start}")
        write = Command(command.cycle, "WR", IRQ_STATUS, command.b, 0xF | PRESENT_TOGETHER)
        return start + INTERRUPT_WRITE, line, write, True

    def run(self, commands, fft, maps):
        timing = self.timing
        result = self.result
        beats_at = {}
        end = None
        refs = []
        checks = {}
        for line, command in enumerate(commands):
            if command.op == "FFT":
                for beat in range(command.b):
                    cycle = command.cycle + beat
                    assert cycle not in beats_at, f"FFT beats overlap at cycle {cycle}"
                    beats_at[cycle] = (fft[command.a][beat % SUBCARRIERS], beat == command.c)
            elif command.op == "REF":
                refs.append(command)
            elif command.op == "IRQ":
                checks.setdefault(command.cycle, []).append(line)
            elif command.op == "END":
                end = command.cycle
        assert end is not None, "no END command"

        core, cfg = self.plan_resets(commands)
        self.port_closes = [(close, reopen) for close, _, _, reopen, _ in core]
        self.core_closing = [(close, assert_cycle) for close, assert_cycle, _, _, _ in core]
        core_assert = {assert_cycle: release for _, assert_cycle, release, _, _ in core}
        core_release = {release for _, _, release, _, _ in core}
        cfg_close = {close: reopen for close, reopen, _ in cfg}
        cfg_open = {reopen for _, reopen, _ in cfg}
        for effect, line, command, performed in self.plan_transfers(commands, core, cfg):
            self.schedule(effect, 2 if command.op == "WR" else 4, self.transfer, line, command, performed,
                          engine=False)

        in_reset = False
        ref_queue = list(refs)
        ref_active = None
        for cycle in range(end + 1):
            if cycle in core_assert:
                self.reset_core(cycle)
                in_reset = True
                self.note(cycle, "core reset")
            if cycle in core_release:
                in_reset = False
                self.note(cycle, "core reset released")
            if cycle in cfg_close:
                self.cfg_reset = True
                self.irq_status = 0
                self.irq_enable = 0
                self.held_events = 0
            if cycle in cfg_open:
                self.cfg_reset = False
                self.irq_status |= self.held_events
                self.held_events = 0

            while self.heap and self.heap[0][0] <= cycle:
                _, _, _, epoch, action, arguments = heapq.heappop(self.heap)
                if epoch is not None and epoch != self.epoch:
                    continue
                action(cycle, *arguments)

            if not in_reset:
                self.control(cycle)
                self.take(cycle)

            if ref_active is None and ref_queue and ref_queue[0].cycle <= cycle:
                command = ref_queue.pop(0)
                ref_active = [command, 0]
            if ref_active is not None and not in_reset and self.ready(cycle):
                command, index = ref_active
                word = maps[command.a][index % SUBCARRIERS]
                self.accept_word(cycle, word, index == command.c)
                ref_active[1] += 1
                if ref_active[1] == command.b:
                    ref_active = None

            if not in_reset:
                self.stream(cycle, beats_at.get(cycle))
                self.lock_cycle(cycle)

            for line in checks.get(cycle, ()):
                result.irq[line] = int(self.irq_level())

        result.beats.sort()
        return result

    def transfer(self, cycle, line, command, performed):
        # a request that reaches the register file while it holds a write waits until that write is performed
        if cycle < self.held_until:
            self.schedule(self.held_until, 2 if command.op == "WR" else 4, self.transfer, line, command, performed,
                          engine=False)
            return
        if command.op == "RD":
            self.result.reads[line] = self.read_register(command.a) if performed else None
            return
        if not performed:
            self.result.responses[line] = None
            self.note(cycle, f"write to {command.a:03x} dropped by the configuration reset")
            return
        # a lock write that meets an update acts in the cycle after it, so LOCK_STATUS first shows the symbol judged
        # by the values it was received with. The closing of the port for a core reset releases it ahead of that reset.
        closed = any(close <= cycle < reopen for close, reopen in self.port_closes)
        if command.a in (LOCK_LIMIT, LOCK_CTRL) and self.updating and not closed:
            release = max(self.updating) + 1
            closes = [close for close, _ in self.port_closes if cycle < close < release]
            if closes:
                release = min(closes)
            self.note(cycle, f"write to {command.a:03x} held until cycle {release}")
            self.schedule(release, 2, self.transfer, line, command, performed, engine=False)
            self.held_until = release
            return
        if any(close <= cycle < assert_cycle for close, assert_cycle in self.core_closing):
            self.written_before_reset = cycle
        self.result.responses[line] = self.write_register(cycle, command.a, command.b, command.c & 0xF)


def simulate(num_tx, commands, fft, maps, timing=EARLY):
    return Engine(num_tx, timing).run(commands, fft, maps)
