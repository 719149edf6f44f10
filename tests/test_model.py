import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from ipu_model import (  # noqa: E402
    Beat,
    BoxConfig,
    Config,
    VisitReads,
    all_hits,
    convert_record,
    distance_to_box,
    key_of,
    pack_record,
    pack_words,
    run_timestep,
    sweep_statistics,
    unpack_record,
)
from workload import plan_workload  # noqa: E402

LAST = 1 << 63


def make_config(boxes, rows=8, cutoff=256, node_id=20, home_count=0):
    config = Config(rows=rows, cutoff=cutoff, node_id=node_id, home_count=home_count)
    for box, (offset, node) in boxes.items():
        config.boxes[box] = BoxConfig(enable=True, offset=offset, node=node)
    return config


def beats_of(box, records, last=False):
    beats = []
    for start in range(0, len(records), 2):
        pair = list(records[start:start + 2])
        valid = 3 if len(pair) == 2 else 1
        beats.append(Beat(valid=valid, last=False, box=box, records=tuple(pair + [0] * (2 - len(pair)))))
    if last:
        beats[-1].last = True
    return beats


def run(config, beats, homes):
    config.home_count = len(homes)
    return run_timestep(config, beats, homes)


# RECORDS AND DISTANCES

def test_record_fields_at_their_limits():
    word = pack_record(-4096, 4095, -1, 16383, 2047)
    assert word == 0xFFFFFFFFFDFFF000
    assert unpack_record(word) == (-4096, 4095, -1, 16383, 2047)


def test_frame_conversion():
    assert unpack_record(convert_record(pack_record(0, 5, 7, 9, 3), (1, 0, 0))) == (2048, 5, 7, 9, 3)
    assert unpack_record(convert_record(pack_record(2047, 2047, 7, 9, 3), (-1, -1, 0))) == (-1, -1, 7, 9, 3)
    assert unpack_record(convert_record(pack_record(2047, 0, 0, 0, 0), (1, 0, 0))) == (4095, 0, 0, 0, 0)


def test_distances():
    assert distance_to_box((0, 0, 0), (-1, -1, -1)) == 3
    assert distance_to_box((2047, 2047, 2047), (1, 1, 1)) == 3
    assert distance_to_box((1900, 1800, 500), (1, 1, 0)) == 396
    assert key_of((1000, -300, 2500)) == 753
    assert key_of((-4096, 4095, 0)) == 6144


# OWNERSHIP

@pytest.mark.parametrize("key, box_node, pairs, errors, tests", [
    (100, 21, [(0, 7, 4)], 0, 1),
    (100, 19, [], 0, 1),
    (100, 20, [], 8, 1),
    (99, 19, [(0, 7, 4)], 0, 1),
    (101, 21, [], 0, 0),
])
def test_ties_and_equal_node_ids(key, box_node, pairs, errors, tests):
    config = make_config({4: ((1, 0, 0), box_node)})
    beats = beats_of(4, [pack_record(99, 1000, 1000, key, 7)], last=True)
    result = run(config, beats, [(1948, 1000, 1000)])
    assert result.pairs == pairs
    assert result.errors == errors
    assert result.tests_issued == tests


def test_tie_word_value():
    config = make_config({4: ((1, 0, 0), 21)})
    beats = beats_of(4, [pack_record(99, 1000, 1000, 100, 7)], last=True)
    assert run(config, beats, [(1948, 1000, 1000)]).words == [0x8000000000801C01]


def test_corner_tie_at_the_coordinate_limits():
    config = make_config({0: ((-1, -1, -1), 21)})
    beats = beats_of(0, [pack_record(2047, 2047, 2047, 3, 1)], last=True)
    assert run(config, beats, [(0, 0, 0)]).pairs == [(0, 1, 0)]


# CUTOFF

CUTOFF_SHELL = [
    pack_record(52, 1000, 1000, 0, 1),
    pack_record(53, 1000, 1000, 0, 2),
    pack_record(52, 1050, 1025, 0, 3),
    pack_record(52, 1050, 1026, 0, 4),
    pack_record(2, 900, 1000, 0, 5),
    pack_record(53, 1051, 1026, 0, 6),
    pack_record(53, 1051, 1027, 0, 7),
]


@pytest.mark.parametrize("cutoff, indices", [
    (100, [1, 3, 5]),
    (101, [1, 2, 3, 4, 5, 6]),
    (99, []),
    (150, [1, 2, 3, 4, 5, 6, 7]),
    (0, []),
])
def test_cutoff_edges(cutoff, indices):
    config = make_config({4: ((1, 0, 0), 99)}, cutoff=cutoff)
    result = run(config, beats_of(4, CUTOFF_SHELL, last=True), [(2000, 1000, 1000)])
    assert [pair[1] for pair in result.pairs] == indices


# VISITS

def one_word_box_case():
    config = make_config({1: ((1, 0, 0), 30), 2: ((0, 1, 0), 30), 3: ((1, 1, 0), 30)}, rows=2)
    box1 = [pack_record(0, 1750, 500, key, 100 + i) for i, key in enumerate([10, 20, 150, 160, 170, 180])]
    box2 = [pack_record(1800, 0, 500, key, 200 + i) for i, key in enumerate([5, 6, 7])]
    box3 = [pack_record(0, 0, 500, key, 300 + i) for i, key in enumerate([30, 40, 50, 60, 500])]
    beats = beats_of(1, box1) + beats_of(2, box2) + beats_of(3, box3, last=True)
    homes = [(1900, 1800, 500), (1950, 1700, 500)]
    return config, beats, homes


def test_one_word_box_between_two_others():
    result = run(*one_word_box_case())
    assert result.tests_issued == 24
    assert result.pairs == [
        (0, 100, 1), (1, 100, 1), (0, 101, 1), (1, 101, 1),
        (0, 200, 2), (0, 201, 2), (0, 202, 2),
        (0, 300, 3), (0, 301, 3), (0, 302, 3), (0, 303, 3),
    ]
    assert len(result.words) == 6
    assert result.words[-1] >> 52 == 0x805
    assert result.fill[1] == (0, 6, 10, 180, 0, 0)
    assert result.fill[2] == (6, 3, 5, 7, 0, 0)
    assert result.fill[3] == (9, 5, 30, 500, 0, 0)
    assert result.slots_used == 14


def key_ended_case(fail_slot):
    config = make_config({0: ((0, -1, 0), 30), 5: ((1, 0, 0), 30)}, rows=1)
    keys = list(range(1, 11))
    if fail_slot is not None:
        keys = [key if i < fail_slot else 149 + i for i, key in enumerate(keys)]
    box0 = [pack_record(500, 2000, 1000, 1, i) for i in range(3)]
    box5 = [pack_record(0, 1000, 1000, key, i) for i, key in enumerate(keys)]
    beats = beats_of(0, box0) + beats_of(5, box5, last=True)
    return config, beats, [(1900, 1000, 1000)]


@pytest.mark.parametrize("fail_slot, box_tests", [
    (None, 10),
    (9, 10),
    (8, 10),
    (7, 8),
    (4, 8),
    (3, 4),
    (0, 0),
])
def test_key_ended_visit(fail_slot, box_tests):
    result = run(*key_ended_case(fail_slot))
    assert result.fill[5][0] == 3
    assert result.tests_issued == 3 + box_tests


# Box 5 holds 10 atoms from slot 3, so its three reads start at slots 3, 7 and
# 11, and a read at slot 15 would lie past its end.
@pytest.mark.parametrize("fail_slot, reads", [
    (None, 3),
    (9, 3),
    (8, 3),
    (7, 2),
    (4, 2),
    (3, 1),
])
def test_reads_of_each_visit(fail_slot, reads):
    config, beats, homes = key_ended_case(fail_slot)
    config.home_count = len(homes)
    visits = sweep_statistics(config, beats, homes).visit_reads
    assert visits == [
        VisitReads(box=0, base=0, words=1, reads=1, key_ended=False),
        VisitReads(box=5, base=3, words=3, reads=reads, key_ended=fail_slot is not None),
    ]


def test_box_whose_first_key_fails_has_no_visit():
    config, beats, homes = key_ended_case(0)
    config.home_count = len(homes)
    visits = sweep_statistics(config, beats, homes).visit_reads
    assert [visit.box for visit in visits] == [0]


def test_box_skipped_for_one_group_and_swept_for_the_next():
    config = make_config({7: ((1, 0, 0), 30)}, rows=2)
    beats = beats_of(7, [pack_record(100, 1000, 1000, key, i) for i, key in enumerate([200, 210, 220])], last=True)
    result = run(config, beats, [(1900, 1000, 1000), (1910, 1000, 1000), (1500, 1000, 1000), (1600, 1000, 1000)])
    assert result.tests_issued == 6
    assert result.pairs == []
    assert result.words == [LAST]


def test_order_flag_sweeps_a_box_past_its_first_key():
    config = make_config({7: ((1, 0, 0), 30)}, rows=2)
    beats = beats_of(7, [pack_record(100, 1000, 1000, key, i) for i, key in enumerate([200, 190, 220])], last=True)
    result = run(config, beats, [(1900, 1000, 1000), (1910, 1000, 1000), (1500, 1000, 1000), (1600, 1000, 1000)])
    assert result.tests_issued == 12
    assert result.errors == 2
    assert result.fill[7] == (0, 3, 200, 220, 1, 0)


@pytest.mark.parametrize("count", range(2, 10))
def test_order_error_sweeps_by_count(count):
    config = make_config({5: ((1, 0, 0), 30)}, rows=1)
    keys = [200 + i for i in range(count)]
    keys[-1] = 199
    beats = beats_of(5, [pack_record(0, 1000, 1000, key, i) for i, key in enumerate(keys)], last=True)
    result = run(config, beats, [(1900, 1000, 1000)])
    assert result.tests_issued == count
    assert result.fill[5][4] == 1
    assert result.errors == 2


def test_ascending_box_past_the_limit_is_not_swept():
    config = make_config({5: ((1, 0, 0), 30)}, rows=1)
    beats = beats_of(5, [pack_record(0, 1000, 1000, 200 + i, i) for i in range(9)], last=True)
    result = run(config, beats, [(1900, 1000, 1000)])
    assert result.tests_issued == 0
    assert result.errors == 0


# INGEST

@pytest.mark.parametrize("records, count, last_key", [
    (1024, 1024, 127),
    (1025, 1024, 127),
    (1026, 1024, 127),
])
def test_shell_overflow(records, count, last_key):
    config = make_config({2: ((1, 0, 0), 30), 3: ((0, 1, 0), 30)}, rows=1)
    shell = [pack_record(0, 1000, 1000, i // 8, i % 2048) for i in range(records)]
    beats = beats_of(2, shell, last=True)
    beats += beats_of(3, [pack_record(0, 0, 0, 0, 0)] * 2)
    result = run(config, beats, [(1900, 1000, 1000)])
    assert result.fill[2] == (0, count, 0, last_key, 0, 0)
    assert result.slots_used == 1024
    assert result.errors == (0 if records == 1024 else 4)
    assert result.tests_issued == 1024
    assert result.fill[3] == (0, 0, 0, 0, 0, 0)


def test_overflow_beats_before_the_last_beat_are_dropped():
    config = make_config({2: ((1, 0, 0), 30), 3: ((0, 1, 0), 30)}, rows=1)
    beats = beats_of(2, [pack_record(0, 1000, 1000, 0, i % 2048) for i in range(1024)])
    beats += beats_of(3, [pack_record(0, 0, 0, 0, 0)] * 3, last=True)
    beats += beats_of(3, [pack_record(0, 0, 0, 0, 0)] * 2)
    result = run(config, beats, [])
    assert result.fill[3] == (0, 0, 0, 0, 0, 0)
    assert result.errors == 4
    assert result.words == [LAST]


def test_repeated_box():
    config = make_config({3: ((1, 0, 0), 30), 5: ((0, 1, 0), 30)}, rows=1)
    records = [pack_record(0, 1000, 1000, i, i) for i in range(8)]
    beats = beats_of(3, records[0:4]) + beats_of(5, records[4:6]) + beats_of(3, records[6:8])
    beats += beats_of(5, records[0:2], last=True)
    result = run(config, beats, [])
    assert result.fill[3] == (0, 4, 0, 3, 0, 1)
    assert result.fill[5] == (4, 4, 4, 1, 1, 0)
    assert result.errors == 3
    assert result.slots_used == 8


def test_disabled_box():
    config = make_config({3: ((1, 0, 0), 30)}, rows=1)
    beats = beats_of(6, [pack_record(0, 0, 0, 0, 1)]) + beats_of(3, [pack_record(0, 0, 0, 0, 2)], last=True)
    result = run(config, beats, [])
    assert result.errors == 16
    assert result.fill[3] == (0, 1, 0, 0, 0, 0)
    assert result.fill[6] == (0, 0, 0, 0, 0, 0)
    assert result.slots_used == 1


def test_last_beat_without_records():
    config = make_config({3: ((1, 0, 0), 30)}, rows=1)
    beats = beats_of(3, [pack_record(0, 0, 0, 0, 2)] * 3)
    beats.append(Beat(valid=0, last=True, box=9, records=(0, 0)))
    beats += beats_of(3, [pack_record(0, 0, 0, 0, 2)])
    result = run(config, beats, [])
    assert result.errors == 0
    assert result.slots_used == 3


def test_second_record_alone():
    config = make_config({3: ((1, 0, 0), 30)}, rows=1)
    beats = [Beat(valid=2, last=True, box=3, records=(pack_record(0, 0, 0, 4, 1), pack_record(0, 0, 0, 5, 2)))]
    result = run(config, beats, [])
    assert result.fill[3] == (0, 1, 5, 5, 0, 0)


# GROUPS AND WORDS

def test_partial_last_group():
    config = make_config({4: ((1, 0, 0), 30)}, rows=4)
    beats = beats_of(4, [pack_record(0, 1000, 1000, 0, 40 + i) for i in range(3)], last=True)
    homes = [(1900 + i, 1000, 1000) for i in range(6)]
    result = run(config, beats, homes)
    assert result.tests_issued == 18
    assert len(result.pairs) == 18
    assert result.pairs[12:] == [(4, 40, 4), (5, 40, 4), (4, 41, 4), (5, 41, 4), (4, 42, 4), (5, 42, 4)]
    assert len(result.words) == 10
    assert result.words[-1] == LAST | 9 << 52


def test_home_count_zero():
    config = make_config({4: ((1, 0, 0), 30)}, rows=8)
    beats = beats_of(4, [pack_record(0, 1000, 1000, 0, i) for i in range(3)], last=True)
    result = run(config, beats, [])
    assert result.tests_issued == 0
    assert result.pairs == []
    assert result.words == [LAST]
    assert result.fill[4] == (0, 3, 0, 0, 0, 0)


def test_final_word_rule():
    one = 19181579
    two = 21279757
    assert pack_words([]) == [LAST]
    assert pack_words([(5, 300, 9)]) == [LAST | one]
    assert pack_words([(5, 300, 9), (6, 301, 10)]) == [one | two << 26, LAST | 1 << 52]
    assert pack_words([(5, 300, 9), (6, 301, 10), (5, 300, 9)]) == [one | two << 26, LAST | 1 << 52 | one]


def test_sequence_count_wraps():
    words = pack_words([(1, 1, 1)] * 4097)
    assert len(words) == 2049
    assert words[2047] >> 52 == 2047
    assert words[2048] >> 52 == 0x800
    assert words[2048] & 1 == 1


# WORKLOAD

@pytest.mark.parametrize("spatial", [False, True])
def test_workload_pairs_match_every_hit(spatial):
    config, beats, homes = plan_workload(1, spatial=spatial)
    result = run_timestep(config, beats, homes)
    assert len(set(result.pairs)) == len(result.pairs)
    assert set(result.pairs) == all_hits(config, beats, homes)
    assert result.errors == 0


def test_box_order_on_the_link_does_not_change_the_output():
    config, beats, homes = plan_workload(2)
    reordered = plan_workload(2, box_order=[17, 9, 14, 10, 16, 12, 11, 15])[1]
    first = run_timestep(config, beats, homes)
    second = run_timestep(config, reordered, homes)
    assert first.words == second.words
    assert first.tests_issued == second.tests_issued
    assert first.fill != second.fill
