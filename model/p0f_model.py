# =============================================================================
# p0f_model.py: bit-exact transaction model of Irenax-P0F
# =============================================================================

import math
import re
from dataclasses import dataclass, field
from pathlib import Path

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "p0f_pkg.sv"


def package_photons(path=PACKAGE):
    match = re.search(r"\bNUM_PHOTONS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise RuntimeError(f"NUM_PHOTONS not found in {path}")
    return int(match.group(1))


NUM_PHOTONS = package_photons()
NUM_TILES = 8
STRIPS = 256
BEATS = 16
STRIPS_PER_BEAT = 16
AMP_BITS = 10
LIST_ENTRIES = 4
COUNTER_MASK = 0xFFFF

# STATUS bits
STATUS_DRAINED = 1 << 0
STATUS_MISMATCH = 1 << 1
STATUS_FRAMING_X = 1 << 2
STATUS_FRAMING_Y = 1 << 3
STATUS_OVERFLOW = 1 << 4
STATUS_NOPEAK = 1 << 5

# -----------------------------------------------------------------------------
# Field helpers
# -----------------------------------------------------------------------------


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beat_word(amplitudes):
    word = 0
    for strip, amplitude in enumerate(amplitudes):
        if not 0 <= amplitude < 1 << AMP_BITS:
            raise ValueError(f"amplitude {amplitude} out of range")
        word |= amplitude << (AMP_BITS * strip)
    return word


def beat_amplitudes(word):
    mask = (1 << AMP_BITS) - 1
    return [(word >> (AMP_BITS * strip)) & mask for strip in range(STRIPS_PER_BEAT)]


@dataclass(frozen=True)
class Cluster:
    channel: int = 0
    energy: int = 0
    x: int = 0
    y: int = 0
    event: int = 0
    last: bool = False
    empty: bool = False
    spare: int = 0

    def word(self):
        return ((self.channel & 0x1FF) << 55 | (self.energy & 0xFFFF) << 39
                | (self.x & 0xFF) << 31 | (self.y & 0xFF) << 23
                | (self.event & 0xFF) << 15 | int(self.last) << 14
                | int(self.empty) << 13 | (self.spare & 0x1FFF))

    @classmethod
    def decode(cls, word):
        return cls(channel=word >> 55 & 0x1FF, energy=word >> 39 & 0xFFFF,
                   x=word >> 31 & 0xFF, y=word >> 23 & 0xFF,
                   event=word >> 15 & 0xFF, last=bool(word >> 14 & 1),
                   empty=bool(word >> 13 & 1), spare=word & 0x1FFF)


@dataclass(frozen=True)
class Record:
    x: int
    y: int
    energy: int

    def word(self):
        return (self.x & 0xFFFF) << 32 | (self.y & 0xFFFF) << 16 | self.energy


@dataclass(frozen=True)
class Config:
    threshold_x: int = 0
    threshold_y: int = 0
    window_x: int = 0
    window_y: int = 0
    mass_ref: int = 0

    def threshold_register(self):
        return (self.threshold_y & 0x3FF) << 16 | (self.threshold_x & 0x3FF)

    def window_register(self):
        return (self.window_y & 0xF) << 16 | (self.window_x & 0xF)


@dataclass
class Memories:
    geom_x: list = field(default_factory=lambda: [0] * 256)
    geom_y: list = field(default_factory=lambda: [0] * 256)
    gain_lo: list = field(default_factory=lambda: [0] * 256)
    gain_hi: list = field(default_factory=lambda: [0] * 256)

    def gain_word(self, channel):
        bank = self.gain_hi if channel & 0x100 else self.gain_lo
        return bank[channel & 0xFF]

    def words(self):
        return self.geom_x + self.geom_y + self.gain_lo + self.gain_hi

    def copy(self):
        return Memories(list(self.geom_x), list(self.geom_y),
                        list(self.gain_lo), list(self.gain_hi))


# -----------------------------------------------------------------------------
# Peak finder and window search
# -----------------------------------------------------------------------------


def peak_map(amplitudes, threshold):
    peaks = 0
    for strip in range(STRIPS):
        here = amplitudes[strip]
        left = amplitudes[strip - 1] if strip > 0 else 0
        right = amplitudes[strip + 1] if strip < STRIPS - 1 else 0
        if here >= threshold and here > left and here >= right:
            peaks |= 1 << strip
    return peaks


def window_search(peaks, centre, half_width):
    for distance in range(half_width + 1):
        for strip in (centre - distance, centre + distance):
            if 0 <= strip < STRIPS and peaks >> strip & 1:
                return strip
    return None


# -----------------------------------------------------------------------------
# Calibration and pair arithmetic
# -----------------------------------------------------------------------------


def calibrate(energy, gain_word):
    pedestal = gain_word & 0xFFFF
    gain = gain_word >> 16 & 0xFFFF
    product = (max(0, energy - pedestal) * gain) & 0xFFFFFFFF
    return min(0xFFFF, product >> 12)


def pair_mass(first, second):
    dx = first.x - second.x
    dy = first.y - second.y
    r2 = dx * dx + dy * dy
    r2t = r2 >> 9
    ee = first.energy * second.energy
    eet = ee >> 8
    q = r2t * eet
    qt = q >> 16

    # Every width of the arithmetic table holds without wrapping
    assert -(1 << 16) <= dx < 1 << 16 and -(1 << 16) <= dy < 1 << 16
    assert r2 < 1 << 33 and r2t < 1 << 24
    assert ee < 1 << 32 and eet < 1 << 24
    assert q < 1 << 48 and qt < 1 << 32
    return math.isqrt(qt)


def distance(mass, mass_ref):
    return abs(mass - mass_ref)


def pair_number(first, second, photons=NUM_PHOTONS):
    return first * photons - first * (first + 1) // 2 + (second - first - 1)


def pair_list(records, mass_ref):
    pairs = []
    for first in range(len(records)):
        for second in range(first + 1, len(records)):
            mass = pair_mass(records[first], records[second])
            pairs.append((distance(mass, mass_ref), first, second, mass))
    return pairs


def best_four(records, mass_ref):
    return sorted(pair_list(records, mass_ref))[:LIST_ENTRIES]


# -----------------------------------------------------------------------------
# Tile lists and merge
# -----------------------------------------------------------------------------


def tile_list(records, mass_ref, tile, photons=NUM_PHOTONS):
    entries = [entry for entry in pair_list(records, mass_ref)
               if pair_number(entry[1], entry[2], photons) % NUM_TILES == tile]
    return sorted(entries)[:LIST_ENTRIES]


def merge_lists(first, second):
    return sorted(first + second)[:LIST_ENTRIES]


def merged_tiles(records, mass_ref, photons=NUM_PHOTONS):
    lists = [tile_list(records, mass_ref, tile, photons) for tile in range(NUM_TILES)]
    columns = [merge_lists(lists[column], lists[column + 4]) for column in range(4)]
    halves = [merge_lists(columns[0], columns[1]), merge_lists(columns[2], columns[3])]
    return merge_lists(halves[0], halves[1])


def list_word(entries):
    word = 0
    for slot, (dist, first, second, mass) in enumerate(entries):
        entry = 1 << 42 | first << 37 | second << 32 | mass << 16 | dist
        word |= entry << (43 * slot)
    return word


# -----------------------------------------------------------------------------
# Trigger word
# -----------------------------------------------------------------------------


@dataclass
class EventResult:
    number: int
    records: list
    entries: list
    framing: bool = False
    mismatch: bool = False
    overflow: bool = False
    nopeak: bool = False

    def word(self):
        word = (self.number & 0xFFFF) << 112
        word |= len(self.records) << 107
        word |= len(self.entries) << 104
        word |= int(self.framing) << 103 | int(self.mismatch) << 102
        word |= int(self.overflow) << 101 | int(self.nopeak) << 100
        for slot, (_, first, second, mass) in enumerate(self.entries):
            entry = 1 << 24 | (first & 0xF) << 20 | (second & 0xF) << 16 | mass
            word |= entry << (25 * slot)
        return word


def decode_trigger(word):
    entries = []
    for slot in range(LIST_ENTRIES):
        entry = word >> (25 * slot) & ((1 << 25) - 1)
        if entry >> 24:
            entries.append((entry >> 20 & 0xF, entry >> 16 & 0xF, entry & 0xFFFF))
    return {
        "event": word >> 112 & 0xFFFF,
        "photons": word >> 107 & 0x1F,
        "pairs": word >> 104 & 0x7,
        "framing": word >> 103 & 1,
        "mismatch": word >> 102 & 1,
        "overflow": word >> 101 & 1,
        "nopeak": word >> 100 & 1,
        "entries": entries,
    }


# -----------------------------------------------------------------------------
# Stream framing
# -----------------------------------------------------------------------------


class PlaneFramer:
    def __init__(self):
        self.pending = []

    def push(self, data, last):
        self.pending.append(data)
        position = len(self.pending) - 1
        if not last and position < BEATS - 1:
            return None
        framing = position != BEATS - 1 or not last
        amplitudes = []
        for beat in self.pending:
            amplitudes += beat_amplitudes(beat)
        amplitudes += [0] * (STRIPS - len(amplitudes))
        self.pending = []
        return amplitudes, framing


class ClusterFramer:
    def __init__(self):
        self.pending = []

    def push(self, word):
        self.pending.append(word)
        if not Cluster.decode(word).last:
            return None
        event, self.pending = self.pending, []
        return event


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------


class P0fModel:
    """State of the compute domain from one rst_n to the next."""

    def __init__(self, photons=NUM_PHOTONS):
        self.photons = photons
        self.reset()

    def reset(self):
        self.framers = {"x": PlaneFramer(), "y": PlaneFramer()}
        self.cluster_framer = ClusterFramer()
        self.plane_events = {"x": [], "y": []}
        self.cluster_events = []
        self.events_done = 0
        self.counters = {"event": 0, "framing_x": 0, "framing_y": 0,
                         "mismatch": 0, "overflow": 0, "nopeak": 0}
        self.sticky = 0
        self.results = []

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    # Stream intake
    def push_strips(self, plane, beats):
        for data, last in beats:
            done = self.framers[plane].push(data, last)
            if done is None:
                continue
            self.plane_events[plane].append(done)
            if done[1]:
                self.count("framing_" + plane)
                self.sticky |= STATUS_FRAMING_X if plane == "x" else STATUS_FRAMING_Y

    def push_clusters(self, words):
        for word in words:
            done = self.cluster_framer.push(word)
            if done is not None:
                self.cluster_events.append(done)

    # Event processing
    def ready_events(self):
        return min(len(self.plane_events["x"]), len(self.plane_events["y"]),
                   len(self.cluster_events))

    def run(self, config, memories, x_beats=(), y_beats=(), cluster_words=()):
        """Feeds the streams and returns the trigger words of completed events."""
        self.push_strips("x", x_beats)
        self.push_strips("y", y_beats)
        self.push_clusters(cluster_words)
        words = []
        while self.events_done < self.ready_events():
            result = self.process_event(self.events_done, config, memories)
            self.results.append(result)
            words.append(result.word())
            self.events_done += 1
            self.count("event")
        return words

    def process_event(self, number, config, memories):
        x_amplitudes, x_framing = self.plane_events["x"][number]
        y_amplitudes, y_framing = self.plane_events["y"][number]
        x_peaks = peak_map(x_amplitudes, config.threshold_x)
        y_peaks = peak_map(y_amplitudes, config.threshold_y)
        result = EventResult(number=number, records=[], entries=[],
                             framing=x_framing or y_framing)

        for word in self.cluster_events[number]:
            cluster = Cluster.decode(word)
            if cluster.event != number & 0xFF:
                result.mismatch = True
                self.count("mismatch")
                self.sticky |= STATUS_MISMATCH
            if cluster.empty:
                continue

            strip_x = window_search(x_peaks, cluster.x, config.window_x)
            strip_y = window_search(y_peaks, cluster.y, config.window_y)
            if strip_x is None or strip_y is None:
                result.nopeak = True
                self.count("nopeak")
                self.sticky |= STATUS_NOPEAK
                continue
            if len(result.records) == self.photons:
                result.overflow = True
                self.count("overflow")
                self.sticky |= STATUS_OVERFLOW
                continue

            energy = calibrate(cluster.energy, memories.gain_word(cluster.channel))
            result.records.append(Record(x=signed16(memories.geom_x[strip_x]),
                                         y=signed16(memories.geom_y[strip_y]),
                                         energy=energy))

        result.entries = best_four(result.records, config.mass_ref)
        return result

    # Register view
    def registers(self):
        return {
            "EVENT_COUNT": self.counters["event"],
            "FRAMING_COUNT": self.counters["framing_y"] << 16 | self.counters["framing_x"],
            "MISMATCH_COUNT": self.counters["mismatch"],
            "OVERFLOW_COUNT": self.counters["overflow"],
            "NOPEAK_COUNT": self.counters["nopeak"],
            "STATUS_STICKY": self.sticky,
        }
