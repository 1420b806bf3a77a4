import bisect
from dataclasses import dataclass
from typing import NamedTuple

# SIZES
RULES = 512
SLOTS = 511                   # boundary slots per field
WORDS = 4                     # 128-bit words per rule vector
LABELS = 16
PROTOCOLS = 256
PAD = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF
FIELD_NAMES = ("source address", "destination address", "source port", "destination port")
FIELD_MAX = (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF, 0xFFFF)

# TARGETS AND TABLES
TOP = 4
ROOT, NODE, LEAF, VECTOR = 0, 1, 2, 3
LABEL, PSUMMARY, PVECTOR, ACTION, DEFAULT = 0, 1, 2, 3, 4

# REGISTER OFFSETS
ENTRY_OFFSET = 0x010
COMMIT_OFFSET = 0x014
STAGE_OFFSET = 0x020
ENTRY_BITS = 0x7731FF         # target 22:20, table 18:16, word 13:12, row 8:0


class CompileError(ValueError):
    pass


class ProgramError(ValueError):
    pass


class UnwrittenEntry(LookupError):
    pass


class Rule(NamedTuple):
    src_addr: tuple
    dst_addr: tuple
    src_port: tuple
    dst_port: tuple
    protocols: int            # bit p set for protocol p
    action: int

    @property
    def ranges(self):
        return (self.src_addr, self.dst_addr, self.src_port, self.dst_port)


class RuleSet(NamedTuple):
    rules: tuple
    default: int


class Header(NamedTuple):
    src_addr: int
    dst_addr: int
    src_port: int
    dst_port: int
    protocol: int
    tag: int = 0

    @property
    def keys(self):
        return (self.src_addr, self.dst_addr, self.src_port, self.dst_port)

    def pack(self):
        value = 0
        for part, width in zip(self, (32, 32, 16, 16, 8, 8)):
            value = value << width | part
        return value


class Result(NamedTuple):
    hit: bool
    rule: int
    action: int


def table_shape(target, table, intervals=512):
    """Row mask, word mask and word count of a table, or ProgramError where the slave gives SLVERR."""
    if target < TOP:
        shapes = {
            ROOT: (0, 0, 7),
            NODE: (0x7, 0, 7),
            LEAF: (0x3F if intervals == 512 else 0x1F, 0, 8),
            VECTOR: (0x1FF if intervals == 512 else 0xFF, 0x3, 4),
        }
    elif target == TOP:
        shapes = {
            LABEL: (0xFF, 0, 1),
            PSUMMARY: (0xF, 0, 1),
            PVECTOR: (0xF, 0x1, 8),
            ACTION: (0x1FF, 0, 2),
            DEFAULT: (0, 0, 2),
        }
    else:
        raise ProgramError(f"target {target} does not exist")
    if table not in shapes:
        raise ProgramError(f"target {target} has no table {table}")
    return shapes[table]


def entry_key(target, table, row, word, intervals=512):
    row_mask, word_mask, _ = table_shape(target, table, intervals)
    return (target, table, row & row_mask, word & word_mask)


def entry_value(key):
    target, table, row, word = key
    return target << 20 | table << 16 | word << 12 | row


def split_words(value, count):
    return tuple(value >> (32 * k) & MASK32 for k in range(count))


def join_words(words):
    value = 0
    for k, word in enumerate(words):
        value |= word << (32 * k)
    return value


def word_summary(vector):
    return sum(1 << w for w in range(WORDS) if vector >> (128 * w) & ((1 << 128) - 1))


@dataclass
class Tables:
    intervals: int
    entries: dict             # (target, table, row, word) -> words of the entry
    boundaries: list = None   # per field, SLOTS values with pads

    def read(self, target, table, row, word=0):
        key = entry_key(target, table, row, word, self.intervals)
        words = self.entries.get(key)
        if words is None or None in words:
            raise UnwrittenEntry(f"lookup reads entry {entry_value(key):#08x}, which was never written whole")
        return words


# COMPILE

def field_boundaries(rules, field):
    top = FIELD_MAX[field]
    values = set()
    for rule in rules:
        low, high = rule.ranges[field]
        if low > high:
            continue
        if low > 0:
            values.add(low - 1)
        if high < top:
            values.add(high)
    return sorted(values)


def field_vectors(rules, field, bounds):
    # Boundaries include every range end, so a range covers each interval whole or not at all.
    vectors = [0] * (len(bounds) + 1)
    for r, rule in enumerate(rules):
        low, high = rule.ranges[field]
        if low > high:
            continue
        first = bisect.bisect_left(bounds, low)
        last = bisect.bisect_left(bounds, high)
        for i in range(first, last + 1):
            vectors[i] |= 1 << r
    return vectors


def check_rules(ruleset):
    if len(ruleset.rules) != RULES:
        raise CompileError(f"rule set has {len(ruleset.rules)} rules, the block holds exactly {RULES}")
    for r, rule in enumerate(ruleset.rules):
        for field, (low, high) in enumerate(rule.ranges):
            if not (0 <= low <= FIELD_MAX[field] and 0 <= high <= FIELD_MAX[field]):
                raise CompileError(f"rule {r}: {FIELD_NAMES[field]} range [{low:#x}, {high:#x}] is out of the field")
        if not 0 <= rule.protocols < 1 << PROTOCOLS:
            raise CompileError(f"rule {r}: protocol set is not a {PROTOCOLS}-bit mask")
        if not 0 <= rule.action < 1 << 64:
            raise CompileError(f"rule {r}: action does not fit in 64 bits")
    if not 0 <= ruleset.default < 1 << 64:
        raise CompileError("default action does not fit in 64 bits")


def compile(ruleset, intervals=512):
    if intervals not in (256, 512):
        raise CompileError(f"INTERVALS is 256 or 512, not {intervals}")
    check_rules(ruleset)
    rules = ruleset.rules
    entries = {}
    boundaries = []

    # FIELD ENGINES
    for field in range(4):
        bounds = field_boundaries(rules, field)
        last = len(bounds)
        if last + 1 > intervals:
            raise CompileError(
                f"{FIELD_NAMES[field]} needs {last + 1} intervals, the engine holds {intervals}")
        slots = bounds + [PAD] * (SLOTS - last)
        boundaries.append(slots)
        vectors = field_vectors(rules, field, bounds)
        summaries = [word_summary(vector) for vector in vectors]

        # Only root slots 0 to 2 take part at 256 intervals, and the rest must hold pads.
        root_used = 7 if intervals == 512 else 3
        entries[(field, ROOT, 0, 0)] = tuple(slots[64 * j + 63] if j < root_used else PAD for j in range(7))
        for node in range(last // 64 + 1):
            entries[(field, NODE, node, 0)] = tuple(slots[64 * node + 8 * j + 7] for j in range(7))
        for row in range(last // 8 + 1):
            packed = 0
            for child in range(8):
                interval = 8 * row + child
                if interval <= last:
                    packed |= summaries[interval] << (4 * child)
            entries[(field, LEAF, row, 0)] = tuple(slots[8 * row + j] for j in range(7)) + (packed,)
        # A word whose summary bit is clear is never read, so it is left out.
        for word in range(WORDS):
            for interval, vector in enumerate(vectors):
                if summaries[interval] >> word & 1:
                    entries[(field, VECTOR, interval, word)] = split_words(vector >> (128 * word), 4)

    # PROTOCOL LABELS
    members = {}
    labels = []
    for protocol in range(PROTOCOLS):
        covering = sum(1 << r for r, rule in enumerate(rules) if rule.protocols >> protocol & 1)
        labels.append(members.setdefault(covering, len(members)))
    if len(members) > LABELS:
        raise CompileError(f"protocol sets need {len(members)} labels, the label table holds {LABELS}")
    for protocol, label in enumerate(labels):
        entries[(TOP, LABEL, protocol, 0)] = (label,)
    for vector, label in members.items():
        entries[(TOP, PSUMMARY, label, 0)] = (word_summary(vector),)
        for half in range(2):
            entries[(TOP, PVECTOR, label, half)] = split_words(vector >> (256 * half), 8)

    # ACTIONS
    for r, rule in enumerate(rules):
        entries[(TOP, ACTION, r, 0)] = split_words(rule.action, 2)
    entries[(TOP, DEFAULT, 0, 0)] = split_words(ruleset.default, 2)

    return Tables(intervals, entries, boundaries)


# LOOKUP

def count_above(key, bounds):
    return sum(1 for bound in bounds if key > bound)


def lookup(tables, header):
    read = tables.read
    root_used = 7 if tables.intervals == 512 else 3
    found = []
    mask = 0xF

    # TREE WALK
    for field, key in enumerate(header.keys):
        c1 = count_above(key, read(field, ROOT, 0)[:root_used])
        c2 = count_above(key, read(field, NODE, c1))
        row = read(field, LEAF, 8 * c1 + c2)
        c3 = count_above(key, row[:7])
        found.append(64 * c1 + 8 * c2 + c3)
        mask &= row[7] >> (4 * c3) & 0xF

    # PROTOCOL
    label = read(TOP, LABEL, header.protocol)[0] & 0xF
    mask &= read(TOP, PSUMMARY, label)[0] & 0xF

    # MASKED WORD READS
    vector = 0
    for word in range(WORDS):
        if not mask >> word & 1:
            continue
        half = read(TOP, PVECTOR, label, word >> 1)
        value = join_words(half[4 * (word & 1):4 * (word & 1) + 4])
        for field, interval in enumerate(found):
            value &= join_words(read(field, VECTOR, interval, word))
        vector |= value << (128 * word)

    # PRIORITY ENCODE
    if vector:
        rule = (vector & -vector).bit_length() - 1
        return Result(True, rule, join_words(read(TOP, ACTION, rule)))
    return Result(False, 0, join_words(read(TOP, DEFAULT, 0)))


def first_match(ruleset, header):
    keys = header.keys
    for r, rule in enumerate(ruleset.rules):
        if not rule.protocols >> header.protocol & 1:
            continue
        if all(low <= key <= high for (low, high), key in zip(rule.ranges, keys)):
            return Result(True, r, rule.action)
    return Result(False, 0, ruleset.default)


# AXI PROGRAM

def order_for_staging(entries):
    """Order entries of one target so that consecutive commits share staging words.

    Entries with equal words are committed back to back. Between them, the next group is one that
    differs from the staging register in at most one word, else the next one in table order.
    """
    groups = {}
    for key, words in entries:
        groups.setdefault(words, []).append(key)
    order = list(groups)
    rank = {words: n for n, words in enumerate(order)}
    near = {}
    for words in order:
        for k in range(len(words)):
            near.setdefault((len(words), k, words[:k] + words[k + 1:]), []).append(words)
    lengths = sorted({len(words) for words in order})

    staging = [None] * 8
    done = set()
    result = []
    cursor = 0
    while len(done) < len(order):
        best = None
        for length in lengths:
            current = tuple(staging[:length])
            if current in groups and current not in done:
                best = current if best is None or rank[current] < rank[best] else best
        if best is None:
            for length in lengths:
                current = tuple(staging[:length])
                for k in range(length):
                    for words in near.get((length, k, current[:k] + current[k + 1:]), ()):
                        if words not in done and (best is None or rank[words] < rank[best]):
                            best = words
        if best is None:
            while order[cursor] in done:
                cursor += 1
            best = order[cursor]
        done.add(best)
        staging[:len(best)] = best
        result.append((best, groups[best]))
    return result


def program(tables):
    writes = []
    for target in range(TOP + 1):
        staging = [None] * 8
        entries = [(key, words) for key, words in tables.entries.items() if key[0] == target]
        for words, keys in order_for_staging(entries):
            for key in keys:
                writes.append((ENTRY_OFFSET, entry_value(key)))
                for k, value in enumerate(words):
                    if staging[k] != value:
                        writes.append((STAGE_OFFSET + 4 * k, value))
                        staging[k] = value
                writes.append((COMMIT_OFFSET, 0))
    return writes


def load(writes, intervals=512):
    """Replay AXI writes against the register map and return the table image they leave."""
    entry = 0
    staging = {target: [None] * 8 for target in range(TOP + 1)}
    entries = {}
    for address, data in writes:
        offset = address & 0xFFFC
        if offset == ENTRY_OFFSET:
            entry = data & ENTRY_BITS
            continue
        target, table = entry >> 20 & 0x7, entry >> 16 & 0x7
        word, row = entry >> 12 & 0x3, entry & 0x1FF
        if offset == COMMIT_OFFSET:
            key = entry_key(target, table, row, word, intervals)
            used = table_shape(target, table, intervals)[2]
            entries[key] = tuple(staging[target][:used])
        elif STAGE_OFFSET <= offset < STAGE_OFFSET + 32:
            table_shape(target, table, intervals)
            staging[target][(offset - STAGE_OFFSET) // 4] = data & MASK32
        else:
            raise ProgramError(f"write to offset {offset:#05x}, which is not ENTRY, COMMIT or STAGE")
    return Tables(intervals, entries)
