import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.acl import (
    FIELD_MAX,
    PAD,
    PROTOCOLS,
    RULES,
    CompileError,
    Header,
    Rule,
    RuleSet,
    UnwrittenEntry,
    compile,
    first_match,
    load,
    lookup,
    program,
)

ALL_PROTOCOLS = (1 << PROTOCOLS) - 1


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
            return True
        self.failed += 1
        if self.failed <= 20:
            print(f"FAIL {message}")
        return False


# RANDOM RULE SETS

def random_range(rng, top):
    bits = top.bit_length()
    kind = rng.random()
    if kind < 0.3:
        size = rng.randint(0, bits)
        base = rng.getrandbits(bits) >> size << size
        return (base, base | ((1 << size) - 1))
    if kind < 0.55:
        return tuple(sorted(rng.randint(0, top) for _ in range(2)))
    if kind < 0.7:
        value = rng.choice((0, 1, top - 1, top, rng.randint(0, top)))
        return (value, value)
    if kind < 0.85:
        return rng.choice(((0, rng.randint(0, top)), (rng.randint(0, top), top)))
    if kind < 0.9:
        low = rng.randint(1, top)
        return (low, rng.randint(0, low - 1))
    low = rng.randint(0, top - 16)
    return (low, low + rng.randint(0, 15))


def random_ruleset(rng, pool_sizes, classes):
    pools = []
    for field, size in enumerate(pool_sizes):
        pools.append([random_range(rng, FIELD_MAX[field]) for _ in range(size)])
    owner = [rng.randrange(classes) for _ in range(PROTOCOLS)]
    owner[0], owner[255] = 0, classes - 1
    rules = []
    for _ in range(RULES):
        ranges = []
        for field, pool in enumerate(pools):
            ranges.append((0, FIELD_MAX[field]) if rng.random() < 0.15 else rng.choice(pool))
        if rng.random() < 0.1:
            protocols = ALL_PROTOCOLS
        else:
            chosen = {c for c in range(classes) if rng.random() < 0.3} or {rng.randrange(classes)}
            protocols = sum(1 << p for p in range(PROTOCOLS) if owner[p] in chosen)
        rules.append(Rule(*ranges, protocols, rng.getrandbits(64)))
    return RuleSet(tuple(rules), rng.getrandbits(64))


def disjoint_ranges(rng, top, count, from_zero):
    # Gaps of one or more values keep each range's two ends apart from its neighbours.
    span = (top - 1) // count
    ranges = []
    for k in range(count):
        start = k * span + 1
        low = rng.randint(start + 1, start + span // 2)
        high = rng.randint(low, start + span - 2)
        ranges.append((low, high))
    if from_zero:
        ranges[0] = (0, ranges[0][1])
    return ranges


def full_tree_ruleset(rng, count):
    # Rules below count take one disjoint range each, and the others span whole runs of them.
    fields = [disjoint_ranges(rng, FIELD_MAX[field], count, True) for field in range(4)]
    rules = []
    for r in range(RULES):
        ranges = []
        for field, own in enumerate(fields):
            if r < count:
                ranges.append(own[(r * (2 * field + 1) + 17 * field) % count])
            elif rng.random() < 0.5:
                ranges.append((0, FIELD_MAX[field]))
            else:
                first, last = sorted(rng.randrange(count) for _ in range(2))
                ranges.append((own[first][0], own[last][1]))
        protocols = ALL_PROTOCOLS if r < count else rng.choice((1 << 6, 1 << 17, 1 << 6 | 1 << 17, 1 << 255))
        rules.append(Rule(*ranges, protocols, rng.getrandbits(64)))
    order = list(range(RULES))
    rng.shuffle(order)
    return RuleSet(tuple(rules[r] for r in order), rng.getrandbits(64))


# KEYS

def inside(rng, low, high, top):
    if low > high:
        return rng.randint(0, top)
    return rng.choice((low, high, rng.randint(low, high)))


def box_header(rng, ruleset):
    rule = rng.choice(ruleset.rules)
    keys = [inside(rng, low, high, FIELD_MAX[field]) for field, (low, high) in enumerate(rule.ranges)]
    allowed = [p for p in range(PROTOCOLS) if rule.protocols >> p & 1] or [rng.randrange(PROTOCOLS)]
    return Header(*keys, rng.choice(allowed), rng.getrandbits(8))


def headers(rng, ruleset, tables, boxes=400, uniform=200):
    result = []

    # BOUNDARY KEYS
    for field, slots in enumerate(tables.boundaries):
        top = FIELD_MAX[field]
        values = {0, top}
        for bound in slots:
            if bound == PAD:
                break
            values.update(v for v in (bound - 1, bound, bound + 1) if 0 <= v <= top)
        for value in sorted(values):
            base = box_header(rng, ruleset)
            result.append(base._replace(**{base._fields[field]: value}))

    # BOXES, UNIFORM KEYS, PROTOCOL SWEEPS
    result += [box_header(rng, ruleset) for _ in range(boxes)]
    for _ in range(uniform):
        keys = [rng.randint(0, top) for top in FIELD_MAX]
        result.append(Header(*keys, rng.randrange(PROTOCOLS), rng.getrandbits(8)))
    for _ in range(4):
        base = box_header(rng, ruleset)
        result += [base._replace(protocol=p) for p in range(PROTOCOLS)]
    return result


# CHECKS

def compare(tally, name, ruleset, sizes, rng):
    images = {}
    for intervals in sizes:
        tables = compile(ruleset, intervals)
        writes = program(tables)
        image = load(writes, intervals)
        tally.check(image.entries == tables.entries,
                    f"{name}: program at {intervals} intervals does not rebuild the tables")
        images[intervals] = (tables, image, len(writes))
    if len(sizes) == 2:
        tally.check(images[256][0].entries == images[512][0].entries,
                    f"{name}: tables differ between 256 and 512 intervals")

    tables = images[sizes[-1]][0]
    keys = headers(rng, ruleset, tables)
    misses = 0
    for header in keys:
        expected = first_match(ruleset, header)
        misses += not expected.hit
        for intervals, (compiled, image, _) in images.items():
            for label, source in (("compiled", compiled), ("programmed", image)):
                try:
                    got = lookup(source, header)
                except UnwrittenEntry as error:
                    got = error
                tally.check(got == expected,
                            f"{name}: {label} tables at {intervals}: {header} gives {got}, first match {expected}")

    counts = "/".join(str(sum(1 for b in slots if b != PAD)) for slots in tables.boundaries)
    labels = len({words for key, words in tables.entries.items() if key[:2] == (4, 0)})
    writes = ", ".join(f"{count} writes at {size}" for size, (_, _, count) in images.items())
    print(f"{name}: boundaries {counts}, {labels} labels, {len(keys)} keys, {misses} misses, {writes}")


def expect_rejection(tally, name, ruleset, intervals, text):
    try:
        compile(ruleset, intervals)
    except CompileError as error:
        tally.check(text in str(error), f"{name}: rejected for the wrong reason: {error}")
        print(f"{name}: rejected at {intervals} ({error})")
        return
    except Exception as error:
        tally.check(False, f"{name}: compile fails with {error!r} instead of a rejection")
        return
    tally.check(False, f"{name}: accepted at {intervals} intervals")


def expect_acceptance(tally, name, ruleset, intervals):
    try:
        compile(ruleset, intervals)
    except CompileError as error:
        tally.check(False, f"{name}: rejected at {intervals} intervals: {error}")
        return
    tally.check(True, name)


def boundary_ruleset(rng, field, count):
    # n disjoint ranges give 2n boundaries, one fewer when the first starts at 0.
    ranges = disjoint_ranges(rng, FIELD_MAX[field], (count + 1) // 2, count % 2 == 1)
    wildcard = [(0, top) for top in FIELD_MAX]
    rules = []
    for r in range(RULES):
        fields = list(wildcard)
        fields[field] = ranges[r % len(ranges)]
        rules.append(Rule(*fields, ALL_PROTOCOLS, r))
    return RuleSet(tuple(rules), 0)


def label_ruleset(count):
    # Rule k < count - 1 holds protocol k alone, so the protocols split into count groups.
    wildcard = [(0, top) for top in FIELD_MAX]
    rules = [Rule(*wildcard, 1 << (r % (count - 1)), r) for r in range(RULES)]
    return RuleSet(tuple(rules), 0)


def main():
    tally = Tally()
    rng = random.Random(20240611)

    # RANDOM RULE SETS AT BOTH SIZES
    shapes = [
        ((1, 1, 1, 1), 1),
        ((12, 20, 8, 15), 4),
        ((127, 3, 40, 60), 9),
        ((50, 127, 127, 10), 16),
        ((127, 127, 127, 127), 16),
        ((30, 30, 2, 127), 2),
    ]
    for n, (pools, classes) in enumerate(shapes):
        compare(tally, f"random {n}", random_ruleset(rng, pools, classes), (256, 512), rng)

    # FULL TREES
    compare(tally, "full tree at 256", full_tree_ruleset(rng, 128), (256, 512), rng)
    full = full_tree_ruleset(rng, 256)
    compare(tally, "full tree at 512", full, (512,), rng)
    expect_rejection(tally, "full tree at 512", full, 256, "needs 512 intervals")

    # INTERVAL LIMITS
    for field in range(4):
        for intervals in (256, 512):
            name = f"{intervals} intervals in field {field}"
            expect_acceptance(tally, name, boundary_ruleset(rng, field, intervals - 1), intervals)
            expect_rejection(tally, name, boundary_ruleset(rng, field, intervals), intervals,
                             f"needs {intervals + 1} intervals")

    # LABEL LIMIT
    expect_acceptance(tally, "16 labels", label_ruleset(16), 512)
    expect_rejection(tally, "17 labels", label_ruleset(17), 512, "need 17 labels")

    print(f"selftest: {tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
