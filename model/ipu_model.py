from dataclasses import dataclass, field

# FORMATS
COORD_BITS = 13
KEY_BITS = 14
INDEX_BITS = 11
BOXES = 32
SHELL_SLOTS = 1024
BOX_EDGE = 2048
LANES = 4
SEQUENCE_MODULUS = 2048

# ERRORS BITS
BOX_REPEAT = 1 << 0
KEY_ORDER = 1 << 1
SHELL_OVERFLOW = 1 << 2
NODE_EQUAL = 1 << 3
BOX_DISABLED = 1 << 4


@dataclass
class BoxConfig:
    enable: bool = False
    offset: tuple = (0, 0, 0)
    node: int = 0


@dataclass
class Config:
    rows: int = 8
    cutoff: int = 0
    node_id: int = 0
    home_count: int = 0
    boxes: list = field(default_factory=lambda: [BoxConfig() for _ in range(BOXES)])


@dataclass
class Beat:
    valid: int
    last: bool
    box: int
    records: tuple = (0, 0)


@dataclass
class Result:
    words: list
    pairs: list
    tests_issued: int
    errors: int
    fill: list
    slots_used: int


@dataclass
class VisitReads:
    box: int
    base: int
    words: int
    reads: int
    key_ended: bool


@dataclass
class SweepStatistics:
    groups: int = 0
    visits: int = 0
    key_ended: int = 0
    skipped: int = 0
    reads: int = 0
    squashed: int = 0
    marker_slots: int = 0
    beats: int = 0
    group_slots: list = field(default_factory=list)
    visit_reads: list = field(default_factory=list)


# RECORDS

def to_signed(value, bits=COORD_BITS):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def pack_record(x, y, z, key, index):
    mask = (1 << COORD_BITS) - 1
    word = x & mask
    word |= (y & mask) << 13
    word |= (z & mask) << 26
    word |= (key & ((1 << KEY_BITS) - 1)) << 39
    word |= (index & ((1 << INDEX_BITS) - 1)) << 53
    return word


def unpack_record(word):
    x = to_signed(word)
    y = to_signed(word >> 13)
    z = to_signed(word >> 26)
    key = (word >> 39) & ((1 << KEY_BITS) - 1)
    index = (word >> 53) & ((1 << INDEX_BITS) - 1)
    return x, y, z, key, index


def pack_home(x, y, z):
    mask = (1 << COORD_BITS) - 1
    return (x & mask) | (y & mask) << 13 | (z & mask) << 26


def convert_record(word, offset):
    """Move a record from the sender's box frame into ours."""
    x, y, z, key, index = unpack_record(word)
    x = to_signed(x + BOX_EDGE * offset[0])
    y = to_signed(y + BOX_EDGE * offset[1])
    z = to_signed(z + BOX_EDGE * offset[2])
    return pack_record(x, y, z, key, index)


# PAIR RULES

def axis_distance(coord, low):
    return max(0, low - coord, coord - low - (BOX_EDGE - 1))


def distance_to_box(coords, offset):
    return sum(axis_distance(to_signed(c), BOX_EDGE * o) for c, o in zip(coords, offset))


def key_of(coords):
    return distance_to_box(coords, (0, 0, 0))


def sum_limit(cutoff):
    return cutoff + (cutoff + 1) // 2 + (cutoff + 3) // 4


def is_ours(home_distance, key, node_id, box_node):
    if home_distance > key:
        return True
    return home_distance == key and node_id < box_node


def passes_cutoff(home, shell, cutoff):
    deltas = [abs(to_signed(h) - to_signed(s)) for h, s in zip(home, shell)]
    if max(deltas) > cutoff:
        return False
    return sum(deltas) <= sum_limit(cutoff)


# INGEST

@dataclass
class _Entry:
    base: int = 0
    count: int = 0
    first_key: int = 0
    last_key: int = 0
    order: bool = False
    repeat: bool = False


def ingest(config, beats):
    """Return the written slots as (box, record), the fill entries and the error bits."""
    entries = [_Entry() for _ in range(BOXES)]
    slots = []
    errors = 0
    started = set()
    current_box = None

    for beat in beats:
        records = [beat.records[k] for k in range(2) if beat.valid >> k & 1]
        box = beat.box
        entry_config = config.boxes[box]

        # Beats that write nothing leave the box history alone, so a stray beat
        # of an earlier box does not cut off the box that is being received.
        if not records:
            pass
        elif not entry_config.enable:
            errors |= BOX_DISABLED
        elif box in started and box != current_box:
            errors |= BOX_REPEAT
            entries[box].repeat = True
        else:
            started.add(box)
            current_box = box
            entry = entries[box]
            for record in records:
                if len(slots) == SHELL_SLOTS:
                    errors |= SHELL_OVERFLOW
                    continue
                key = unpack_record(record)[3]
                if entry.count == 0:
                    entry.base = len(slots)
                    entry.first_key = key
                elif key < entry.last_key:
                    entry.order = True
                    errors |= KEY_ORDER
                entry.last_key = key
                entry.count += 1
                slots.append((box, convert_record(record, entry_config.offset)))

        if beat.last:
            break

    return slots, entries, errors


# SWEEP

def reads_of_visit(base, keys, order, limit):
    """Slot lists of the reads of one visit, and whether the visit ends by keys."""
    count = len(keys)
    end = count
    key_ended = not order and keys[-1] > limit
    if key_ended:
        first_fail = next(i for i, key in enumerate(keys) if key > limit)
        end = (first_fail // LANES + 1) * LANES
    reads = []
    for start in range(0, min(end, count), LANES):
        reads.append(list(range(base + start, base + min(start + LANES, count))))
    return reads, key_ended


def group_limit(group_homes, offset):
    return max(distance_to_box(home, offset) for home in group_homes)


def pack_pair(pair):
    if pair is None:
        return 0
    home_index, shell_index, box = pair
    return 1 | (home_index & 0x1FF) << 1 | (shell_index & 0x7FF) << 10 | (box & 0x1F) << 21


def pack_words(pairs):
    words = []
    position = 0
    while True:
        sequence = len(words) % SEQUENCE_MODULUS
        left = len(pairs) - position
        if left <= 1:
            word = pack_pair(pairs[position] if left else None)
            words.append(word | sequence << 52 | 1 << 63)
            return words
        word = pack_pair(pairs[position]) | pack_pair(pairs[position + 1]) << 26
        words.append(word | sequence << 52)
        position += 2


def timestep_with_statistics(config, beats, homes):
    statistics = SweepStatistics()
    taken = []
    for beat in beats:
        taken.append(beat)
        if beat.last:
            break
    statistics.beats = len(taken)

    slots, entries, errors = ingest(config, taken)
    for entry_config in config.boxes:
        if entry_config.enable and entry_config.node == config.node_id:
            errors |= NODE_EQUAL

    homes = [tuple(to_signed(c) for c in home) for home in homes[:config.home_count]]
    rows = config.rows
    pairs = []
    tests = 0

    for group_start in range(0, len(homes), rows):
        group = homes[group_start:group_start + rows]
        statistics.groups += 1
        group_reads = 0
        key_ended_before = statistics.key_ended

        for box in range(BOXES):
            entry = entries[box]
            entry_config = config.boxes[box]
            if not entry_config.enable or entry.count == 0:
                continue
            limit = group_limit(group, entry_config.offset)
            if entry.first_key > limit and not entry.order:
                statistics.skipped += 1
                continue

            keys = [unpack_record(slots[slot][1])[3] for slot in range(entry.base, entry.base + entry.count)]
            reads, key_ended = reads_of_visit(entry.base, keys, entry.order, limit)
            statistics.visits += 1
            statistics.reads += len(reads)
            words = (entry.count + LANES - 1) // LANES
            statistics.visit_reads.append(VisitReads(box, entry.base, words, len(reads), key_ended))
            group_reads += len(reads)
            if key_ended:
                statistics.key_ended += 1
                statistics.squashed += 2

            distances = [distance_to_box(home, entry_config.offset) for home in group]
            for read in reads:
                tests += len(read) * len(group)
                for slot in read:
                    x, y, z, key, index = unpack_record(slots[slot][1])
                    for row, home in enumerate(group):
                        ours = is_ours(distances[row], key, config.node_id, entry_config.node)
                        if ours and passes_cutoff(home, (x, y, z), config.cutoff):
                            pairs.append((group_start + row, index, box))

        group_slots = group_reads + 2 * (statistics.key_ended - key_ended_before)
        if group_reads == 0:
            statistics.marker_slots += 1
            group_slots = 1
        statistics.group_slots.append(group_slots)

    fill = [(e.base, e.count, e.first_key, e.last_key, int(e.order), int(e.repeat)) for e in entries]
    result = Result(
        words=pack_words(pairs),
        pairs=pairs,
        tests_issued=tests & 0xFFFFFFFF,
        errors=errors,
        fill=fill,
        slots_used=len(slots),
    )
    return result, statistics


def run_timestep(config, beats, homes):
    return timestep_with_statistics(config, beats, homes)[0]


def sweep_statistics(config, beats, homes):
    return timestep_with_statistics(config, beats, homes)[1]


def all_hits(config, beats, homes):
    """Every hit over all written slots, ignoring early termination, as a set."""
    slots, _, _ = ingest(config, beats)
    homes = [tuple(to_signed(c) for c in home) for home in homes[:config.home_count]]
    hits = set()
    for box, record in slots:
        entry_config = config.boxes[box]
        x, y, z, key, index = unpack_record(record)
        for home_index, home in enumerate(homes):
            distance = distance_to_box(home, entry_config.offset)
            if is_ours(distance, key, config.node_id, entry_config.node) and passes_cutoff(home, (x, y, z), config.cutoff):
                hits.add((home_index, index, box))
    return hits
