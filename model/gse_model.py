from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK20 = (1 << 20) - 1

LANES = 8
BEAM_DEPTH = 16
EMPTY_INDEX = 0
EMPTY_DISTANCE = 127


def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


# hash graph

# Node x has 5 to 8 distinct neighbors, and lane n beyond the degree repeats
# lane n - degree, so padding by repetition occurs in every workload.
CODE_KEY = 0x5A5A_0000_0000_0000
DEGREE_KEY = 0xA5A5_0000_0000_0000


def hash_code(node):
    return mix64(CODE_KEY | node)


def hash_degree(node):
    return 5 + (mix64(DEGREE_KEY | node) & 3)


def hash_row(node):
    degree = hash_degree(node)
    neighbors = [mix64((node << 3) | lane) & MASK20 for lane in range(degree)]
    for lane in range(degree, LANES):
        neighbors.append(neighbors[lane - degree])
    return neighbors


class HashGraph:
    def row(self, node):
        return hash_row(node)

    def code(self, node):
        return hash_code(node)


class TableGraph(HashGraph):
    """Hash graph with some rows and codes replaced by explicit values."""

    def __init__(self):
        self.rows = {}
        self.codes = {}

    def set_node(self, node, neighbors=None, code=None):
        if neighbors is not None:
            assert len(neighbors) == LANES
            self.rows[node] = [n & MASK20 for n in neighbors]
        if code is not None:
            self.codes[node] = code & MASK64

    def row(self, node):
        if node in self.rows:
            return self.rows[node]
        return hash_row(node)

    def code(self, node):
        if node in self.codes:
            return self.codes[node]
        return hash_code(node)

    def overrides(self):
        """Nodes with an explicit row or code, as (node, code, row)."""
        nodes = sorted(set(self.rows) | set(self.codes))
        return [(n, self.code(n), self.row(n)) for n in nodes]


# visited filter hash

def rotl20(value, amount):
    return ((value << amount) | (value >> (20 - amount))) & MASK20


def filter_position(node):
    """Bank, word and the two bit positions of a node in its query's filter."""
    mixed = node ^ rotl20(node, 7) ^ rotl20(node, 13)
    bank = mixed & 7
    word = (mixed >> 3) & 3
    bit_a = (mixed >> 5) & 63
    bit_b = bit_a ^ ((((mixed >> 11) & 31) << 1) | 1)
    return bank, word, bit_a, bit_b


_POSITIONS = {}


def cached_position(node):
    position = _POSITIONS.get(node)
    if position is None:
        position = filter_position(node)
        _POSITIONS[node] = position
    return position


# search

@dataclass
class SearchResult:
    indices: list
    distances: list
    expansions: int = 0
    filter_hits: int = 0
    filter_overflows: int = 0
    overflow_expansions: int = 0
    requests: list = field(default_factory=list)


def expand(lanes, codes, query_code, entry, beam, visited):
    """One expansion. Returns the new beam, filter hits and overflow lanes.

    beam is a list of [distance, index, expanded] in beam order, with empty
    entries as [127, 0, True]. visited maps (bank, word) to the stored word.
    """
    dropped = [False] * LANES

    # duplicate and entry drop
    for lane in range(LANES):
        if lanes[lane] in lanes[:lane]:
            dropped[lane] = True
        if lanes[lane] == entry:
            dropped[lane] = True

    # visited filter in lane order
    claims = {}
    row_bits = {}
    hits = 0
    overflows = 0
    for lane in range(LANES):
        bank, word, bit_a, bit_b = cached_position(lanes[lane])
        claimed = claims.setdefault(bank, [])
        if word not in claimed:
            if len(claimed) == 2:
                if not dropped[lane]:
                    overflows += 1
                continue
            claimed.append(word)
        key = (bank, word)
        seen = visited.get(key, 0) | row_bits.get(key, 0)
        mask = (1 << bit_a) | (1 << bit_b)
        if not dropped[lane] and seen & mask == mask:
            dropped[lane] = True
            hits += 1
        row_bits[key] = row_bits.get(key, 0) | mask
    for key, bits in row_bits.items():
        visited[key] = visited.get(key, 0) | bits

    # beam drop
    beam_indices = {entry_index for distance, entry_index, _ in beam
                    if distance != EMPTY_DISTANCE}
    survivors = []
    for lane in range(LANES):
        if dropped[lane] or lanes[lane] in beam_indices:
            continue
        distance = (codes[lane] ^ query_code).bit_count()
        survivors.append([distance, lanes[lane], False])

    # merge, old entries first among equal distances
    survivors.sort(key=lambda entry_: entry_[0])
    merged = sorted(beam + survivors, key=lambda entry_: entry_[0])
    return merged[:BEAM_DEPTH], hits, overflows


def search(graph, query_code, entry, limit):
    limit = max(limit, 1)
    beam = [[EMPTY_DISTANCE, EMPTY_INDEX, True] for _ in range(BEAM_DEPTH)]
    visited = {}
    result = SearchResult([], [])
    request = entry
    while True:
        result.requests.append(request)
        lanes = graph.row(request)
        codes = [graph.code(node) for node in lanes]
        beam, hits, overflows = expand(lanes, codes, query_code, entry, beam,
                                       visited)
        result.expansions += 1
        result.filter_hits += hits
        result.filter_overflows += overflows
        if overflows:
            result.overflow_expansions += 1
        if result.expansions >= limit:
            break
        unexpanded = [e for e in beam if not e[2]]
        if not unexpanded:
            break
        unexpanded[0][2] = True
        request = unexpanded[0][1]
    result.indices = [e[1] for e in beam]
    result.distances = [e[0] for e in beam]
    return result
