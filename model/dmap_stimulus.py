# =============================================================================
# dmap_stimulus.py : testbench stimulus shared with the model
# =============================================================================

import math

from dmap_model import CLIENTS, MASK32, MASK48, Block, signed

BYTES_PER_FRAME = 200
LOCK_FREQ_INIT = BYTES_PER_FRAME << 24

NOISE, TONE, CONSTANT, PER_CLIENT = 1, 2, 3, 4
MAX_SEGMENTS = 8

# Parameter file layout, shared with the testbench
P_MAGIC = 0
P_BYTES = 1
P_LOOP_GAIN = 2
P_SCALE = 3
P_FREQ_INIT = 4
P_SEGMENTS = 5
P_SEGMENT_TABLE = 6
P_OFFSET = 56
P_AMPLITUDE = 72
P_TONE_PHASE = 88
P_TEST = 104
PARAM_WORDS = 256
MAGIC = 0xD3A90001


# -----------------------------------------------------------------------------
# Pseudo-random numbers
# -----------------------------------------------------------------------------
def hash32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def hash64(key):
    key &= MASK32
    return hash32(key) | hash32(key ^ 0x9E3779B9) << 32


SINE_TABLE = [int(math.floor(32767 * math.sin(2 * math.pi * i / 4096) + 0.5)) for i in range(4096)]


def phase_offset(client):
    return ((2000 + 61 * client) << 24) | (hash32(client + 0x1234) & 0xFFFFFF)


# -----------------------------------------------------------------------------
# TIE program: what the timebase subtracts on top of the locked phase
# -----------------------------------------------------------------------------
class TieProgram:
    def __init__(self):
        self.segments = []
        self.amplitude = [0] * CLIENTS
        self.tone_phase = [0] * CLIENTS

    def add(self, first, last, kind, mask, a, b=0):
        assert len(self.segments) < MAX_SEGMENTS
        self.segments.append((first, last, kind, mask & 0xFFFF, a, b))

    def value(self, client, frame):
        total = 0
        for first, last, kind, mask, a, b in self.segments:
            if not first <= frame < last or not (mask >> client) & 1:
                continue
            if kind == NOISE:
                bits = b & 0xFF
                shift = (b >> 8) & 0xFF
                raw = hash64(a + CLIENTS * frame + client) & ((1 << bits) - 1)
                total += (raw - (1 << (bits - 1))) << shift
            elif kind == TONE:
                index = (CLIENTS * (frame - a) + client + self.tone_phase[client]) & 4095
                total += self.amplitude[client] * SINE_TABLE[index]
            elif kind == CONSTANT:
                total += signed(a, 48)
            elif kind == PER_CLIENT:
                total += signed(self.amplitude[client], 48)
        return total


# -----------------------------------------------------------------------------
# Testbench emulation for the locked regime
# -----------------------------------------------------------------------------
class LockBench:
    """What the testbench does around the block in the locked regime.

    Each client's records start in the frame after its first frequency word,
    one record of BYTES per frame accepted 4 edges before its slot edge. The
    timebase drives ((W + BYTES) mod 2^24) x 2^24 - offset - program, so a
    locked client's TIE after MEAS_START equals the program exactly.
    """

    def __init__(self, program, turnaround=2, byte_schedule=None):
        self.program = program
        self.turnaround = turnaround
        self.byte_schedule = byte_schedule or (lambda client, frame: BYTES_PER_FRAME)
        self.first_word = [None] * CLIENTS
        self.seen = 0
        self.offset = [phase_offset(c) for c in range(CLIENTS)]
        self.accepted = []

    def observe(self, block, upto_edge):
        words = block.words
        while self.seen < len(words) and words[self.seen][0] <= upto_edge:
            edge, client, _, _ = words[self.seen]
            if self.first_word[client] is None:
                self.first_word[client] = edge
            self.seen += 1

    def record(self, edge, block):
        # driven by the testbench at edge - 1, for the client whose slot edge is edge + 4
        self.observe(block, edge - 2)
        slot_edge = edge + 4
        client = (slot_edge - 1) % CLIENTS
        frame = (slot_edge - 1) // CLIENTS
        first = self.first_word[client]
        if first is None or edge - 1 < first + 1:
            return None
        count = self.byte_schedule(client, frame)
        if count is None:
            return None
        self.accepted.append((edge, client, count))
        return client, count

    def reference(self, edge, block):
        slot_edge = edge - self.turnaround
        if slot_edge < 1:
            return 0
        client = (slot_edge - 1) % CLIENTS
        frame = (slot_edge - 1) // CLIENTS
        locked = ((block.w[client] + BYTES_PER_FRAME) & 0xFFFFFF) << 24
        return (locked - self.offset[client] - self.program.value(client, frame)) & MASK48


def frame_edge(frame, client=0, delay=0):
    return 1 + CLIENTS * frame + client + delay


def lock_setup_events(registers, enable_frame=10, enable_client=7, start_frame=None, start_delay=20):
    """Nominal landing edges of the set-up writes of a locked scenario."""
    events = {}
    edge = frame_edge(2, 3)
    for name, value in registers:
        events.setdefault(edge, []).append((name, value))
        edge += 11
    events.setdefault(frame_edge(enable_frame, enable_client), []).append(("CLIENT_EN", 0xFFFF))
    if start_frame is not None:
        events.setdefault(frame_edge(start_frame, 0, start_delay), []).append(("COMMAND", 1))
    return events


def run_lock(program, frames, registers, extra_events=None, turnaround=2, byte_schedule=None,
             enable=(10, 7), start=(30, 20)):
    block = Block(CLIENTS)
    bench = LockBench(program, turnaround, byte_schedule)
    events = lock_setup_events(registers, enable[0], enable[1],
                               start[0] if start else None, start[1] if start else 0)
    for edge, items in (extra_events or {}).items():
        events.setdefault(edge, []).extend(items)
    block.run(frames * CLIENTS + 8, bench.record, bench.reference, events)
    return block, bench
