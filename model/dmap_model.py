# =============================================================================
# dmap_model.py : reference model of the Derby-DMAP block
# =============================================================================

import math

MASK32 = (1 << 32) - 1
MASK33 = (1 << 33) - 1
MASK48 = (1 << 48) - 1
F_MAX = (1 << 32) - 1
TDEV_MAX = (1 << 48) - 1
LEVELS = 32
CLIENTS = 12

IDLE, ARMED, RUN, STOPPING = 0, 1, 2, 3


# -----------------------------------------------------------------------------
# Number formats
# -----------------------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def scale(tie, shift, bits):
    return saturate(tie >> shift, bits)


def ctz(value):
    return (value & -value).bit_length() - 1


# -----------------------------------------------------------------------------
# Tone tables
# -----------------------------------------------------------------------------
QUARTER = [int(math.floor(32767 * math.sin(2 * math.pi * (j + 0.5) / 1024) + 0.5)) for j in range(256)]


def tone_sin(k):
    k &= 1023
    low = k & 255
    quadrant = k >> 8
    if quadrant == 0:
        return QUARTER[low]
    if quadrant == 1:
        return QUARTER[255 - low]
    if quadrant == 2:
        return -QUARTER[low]
    return -QUARTER[255 - low]


def tone_cos(k):
    return tone_sin((k + 256) & 1023)


# -----------------------------------------------------------------------------
# DPLL update
# -----------------------------------------------------------------------------
def dpll_update(w, phase, integ, enabled, kp, ki, freq_init):
    """Returns (new phase, new integrator, frequency word or None)."""
    if not enabled:
        return ((w & 0xFFFFFF) << 24) & MASK48, freq_init & MASK32, None
    error = signed(((w & 0xFFFFFF) << 24) - phase, 48)
    prop = error >> kp
    step = error >> ki
    integ_next = saturate(integ + step, 48)
    total = integ_next + prop
    word = 0 if total < 0 else F_MAX if total > F_MAX else total
    if (total > F_MAX and step > 0) or (total < 0 and step < 0):
        integ_next = integ
    return (phase + word) & MASK48, integ_next, word


# -----------------------------------------------------------------------------
# Octave engine
# -----------------------------------------------------------------------------
class OctaveEngine:
    def __init__(self, clients=CLIENTS):
        self.clients = clients
        self.fc = 0
        self.clear()

    def clear(self):
        zero = (0, 0, 0)
        self.slot = [[[zero, zero] for _ in range(LEVELS)] for _ in range(self.clients)]
        self.prev1 = [[0] * LEVELS for _ in range(self.clients)]
        self.prev2 = [[0] * LEVELS for _ in range(self.clients)]
        self.mtie = [[0] * LEVELS for _ in range(self.clients)]
        self.tdev = [[0] * LEVELS for _ in range(self.clients)]
        self.valid = [[False, False] for _ in range(LEVELS)]
        self.blocks = [0] * LEVELS
        self.terms = [0] * LEVELS

    @staticmethod
    def schedule(fc):
        """(level, position, output slot) of a frame, or None."""
        if fc & 1 == 0:
            return 0, (fc >> 1) & 1, (fc >> 2) & 1
        m = (fc >> 1) & ((1 << 31) - 1)
        if m == 0:
            return None
        level = 1 + ctz(m)
        return level, (fc >> (level + 1)) & 1, (fc >> (level + 2)) & 1

    def frame(self, samples):
        """One active frame; samples[c] is x of client c in this frame."""
        plan = self.schedule(self.fc)
        self.fc = (self.fc + 1) & MASK33
        if plan is None:
            return
        level, position, output = plan
        if level == 0 and position == 0:
            for c in range(self.clients):
                x = samples[c]
                self.slot[c][0][0] = (x, x, x)
            self.valid[0][0] = True
            return
        if position == 0:
            return
        if level == 0:
            block_valid = self.valid[0][0]
        else:
            block_valid = self.valid[level][0] and self.valid[level][1]
        second_difference = self.blocks[level] >= 2
        for c in range(self.clients):
            first = self.slot[c][level][0]
            if level == 0:
                x = samples[c]
                second = (x, x, x)
            else:
                second = self.slot[c][level][1]
            average = (first[0] + second[0]) >> 1
            minimum = min(first[1], second[1])
            maximum = max(first[2], second[2])
            if block_valid:
                self.mtie[c][level] = max(self.mtie[c][level], (maximum - minimum) & 0xFFFF)
                if second_difference:
                    d = average - 2 * self.prev1[c][level] + self.prev2[c][level]
                    self.tdev[c][level] = min(self.tdev[c][level] + d * d, TDEV_MAX)
                self.prev2[c][level] = self.prev1[c][level]
                self.prev1[c][level] = average
            if level < LEVELS - 1:
                self.slot[c][level + 1][output] = (average, minimum, maximum)
        if block_valid:
            if second_difference:
                self.terms[level] = min(self.terms[level] + 1, MASK32)
            self.blocks[level] = min(self.blocks[level] + 1, 2)
        if level < LEVELS - 1:
            self.valid[level + 1][output] = block_valid

    def entry_words(self, client, level):
        s0, s1 = self.slot[client][level]
        h = 0xFFFF
        tdev = self.tdev[client][level]
        return [
            (s0[0] & h) | (s0[1] & h) << 16,
            (s0[2] & h) | (s1[0] & h) << 16,
            (s1[1] & h) | (s1[2] & h) << 16,
            (self.prev1[client][level] & h) | (self.prev2[client][level] & h) << 16,
            (self.mtie[client][level] & h) | (tdev & h) << 16,
            (tdev >> 16) & MASK32,
        ]


# -----------------------------------------------------------------------------
# Correlator window
# -----------------------------------------------------------------------------
class Correlator:
    def __init__(self, clients=CLIENTS):
        self.clients = clients
        self.state = IDLE
        self.cycles = 0
        self.i = [0] * clients
        self.q = [0] * clients

    def command(self, start, stop):
        if start:
            self.state = ARMED
            self.cycles = 0
            self.i = [0] * self.clients
            self.q = [0] * self.clients
        elif stop and self.state == RUN:
            self.state = STOPPING

    def edge(self, wrap):
        """State after an edge; returns True when the edge lies inside the window."""
        if wrap:
            if self.state == ARMED:
                self.state = RUN
            elif self.state == STOPPING:
                self.state = IDLE
        inside = self.state in (RUN, STOPPING)
        if inside:
            self.cycles = (self.cycles + 1) & MASK32
        return inside

    def add(self, client, z, k):
        self.i[client] = saturate(self.i[client] + z * tone_sin(k), 48)
        self.q[client] = saturate(self.q[client] + z * tone_cos(k), 48)


# -----------------------------------------------------------------------------
# Capture
# -----------------------------------------------------------------------------
class Capture:
    def __init__(self, clients=CLIENTS, fill=0):
        self.clients = clients
        self.memory = [[fill] * 512, [fill] * 512]
        self.armed = False
        self.running = False
        self.done = False

    def reset(self):
        self.armed = self.running = self.done = False

    def arm(self):
        self.armed = True
        self.running = False
        self.done = False

    def store_at(self, client, index, y):
        address = (client >> 1) * 64 + (index >> 1)
        word = self.memory[client & 1][address]
        y &= MASK32
        if index & 1:
            word = (word & MASK32) | (y << 32)
        else:
            word = (word & (MASK32 << 32)) | y
        self.memory[client & 1][address] = word

    def sample(self, client, j):
        word = self.memory[client & 1][(client >> 1) * 64 + (j >> 1)]
        return (word >> 32) & MASK32 if j & 1 else word & MASK32


# -----------------------------------------------------------------------------
# Whole block, cycle level
# -----------------------------------------------------------------------------
class Registers:
    def __init__(self):
        self.client_en = 0
        self.loop_gain = 0x00000804
        self.freq_init = 0
        self.tone_step = 0
        self.scale = 0
        self.oct_ctrl = 0
        self.preset = 0

    @property
    def kp(self):
        return self.loop_gain & 0x3F

    @property
    def ki(self):
        return (self.loop_gain >> 8) & 0x3F

    @property
    def oct_shift(self):
        return self.scale & 0x3F

    @property
    def cap_shift(self):
        return (self.scale >> 8) & 0x3F

    @property
    def corr_shift(self):
        return (self.scale >> 16) & 0x3F


class Block:
    """Edges are counted from the edge at which the core leaves reset (edge 0).

    The slot counter is 0 in the cycle after edge 0, so the slot edge of
    client c in frame n is 1 + CLIENTS * n + c. A frame's start is taken at
    the slot edge of its client 0. Records are accepted from edge 2 on. The
    reference phase of an update is the one driven in the cycle after its
    slot edge + 2, and the tone phase is the one of that same cycle.
    """

    def __init__(self, clients=CLIENTS):
        self.clients = clients
        self.regs = Registers()
        self.w = [0] * clients
        self.phase = [0] * clients
        self.integ = [0] * clients
        self.origin = [0] * clients
        self.tie = [0] * clients
        self.freq = [0] * clients
        self.tone = 0
        self.corr = Correlator(clients)
        self.octave = OctaveEngine(clients)
        self.capture = Capture(clients)
        # OCT_CLEARING falls at edge 519 after reset, and 521 edges after an
        # OCT_CLEAR write; frames whose slot-0 edge comes later are active.
        self.clearing_until = 520
        self.frame_load = False
        self.load_value = 0
        self.origin_pending = [False] * clients
        self.origin_edge = 0
        self.edge = 0
        self.bus = {}
        self.pending = []
        self.frames = {}
        self.octave_queue = []
        self.capture_first = None
        self.words = []
        self.ties = {}
        self.samples = {}

    def slot_edge(self, frame, client):
        return 1 + self.clients * frame + client

    def write(self, name, value):
        """A register write or command that takes effect at the current edge."""
        if name == "COMMAND":
            start = bool(value & 1)
            stop = bool(value & 2) and not start
            self.corr.command(start, stop)
            if start:
                self.origin_pending = [True] * self.clients
                self.origin_edge = self.edge
            if value & 4:
                self.octave_queue.append(("clear", None))
                self.clearing_until = self.edge + 522
                # the frame in which a clear starts is not active
                current = self.frames.get((self.edge - 1) // self.clients)
                if current is not None:
                    current["active"] = False
            if value & 8:
                self.capture.arm()
            if value & 16:
                self.frame_load = True
                self.load_value = self.regs.preset
        elif name == "CLIENT_EN":
            self.regs.client_en = value & 0xFFFF
        elif name == "LOOP_GAIN":
            self.regs.loop_gain = value & 0x3F3F
        elif name == "FREQ_INIT":
            self.regs.freq_init = value & MASK32
        elif name == "TONE_STEP":
            self.regs.tone_step = value & MASK32
        elif name == "SCALE":
            self.regs.scale = value & 0x3F3F3F
        elif name == "OCT_CTRL":
            self.regs.oct_ctrl = value & 1
        elif name == "FRAME_PRESET":
            self.regs.preset = value & MASK33
        else:
            raise ValueError(name)

    def run(self, edges, record=None, reference=None, events=None):
        """Runs the next edges.

        record(edge, block) gives (client, bytes) accepted at that edge, or None.
        reference(edge, block) gives the reference phase driven in the cycle
        after that edge, seen after the edge's records. events maps an edge to
        a list of (name, value) taking effect at that edge.
        """
        events = events or {}
        for _ in range(edges):
            self.edge += 1
            e = self.edge
            # A frame takes the commands written before its slot-0 edge.
            slot = (e - 1) % self.clients
            frame = (e - 1) // self.clients
            if slot == 0:
                self.frame_start(frame)

            for name, value in events.get(e, ()):
                self.write(name, value)

            tone_before = self.tone
            wrap = tone_before + self.regs.tone_step > MASK32
            self.tone = (tone_before + self.regs.tone_step) & MASK32
            inside = self.corr.edge(wrap)

            if record is not None and e >= 2:
                rec = record(e, self)
                if rec is not None:
                    client, count = rec
                    if client < self.clients:
                        self.w[client] = (self.w[client] + count) & MASK48

            self.pending.append((e + 3, slot, frame, self.w[slot]))
            while self.pending and self.pending[0][0] == e:
                _, client, upd_frame, w = self.pending.pop(0)
                self.update(client, upd_frame, w, self.bus.pop(e - 1, 0), tone_before >> 22, inside, e)

            self.bus[e] = (reference(e, self) if reference is not None else 0) & MASK48

    def update(self, client, frame, w, ref, k, inside, sample_edge):
        enabled = bool((self.regs.client_en >> client) & 1)
        phase, integ, word = dpll_update(w, self.phase[client], self.integ[client], enabled,
                                         self.regs.kp, self.regs.ki, self.regs.freq_init)
        self.phase[client] = phase
        self.integ[client] = integ
        if word is not None:
            self.freq[client] = word
            self.words.append((sample_edge + 2, client, frame, word))
        if self.origin_pending[client] and self.slot_edge(frame, client) > self.origin_edge:
            self.origin[client] = (phase - ref) & MASK48
            self.origin_pending[client] = False
        tie = signed(phase - ref - self.origin[client], 48)
        self.tie[client] = tie
        self.ties[(frame, client)] = tie
        # only updates after the MEAS_START edge, against the new origins
        if inside and self.slot_edge(frame, client) > self.origin_edge:
            self.corr.add(client, scale(tie, self.regs.corr_shift, 24), k)
        info = self.frames[frame]
        info["x"][client] = scale(tie, self.regs.oct_shift, 16)
        if info["capture"] is not None:
            self.capture.store_at(client, info["capture"], scale(tie, self.regs.cap_shift, 32))
        if client == self.clients - 1:
            self.octave_queue.append(("frame", frame))
            self.octave_drain()

    def frame_start(self, frame):
        load = self.load_value if self.frame_load else None
        self.frame_load = False
        clearing = self.edge < self.clearing_until
        active = not clearing and not (self.regs.oct_ctrl & 1)
        cap = self.capture
        if cap.armed:
            cap.armed = False
            cap.running = True
            self.capture_first = frame
        if cap.running and frame - self.capture_first >= 128:
            cap.running = False
            cap.done = True
        index = frame - self.capture_first if cap.running else None
        self.frames[frame] = {"active": active, "load": load, "capture": index,
                              "x": [0] * self.clients}

    def octave_drain(self):
        while self.octave_queue:
            kind, frame = self.octave_queue.pop(0)
            if kind == "clear":
                self.octave.clear()
                continue
            info = self.frames.pop(frame)
            if info["load"] is not None:
                self.octave.fc = info["load"]
            if info["active"]:
                self.octave.frame(info["x"])

    @property
    def frozen(self):
        return bool(self.regs.oct_ctrl & 1)

    @property
    def fc(self):
        return self.octave.fc


# -----------------------------------------------------------------------------
# Design-review properties
# -----------------------------------------------------------------------------
def check_schedule(start, frames):
    """Every output of a level is used exactly once, by consecutive pairs.

    Outputs are numbered per level. A pair may sit in either slot order,
    since a block is symmetric in its inputs. Only the first pair of each
    level after the start may be incomplete.
    Returns the number of complete pairs of each level.
    """
    fc = start
    sample = 0
    level0_slot = None
    produced = [0] * LEVELS
    slots = [[None, None] for _ in range(LEVELS)]
    last = [None] * LEVELS
    pairs = [0] * LEVELS
    for _ in range(frames):
        plan = OctaveEngine.schedule(fc)
        here = fc
        fc = (fc + 1) & MASK33
        if plan is None:
            continue
        level, position, output = plan
        if level == 0:
            if position == 0:
                level0_slot = sample
                sample += 1
                continue
            pair = (level0_slot, sample)
            sample += 1
            level0_slot = None
        else:
            if position == 0:
                continue
            pair = tuple(slots[level])
            slots[level] = [None, None]
        if pair[0] is None or pair[1] is None:
            if last[level] is not None:
                raise AssertionError(f"FC {here:#x}: level {level} pair incomplete {pair}")
            known = pair[0] if pair[1] is None else pair[1]
            last[level] = known if known is not None else last[level]
        else:
            low, high = min(pair), max(pair)
            if high != low + 1:
                raise AssertionError(f"FC {here:#x}: level {level} pairs {pair}, not consecutive")
            if last[level] is not None and low != last[level] + 1:
                raise AssertionError(f"FC {here:#x}: level {level} skipped from {last[level]} to {low}")
            last[level] = high
            pairs[level] += 1
        index = produced[level]
        produced[level] += 1
        if level < LEVELS - 1:
            if slots[level + 1][output] is not None:
                raise AssertionError(f"FC {here:#x}: level {level + 1} slot {output} overwritten")
            slots[level + 1][output] = index
    return pairs


def octave_run(x_of_frame, frames, fc_start, clients=CLIENTS):
    engine = OctaveEngine(clients)
    engine.fc = fc_start
    for n in range(frames):
        engine.frame(x_of_frame(n))
    return engine


def mtie_monotonic(engine, client, levels):
    values = [engine.mtie[client][level] for level in range(levels)]
    return all(values[i + 1] >= values[i] for i in range(levels - 1)), values


def tdev_per_term(engine, client, levels):
    return [engine.tdev[client][level] / engine.terms[level] if engine.terms[level] else None
            for level in range(levels)]


def selfcheck(verbose=True):
    import random

    # schedule: pairing over many frames, from a clear and across both wraps
    for start in (0, 1, 5, (1 << 33) - 9000, (1 << 32) - 7000, (1 << 31) - 3):
        check_schedule(start, 16384)

    # MTIE never falls with level: a step over two frames after a clear
    step = 4000
    rng = random.Random(7)
    noise = [[rng.randint(-200, 200) for _ in range(CLIENTS)] for _ in range(4096)]

    def with_step(n):
        return [v + (step if n in (12, 13) else 0) for v in noise[n]]

    engine = octave_run(with_step, 4096, 0)
    for c in range(CLIENTS):
        ok, values = mtie_monotonic(engine, c, 10)
        if not ok:
            raise AssertionError(f"MTIE falls with level: client {c} {values}")
        if values[0] < step - 400:
            raise AssertionError("step not seen at level 0")

    # TDEV of white phase noise: mean square second difference halves per level
    rng = random.Random(11)
    sigma = 600.0
    white = [[int(rng.gauss(0, sigma)) for _ in range(CLIENTS)] for _ in range(65536)]
    engine = octave_run(lambda n: white[n], 65536, 0)
    for level in range(7):
        expect = 6 * sigma * sigma / 2 ** (level + 1)
        measured = sum(engine.tdev[c][level] for c in range(CLIENTS)) / (CLIENTS * engine.terms[level])
        if not 0.8 * expect < measured < 1.25 * expect:
            raise AssertionError(f"TDEV level {level}: {measured:.0f} against {expect:.0f}")
        if level and measured >= previous:
            raise AssertionError(f"TDEV does not fall at level {level}")
        previous = measured

    # loss of records: the word clamps at 0 and the integrator holds
    w, phase, integ = 0, 0, 200 << 24
    words = []
    for n in range(400):
        if n < 50:
            w += 200
        phase, integ_next, word = dpll_update(w, phase, integ, True, 4, 8, 0)
        words.append((word, integ_next))
        integ = integ_next
    clamped = [(f, i) for f, i in words[60:] if f == 0]
    if not clamped or len({i for _, i in clamped}) != 1:
        raise AssertionError("integrator does not hold while the word is clamped")

    # TDEV saturation: full-scale second differences at level 0 overflow
    # after 2^14 terms, one term every 4 frames, 6.8 ms at 12 clients
    engine = OctaveEngine(1)
    full = [32767, -32768]
    frames = 0
    while engine.tdev[0][0] < TDEV_MAX and frames < 1 << 17:
        engine.frame([full[(frames >> 2) & 1]])
        frames += 1
    terms = engine.terms[0]
    milliseconds = frames * CLIENTS * 8.695e-6
    worst = (1 << 16) * CLIENTS * 8.695e-6
    if (engine.tdev[0][0] != TDEV_MAX or not 1 << 13 < terms <= (1 << 14) + 2
            or not 0.9 * worst < milliseconds < 1.01 * worst):
        raise AssertionError(f"TDEV saturation after {terms} terms, {milliseconds:.2f} ms")
    for _ in range(64):
        engine.frame([full[(frames >> 2) & 1]])
        frames += 1
    if engine.tdev[0][0] != TDEV_MAX:
        raise AssertionError("TDEV leaves saturation")

    if verbose:
        print("model selfcheck: schedule, MTIE, TDEV, TDEV saturation, clamp ... ok")


if __name__ == "__main__":
    selfcheck()
