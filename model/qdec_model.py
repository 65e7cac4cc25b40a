"""Reference model of the Baradero-QDEC decoder, as defined by its specification."""

from collections import deque
from itertools import repeat

TILES = 8
LAYERS = 8
SLOTS = 128
EDGES_PER_LAYER = 384
WORDS_PER_PAGE = 64
BOUNDARY_X = 0
BOUNDARY_Z = 1
NODES = 1 << 13
ROUND_MASK = 0xFFFF
NO_ROUND = 0xFFFF
HORIZON_CYCLES = 9000
HORIZON_MARGIN = 20
LAST_WORD = (False,) * 31 + (True,)

# Register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_FLUSH = 0x008
REG_STATUS = 0x00C
REG_ROUND = 0x010
REG_HER_ACCEPTED = 0x014
REG_HER_LATE = 0x018
REG_HER_EARLY = 0x01C
REG_BLOCKS = 0x020
REG_SWEEPS = 0x024
REG_BUSY_CYCLES = 0x028
REG_FRAMING = 0x02C
REG_LAT_CLEAR = 0x030
REG_LAT = 0x040
REG_WADDR = 0x080
REG_WDATA_LO = 0x084
REG_WDATA_HI = 0x088
REG_WCMD = 0x08C
REG_FADDR = 0x090
REG_FDATA_LO = 0x094
REG_FDATA_HI = 0x098
ID_VALUE = 0x0DEC0001

# Herald outcomes
ACCEPTED = 0
HELD_ACCEPTED = 1
EARLY = 2
LATE = 3
HELD_LATE = 4


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# Lattice, mirrored from the shared package with its bit widths

def plaquette_present(row, column, distance):
    z_type = (row ^ column) & 1
    inner_row = 1 <= row < distance
    inner_column = 1 <= column < distance
    return ((inner_row and inner_column)
            or ((row == 0 or row == distance) and inner_column and not z_type)
            or ((column == 0 or column == distance) and inner_row and z_type))


def plaquette_node(row, column, layer, distance):
    if plaquette_present(row, column, distance):
        return (((row >> 2) & 7) << 10) | (layer << 7) | ((row & 3) << 5) | (column & 31)
    return BOUNDARY_Z if (row ^ column) & 1 else BOUNDARY_X


def edge_ends(tile, layer, index, distance, layers):
    """Return (masked, graph, time_like, end_a, end_b, dir_a, dir_b)."""
    row = (tile << 2) | ((index >> 5) & 3)
    column = index & 31
    if not index & 0x100:
        graph = (index >> 7) & 1
        masked = row >= distance or column >= distance or layer >= layers
        odd_site = (row ^ column) & 1
        if odd_site == graph:
            end_a = plaquette_node(row, column, layer, distance)
            end_b = plaquette_node((row + 1) & 63, (column + 1) & 63, layer, distance)
            return masked, graph, False, end_a, end_b, 3, 0
        end_a = plaquette_node(row, (column + 1) & 63, layer, distance)
        end_b = plaquette_node((row + 1) & 63, column, layer, distance)
        return masked, graph, False, end_a, end_b, 2, 1
    graph = (row ^ column) & 1
    masked = not plaquette_present(row, column, distance) or layer >= layers
    end_a = (tile << 10) | (layer << 7) | (index & 127)
    if layer == layers - 1:
        end_b = BOUNDARY_Z if graph else BOUNDARY_X
    else:
        end_b = (tile << 10) | (((layer + 1) & 7) << 7) | (index & 127)
    return masked, graph, True, end_a, end_b, 5, 4


def edge_id(tile, layer, index):
    return (layer << 12) | ((index >> 3) << 6) | (tile << 3) | (index & 7)


def node_fields(node):
    return node >> 10, (node >> 7) & 7, node & 127


def slot_position(tile, slot):
    return 4 * tile + (slot >> 5), slot & 31


def qubit_in_patch(row, column, distance):
    return row < distance and column < distance and column != 31


def beat_position(beat, bit):
    """Plaquette (i, j) of bit `bit` in detection beat `beat`."""
    tile, kind = beat >> 1, beat & 1
    i = 4 * tile + (bit >> 4)
    j = 2 * (bit & 15) + ((i + kind) & 1)
    return i, j


def plaquette_beat(i, j):
    """Beat index and bit of plaquette (i, j)."""
    kind = (i + j) & 1
    return 2 * (i >> 2) + kind, 16 * (i & 3) + (j >> 1)


def plaquette_qubits(i, j, distance):
    return [(r, c) for r, c in ((i - 1, j - 1), (i - 1, j), (i, j - 1), (i, j))
            if 0 <= r and 0 <= c and qubit_in_patch(r, c, distance)]


def syndrome(frame_words, distance):
    """Detection beats of a change of frame, taken from plaquette geometry alone.

    An X plaquette sees the Z parts (bit 2c + 1) and a Z plaquette the X parts (bit 2c).
    """
    beats = [0] * 16
    for i in range(32):
        for j in range(32):
            if not plaquette_present(i, j, distance):
                continue
            part = 1 if (i + j) & 1 == 0 else 0
            parity = 0
            for r, c in plaquette_qubits(i, j, distance):
                parity ^= (frame_words[4 * (r >> 2) + (r & 3)] >> (2 * c + part)) & 1
            if parity:
                beat, bit = plaquette_beat(i, j)
                beats[beat] |= 1 << bit
    return beats


_present_cache = {}


def present_mask(distance):
    if distance not in _present_cache:
        beats = [0] * 16
        for beat in range(16):
            for bit in range(64):
                i, j = beat_position(beat, bit)
                if plaquette_present(i, j, distance):
                    beats[beat] |= 1 << bit
        _present_cache[distance] = beats
    return list(_present_cache[distance])


_edge_cache = {}


def block_edges(distance, layers):
    """Unmasked edges of a block in edge-ID order: (id, end_a, end_b, tile, layer, index, time_like)."""
    key = (distance, layers)
    if key not in _edge_cache:
        edges = []
        for layer in range(LAYERS):
            for index in range(EDGES_PER_LAYER):
                for tile in range(TILES):
                    masked, _, time_like, end_a, end_b, _, _ = edge_ends(tile, layer, index, distance, layers)
                    if not masked:
                        edges.append((edge_id(tile, layer, index), end_a, end_b, tile, layer, index, time_like))
        edges.sort()
        _edge_cache[key] = edges
    return _edge_cache[key]


_class_cache = {}


def edge_class(weight):
    return 0 if weight == 0 else 1 + weight // 32


class UnionFind:
    def __init__(self, defects):
        self.parent = list(range(NODES))
        self.odd = [0] * NODES
        for node in defects:
            self.odd[node] = 1

    def copy(self):
        other = UnionFind(())
        other.parent = self.parent[:]
        other.odd = self.odd[:]
        return other

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def link(self, root_a, root_b):
        low, high = min(root_a, root_b), max(root_a, root_b)
        self.parent[high] = low
        self.odd[low] ^= self.odd[high]
        return low

    def active(self, root):
        return self.odd[root] == 1 and root > BOUNDARY_Z


def boruvka(union, taken):
    """Link the taken edges by minimum-edge rounds; return tree edge IDs and the largest join count on one root."""
    queue = list(taken)
    tree = []
    largest = 0
    rounds = 0
    while queue:
        candidate = {}
        remaining = []
        for edge in queue:
            root_a, root_b = union.find(edge[1]), union.find(edge[2])
            if root_a == root_b:
                continue
            remaining.append(edge)
            for root in (root_a, root_b):
                if root not in candidate or edge[0] < candidate[root]:
                    candidate[root] = edge[0]
        queue = remaining
        if not queue:
            break
        rounds += 1
        picked = [edge for edge in queue
                  if candidate[union.find(edge[1])] == edge[0] or candidate[union.find(edge[2])] == edge[0]]
        joins = {}
        for edge in picked:
            for root in (union.find(edge[1]), union.find(edge[2])):
                joins[root] = joins.get(root, 0) + 1
        largest = max(largest, max(joins.values()))
        for edge in picked:
            root_a, root_b = union.find(edge[1]), union.find(edge[2])
            check(root_a != root_b, "picked edge %#x closes a cycle" % edge[0])
            union.link(root_a, root_b)
            tree.append(edge[0])
        joined = {edge[0] for edge in picked}
        queue = [edge for edge in queue if edge[0] not in joined]
    return tree, largest, rounds


class BlockResult:
    def __init__(self):
        self.corrections = []
        self.time_flips = []
        self.carry = set()
        self.sweeps = 0
        self.sweep_classes = []
        self.clusters = []
        self.largest_join = 0
        self.link_rounds = 0


def decode_block(distance, layers, defects, weight_words, erased, last_of_flush, observer=None):
    """Decode one block.

    defects: set of node IDs (carry already applied); weight_words: per tile the 64 words of the page;
    erased: per layer the set of erased or leaked qubit numbers (128 t + slot). observer, when given,
    is called at the start of each sweep with the class, the taken edges and the union-find state.
    """
    edges = block_edges(distance, layers)
    key = (distance, layers, tuple(tuple(words) for words in weight_words))
    if not any(erased) and key in _class_cache:
        classes = _class_cache[key]
    else:
        classes = []
        for edge in edges:
            _, _, _, tile, layer, index, time_like = edge
            if not time_like and (tile * SLOTS + (index & 127)) in erased[layer]:
                weight = 0
            else:
                word = weight_words[tile][index >> 3]
                check(word is not None, "weight word %d of tile %d is not loaded" % (index >> 3, tile))
                weight = (word >> (8 * (index & 7))) & 0xFF
            classes.append(edge_class(weight))
        if not any(erased):
            _class_cache[key] = classes
    class_mask = set(classes)

    # Without defects and class-0 edges only the class-0 sweep runs, and it takes nothing
    if not defects and 0 not in class_mask and observer is None:
        result = BlockResult()
        result.sweeps = 1
        result.sweep_classes = [0]
        result.corrections = [[0] * 32 for _ in range(layers)]
        result.time_flips = [[0] * 16 for _ in range(layers)]
        return result

    union = UnionFind(defects)
    taken_all = set()
    tree_ids = set()
    result = BlockResult()

    def sweep(cls):
        roots = {}
        if cls == 0:
            taken = [edge for edge, c in zip(edges, classes) if c == 0]
        else:
            active = set()
            for node in range(NODES):
                root = union.find(node)
                if union.active(root):
                    active.add(root)
            taken = [edge for edge, c in zip(edges, classes)
                     if c <= cls and (union.find(edge[1]) in active or union.find(edge[2]) in active)]
        if observer:
            observer(cls, taken, union)
        shadow = union.copy()
        shadow_tree, largest, rounds = boruvka(shadow, taken)
        kruskal = []
        for edge in taken:
            taken_all.add(edge[0])
            root_a, root_b = union.find(edge[1]), union.find(edge[2])
            if root_a != root_b:
                union.link(root_a, root_b)
                kruskal.append(edge[0])
        check(sorted(shadow_tree) == kruskal, "minimum-edge rounds and Kruskal disagree")
        tree_ids.update(kruskal)
        result.sweeps += 1
        result.sweep_classes.append(cls)
        result.largest_join = max(result.largest_join, largest)
        result.link_rounds = max(result.link_rounds, rounds)

    def any_active():
        return any(union.active(union.find(node)) for node in range(NODES))

    sweep(0)
    for cls in range(1, 8):
        if cls in class_mask:
            if not any_active():
                break
            sweep(cls)
    while any_active():
        check(result.sweeps < 200, "growth does not end")
        sweep(8)

    # Peeling by subtree parity
    by_id = {edge[0]: edge for edge in edges}
    adjacency = {}
    for ident in tree_ids:
        edge = by_id[ident]
        adjacency.setdefault(edge[1], []).append((edge[2], ident))
        adjacency.setdefault(edge[2], []).append((edge[1], ident))
    flipped = set()
    seen = set()
    for start in sorted(adjacency):
        root = union.find(start)
        if root in seen:
            continue
        seen.add(root)
        check(root in adjacency, "root %#x holds no tree edge" % root)
        order = []
        parent_edge = {root: None}
        stack = [root]
        while stack:
            node = stack.pop()
            order.append(node)
            for neighbour, ident in adjacency[node]:
                if neighbour not in parent_edge:
                    parent_edge[neighbour] = (node, ident)
                    stack.append(neighbour)
        parity = {node: (1 if node in defects else 0) for node in order}
        for node in reversed(order):
            link = parent_edge[node]
            if link is None:
                continue
            if parity[node]:
                flipped.add(link[1])
                parity[link[0]] ^= 1
        if root > BOUNDARY_Z:
            check(parity[root] == 0, "cluster at %#x is odd after the last sweep" % root)
        tiles = {node >> 10 for node in order if node > BOUNDARY_Z}
        result.clusters.append((len(order), len(tiles), root <= BOUNDARY_Z))
    for node in range(BOUNDARY_Z + 1, NODES):
        if node in defects and union.find(node) == node and node not in adjacency:
            check(False, "defect %#x stayed alone" % node)

    # Flipped edges must be tree edges and must clear every defect
    check(flipped <= tree_ids <= taken_all, "a flipped edge lies outside the grown clusters")
    boundary = {}
    for ident in flipped:
        edge = by_id[ident]
        for node in (edge[1], edge[2]):
            boundary[node] = boundary.get(node, 0) ^ 1
    cleared = {node for node, value in boundary.items() if value and node > BOUNDARY_Z}
    check(cleared == {node for node in defects if node > BOUNDARY_Z},
          "flipped edges do not clear the defects")

    # Corrections, measurement flips and carry
    result.corrections = [[0] * 32 for _ in range(layers)]
    result.time_flips = [[0] * 16 for _ in range(layers)]
    for ident in sorted(flipped):
        _, _, _, tile, layer, index, time_like = by_id[ident]
        slot = index & 127
        row, column = slot_position(tile, slot)
        if time_like:
            beat, bit = plaquette_beat(row, column)
            result.time_flips[layer][beat] |= 1 << bit
            if layer == layers - 1 and not last_of_flush:
                result.carry ^= {(tile, slot)}
        else:
            check(qubit_in_patch(row, column, distance), "correction outside the patch")
            graph = (index >> 7) & 1
            part = 1 if graph == 0 else 0
            result.corrections[layer][4 * tile + (row & 3)] ^= 1 << (2 * column + part)
    return result


def signed16(value):
    value &= ROUND_MASK
    return value - 0x10000 if value & 0x8000 else value


class Herald:
    def __init__(self, data, number):
        self.data = data
        self.number = number
        self.round = data & ROUND_MASK
        self.qubit = (data >> 16) & 0x3FF
        self.flags = (data >> 26) & 3
        self.held = False
        self.outcome = None


class Model:
    """Follows a stimulus item by item under the bench's driving discipline."""

    def __init__(self):
        self.distance = 31
        self.page = 0
        self.weights = [[None] * 128 for _ in range(TILES)]
        self.her_accepted = 0
        self.her_late = 0
        self.her_early = 0
        self.blocks = 0
        self.sweeps = 0
        self.framing = 0
        self.waddr = 0
        self.wdata = 0
        self.faddr = 0
        self.dets_done = 0
        self.heralds_sent = 0
        self.queue = deque()
        self.corrections = []
        self.time_flips = {}
        self.block_log = []
        self.shot = -1
        self.flushing = False
        self.horizon_passed = False
        self.last_first_beat = None
        self.erasure = [dict() for _ in range(64)]
        self.erasure_tag = [None] * 64
        self.observer = None
        self.new_shot()

    # Shot state

    def new_shot(self):
        self.cur = NO_ROUND
        self.round = None
        self.beat = 0
        self.history = {}
        self.next_block = 0
        self.carry = set()
        self.frame = [0] * 32
        self.frame_after = {}
        self.clear_row(0, 0)

    def shot_in_progress(self):
        return self.round is not None or self.flushing

    def clear_row(self, row, tag):
        self.erasure[row] = {}
        self.erasure_tag[row] = tag

    # Heralds

    def resolve(self):
        while self.queue:
            herald = self.queue[0]
            if self.flushing and self.horizon_passed:
                herald.outcome = HELD_LATE if herald.held else LATE
                self.her_late += 1
                self.queue.popleft()
                continue
            diff = signed16(herald.round - self.cur)
            if -8 <= diff <= 1:
                herald.outcome = HELD_ACCEPTED if herald.held else ACCEPTED
                self.her_accepted += 1
                self.accept(herald)
            elif 2 <= diff <= 63:
                herald.held = True
                return
            elif diff >= 64:
                herald.outcome = EARLY
                self.her_early += 1
            else:
                herald.outcome = LATE
                self.her_late += 1
            self.queue.popleft()

    def accept(self, herald):
        row, column = herald.qubit >> 5, herald.qubit & 31
        if not qubit_in_patch(row, column, self.distance) or not herald.flags:
            return
        ring_row = herald.round & 63
        check(self.erasure_tag[ring_row] & ROUND_MASK == herald.round,
              "herald for round %d lands in a row of round %s" % (herald.round, self.erasure_tag[ring_row]))
        self.erasure[ring_row][herald.qubit] = self.erasure[ring_row].get(herald.qubit, 0) | herald.flags

    # Detection beats

    def detection_beat(self, round_field, beat_field, last, data):
        check(not self.flushing, "detection beat during a flush")

        # Rounds count on past 0xFFFF inside the model. Only cur, the registers and the fields
        # of beats and heralds wrap at 16 bits.
        if self.beat == 0:
            if self.round is None:
                self.round = 0
                self.shot += 1
            else:
                self.round += 1
            self.cur = self.round & ROUND_MASK
        check(round_field == self.cur and beat_field == self.beat, "beat fields disagree with the count")
        check(last == (self.beat == 15), "misplaced det_last")
        self.history.setdefault(self.round, [0] * 16)[self.beat] = data
        if self.beat == 0:
            self.last_first_beat = self.dets_done
            if self.round >= 63:
                check(self.next_block * 8 > self.round - 63, "ring overwrite of an undecoded round")
            self.clear_row((self.round + 1) & 63, self.round + 1)
            if self.round == 8 * self.next_block + 16:
                self.decode(self.next_block, LAYERS, last_of_flush=False)
            self.resolve()
        self.beat = (self.beat + 1) & 15
        self.dets_done += 1

    def empty_rounds(self, first_field, count):
        """Rounds of 16 beats without events, as an EMPTY item gives them. Beats 1 to 15 of a round
        only write zeros into its history, which the first beat has already made."""
        for number in range(count):
            self.detection_beat((first_field + number) & ROUND_MASK, 0, False, 0)
            self.beat = 0
            self.dets_done += 15

    # Blocks

    def decode(self, block, layers, last_of_flush):
        rounds = [8 * block + layer for layer in range(layers)]
        defects = set()
        present = present_mask(self.distance)
        for layer, rnd in enumerate(rounds):
            beats = self.history[rnd]
            if not any(beats):
                continue
            for beat in range(16):
                word = beats[beat] & present[beat]
                while word:
                    bit = (word & -word).bit_length() - 1
                    word &= word - 1
                    i, j = beat_position(beat, bit)
                    defects.add(plaquette_node(i, j, layer, self.distance))
        for tile, slot in self.carry:
            defects ^= {(tile << 10) | slot}
        self.carry = set()
        erased = []
        for rnd in rounds:
            if self.erasure_tag[rnd & 63] != rnd:
                check(False, "erasure row of round %d was reused" % rnd)
            erased.append({qubit for qubit, flags in self.erasure[rnd & 63].items() if flags})
        base = WORDS_PER_PAGE * self.page
        page_words = [self.weights[tile][base:base + 48] for tile in range(TILES)]
        observer = (lambda cls, taken, union: self.observer(block, cls, taken, union)) if self.observer else None
        result = decode_block(self.distance, layers, defects, page_words, erased, last_of_flush, observer)
        self.carry = set(result.carry)
        self.blocks += 1
        self.sweeps += result.sweeps
        self.block_log.append((self.shot, block, layers, self.page, result))
        for layer, rnd in enumerate(rounds):
            if any(result.time_flips[layer]):
                self.time_flips[(self.shot, rnd)] = result.time_flips[layer]
            if any(result.corrections[layer]):
                for index in range(32):
                    self.frame[index] ^= result.corrections[layer][index]
            self.frame_after[rnd] = list(self.frame)
            self.corrections.extend(zip(repeat(self.shot), repeat(rnd), range(32), LAST_WORD, self.frame))
        self.check_clearing(rounds)
        self.next_block = block + 1
        for rnd in rounds:
            del self.history[rnd]

    def check_clearing(self, rounds):
        """Detection events against the frame changes and the time-like flips, from geometry alone."""
        present = present_mask(self.distance)
        for rnd in rounds:
            before = self.frame_after.get(rnd - 1, [0] * 32)
            if self.frame_after[rnd] == before:
                expected = [0] * 16
            else:
                expected = syndrome([a ^ b for a, b in zip(self.frame_after[rnd], before)], self.distance)
            now = self.time_flips.get((self.shot, rnd), [0] * 16)
            previous = self.time_flips.get((self.shot, rnd - 1), [0] * 16)
            if not any(self.history[rnd]) and not any(expected) and not any(now) and not any(previous):
                continue
            for beat in range(16):
                seen = self.history[rnd][beat] & present[beat]
                if seen != (expected[beat] ^ now[beat] ^ previous[beat]) & present[beat]:
                    check(False, "corrections leave detection events in round %d beat %d" % (rnd, beat))

    # Flush

    def start_flush(self):
        if self.flushing:
            return
        if self.round is None:
            return
        check(self.beat == 0, "flush in the middle of a round")
        self.flushing = True
        self.horizon_passed = False

    def pass_horizon(self):
        if not self.flushing or self.horizon_passed:
            return
        self.horizon_passed = True
        self.resolve()
        rounds = self.round + 1
        last_block = (rounds - 1) // 8
        for block in range(self.next_block, last_block + 1):
            layers = min(LAYERS, rounds - 8 * block)
            self.decode(block, layers, last_of_flush=block == last_block)
        self.carry = set()

    def finish_flush(self):
        if not self.flushing:
            return
        self.pass_horizon()
        check(not self.queue, "heralds left after the horizon")
        self.flushing = False
        self.new_shot()

    # Registers

    def status(self):
        return (1 if self.shot_in_progress() else 0) | (2 if self.flushing else 0)

    def read_register(self, address):
        """Value and pslverr of a read at this point of the stimulus."""
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.distance | (self.page << 8),
            REG_STATUS: self.status(),
            REG_ROUND: self.cur,
            REG_HER_ACCEPTED: self.her_accepted,
            REG_HER_LATE: self.her_late,
            REG_HER_EARLY: self.her_early,
            REG_BLOCKS: self.blocks,
            REG_SWEEPS: self.sweeps,
            REG_FRAMING: self.framing,
            REG_WADDR: self.waddr,
            REG_WDATA_LO: self.wdata & 0xFFFFFFFF,
            REG_WDATA_HI: self.wdata >> 32,
            REG_FADDR: self.faddr,
        }
        if address in values:
            return values[address] & 0xFFFFFFFF, False
        if REG_LAT <= address < REG_LAT + 32 or address in (REG_BUSY_CYCLES, REG_FDATA_LO, REG_FDATA_HI):
            return None, False
        if address in (REG_FLUSH, REG_LAT_CLEAR, REG_WCMD):
            return 0, False
        return 0, True

    def write_register(self, address, data, refused_by_bench):
        """Apply a write; return whether it completes with pslverr."""
        if address == REG_CTRL:
            distance = data & 31
            legal = distance & 1 and distance >= 3
            if not legal or (self.shot_in_progress() and distance != self.distance):
                return True
            self.distance = distance
            self.page = (data >> 8) & 1
            return False
        if address == REG_FLUSH:
            self.start_flush()
            return False
        if address == REG_WADDR:
            self.waddr = data & 0x77F
            return False
        if address == REG_WDATA_LO:
            self.wdata = (self.wdata & ~0xFFFFFFFF) | data
            return False
        if address == REG_WDATA_HI:
            self.wdata = (self.wdata & 0xFFFFFFFF) | (data << 32)
            return False
        if address == REG_WCMD:
            tile, word = (self.waddr >> 8) & 7, self.waddr & 127
            if data & 1:
                # Whether a page is in use is a matter of timing, so the case states it
                if refused_by_bench:
                    return True
                self.weights[tile][word] = self.wdata
            if data & 2:
                check(self.weights[tile][word] is not None, "weight read of an unloaded word")
                self.wdata = self.weights[tile][word]
            return False
        if address == REG_FADDR:
            self.faddr = data & 0x1F
            return False
        if address == REG_LAT_CLEAR:
            return False
        return True

    def final_registers(self):
        return [(address, self.read_register(address)[0], 0xFFFFFFFF)
                for address in (REG_ID, REG_CTRL, REG_STATUS, REG_ROUND, REG_HER_ACCEPTED, REG_HER_LATE,
                                REG_HER_EARLY, REG_BLOCKS, REG_SWEEPS, REG_FRAMING)]

    # Stimulus

    def run(self, items):
        """Follow the stimulus, fill in each item's wait counts and expected values, and return the result."""
        together_wait = None
        flush_wait = None
        for item in items:
            kind = item["kind"]
            item["det_wait"] = 0
            item["her_wait"] = 0
            settled = self.heralds_sent - len(self.queue)
            if kind == "weight":
                self.weights[item["tile"]][item["word"]] = item["data"]
                item["det_wait"] = self.dets_done
                item["her_wait"] = settled
            elif kind == "det":
                if item["beat"] == 0:
                    item["her_wait"] = together_wait if item.get("together") else settled
                together_wait = None
                self.detection_beat(item["round"], item["beat"], item["last"], item["data"])
            elif kind == "empty":
                check(self.beat == 0 and together_wait is None, "empty rounds in the middle of a round")
                # One herald count serves every first beat of the item, so no herald may be held
                check(not self.queue, "empty rounds behind a held herald")
                item["her_wait"] = settled
                self.empty_rounds(item["round"], item["count"])
            elif kind == "her":
                item["det_wait"] = self.dets_done
                if item.get("together"):
                    together_wait = settled
                if self.flushing and not self.horizon_passed:
                    check(flush_wait is not None, "herald after a flush without an anchored wait")
                    if flush_wait >= HORIZON_CYCLES + HORIZON_MARGIN:
                        self.pass_horizon()
                    else:
                        check(flush_wait <= HORIZON_CYCLES - HORIZON_MARGIN, "herald too near the flush horizon")
                herald = Herald(item["data"], self.heralds_sent)
                item["herald"] = herald
                self.heralds_sent += 1
                self.queue.append(herald)
                self.resolve()
            else:
                item["det_wait"] = self.dets_done
                item["her_wait"] = settled
                if kind == "write":
                    was_flushing = self.flushing
                    item["pslverr"] = self.write_register(item["address"], item["data"], item.get("refused", False))
                    if item["address"] == REG_FLUSH and self.flushing and not was_flushing:
                        flush_wait = None
                elif kind == "read":
                    value, error = self.read_register(item["address"])
                    check(value is not None or item["mask"] == 0, "read of a timing-dependent register")
                    item["expected"] = (value or 0) & item["mask"]
                    item["pslverr"] = error
                elif kind == "poll":
                    status_flush = item["address"] == REG_STATUS and item["mask"] & 2 and not item["value"] & 2
                    if status_flush:
                        self.finish_flush()
                    value, error = self.read_register(item["address"])
                    check(not error and value is not None, "poll of an unreadable register")
                    known = item["mask"] & (~0xC if item["address"] == REG_STATUS else ~0)
                    check(value & known == item["value"] & known,
                          "poll of %#x for %#x never succeeds (model reads %#x)" % (item["address"], item["value"], value))
                elif kind == "wait":
                    if item.get("anchored"):
                        check(self.last_first_beat is not None, "anchored wait before any beat")
                        item["det_wait"] = self.last_first_beat + 1
                        if self.flushing:
                            flush_wait = item["cycles"]
                elif kind == "hold":
                    pass
                elif kind == "end":
                    check(not self.flushing, "stimulus ends during a flush")
                    check(not self.queue, "heralds left at the end")
                else:
                    raise ModelError("unknown item %s" % kind)
        for item in items:
            if item["kind"] == "her":
                item["outcome"] = item["herald"].outcome
                check(item["outcome"] is not None, "herald without an outcome")
        return self
