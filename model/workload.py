import argparse
import random
import statistics

try:
    from .ipu_model import BOX_EDGE, BOXES, Beat, BoxConfig, Config, key_of, pack_record, timestep_with_statistics
except ImportError:
    from ipu_model import BOX_EDGE, BOXES, Beat, BoxConfig, Config, key_of, pack_record, timestep_with_statistics

# SLAB AND SHELL
HOME_ATOMS = 512
CUTOFF = 256
SLAB_LOW = BOX_EDGE * 11 // 24
SLAB_HIGH = BOX_EDGE * 13 // 24
SLAB_HEIGHT = SLAB_HIGH - SLAB_LOW
DENSITY = HOME_ATOMS / (BOX_EDGE * BOX_EDGE * SLAB_HEIGHT)

LATERAL_OFFSETS = [(x, y, 0) for y in (-1, 0, 1) for x in (-1, 0, 1) if (x, y) != (0, 0)]


def box_number(offset):
    return (offset[0] + 1) + 3 * (offset[1] + 1) + 9 * (offset[2] + 1)


HOME_BOX = box_number((0, 0, 0))
NODE_BASE = 100


def axis_span(offset):
    if offset < 0:
        return -CUTOFF, -1
    if offset > 0:
        return BOX_EDGE, BOX_EDGE + CUTOFF - 1
    return 0, BOX_EDGE - 1


def slab_distance_squared(x, y, z):
    dx = max(0, -x, x - (BOX_EDGE - 1))
    dy = max(0, -y, y - (BOX_EDGE - 1))
    dz = max(0, SLAB_LOW - z, z - (SLAB_HIGH - 1))
    return dx * dx + dy * dy + dz * dz


def shell_atoms(rng, offset):
    """Atoms of one neighbour box within the cutoff of the slab, in our frame."""
    x_low, x_high = axis_span(offset[0])
    y_low, y_high = axis_span(offset[1])
    z_low, z_high = SLAB_LOW - CUTOFF, SLAB_HIGH - 1 + CUTOFF
    volume = (x_high - x_low + 1) * (y_high - y_low + 1) * (z_high - z_low + 1)
    candidates = round(DENSITY * volume)

    atoms = []
    for _ in range(candidates):
        x = rng.randint(x_low, x_high)
        y = rng.randint(y_low, y_high)
        z = rng.randint(z_low, z_high)
        if slab_distance_squared(x, y, z) <= CUTOFF * CUTOFF:
            atoms.append((x, y, z))
    return atoms


def box_beats(rng, box, offset):
    atoms = shell_atoms(rng, offset)
    atoms.sort(key=key_of)
    indices = rng.sample(range(2048), len(atoms))

    # Records carry the sender's own frame, so the ingest's offset brings them back.
    records = []
    for (x, y, z), index in zip(atoms, indices):
        sender = [c - BOX_EDGE * o for c, o in zip((x, y, z), offset)]
        records.append(pack_record(*sender, key_of((x, y, z)), index))

    beats = []
    for start in range(0, len(records), 2):
        pair = records[start:start + 2]
        valid = 3 if len(pair) == 2 else 1
        beats.append(Beat(valid=valid, last=False, box=box, records=tuple(pair + [0] * (2 - len(pair)))))
    return beats


def plan_workload(seed, spatial=False, rows=8, box_order=None):
    rng = random.Random(seed)

    # HOME ATOMS
    homes = []
    for _ in range(HOME_ATOMS):
        homes.append((rng.randint(0, BOX_EDGE - 1), rng.randint(0, BOX_EDGE - 1), rng.randint(SLAB_LOW, SLAB_HIGH - 1)))
    if spatial:
        homes.sort(key=lambda atom: (atom[0], atom[1]))

    # SOURCE BOX TABLE
    boxes = [BoxConfig() for _ in range(BOXES)]
    for offset in LATERAL_OFFSETS:
        box = box_number(offset)
        boxes[box] = BoxConfig(enable=True, offset=offset, node=NODE_BASE + box)
    config = Config(rows=rows, cutoff=CUTOFF, node_id=NODE_BASE + HOME_BOX, home_count=HOME_ATOMS, boxes=boxes)

    # IMPORT BEATS
    per_box = {box_number(offset): box_beats(rng, box_number(offset), offset) for offset in LATERAL_OFFSETS}
    order = box_order if box_order is not None else sorted(per_box)
    beats = [beat for box in order for beat in per_box[box]]
    beats[-1].last = True
    return config, beats, homes


def estimate_throughput(config, beats, homes):
    """Tests per cycle over a timestep, with one read issued per cycle.

    Load takes one beat and one home atom per cycle in parallel. A group lasts at
    least ROWS + 1 issue slots, because its marker must pass the last row before
    that row can be preloaded for the next group. The pipeline and drain add
    3 + ROWS stream stages, 4 compaction and queue stages and 2 output cycles.
    """
    result, sweep = timestep_with_statistics(config, beats, homes)
    rows = config.rows

    load_cycles = max(sweep.beats, config.home_count)
    issue_cycles = sum(max(slots, rows + 1) for slots in sweep.group_slots)
    tail_cycles = 3 + rows + 4 + 2
    total = load_cycles + issue_cycles + tail_cycles
    return {
        "shell_atoms": result.slots_used,
        "tests": result.tests_issued,
        "reads": sweep.reads,
        "squashed": sweep.squashed,
        "key_ended": sweep.key_ended,
        "skipped": sweep.skipped,
        "pairs": len(result.pairs),
        "load_cycles": load_cycles,
        "issue_cycles": issue_cycles,
        "total_cycles": total,
        "sweep_pct": 100.0 * result.tests_issued / (4 * rows * issue_cycles),
        "tests_per_cycle": result.tests_issued / total,
        "issue_pct": 100.0 * result.tests_issued / (4 * rows * total),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=5)
    parser.add_argument("--rows", type=int, nargs="+", default=[7, 8, 10, 12])
    arguments = parser.parse_args()

    counts = [plan_workload(seed)[1] for seed in range(arguments.seeds)]
    shell_counts = [sum(bin(beat.valid).count("1") for beat in beats) for beats in counts]
    print(f"shell atoms over seeds 0..{arguments.seeds - 1}: {shell_counts}"
          f" mean {statistics.mean(shell_counts):.0f} min {min(shell_counts)} max {max(shell_counts)}")

    header = "variant  rows  tests    reads  squashed  pairs  cycles  sweep%  tests/cycle  issue%"
    print(header)
    for spatial in (False, True):
        for rows in arguments.rows:
            figures = [estimate_throughput(*plan_workload(seed, spatial=spatial, rows=rows)) for seed in range(arguments.seeds)]
            mean = {key: statistics.mean(f[key] for f in figures) for key in figures[0]}
            name = "spatial" if spatial else "random"
            print(f"{name:8} {rows:4} {mean['tests']:8.0f} {mean['reads']:7.0f} {mean['squashed']:8.0f}"
                  f" {mean['pairs']:6.0f} {mean['total_cycles']:7.0f} {mean['sweep_pct']:7.1f}"
                  f" {mean['tests_per_cycle']:11.2f} {mean['issue_pct']:7.1f}")


if __name__ == "__main__":
    main()
