#!/usr/bin/env python3
"""Build the model-driven bench cases of Baradero-QDEC into tests/cases/."""

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qdec_model as qm

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
MAX_WORDS = 16384
ROUND_CYCLES = 1000
FIRST_BLOCK_ROUND = 16

KIND_STIM = {"det": 0x01, "her": 0x02, "empty": 0x03, "write": 0x10, "read": 0x11, "poll": 0x12,
             "wait": 0x20, "hold": 0x21, "weight": 0x30, "end": 0xFF}
KIND_COR = 0x01
KIND_REG = 0x02
KIND_DATAERR = 0x03
KIND_MEASERR = 0x04
KIND_TIMEFLIP = 0x05
KIND_REPEAT = 0x06
KIND_END = 0xFF

PAULI_X = 1
PAULI_Z = 2
ERASED = 1
LEAKED = 2


# Word encoding

def stimulus_word(item, beats_before):
    kind = item["kind"]
    word = KIND_STIM[kind] << 120

    # Beats are never held for a beat count, and other items keep it modulo 2^16, which the bench
    # restores from the beats of the file before the item
    if kind in ("det", "empty"):
        qm.check(item["det_wait"] == 0, "a beat waits for beats")
    elif not 0 <= beats_before - item["det_wait"] < 0x10000:
        raise qm.ModelError("wait count %d is too far behind %d beats" % (item["det_wait"], beats_before))
    check_count(item["her_wait"])
    word |= (item["det_wait"] & 0xFFFF) << 104 | item["her_wait"] << 88
    if kind == "det":
        word |= item["round"] << 72 | item["beat"] << 68 | int(item.get("together", False)) << 65
        word |= int(item["last"]) << 64 | item["data"]
    elif kind == "empty":
        word |= item["round"] << 72 | item["count"] << 32
    elif kind == "her":
        word |= (item["data"] & 0xFFFF) << 72 | item["outcome"] << 68
        word |= int(item.get("together", False)) << 65 | item["data"]
    elif kind == "write":
        word |= int(item["pslverr"]) << 76 | item["address"] << 64 | item["data"] << 32
    elif kind == "read":
        word |= int(item["pslverr"]) << 76 | item["address"] << 64 | item["expected"] << 32 | item["mask"]
    elif kind == "poll":
        word |= item["address"] << 64 | item["value"] << 32 | item["mask"]
    elif kind == "wait":
        word |= int(item.get("anchored", False)) << 64 | item["cycles"] << 32
    elif kind == "hold":
        word |= item["cycles"] << 32
    elif kind == "weight":
        word |= item["tile"] << 72 | item["word"] << 64 | item["data"]
    return word


def check_count(value):
    if not 0 <= value < 0x10000:
        raise qm.ModelError("wait count %d does not fit" % value)


def expected_word(kind, shot=0, rnd=0, index=0, payload=0):
    # Bits 23:16 of the round go to bits 87:80, which no payload uses
    return kind << 120 | shot << 112 | (rnd & 0xFFFF) << 96 | index << 88 | (rnd >> 16) << 80 | payload


def expected_round(word):
    return ((word >> 80) & 0xFF) << 16 | (word >> 96) & 0xFFFF


# Cases

class Case:
    def __init__(self, name, seed, description, notes=()):
        self.name = name
        self.seed = seed
        self.description = description
        self.notes = list(notes)
        self.random = random.Random(seed)
        self.items = []
        self.shot = -1
        self.injected = {}
        self.probes = []
        self.observer = None
        self.after_run = None
        self.compact = False

    def add(self, kind, **fields):
        item = dict(kind=kind, **fields)
        self.items.append(item)
        return item

    def weights(self, page, weight_of):
        """Load one page; weight_of(tile, index) gives the byte of edge index in the tile."""
        for tile in range(qm.TILES):
            for word in range(48):
                data = 0
                for lane in range(8):
                    data |= weight_of(tile, 8 * word + lane) << (8 * lane)
                self.add("weight", tile=tile, word=qm.WORDS_PER_PAGE * page + word, data=data)

    def write(self, address, data, refused=False):
        return self.add("write", address=address, data=data, refused=refused)

    def read(self, address, mask=0xFFFFFFFF):
        return self.add("read", address=address, mask=mask)

    def poll(self, address, value, mask):
        return self.add("poll", address=address, value=value, mask=mask)

    def wait(self, cycles, anchored=False):
        return self.add("wait", cycles=cycles, anchored=anchored)

    def hold(self, cycles):
        return self.add("hold", cycles=cycles)

    def flush(self):
        self.write(qm.REG_FLUSH, 1)

    def flush_and_finish(self):
        self.flush()
        self.poll(qm.REG_STATUS, 0, 0x2)

    def end(self):
        self.add("end")


class Shot:
    """Errors and heralds of one shot, turned into detection beats and heralds."""

    def __init__(self, case, rounds, distance=31):
        self.case = case
        self.rounds = rounds
        self.distance = distance
        self.data = [dict() for _ in range(rounds)]
        self.measure = [set() for _ in range(rounds)]
        self.erasures = [dict() for _ in range(rounds)]
        self.released = [[] for _ in range(rounds)]
        self.garbage = [[0] * 16 for _ in range(rounds)]
        self.before = [[] for _ in range(rounds)]
        self.after = [[] for _ in range(rounds)]
        self.together = {}

    def qubits(self):
        return [(r, c) for r in range(self.distance) for c in range(self.distance)]

    def plaquettes(self):
        return [(i, j) for i in range(32) for j in range(32) if qm.plaquette_present(i, j, self.distance)]

    def pauli(self, rnd, qubit, bits):
        self.data[rnd][qubit] = self.data[rnd].get(qubit, 0) ^ bits

    def erase(self, rnd, qubit, flags=ERASED, delay=0, pauli=None):
        """Erase a qubit in round rnd, with a random Pauli unless given, heralded delay rounds later."""
        rng = self.case.random
        self.erasures[rnd][qubit] = self.erasures[rnd].get(qubit, 0) | flags
        bits = rng.randrange(4) if pauli is None else pauli
        if bits:
            self.pauli(rnd, qubit, bits)
        self.herald(min(rnd + delay, self.rounds - 1), rnd, qubit, flags)

    def herald(self, release, rnd, qubit, flags, together=False):
        data = herald_data(rnd, qubit, flags)
        if together:
            self.together[release] = data
        else:
            self.released[release].append(data)

    def noise(self, erasure, pauli, measurement, max_delay=8, leaked=0.1):
        rng = self.case.random
        for rnd in range(self.rounds):
            for qubit in self.qubits():
                if rng.random() < erasure:
                    draw = rng.random()
                    flags = LEAKED if draw < leaked else (ERASED | LEAKED if draw < 1.5 * leaked else ERASED)
                    self.erase(rnd, qubit, flags, rng.randint(0, max_delay))
                if rng.random() < pauli:
                    self.pauli(rnd, qubit, rng.choice((PAULI_X, PAULI_Z, PAULI_X | PAULI_Z)))
            for plaquette in self.plaquettes():
                if rng.random() < measurement:
                    self.measure[rnd].add(plaquette)

    def error_words(self, rnd):
        words = [0] * 32
        for (r, c), bits in self.data[rnd].items():
            words[r] ^= bits << (2 * c)
        return words

    def measurement_beats(self, rnd):
        beats = [0] * 16
        if 0 <= rnd < self.rounds:
            for i, j in self.measure[rnd]:
                beat, bit = qm.plaquette_beat(i, j)
                beats[beat] |= 1 << bit
        return beats

    def detection_beats(self, rnd):
        spatial = qm.syndrome(self.error_words(rnd), self.distance)
        now = self.measurement_beats(rnd)
        before = self.measurement_beats(rnd - 1)
        return [spatial[k] ^ now[k] ^ before[k] ^ self.garbage[rnd][k] for k in range(16)]

    def emit(self):
        """Append the shot to the case: beats, heralds and hooks round by round."""
        case = self.case
        case.shot += 1
        for rnd in range(self.rounds):
            for item in self.before[rnd]:
                case.items.append(item)
            beats = self.detection_beats(rnd)
            if rnd in self.together:
                case.add("her", data=self.together[rnd], together=True)
            for beat in range(16):
                case.add("det", round=rnd, beat=beat, last=beat == 15, data=beats[beat],
                         together=beat == 0 and rnd in self.together)
            for data in self.released[rnd]:
                case.add("her", data=data)
            for item in self.after[rnd]:
                case.items.append(item)
            words = self.error_words(rnd)
            measured = self.measurement_beats(rnd)
            case.injected[(case.shot, rnd)] = (words, measured)

    def hook_before(self, rnd, kind, **fields):
        item = dict(kind=kind, **fields)
        self.before[rnd].append(item)
        return item

    def hook_after(self, rnd, kind, **fields):
        item = dict(kind=kind, **fields)
        self.after[rnd].append(item)
        return item


def herald_data(rnd, qubit, flags):
    r, c = qubit
    return (rnd & 0xFFFF) | ((32 * r + c) << 16) | (flags << 26)


def uniform_weights(low, high, rng):
    return lambda tile, index: rng.randint(low, high)


def repeated_weights(low, high, rng):
    """One random word of eight weights for every word of the page, which the bench loads with two
    APB writes a word instead of four."""
    word = [rng.randint(low, high) for _ in range(8)]
    return lambda tile, index: word[index % 8]


def masked_edge(tile, index, distance):
    masked, *_ = qm.edge_ends(tile, 0, index, distance, 8)
    return masked


def edge_index(kind, position):
    """Tile and edge index of the X, Z or time-like ('T') edge at a qubit or plaquette position."""
    row, column = position
    slot = 32 * (row & 3) + column
    offset = {"X": 0, "Z": 128, "T": 256}[kind]
    return row >> 2, offset + slot


class WeightMap:
    """A page of weights built from a default and directed overrides."""

    def __init__(self, default, masked_value=0, distance=31):
        self.default = default
        self.masked_value = masked_value
        self.distance = distance
        self.overrides = {}

    def set(self, kind, position, weight):
        self.overrides[edge_index(kind, position)] = weight

    def __call__(self, tile, index):
        if (tile, index) in self.overrides:
            return self.overrides[(tile, index)]
        if masked_edge(tile, index, self.distance):
            value = self.masked_value
            return value(tile, index) if callable(value) else value
        return self.default(tile, index) if callable(self.default) else self.default


# Runs

def case_workload():
    case = Case("workload", 1001, "sustained workload at distance 31, one round every 1,000 cycles",
                ["From round 16 on, each round starts 1,000 cycles after the first beat of the one before.",
                 "There is no flush, so blocks 0 and 1 are decoded while rounds keep coming."])
    rng = case.random
    case.weights(0, uniform_weights(96, 200, rng))
    shot = Shot(case, 32)
    shot.noise(erasure=0.02, pauli=0.001, measurement=0.001)
    # Rounds before the first block start go back to back, because no block can start earlier
    for rnd in range(FIRST_BLOCK_ROUND - 1, shot.rounds):
        shot.hook_after(rnd, "wait", cycles=ROUND_CYCLES, anchored=True)
    shot.emit()
    case.end()
    return case


def case_idle():
    case = Case("idle", 1002, "no traffic: register reads before and after 5,000 quiet cycles")
    for address in (qm.REG_ID, qm.REG_CTRL, qm.REG_ROUND, qm.REG_BLOCKS):
        case.read(address)
    case.read(qm.REG_STATUS, 0xF)
    case.wait(5000)
    for address in (qm.REG_HER_ACCEPTED, qm.REG_SWEEPS, qm.REG_ROUND):
        case.read(address)
    case.read(qm.REG_STATUS, 0xF)
    case.read(0x0FC)
    case.end()
    return case


def case_horizon():
    case = Case("horizon", 1003, "heralds at diff -9, -8, 1, 2, 63 and 64, and one with a first beat in one cycle")
    rng = case.random
    weights = WeightMap(repeated_weights(96, 200, rng))
    probes = {"late": (10, 3), "accepted": (11, 7), "ahead": (12, 20), "together": (13, 9), "held": (15, 25)}
    for position in probes.values():
        weights.set("X", position, 200)
    case.weights(0, weights)
    shot = Shot(case, 14)
    shot.noise(erasure=0.005, pauli=0.0005, measurement=0.0005, max_delay=7)

    # Each probed qubit has a Z error in the round that its herald names
    rounds = {"late": 0, "accepted": 1, "ahead": 10, "together": 1, "held": 12}
    for label, position in probes.items():
        shot.pauli(rounds[label], position, PAULI_Z)
    shot.herald(9, 0, probes["late"], ERASED)
    shot.herald(9, 1, probes["accepted"], ERASED)
    shot.herald(9, 10, probes["ahead"], ERASED)
    shot.herald(9, 73, (3, 3), ERASED)
    shot.herald(10, 1, probes["together"], LEAKED, together=True)
    shot.herald(10, 12, probes["held"], ERASED)
    shot.herald(13, 76, (4, 4), ERASED)
    shot.hook_after(13, "read", address=qm.REG_HER_EARLY, mask=0xFFFFFFFF)
    shot.emit()
    case.flush_and_finish()
    case.read(qm.REG_HER_LATE)
    case.end()
    case.probes = [(label, herald_probe(rounds[label], position)) for label, position in probes.items()]
    return case


def case_flush():
    case = Case("flush", 1004, "heralds just before and after the flush horizon, short blocks, a second shot "
                "and an empty flush",
                ["Heralds after a flush follow anchored WAIT items of 8,980 and 9,020 cycles."])
    rng = case.random
    weights = WeightMap(repeated_weights(96, 200, rng))
    last_measured = (17, 11)
    weights.set("T", last_measured, 20)
    before_horizon = (9, 14)
    after_horizon = (21, 6)
    weights.set("X", before_horizon, 200)
    weights.set("X", after_horizon, 200)
    case.weights(0, weights)

    first = Shot(case, 14)
    first.noise(erasure=0.002, pauli=0.0003, measurement=0.0003)
    first.measure[13].add(last_measured)
    first.pauli(12, before_horizon, PAULI_Z)
    first.pauli(13, after_horizon, PAULI_Z)
    first.emit()
    case.flush()
    case.flush()
    case.wait(qm.HORIZON_CYCLES - qm.HORIZON_MARGIN, anchored=True)
    case.add("her", data=herald_data(12, before_horizon, ERASED))
    case.wait(qm.HORIZON_CYCLES + qm.HORIZON_MARGIN, anchored=True)
    case.add("her", data=herald_data(13, after_horizon, ERASED))
    case.poll(qm.REG_STATUS, 0, 0x2)
    case.read(qm.REG_ROUND)

    second = Shot(case, 9)
    second.noise(erasure=0.003, pauli=0.0005, measurement=0.0005)
    second.pauli(0, (5, 5), PAULI_X)
    second.emit()
    case.flush_and_finish()
    case.flush_and_finish()
    case.end()
    return case


def case_backpressure():
    case = Case("backpressure", 1005, "cor_ready held low until the rings fill, heralds sent ahead of held rounds",
                ["A HOLD item keeps cor_ready low for the first 10,000 cycles."])
    rng = case.random
    weights = WeightMap(100)
    ahead = {63: ((5, 7), PAULI_Z), 64: ((5, 12), PAULI_X), 65: ((22, 3), PAULI_Z)}
    for rnd, (position, pauli) in ahead.items():
        weights.set("X" if pauli == PAULI_Z else "Z", position, 240)
    case.weights(0, weights)
    case.hold(10000)
    shot = Shot(case, 66)
    shot.noise(erasure=0.0003, pauli=0.0001, measurement=0.0001)
    shot.pauli(2, (9, 9), PAULI_X | PAULI_Z)
    for rnd, (position, pauli) in ahead.items():
        shot.erase(rnd, position, pauli=pauli)

    # The front end runs ahead while round 63 is held, so heralds for 63 to 65 come early
    directed = ahead
    ahead = []
    for rnd in (63, 64, 65):
        for data in [d for release in shot.released for d in release if d & 0xFFFF == rnd]:
            ahead.append(data)
    for release in shot.released:
        release[:] = [d for d in release if d & 0xFFFF not in (63, 64, 65)]
    shot.released[62].extend(sorted(ahead, key=lambda d: d & 0xFFFF))
    shot.emit()
    case.flush_and_finish()
    case.end()
    case.probes = [("ahead %d" % rnd, herald_probe(rnd, position)) for rnd, (position, _) in directed.items()]
    return case


def case_pages():
    case = Case("pages", 1006, "weights on page 1, a page switch between blocks and a refused write to the page "
                "in use", ["A HOLD item keeps cor_ready low for 3,000 cycles so that block 1 stays in progress."])
    rng = case.random
    changed = (9, 26)
    page_zero = WeightMap(repeated_weights(96, 200, rng))
    page_zero.set("X", changed, 240)
    case.weights(0, page_zero)
    spatial = repeated_weights(192, 255, rng)
    time_like = repeated_weights(1, 63, rng)
    case.weights(1, lambda tile, index: time_like(tile, index) if index >= 256 else spatial(tile, index))
    shot = Shot(case, 25)
    shot.noise(erasure=0.002, pauli=0.0003, measurement=0.0003)
    tile, index = edge_index("X", changed)
    shot.pauli(18, changed, PAULI_Z)

    shot.hook_before(24, "poll", address=qm.REG_BLOCKS, value=1, mask=0xFFFFFFFF)
    shot.hook_before(24, "poll", address=qm.REG_STATUS, value=0, mask=0x4)
    shot.hook_before(24, "write", address=qm.REG_CTRL, data=31 | 1 << 8)
    shot.hook_before(24, "hold", cycles=3000)
    shot.hook_after(24, "poll", address=qm.REG_STATUS, value=0xC, mask=0xC)
    page_one_word = qm.WORDS_PER_PAGE + (index >> 3)
    shot.hook_after(24, "write", address=qm.REG_WADDR, data=tile << 8 | page_one_word)
    shot.hook_after(24, "write", address=qm.REG_WDATA_LO, data=0)
    shot.hook_after(24, "write", address=qm.REG_WDATA_HI, data=0)
    shot.hook_after(24, "write", address=qm.REG_WCMD, data=1, refused=True)
    shot.hook_after(24, "write", address=qm.REG_WCMD, data=2)
    shot.hook_after(24, "read", address=qm.REG_WDATA_LO, mask=0xFFFFFFFF)
    shot.hook_after(24, "read", address=qm.REG_WDATA_HI, mask=0xFFFFFFFF)
    new_word = 0xA0A0A0A0A0A0A0A0 & ~(0xFF << (8 * (index & 7)))
    shot.hook_after(24, "write", address=qm.REG_WADDR, data=tile << 8 | (index >> 3))
    shot.hook_after(24, "write", address=qm.REG_WDATA_LO, data=new_word & 0xFFFFFFFF)
    shot.hook_after(24, "write", address=qm.REG_WDATA_HI, data=new_word >> 32)
    shot.hook_after(24, "write", address=qm.REG_WCMD, data=1)
    shot.hook_after(24, "write", address=qm.REG_CTRL, data=31)
    shot.hook_after(24, "read", address=qm.REG_CTRL, mask=0xFFFFFFFF)
    shot.emit()
    case.flush_and_finish()
    case.end()
    case.probes = [
        ("page switch", replace_probe(lambda item: item["kind"] == "write" and item["address"] == qm.REG_CTRL,
                                      lambda item: item.update(data=31))),
        ("page 0 write", replace_probe(lambda item: item["kind"] == "write" and item["address"] == qm.REG_WCMD
                                       and item["data"] == 1 and not item.get("refused"),
                                       lambda item: item.update(data=0))),
    ]
    return case


def case_distance():
    case = Case("distance", 1007, "distance 7 with errors on its right and bottom edges and refused CTRL writes")
    rng = case.random
    distance = 7
    # Masked slots carry class 1 and 0 so that a missing mask changes the class mask or the class-0 sweep
    weights = WeightMap(uniform_weights(64, 255, rng), masked_value=lambda tile, index: 1 if index < 128 else 0,
                        distance=distance)
    case.weights(0, weights)
    case.write(qm.REG_CTRL, distance)
    case.read(qm.REG_CTRL)
    shot = Shot(case, 16, distance)
    shot.noise(erasure=0.02, pauli=0.005, measurement=0.005)
    for rnd in range(16):
        shot.herald(rnd, rnd, (rng.randrange(7, 31), rng.randrange(31)), ERASED)
        shot.herald(rnd, rnd, (rng.randrange(7), 31), ERASED | LEAKED)
        for beat in range(16):
            shot.garbage[rnd][beat] = rng.getrandbits(64) & ~qm.present_mask(distance)[beat]
    shot.pauli(3, (2, 6), PAULI_Z)
    shot.pauli(5, (6, 3), PAULI_X)
    shot.pauli(10, (6, 6), PAULI_X | PAULI_Z)
    shot.pauli(13, (4, 6), PAULI_X)
    shot.pauli(15, (6, 1), PAULI_Z)
    shot.hook_after(4, "write", address=qm.REG_CTRL, data=5)
    shot.hook_after(4, "write", address=qm.REG_CTRL, data=8)
    shot.hook_after(4, "write", address=qm.REG_CTRL, data=distance)
    shot.hook_after(4, "read", address=qm.REG_CTRL, mask=0xFFFFFFFF)
    shot.emit()
    case.flush_and_finish()
    case.write(qm.REG_CTRL, 2)
    case.read(qm.REG_CTRL)
    case.end()
    return case


def case_clusters():
    case = Case("clusters", 1008, "directed clusters at distance 31")
    weights = WeightMap(160)
    shot = Shot(case, 32)
    for rnd in range(32):
        shot.garbage[rnd][0] = 1 | 1 << 31
        shot.garbage[rnd][1] = 1

    # Block 0: seam pairs, one cluster across all eight tiles, right and bottom edges
    for tile in range(7):
        row, column = 4 * tile + 3, 4 + 3 * tile
        kind, pauli = ("X", PAULI_Z) if tile % 2 == 0 else ("Z", PAULI_X)
        weights.set(kind, (row, column), 20)
        shot.pauli(1 + tile, (row, column), pauli)
    column = 20
    for row in range(1, 30):
        shot.erase(4, (row, column), delay=row % 9, pauli=0)
    shot.pauli(4, (2, column), PAULI_X)
    shot.pauli(4, (27, column), PAULI_X)
    shot.pauli(4, (15, column), PAULI_X | PAULI_Z)
    shot.pauli(5, (10, 30), PAULI_X | PAULI_Z)
    shot.pauli(5, (30, 12), PAULI_X | PAULI_Z)
    shot.pauli(6, (30, 30), PAULI_Z)

    # Block 1: boundary from two sides, concurrent links on one root, a large erased region
    for column in range(31):
        shot.erase(10, (14, column), delay=2, pauli=0)
    shot.pauli(10, (14, 5), PAULI_Z)
    shot.pauli(10, (14, 22), PAULI_Z)
    for position in ((20, 0), (21, 0), (6, 30)):
        weights.set("X", position, 70)
    shot.pauli(11, (20, 0), PAULI_Z)
    shot.pauli(11, (6, 30), PAULI_Z)

    # Block 1, tile 6: the edges of the four qubits below have the boundary as their first end,
    # so a join's add is followed by a mark of the second end alone. One error on each in four
    # rounds keeps more of these joins in flight than the engine has slots.
    for position in ((24, 0), (26, 0), (25, 30), (27, 30)):
        weights.set("X", position, 70)
        for rnd in range(8, 12):
            shot.pauli(rnd, position, PAULI_Z)
    centre = (4, 10)
    weights.set("X", (3, 9), 40)
    weights.set("X", (4, 10), 40)
    weights.set("T", centre, 40)
    shot.pauli(12, (3, 9), PAULI_Z)
    shot.pauli(12, (4, 10), PAULI_Z)
    shot.measure[12].add(centre)
    for rnd in (13, 14):
        for row in range(24, 26):
            for column in range(4, 12):
                shot.erase(rnd, (row, column), delay=1)

    # Block 2: data errors whose time-like edges are cheaper than their own edge
    for row, column, rnd in ((18, 8, 19), (22, 16, 23)):
        weights.set("X", (row, column), 40)
        weights.set("T", (row, column), 20)
        weights.set("T", (row + 1, column + 1), 20)
        shot.pauli(rnd, (row, column), PAULI_Z)

    # Block 2 also has a correction on qubit (10, 1), the first column of tile 2's third row
    weights.set("X", (10, 1), 20)
    shot.pauli(20, (10, 1), PAULI_Z)

    # Block 2, tile 1: a pair in layer 0 at plaquette (5, 13), whose time-like edges are class 1,
    # and a defect in layer 7 at (4, 12) that reaches the boundary only through (5, 13) in layer 7.
    # The block needs one sweep more than it would if the last time-like edge of (5, 13) were
    # taken while the pair is active in layer 0.
    weights.set("X", (5, 13), 20)
    weights.set("T", (5, 13), 20)
    weights.set("X", (4, 12), 40)
    weights.set("T", (4, 12), 240)
    shot.pauli(16, (5, 13), PAULI_Z)
    shot.measure[23].add((4, 12))

    # Block 2, tile 7: three pairs joined at class 0 in layer 0, whose roots in row 29 are found
    # before their members in row 30. Only the first pair is odd, and its member (30, 23) must be
    # active to reach the boundary at class 1.
    for column in (22, 24, 26):
        weights.set("Z", (29, column), 0)
    weights.set("Z", (30, 22), 20)
    shot.pauli(16, (29, 22), PAULI_X)
    shot.pauli(16, (30, 22), PAULI_X)

    # Block 3: a lone defect that needs every class, and classes 4 and 7 elsewhere
    lone = (26, 14)
    for position in ((25, 13), (25, 14), (26, 13), (26, 14)):
        weights.set("X", position, 240)
    weights.set("T", lone, 240)
    shot.measure[31].add(lone)

    weights.set("Z", (29, 2), 100)
    weights.set("Z", (29, 4), 140)
    weights.set("Z", (29, 6), 200)

    # Block 3: lone defects that stay odd until the first rebuild has marked them active, each
    # alone in its 32-node group of the active map: (2, 7) in layer 0 two edges from the
    # boundary, and (4, 13) in layer 5 and (11, 23) in layer 3, whose measurement errors run to
    # the end of the shot. Beside (4, 13), the pair (3, 8) and (4, 9) across the seam of tiles
    # 0 and 1 is joined at class 0, so that the rebuild writes (4, 9) after (4, 13).
    for position in ((0, 5), (1, 6)):
        weights.set("Z", position, 20)
        shot.pauli(24, position, PAULI_X)
    weights.set("T", (4, 13), 20)
    for rnd in range(29, 32):
        shot.measure[rnd].add((4, 13))
    weights.set("Z", (3, 8), 0)
    shot.pauli(29, (3, 8), PAULI_X)
    weights.set("T", (11, 23), 20)
    for rnd in range(27, 32):
        shot.measure[rnd].add((11, 23))

    case.weights(0, weights)
    shot.emit()
    case.flush_and_finish()
    case.end()
    return case


class SweepRecords:
    """Queue records of each sweep, per tile, as the model takes the edges: one record per stream
    step with a taken edge, and whether every taken edge joins two nodes of one cluster."""

    def __init__(self):
        self.sweeps = []

    def __call__(self, block, cls, taken, union):
        records = [set() for _ in range(qm.TILES)]
        internal = True
        for _, end_a, end_b, tile, layer, index, _ in taken:
            records[tile].add(48 * layer + (index >> 3))
            internal = internal and union.find(end_a) == union.find(end_b)
        self.sweeps.append((block, cls, [sorted(steps) for steps in records], internal))

    def sweep(self, block, position):
        return [entry for entry in self.sweeps if entry[0] == block][position]


QUEUE_THRESHOLD = 48
LAST_STEP = 383
TRIGGER_STEP = 369


def case_stops():
    case = Case("stops", 1009, "stream stops over internal edges and one step before the stream's end",
                ["Block 0 fills tile 3's queue in its class-2 sweep with edges that the offer drops.",
                 "Block 1 fills tile 1's queue in its class-0 sweep up to a stop one step before the end, "
                 "while the last step carries the only class-0 edge of a defect to the boundary."])
    weights = WeightMap(255)

    # Tile 5: plaquettes (23, 25) and (22, 24) have class-0 time-like edges, so each is a column of
    # eight nodes that reaches the boundary over its last edge, in steps 383 and 379. Qubit (22, 24)
    # joins them with a class-2 edge, which also puts class 2 in the mask.
    target = (23, 25)
    neighbour = (22, 24)
    weights.set("T", target, 0)
    weights.set("T", neighbour, 0)
    weights.set("X", neighbour, 40)

    # Tile 1: class-0 time-like edges in words 32 to 36, one record in each of those steps of
    # every layer, the last of them in steps 368 to 372
    for plaquette in ((4, 2), (4, 10), (4, 18), (4, 26), (5, 2)):
        weights.set("T", plaquette, 0)
    case.weights(0, weights)

    shot = Shot(case, 32)

    # Block 0: tile 3 erased in rounds 2 and 3 away from the X boundary. Measurement errors in
    # rounds 1 and 3 make each of the four erased clusters odd, so the class-2 sweep takes their
    # class-0 edges again, all inside one cluster, 64 records of up to eight edges.
    for rnd in (2, 3):
        for row in range(12, 16):
            for column in range(2, 29):
                shot.erase(rnd, (row, column), pauli=0)
    for plaquette in ((13, 15), (13, 16)):
        shot.measure[1].add(plaquette)
    for plaquette in ((14, 16), (14, 17)):
        shot.measure[3].add(plaquette)

    # Block 1: tile 1 erased in round 8, rows 5 and 6 and columns 0 to 23, 12 records in layer 0
    # besides the five time-like records of each layer. The first offer waits for init and
    # keeps every edge it walks, so no record is freed before the 49th, that of step 369. The
    # stop that it raises lets the streams issue 13 more steps, up to step 382.
    for row in range(5, 7):
        for column in range(24):
            shot.erase(8, (row, column), pauli=0)

    # The measurement error in round 15 leaves one defect in the top layer of the column at
    # (23, 25), which the class-0 sweep joins to the boundary only with the edge of step 383.
    shot.measure[15].add(target)

    shot.hook_before(24, "poll", address=qm.REG_BLOCKS, value=1, mask=0xFFFFFFFF)
    shot.hook_before(24, "poll", address=qm.REG_STATUS, value=0, mask=0x4)
    shot.hook_before(24, "read", address=qm.REG_SWEEPS, mask=0xFFFFFFFF)
    shot.emit()
    case.end()

    records = SweepRecords()
    case.observer = records

    def check_stops():
        block, cls, tiles, internal = records.sweep(0, 1)
        qm.check(cls == 2 and internal, "block 0: the class-2 sweep takes an edge between clusters")
        qm.check(all(not steps for tile, steps in enumerate(tiles) if tile != 3), "block 0: edges outside tile 3")
        qm.check(len(tiles[3]) == 64, "block 0: tile 3 has %d records, not 64" % len(tiles[3]))
        block, cls, tiles, internal = records.sweep(1, 0)
        qm.check(cls == 0, "block 1 does not start with its class-0 sweep")
        qm.check(len(tiles[1]) > QUEUE_THRESHOLD and tiles[1][QUEUE_THRESHOLD] == TRIGGER_STEP,
                 "block 1: tile 1's 49th record is not that of step %d" % TRIGGER_STEP)
        qm.check(all(len(steps) <= QUEUE_THRESHOLD for tile, steps in enumerate(tiles) if tile != 1),
                 "block 1: a tile other than tile 1 fills its queue")
        qm.check(LAST_STEP in tiles[5], "block 1: tile 5 takes no edge in step 383")
        qm.check(sum(1 for entry in records.sweeps if entry[0] == 1) == 1, "block 1 takes more than its class-0 sweep")
    case.after_run = check_stops
    return case


def case_frame_read():
    case = Case("frame_read", 1010, "frame words read over APB while blocks decode and send their words",
                ["The bench reads frame words throughout, with cor_ready high in 10% of the cycles."])
    rng = case.random
    case.weights(0, repeated_weights(96, 200, rng))
    shot = Shot(case, 32)
    shot.noise(erasure=0.0, pauli=0.004, measurement=0.001)
    shot.emit()
    case.end()
    return case


WRAP_ROUNDS = 65736
WRAP_EVENTS = range(65417, 65686)


def case_wrap():
    case = Case("wrap", 1011, "one shot of 65,736 rounds at full input rate across the wrap of the round count",
                ["Runs of rounds without events are EMPTY items, and runs of rounds with the same words are REPEAT "
                 "words, so the case stays small.",
                 "The bench checks the ring hold at every first beat. Once the ring is full, the hold sets the pace "
                 "of the input."])
    case.compact = True
    rng = case.random
    distance = 3
    present = qm.present_mask(distance)
    case.weights(0, lambda tile, index: 0x60 if index < 256 else 0xF0)
    case.write(qm.REG_CTRL, distance)
    case.read(qm.REG_CTRL)

    # Random events, recorded as the measurement errors that give them, one erasure herald a round
    # presented one to eight first beats later, and random bits in absent plaquettes
    events = {}
    released = {}
    for rnd in WRAP_EVENTS:
        beats = []
        for beat in range(16):
            data = rng.getrandbits(64) & ~present[beat]
            for bit in range(64):
                if present[beat] >> bit & 1 and rng.random() < 0.3:
                    data |= 1 << bit
            beats.append(data)
        events[rnd] = beats
        qubit = (rng.randrange(distance), rng.randrange(distance))
        released.setdefault(rnd + rng.randint(1, 8), []).append(herald_data(rnd, qubit, ERASED))
    case.shot += 1
    measured = [0] * 16
    for rnd in range(WRAP_EVENTS[0], WRAP_ROUNDS):
        measured = [m ^ (d & p) for m, d, p in zip(measured, events.get(rnd, [0] * 16), present)]
        case.injected[(case.shot, rnd)] = ([0] * 32, measured)

    first_empty = 0
    for rnd in range(WRAP_ROUNDS):
        if rnd not in events and rnd not in released:
            continue
        if rnd > first_empty:
            case.add("empty", round=first_empty & 0xFFFF, count=rnd - first_empty)
        for beat in range(16):
            case.add("det", round=rnd & 0xFFFF, beat=beat, last=beat == 15, data=events.get(rnd, [0] * 16)[beat])
        for data in released.get(rnd, []):
            case.add("her", data=data)
        first_empty = rnd + 1
    case.add("empty", round=first_empty & 0xFFFF, count=WRAP_ROUNDS - first_empty)
    case.flush_and_finish()
    case.end()
    return case


CASES = [case_workload, case_idle, case_horizon, case_flush, case_backpressure, case_pages, case_distance,
         case_clusters, case_stops, case_frame_read, case_wrap]


# Model run and files

def run_case(case):
    model = qm.Model()
    model.observer = case.observer
    model.run(case.items)
    if case.after_run:
        case.after_run()
    stimulus = []
    beats = 0
    for item in case.items:
        stimulus.append(stimulus_word(item, beats))
        beats += {"det": 1, "empty": 16 * item.get("count", 0)}.get(item["kind"], 0)
    expected = []
    if case.compact:
        expected += compact_corrections(model.corrections)
    else:
        for shot, rnd, index, last, data in model.corrections:
            expected.append(expected_word(KIND_COR, shot, rnd, index, int(last) << 64 | data))
    for (shot, rnd), (words, beats) in sorted(case.injected.items()):
        for index, data in enumerate(words):
            if data:
                expected.append(expected_word(KIND_DATAERR, shot, rnd, index, data))
        for index, data in enumerate(beats):
            if data:
                expected.append(expected_word(KIND_MEASERR, shot, rnd, index, data))
    for (shot, rnd), beats in sorted(model.time_flips.items()):
        for index, data in enumerate(beats):
            if data:
                expected.append(expected_word(KIND_TIMEFLIP, shot, rnd, index, data))
    for address, value, mask in model.final_registers():
        expected.append(expected_word(KIND_REG, payload=address << 64 | value << 32 | mask))
    expected.append(expected_word(KIND_END, payload=len(model.corrections)))
    qm.check(len(stimulus) <= MAX_WORDS and len(expected) <= MAX_WORDS, "case %s is too large" % case.name)
    verify_words(stimulus, expected)
    return model, stimulus, expected


def compact_corrections(corrections):
    """COR words, with each run of rounds that repeat the words of the round before as one REPEAT word."""
    words = []
    previous = None
    repeat_from, repeats = 0, 0
    for start in range(0, len(corrections), 32):
        shot, rnd = corrections[start][:2]
        data = [entry[4] for entry in corrections[start:start + 32]]
        if previous == (shot, rnd - 1, data):
            if not repeats:
                repeat_from = rnd
            repeats += 1
        else:
            if repeats:
                words.append(expected_word(KIND_REPEAT, previous[0], repeat_from, 0, repeats))
                repeats = 0
            for index, value in enumerate(data):
                words.append(expected_word(KIND_COR, shot, rnd, index, int(index == 31) << 64 | value))
        previous = (shot, rnd, data)
    if repeats:
        words.append(expected_word(KIND_REPEAT, previous[0], repeat_from, 0, repeats))
    return words


def verify_words(stimulus, expected):
    """Check the encoded files the way the bench does: events against corrections and flips, and against errors."""
    distance = 31
    shot = -1
    rnd = None
    flushed = True
    events = {}
    distances = {}
    no_events = [0] * 16
    for word in stimulus:
        kind = word >> 120
        if kind == KIND_STIM["write"] and (word >> 64) & 0xFFF == qm.REG_CTRL and not (word >> 76) & 1:
            distance = (word >> 32) & 31
        if kind == KIND_STIM["write"] and (word >> 64) & 0xFFF == qm.REG_FLUSH:
            flushed = True

        # A shot starts at the first beat after a flush, and its rounds count on past 0xFFFF
        if kind in (KIND_STIM["det"], KIND_STIM["empty"]) and (kind == KIND_STIM["empty"] or (word >> 68) & 15 == 0):
            if flushed:
                shot += 1
                rnd = -1
                distances[shot] = distance
                flushed = False
            count = (word >> 32) & 0xFFFFFFFF if kind == KIND_STIM["empty"] else 1
            qm.check((word >> 72) & 0xFFFF == (rnd + 1) & 0xFFFF, "round field out of sequence")
            for _ in range(count):
                rnd += 1
                events[(shot, rnd)] = no_events
        if kind == KIND_STIM["det"]:
            beat = (word >> 68) & 15
            if beat == 0:
                events[(shot, rnd)] = [0] * 16
            events[(shot, rnd)][beat] = word & (1 << 64) - 1
    frames, flips, data_errors, measurement_errors = {}, {}, {}, {}
    tables = {KIND_COR: frames, KIND_TIMEFLIP: flips, KIND_DATAERR: data_errors, KIND_MEASERR: measurement_errors}
    for word in expected:
        kind = word >> 120
        key = ((word >> 112) & 0xFF, expected_round(word))
        if kind in tables:
            size = 32 if kind in (KIND_COR, KIND_DATAERR) else 16
            tables[kind].setdefault(key, [0] * size)[(word >> 88) & 0xFF] = word & (1 << 64) - 1
        if kind == KIND_REPEAT:
            shot, first = key
            for rnd in range(first, first + (word & 0xFFFFFFFF)):
                frames[(shot, rnd)] = frames[(shot, first - 1)]
    # Rounds of an unflushed shot that no block has reached yet have no correction words
    qm.check(set(frames) <= set(events), "correction words for rounds that were not sent")
    pending = set(events) - set(frames)
    qm.check(all(shot == max(distances) for shot, _ in pending), "rounds of a flushed shot were not decoded")
    first_pending = min((rnd for _, rnd in pending), default=None)
    qm.check(first_pending is None or all(rnd < first_pending for shot, rnd in frames if shot == max(distances)),
             "an undecoded round comes before a decoded one")
    no_change = [0] * 32
    presents = {shot: qm.present_mask(distance) for shot, distance in distances.items()}
    for (shot, rnd), beats in events.items():
        if (shot, rnd) in pending:
            continue
        present = presents[shot]
        frame, before = frames[(shot, rnd)], frames.get((shot, rnd - 1), no_change)
        change = no_change if frame == before else [a ^ b for a, b in zip(frame, before)]
        error = data_errors.get((shot, rnd), no_change)
        if (beats is no_events and change is no_change and error is no_change
                and not any(key in table for table in (flips, measurement_errors) for key in ((shot, rnd), (shot, rnd - 1)))):
            continue
        for words, now, before in ((change, flips.get((shot, rnd)), flips.get((shot, rnd - 1))),
                                   (error, measurement_errors.get((shot, rnd)),
                                    measurement_errors.get((shot, rnd - 1)))):
            seen = qm.syndrome(words, distances[shot]) if any(words) else no_events
            now, before = now or no_events, before or no_events
            for beat in range(16):
                if (beats[beat] ^ seen[beat] ^ now[beat] ^ before[beat]) & present[beat]:
                    qm.check(False, "shot %d round %d beat %d is not cleared" % (shot, rnd, beat))


def header(case, what):
    lines = ["// Baradero-QDEC bench case %s, %s: %s" % (case.name, what, case.description),
             "// Generated by model/gen_cases.py (seed %d). Do not edit by hand, run the generator." % case.seed]
    lines += ["// %s" % note for note in case.notes]
    return "\n".join(lines) + "\n"


def write_case(case, stimulus, expected, folder):
    for suffix, words, what in ((".stim.hex", stimulus, "stimulus"), (".expect.hex", expected, "expected output")):
        with open(os.path.join(folder, case.name + suffix), "w") as handle:
            handle.write(header(case, what))
            for word in words:
                handle.write("%032x\n" % word)


def herald_probe(rnd, qubit):
    """Variant in which the herald for qubit in round rnd has the other effect: none if it was
    accepted, an on-time copy if it was dropped."""
    target = herald_data(rnd, qubit, 0)

    def variant(items):
        heralds = [item for item in items if item["kind"] == "her" and item["data"] & 0x3FFFFFF == target]
        if any(item["outcome"] in (qm.ACCEPTED, qm.HELD_ACCEPTED) for item in heralds):
            for item in heralds:
                item["data"] &= 0x3FFFFFF
            return items
        position = next(n for n, item in enumerate(items)
                        if item["kind"] == "det" and item["round"] == rnd and item["beat"] == 15)
        items.insert(position + 1, dict(kind="her", data=herald_data(rnd, qubit, ERASED)))
        return items
    return variant


def replace_probe(match, change):
    """Variant in which every item for which match(item) holds is changed by change(item)."""
    def variant(items):
        for item in items:
            if match(item):
                change(item)
        return items
    return variant


def probe(case, model, variant):
    """Whether a variant of the stimulus gives other correction words."""
    items = variant([dict(item) for item in case.items])
    other = qm.Model().run(items)
    return other.corrections != model.corrections


def summary(case, model, stimulus, expected):
    outcomes = {}
    for item in case.items:
        if item["kind"] == "her":
            outcomes[item["outcome"]] = outcomes.get(item["outcome"], 0) + 1
    names = {qm.ACCEPTED: "accepted", qm.HELD_ACCEPTED: "held-accepted", qm.EARLY: "early", qm.LATE: "late",
             qm.HELD_LATE: "held-late"}
    rounds = sum(1 for item in case.items if item["kind"] == "det" and item["beat"] == 0)
    rounds += sum(item["count"] for item in case.items if item["kind"] == "empty")
    print("%-13s %4d rounds %5d stimulus words %5d expected words %3d blocks %4d sweeps" %
          (case.name, rounds, len(stimulus), len(expected), model.blocks, model.sweeps))
    if outcomes:
        print("    heralds: " + ", ".join("%s %d" % (names[k], v) for k, v in sorted(outcomes.items())))
    quiet = 0
    for shot, block, layers, page, result in model.block_log:
        if not result.clusters and case.compact:
            quiet += 1
            continue
        sizes = sorted((size for size, _, _ in result.clusters), reverse=True)
        widest = max((tiles for _, tiles, _ in result.clusters), default=0)
        boundary = sum(1 for _, _, on_boundary in result.clusters if on_boundary)
        print("    shot %d block %d: %d layers, page %d, sweeps %s, %d clusters, largest %s, "
              "widest %d tiles, %d on the boundary, up to %d joins on one root, %d link rounds" %
              (shot, block, layers, page, "".join("%d" % c for c in result.sweep_classes), len(sizes),
               sizes[:3], widest, boundary, result.largest_join, result.link_rounds))
    if quiet:
        print("    %d blocks without a cluster" % quiet)
    for label, variant in case.probes:
        print("    probe %s: %s" % (label, "changes the corrections" if probe(case, model, variant)
                                     else "no effect on the corrections"))


def build(folder, verbose):
    for make in CASES:
        case = make()
        model, stimulus, expected = run_case(case)
        write_case(case, stimulus, expected, folder)
        if verbose:
            summary(case, model, stimulus, expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    args = parser.parse_args()
    if not args.check:
        os.makedirs(args.out, exist_ok=True)
        build(args.out, verbose=True)
        return 0
    with tempfile.TemporaryDirectory() as folder:
        build(folder, verbose=False)
        differ = []
        for name in sorted(os.listdir(folder)):
            committed = os.path.join(args.out, name)
            if not os.path.exists(committed) or not filecmp.cmp(os.path.join(folder, name), committed, shallow=False):
                differ.append(name)
        for name in sorted(os.listdir(args.out)):
            if name.endswith(".hex") and not os.path.exists(os.path.join(folder, name)):
                differ.append(name)
    for name in differ:
        print("differs from the generator: tests/cases/%s" % name)
    if differ:
        return 1
    print("all %d case files match the generator" % len(os.listdir(args.out)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
