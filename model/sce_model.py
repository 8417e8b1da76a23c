"""Reference model of the sparse convolution engine, after the interface specification."""

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

LANES = 6
VOXELS = 256
CHANNELS = 64
OFFSETS = 27
WEIGHT_WORDS = 2048
FEATURE_BEATS = 512
MAX_SHIFT = 47

KIND_FEATURES = 0
KIND_WEIGHTS = 1
KIND_SCALES = 2
KIND_RESERVED = 3


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def requantize(acc, multiplier, shift):
    shift = min(shift, MAX_SHIFT)
    product = acc * multiplier
    if shift == 0:
        rounded = product
    else:
        magnitude = (abs(product) + (1 << (shift - 1))) >> shift
        rounded = -magnitude if product < 0 else magnitude
    return max(-128, min(127, rounded))


# Beat and word builders

def header(kind, start, length, set_end=False):
    return (kind & 3) | int(set_end) << 2 | ((start & 0xFFFF) << 16) | ((length & 0xFFFFFFFF) << 32)


def feature_beat(words):
    """Four 64-bit voxel words, voxel j at [64j+63:64j]."""
    return sum((word & (2**64 - 1)) << (64 * j) for j, word in enumerate(words))


def weight_beat(words):
    return sum((word & 0xFFFFFFFF) << (32 * j) for j, word in enumerate(words))


def scale_beat(scales):
    return sum(((multiplier & 0xFFFF) | ((shift & 0x3F) << 16)) << (32 * c) for c, (multiplier, shift) in enumerate(scales))


def index_word(rows, valid, offset, last=False, group=False, layer_end=False):
    word = 0
    for lane, row in enumerate(rows):
        word |= (row & 0xFF) << (8 * lane)
    word |= (valid & 0xFF) << 64
    word |= (offset & 0x1F) << 72
    word |= int(last) << 77
    word |= int(group) << 78
    word |= int(layer_end) << 79
    return word


def pack_bytes(values):
    return sum((value & 0xFF) << (8 * k) for k, value in enumerate(values))


def feature_packet(features, start, count, length=None, set_end=False):
    """Beats (data, last) of a feature packet of `count` beats from beat index `start`."""
    beats = [(header(KIND_FEATURES, start, count if length is None else length, set_end), count == 0)]
    for n in range(count):
        index = (start + n) % FEATURE_BEATS
        word = index & 7
        voxels = [4 * (index >> 3) + j for j in range(4)]
        data = feature_beat([pack_bytes(features[v][8 * word:8 * word + 8]) for v in voxels])
        beats.append((data, n == count - 1))
    return beats


def weight_packet(weights, start, count, length=None):
    """Beats of a weight packet; `weights` maps word address to a 32-bit word."""
    beats = [(header(KIND_WEIGHTS, start, count if length is None else length), count == 0)]
    for n in range(count):
        words = [weights[(start + 8 * n + j) % WEIGHT_WORDS] for j in range(8)]
        beats.append((weight_beat(words), n == count - 1))
    return beats


def scale_packet(scale_sets, length=None):
    beats = [(header(KIND_SCALES, 0, len(scale_sets) if length is None else length), not scale_sets)]
    for n, scales in enumerate(scale_sets):
        beats.append((scale_beat(scales), n == len(scale_sets) - 1))
    return beats


class Deadlock(Exception):
    pass


@dataclass
class Packet:
    beats: list
    after_beats: int = 0


@dataclass
class Word:
    value: int
    after_packets: int = 0
    after_beats: int = 0


@dataclass
class Shadow:
    acc: list
    scale_set: int
    layer_end: bool


@dataclass
class Beat:
    data: int
    last: bool


@dataclass
class Engine:
    lanes: int = LANES
    features: list = field(default_factory=lambda: [[0] * CHANNELS for _ in range(VOXELS)])
    weights: list = field(default_factory=lambda: [[0] * WEIGHT_WORDS for _ in range(2)])
    scales: list = field(default_factory=lambda: [[(0, 0)] * 4 for _ in range(2)])

    def __post_init__(self):
        self.reset()

    def reset(self):
        """Core reset: banks and buffers keep their contents."""
        self.active = 0
        self.feature_full = False
        self.weight_full = [False, False]
        self.scale_full = [False, False]
        self.shadows = deque()
        self.acc = self.zero_acc()
        self.open_words = 0
        self.layer_done = False
        self.offset_error = False
        self.fill_error = False
        self.tile_groups = 0

    def zero_acc(self):
        return [[0] * 4 for _ in range(self.lanes)]

    @property
    def idle(self):
        return 1 - self.active

    def scale_busy(self, scale_set):
        return any(shadow.scale_set == scale_set for shadow in self.shadows)

    # Fill

    def packet_ready(self, beats):
        kind = bits(beats[0][0], 1, 0)
        if kind == KIND_FEATURES:
            return not self.feature_full
        if kind == KIND_WEIGHTS:
            return not self.weight_full[self.idle]
        if kind == KIND_SCALES:
            return not self.scale_full[self.idle] and not self.scale_busy(self.idle)
        return True

    def fill(self, beats):
        head, head_last = beats[0]
        kind = bits(head, 1, 0)
        start = bits(head, 31, 16)
        length = bits(head, 63, 32)
        data = [beat for beat, _ in beats[1:]]
        ends = [last for _, last in beats]
        if ends.index(True) != len(beats) - 1:
            raise ValueError("a packet ends at its first beat with last set")
        if kind == KIND_FEATURES and self.feature_full:
            raise Deadlock("feature data written while the feature set is full")
        if kind == KIND_WEIGHTS and self.weight_full[self.idle]:
            raise Deadlock("weight data written while the idle buffer is full")
        if kind == KIND_SCALES and (self.scale_full[self.idle] or self.scale_busy(self.idle)):
            raise Deadlock("scale data written while the idle set is full or busy")
        if len(data) != length or kind == KIND_RESERVED:
            self.fill_error = True
        if kind == KIND_FEATURES:
            for n, beat in enumerate(data):
                index = (start + n) % FEATURE_BEATS
                word = index & 7
                for j in range(4):
                    voxel = 4 * (index >> 3) + j
                    for k in range(8):
                        self.features[voxel][8 * word + k] = signed(bits(beat, 64 * j + 8 * k + 7, 64 * j + 8 * k), 8)
            if bits(head, 2, 2):
                self.feature_full = True
        elif kind == KIND_WEIGHTS:
            buffer = self.weights[self.idle]
            for n, beat in enumerate(data):
                for j in range(8):
                    buffer[(start + 8 * n + j) % WEIGHT_WORDS] = bits(beat, 32 * j + 31, 32 * j)
            self.weight_full[self.idle] = True
        elif kind == KIND_SCALES:
            if data:
                beat = data[-1]
                self.scales[self.idle] = [(bits(beat, 32 * c + 15, 32 * c), bits(beat, 32 * c + 21, 32 * c + 16)) for c in range(4)]
            self.scale_full[self.idle] = True

    # Index words

    def word_ready(self, word):
        """Dropped words never wait; every other word waits for a full feature set, and a swap for the idle buffer and set."""
        if bits(word, 76, 72) >= OFFSETS:
            return True
        if not self.feature_full:
            return False
        if not bits(word, 78, 78):
            return True
        return self.weight_full[self.idle] and self.scale_full[self.idle]

    def index(self, word):
        offset = bits(word, 76, 72)
        if offset >= OFFSETS:
            self.offset_error = True
            return
        if not self.feature_full:
            raise Deadlock("index word before its feature set is full")
        if bits(word, 78, 78):
            if not self.word_ready(word):
                raise Deadlock("swap before the idle buffer and set are full")
            self.active = self.idle
            self.weight_full[self.active] = False
            self.scale_full[self.active] = False
        valid = bits(word, 71, 64) & ((1 << self.lanes) - 1)
        if valid:
            buffer = self.weights[self.active]
            for lane in range(self.lanes):
                if not valid >> lane & 1:
                    continue
                feature = self.features[bits(word, 8 * lane + 7, 8 * lane)]
                for c in range(4):
                    total = sum(feature[k] * signed(buffer[offset * CHANNELS + k] >> (8 * c), 8) for k in range(CHANNELS))
                    self.acc[lane][c] = signed(self.acc[lane][c] + total, 32)
        self.open_words += 1
        if bits(word, 77, 77):
            self.shadows.append(Shadow(self.acc, self.active, bool(bits(word, 79, 79))))
            self.acc = self.zero_acc()
            self.open_words = 0
            if bits(word, 79, 79):
                self.feature_full = False

    # Requantize and writeback

    def writeback(self):
        shadow = self.shadows.popleft()
        data = 0
        for lane in range(self.lanes):
            for c in range(4):
                multiplier, shift = self.scales[shadow.scale_set][c]
                data |= (requantize(shadow.acc[lane][c], multiplier, shift) & 0xFF) << (32 * lane + 8 * c)
        self.tile_groups += 1
        if shadow.layer_end:
            self.layer_done = True
        return Beat(data, shadow.layer_end)

    @property
    def status(self):
        return int(self.layer_done) | int(self.offset_error) << 1 | int(self.fill_error) << 2

    # Both streams

    def play(self, packets, words):
        """Runs one stretch of traffic in an order that the bench's waits allow; returns the beats."""
        beats = []
        packet_next = 0
        word_next = 0
        while packet_next < len(packets) or word_next < len(words) or self.shadows:
            if word_next < len(words):
                word = words[word_next]
                if word.after_packets <= packet_next and word.after_beats <= len(beats) and self.word_ready(word.value):
                    self.index(word.value)
                    word_next += 1
                    continue
            if packet_next < len(packets):
                packet = packets[packet_next]
                if packet.after_beats <= len(beats) and self.packet_ready(packet.beats):
                    self.fill(packet.beats)
                    packet_next += 1
                    continue
            if self.shadows:
                beats.append(self.writeback())
                continue
            raise Deadlock(f"no stream can move at packet {packet_next} and word {word_next}")
        return beats


# Self-test

def hand_case():
    """One tile group small enough to check by hand: its beat and the engine's status."""
    engine = Engine()
    features = [[0] * CHANNELS for _ in range(VOXELS)]
    for k in range(CHANNELS):
        features[9][k] = 1
        features[17][k] = -2 if k < 8 else 0
    weights = {a: 0 for a in range(WEIGHT_WORDS)}
    for k in range(CHANNELS):
        weights[5 * 64 + k] = pack_bytes([1, 2, -1, 3])
    packets = [
        Packet(feature_packet(features, 0, FEATURE_BEATS, set_end=True)),
        Packet(weight_packet(weights, 5 * 64, 8)),
        Packet(scale_packet([[(1, 0), (3, 2), (1, 0), (0xFFFF, 50)]])),
    ]
    rows = [9, 17, 9, 0, 0, 0, 0, 0]
    words = [
        Word(index_word(rows, 0b00000000, 4, group=True), after_packets=3),
        Word(index_word(rows, 0b00000111, 5, last=True)),
        Word(index_word(rows, 0b00000001, 30, last=True)),
        Word(index_word(rows, 0b00000001, 5, last=True, layer_end=True)),
    ]
    beats = engine.play(packets, words)
    return beats, engine


def feature_order_case(late_set):
    """Two layers on feature sets A and B, in which voxel 9 is all ones and all twos.

    With `late_set` the layer's second tile group waits for the first beat, so
    the DMA could write B under it; otherwise the words of the second layer
    come before B has been loaded. Either way lane 0 must see 32, 32 and 64.
    """
    engine = Engine()
    first = [[0] * CHANNELS for _ in range(VOXELS)]
    second = [[0] * CHANNELS for _ in range(VOXELS)]
    first[9] = [1] * CHANNELS
    second[9] = [2] * CHANNELS
    weights = {a: 0 for a in range(WEIGHT_WORDS)}
    for k in range(CHANNELS):
        weights[5 * 64 + k] = pack_bytes([1, 1, 1, 1])
    packets = [
        Packet(feature_packet(first, 16, 8, set_end=True)),
        Packet(weight_packet(weights, 5 * 64, 8)),
        Packet(scale_packet([[(1, 1)] * 4])),
        Packet(feature_packet(second, 16, 8, set_end=True)),
    ]
    rows = [9, 0, 0, 0, 0, 0, 0, 0]
    words = [
        Word(index_word(rows, 0b1, 5, last=True, group=True), after_packets=3),
        Word(index_word(rows, 0b1, 5, last=True, layer_end=True), after_beats=1 if late_set else 0),
        Word(index_word(rows, 0b1, 5, last=True, layer_end=True), after_packets=3),
    ]
    return engine.play(packets, words), engine


def self_test(expected_beat):
    failures = []
    checks = []

    def check(name, got, want):
        checks.append(name)
        if got != want:
            failures.append(f"{name}: got {got}, want {want}")

    # Rounding and saturation
    check("tie up", requantize(5, 1, 1), 3)
    check("tie down", requantize(-5, 1, 1), -3)
    check("below tie", requantize(-9, 1, 2), -2)
    check("shift zero", requantize(-7, 3, 0), -21)
    check("high saturation", requantize(1000, 1, 0), 127)
    check("low saturation", requantize(-1000, 1, 0), -128)
    check("shift above 47", requantize(2**31 - 1, 0xFFFF, 63), requantize(2**31 - 1, 0xFFFF, 47))
    check("shift 47", requantize(2**31 - 1, 0xFFFF, 47), 1)
    check("full product", requantize(-(2**31), 0xFFFF, 41), -64)

    # Hand case: lanes 0 and 2 read voxel 9 (all ones) at offset 5, so their sums are 64 x (1, 2, -1, 3).
    # Lane 1 reads voxel 17, which gives 8 x -2 x (1, 2, -1, 3). The dropped offset 30 takes its last flag along.
    beats, engine = hand_case()
    lane0 = [requantize(64, 1, 0), requantize(128, 3, 2), requantize(-64, 1, 0), requantize(192, 0xFFFF, 50)]
    lane1 = [requantize(-16, 1, 0), requantize(-32, 3, 2), requantize(16, 1, 0), requantize(-48, 0xFFFF, 50)]
    check("lane 0 values", lane0, [64, 96, -64, 0])
    check("lane 1 values", lane1, [-16, -24, 16, 0])
    want_first = pack_bytes(lane0 + lane1 + lane0)
    want_second = pack_bytes(lane0)
    if expected_beat is not None:
        want_first = expected_beat
    check("beat count", len(beats), 2)
    if len(beats) == 2:
        check("first beat", hex(beats[0].data), hex(want_first))
        check("first last", beats[0].last, False)
        check("second beat", hex(beats[1].data), hex(want_second))
        check("second last", beats[1].last, True)
    check("status", engine.status, 0b011)

    # Fill length check and reserved kind
    engine = Engine()
    engine.fill([(header(KIND_FEATURES, 0, 2), False), (0, True)])
    check("short packet", engine.fill_error, True)
    engine = Engine()
    engine.fill([(header(KIND_RESERVED, 0, 0), True)])
    check("reserved kind", engine.fill_error, True)
    engine = Engine()
    engine.fill([(header(KIND_SCALES, 0, 2), False), (scale_beat([(1, 1)] * 4), False), (scale_beat([(2, 3)] * 4), True)])
    check("last scale beat stays", engine.scales[1], [(2, 3)] * 4)
    check("scale set full", engine.scale_full, [False, True])

    # Feature beat layout: beat 11 is word 3 of voxels 4 to 7
    engine = Engine()
    engine.fill([(header(KIND_FEATURES, 11, 1), False), (feature_beat([pack_bytes(range(v * 8, v * 8 + 8)) for v in range(4)]), True)])
    check("feature word", engine.features[6][24:32], list(range(16, 24)))

    # Idle buffer full blocks a second weight packet
    engine = Engine()
    engine.fill([(header(KIND_WEIGHTS, 0, 0), True)])
    check("weight full", engine.packet_ready([(header(KIND_WEIGHTS, 0, 0), True)]), False)

    # Feature set flag: set by a packet with set_end, cleared by the layer's last word
    engine = Engine()
    word = index_word([0] * 8, 0, 0, last=True, layer_end=True)
    check("word waits for features", engine.word_ready(word), False)
    check("dropped word does not wait", engine.word_ready(index_word([0] * 8, 0, 30)), True)
    engine.fill(feature_packet(engine.features, 0, 1))
    check("packet without set_end", engine.feature_full, False)
    engine.fill(feature_packet(engine.features, 0, 0, set_end=True))
    check("header with set_end", engine.feature_full, True)
    check("feature packet waits", engine.packet_ready(feature_packet(engine.features, 0, 1)), False)
    engine.index(index_word([0] * 8, 0, 0, last=True))
    check("flag kept within the layer", engine.feature_full, True)
    engine.index(word)
    check("flag cleared at layer end", engine.feature_full, False)
    engine.feature_full = True
    engine.reset()
    check("flag cleared by reset", engine.feature_full, False)

    # Feature loads against the words that use them
    for late_set in (True, False):
        name = "set written late" if late_set else "words early"
        beats, engine = feature_order_case(late_set)
        check(f"{name}: beats", [(beat.data & 0xFF, beat.last) for beat in beats], [(32, False), (32, True), (64, True)])

    for failure in failures:
        print(f"self-test: {failure}")
    print(f"{len(checks) - len(failures)} passed, {len(failures)} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the model against hand-computed cases")
    parser.add_argument("--beat", type=lambda text: int(text, 16), help="expected first beat of the hand case, in hex")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_help()
        return 2
    return 0 if self_test(arguments.beat) else 1


if __name__ == "__main__":
    sys.exit(main())
