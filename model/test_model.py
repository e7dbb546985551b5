"""Merge-join reference model tests"""

import random
import time
from collections import Counter

import pytest

import make_cases
import merge_join_model as model
from merge_join_model import A_SIDE, B_SIDE, Status, join_job

FULL_MASK = 0xFFFF_FFFF


def relation(keys, first_row):
    return [(key, first_row + index) for index, key in enumerate(keys)]


def brute_force_join(key_mask, a_records, b_records):
    pairs = []
    for a_key, a_row in a_records:
        for b_key, b_row in b_records:
            if a_key & key_mask == b_key & key_mask:
                pairs.append((a_key & key_mask, a_row, b_row))
    return pairs


def joined_prefix(key_mask, tile_limit, a_records, b_records):
    """Return the records of A and B that fall in the joined steps, by sorting, not merging."""
    steps = len(a_records) + len(b_records)
    if tile_limit:
        steps = min(steps, model.TILE_STEPS * tile_limit)
    entries = sorted([(key & key_mask, A_SIDE, index) for index, (key, _) in enumerate(a_records)]
                     + [(key & key_mask, B_SIDE, index) for index, (key, _) in enumerate(b_records)])
    a_count = sum(1 for _, side, _ in entries[:steps] if side == A_SIDE)
    return a_records[:a_count], b_records[:steps - a_count]


def differences(key_mask, tile_limit, a_records, b_records):
    """Compare the model with a brute-force join of the joined steps, expecting no overflow."""
    result = join_job(key_mask, tile_limit, a_records, b_records)
    a_joined, b_joined = joined_prefix(key_mask, tile_limit, a_records, b_records)
    expected = Counter(brute_force_join(key_mask, a_joined, b_joined))
    found = Counter(result.records)
    problems = []
    if result.status.overflow:
        problems.append("overflow set")
    if found - expected:
        problems.append(f"{sum((found - expected).values())} extra pairs")
    if expected - found:
        problems.append(f"{sum((expected - found).values())} missing pairs")
    return problems


def random_relations(rng, steps, max_run, key_mask=FULL_MASK):
    """Return sorted relations with equal-key runs of up to max_run records a side."""
    a_keys = []
    b_keys = []
    key = rng.randrange(1 << 12)
    while len(a_keys) + len(b_keys) < steps:
        key += rng.randint(1, 3)
        a_keys += [key] * rng.choice([0, 1, rng.randint(1, max_run)])
        b_keys += [key] * rng.choice([0, 1, rng.randint(1, max_run)])

    # Move keys into bits 23:8 and set the bits that the mask removes
    noise = FULL_MASK & ~key_mask
    a_records = [((key << 8) & key_mask | rng.getrandbits(32) & noise, row)
                 for key, row in zip(a_keys, rng.sample(range(1 << 32), len(a_keys)))]
    b_records = [((key << 8) & key_mask | rng.getrandbits(32) & noise, row)
                 for key, row in zip(b_keys, rng.sample(range(1 << 32), len(b_keys)))]
    return a_records, b_records


def no_overflow_differences(seeds):
    """Return the seeds at which the model differs from the brute-force join."""
    failing = []
    for seed in seeds:
        rng = random.Random(seed)
        a_records, b_records = random_relations(rng, rng.randint(1, 400), max_run=4)
        if differences(FULL_MASK, 0, a_records, b_records):
            failing.append(seed)
    return failing


def check_five_per_side():
    """Return the differences from the hand-worked 5 x 5 run at boundary 1."""
    a_records = relation(list(range(1, 60)) + [100] * 5, 0)
    b_records = relation([100] * 5, 1000)
    result = join_job(FULL_MASK, 0, a_records, b_records)
    expected = Status(a_records=64, b_records=5, joined=0, tiles=1, overflow=True,
                      limit_reached=False)
    problems = []
    if result.records:
        problems.append(f"{len(result.records)} pairs emitted")
    if result.status != expected:
        problems.append(f"status {result.status}")
    return problems


# Hand-worked jobs

def test_one_pair():
    result = join_job(FULL_MASK, 0, [(5, 1), (9, 2)], [(5, 10)])
    assert result.records == [(5, 1, 10)]
    assert result.status == Status(2, 1, 1, 1, False, False)


def test_duplicates_inside_sub_slice():
    result = join_job(FULL_MASK, 0, [(1, 1), (2, 2), (2, 3), (4, 4)],
                      [(2, 10), (4, 11), (4, 12), (4, 13), (6, 14)])
    assert Counter(result.records) == Counter([(2, 2, 10), (2, 3, 10), (4, 4, 11), (4, 4, 12),
                                               (4, 4, 13)])
    assert result.status == Status(4, 5, 5, 1, False, False)


def test_mask_joins_low_byte_difference():
    result = join_job(0xFFFF_FF00, 0, [(0x0000_1256, 7)], [(0x0000_1234, 8)])
    assert result.records == [(0x0000_1200, 7, 8)]


def test_mask_applies_to_sorting():
    a_records = [(0x0000_12FF, 1), (0x0000_1300, 2)]
    b_records = [(0x0000_1200, 3), (0x0000_13AA, 4)]
    result = join_job(0xFFFF_FF00, 0, a_records, b_records)
    assert Counter(result.records) == Counter([(0x1200, 1, 3), (0x1300, 2, 4)])


def test_four_per_side_at_boundary():
    # A 1..60 and 100 x 4 fill steps 0 to 63, B 100 x 4 steps 64 to 67
    a_records = relation(list(range(1, 61)) + [100] * 4, 0)
    b_records = relation([100] * 4, 1000)
    result = join_job(FULL_MASK, 0, a_records, b_records)
    assert Counter(result.records) == Counter((100, a, b) for a in range(60, 64)
                                              for b in range(1000, 1004))
    assert result.status == Status(64, 4, 16, 1, False, False)


def test_five_per_side_at_boundary():
    assert check_five_per_side() == []


def test_run_split_inside_and_across():
    # B 100 x 5 at steps 61 to 65: 3 x 3 pairs in sub-slice 0, 3 x 2 across boundary 1
    a_records = relation(list(range(1, 59)) + [100] * 3, 0)
    b_records = relation([100] * 5, 1000)
    result = join_job(FULL_MASK, 0, a_records, b_records)
    assert len(result.records) == 15
    assert Counter(result.records) == Counter(brute_force_join(FULL_MASK, a_records, b_records))
    assert not result.status.overflow


def test_run_over_two_boundaries():
    # Sub-slice 1 holds A 100 x 36 and B 100 x 28, both boundaries overflow
    a_records = relation(list(range(1, 61)) + [100] * 40, 0)
    b_records = relation([100] * 40, 1000)
    result = join_job(FULL_MASK, 0, a_records, b_records)
    assert Counter(result.records) == Counter((100, a, b) for a in range(64, 100)
                                              for b in range(1000, 1028))
    assert result.status == Status(100, 40, 1008, 1, True, False)


def test_empty_group_overflows():
    # A 100 x 1 at step 62 and B 100 x 70 from step 63: boundary 2 has no A but 6 B records
    a_records = relation(list(range(1, 63)) + [100], 0)
    b_records = relation([100] * 70, 1000)
    result = join_job(FULL_MASK, 0, a_records, b_records)
    assert result.records == [(100, 62, 1000)]
    assert result.status.overflow


def test_empty_side_at_cut_boundary():
    # A 100 x 1 at step 63 and B 100 x 66 from step 64: boundary 1 overflows with 64 B records,
    # and boundary 2 is cut with no A record on its left, so it adds no pair and no overflow
    a_records = relation(list(range(1, 64)) + [100], 0)
    b_records = relation([100] * 66, 1000)
    result = join_job(FULL_MASK, 0, a_records, b_records)
    assert result.records == []
    assert result.status == Status(64, 66, 0, 1, True, False)


def test_boundary_without_equal_keys():
    a_records = relation(list(range(0, 128, 2)), 0)
    b_records = relation(list(range(1, 128, 2)), 1000)
    result = join_job(FULL_MASK, 0, a_records, b_records)
    assert result.records == []
    assert result.status == Status(64, 64, 0, 1, False, False)


# Tile limit

def test_tile_limit_counts_every_record():
    keys = list(range(600))
    result = join_job(FULL_MASK, 1, relation(keys, 0), relation(keys, 1000))
    assert Counter(result.records) == Counter((key, key, 1000 + key) for key in range(512))
    assert result.status == Status(600, 600, 512, 1, False, True)


def test_tile_limit_never_cuts_last_boundary():
    # A 511 x 2 at steps 1022 and 1023, B 511 at step 1024 is not joined
    a_records = relation(list(range(511)) + [511, 511], 0)
    b_records = relation(list(range(512)), 1000)
    result = join_job(FULL_MASK, 1, a_records, b_records)
    assert Counter(result.records) == Counter((key, key, 1000 + key) for key in range(511))
    assert result.status == Status(513, 512, 511, 1, False, True)


def test_tile_limit_exactly_filled():
    keys = list(range(1024))
    result = join_job(FULL_MASK, 2, relation(keys, 0), relation(keys, 5000))
    assert result.status == Status(1024, 1024, 1024, 2, False, False)


def test_tile_count():
    assert join_job(FULL_MASK, 0, relation(range(512), 0), relation(range(512), 0)).status.tiles == 1
    assert join_job(FULL_MASK, 0, relation(range(513), 0), relation(range(512), 0)).status.tiles == 2


# Empty relations

def test_both_empty():
    result = join_job(FULL_MASK, 0, [], [])
    assert result.records == []
    assert result.status == Status(0, 0, 0, 0, False, False)


def test_one_relation_empty():
    assert join_job(FULL_MASK, 0, [], relation(range(10), 0)).status == Status(0, 10, 0, 1, False, False)
    assert join_job(FULL_MASK, 3, relation(range(9), 0), []).status == Status(9, 0, 0, 1, False, False)


def test_unsorted_relation_is_refused():
    with pytest.raises(ValueError):
        join_job(FULL_MASK, 0, [(2, 0), (1, 1)], [])
    with pytest.raises(ValueError):
        join_job(0xFFFF_FF00, 0, [], [(0x0200, 0), (0x01FF, 1)])


# Random jobs against a brute-force join

def test_matches_brute_force_without_overflow():
    failing = no_overflow_differences(range(300))
    print(f"300 random jobs, {len(failing)} differ")
    assert failing == []


@pytest.mark.parametrize("key_mask", [FULL_MASK, 0xFFFF_FF00, 0x00FF_FF00], ids=hex)
def test_matches_brute_force_under_mask(key_mask):
    for seed in range(60):
        rng = random.Random(seed)
        a_records, b_records = random_relations(rng, rng.randint(1, 300), 4, key_mask)
        assert differences(key_mask, 0, a_records, b_records) == [], seed


def test_matches_brute_force_over_tiles():
    for seed in range(6):
        rng = random.Random(1000 + seed)
        a_records, b_records = random_relations(rng, rng.randint(2000, 3500), 4)
        assert differences(FULL_MASK, 0, a_records, b_records) == [], seed


def test_matches_brute_force_under_tile_limit():
    for seed in range(20):
        rng = random.Random(2000 + seed)
        a_records, b_records = random_relations(rng, rng.randint(900, 2600), 4)
        assert differences(FULL_MASK, rng.randint(1, 2), a_records, b_records) == [], seed


def test_long_runs_never_give_false_or_repeated_pairs():
    overflowed = 0
    for seed in range(200):
        rng = random.Random(3000 + seed)
        a_records, b_records = random_relations(rng, rng.randint(1, 500), 12)
        result = join_job(FULL_MASK, 0, a_records, b_records)
        expected = Counter(brute_force_join(FULL_MASK, a_records, b_records))
        found = Counter(result.records)
        assert not found - expected, seed
        if result.status.overflow:
            overflowed += 1
        else:
            assert found == expected, seed
    print(f"200 jobs with long runs, {overflowed} overflowed")
    assert overflowed > 0


# Broken models must be caught

def merge_ties_to_b(a_keys, b_keys):
    order = []
    i = 0
    j = 0
    while i < len(a_keys) or j < len(b_keys):
        if j == len(b_keys) or (i < len(a_keys) and a_keys[i] < b_keys[j]):
            order.append((A_SIDE, i))
            i += 1
        else:
            order.append((B_SIDE, j))
            j += 1
    return order


@pytest.mark.parametrize("name, attribute, value", [
    ("ties to B", "merge_order", merge_ties_to_b),
    ("3-record carry limit", "CARRY_LIMIT", 3),
])
def test_brute_force_catches_broken_model(monkeypatch, name, attribute, value):
    monkeypatch.setattr(model, attribute, value)
    failing = no_overflow_differences(range(300))
    print(f"{name}: {len(failing)} of 300 random jobs differ")
    assert failing


def test_hand_check_catches_five_record_limit(monkeypatch):
    monkeypatch.setattr(model, "CARRY_LIMIT", 5)
    problems = check_five_per_side()
    print(f"5-record carry limit: {problems}")
    assert problems


# Size

def test_fifty_thousand_records_a_side():
    rng = random.Random(4)
    a_records = relation(sorted(rng.randrange(60_000) for _ in range(50_000)), 0)
    b_records = relation(sorted(rng.randrange(60_000) for _ in range(50_000)), 0)
    started = time.perf_counter()
    result = join_job(FULL_MASK, 0, a_records, b_records)
    elapsed = time.perf_counter() - started
    print(f"50,000 records a side joined in {elapsed:.2f} s")
    assert result.status.a_records == 50_000
    assert result.status.b_records == 50_000
    assert result.status.tiles == 98
    assert elapsed < 10


# Cases file

def test_cases_file_is_current():
    text = make_cases.render(make_cases.build_jobs())
    assert make_cases.CASES_PATH.read_text() == text
    assert len(text) < 1_000_000
    assert sum(1 for line in text.splitlines() if not line.startswith("//")) < 65_536


def test_cases_file_matches_model():
    jobs = make_cases.read_cases(make_cases.CASES_PATH.read_text())
    assert 20 <= len(jobs) <= 40
    for key_mask, tile_limit, _, a_records, b_records, expected, joined in jobs:
        result = join_job(key_mask, tile_limit, a_records, b_records)
        status = result.status
        assert expected & FULL_MASK == len(result.records)
        assert (expected >> 32) & 0xFFFF == status.tiles
        assert bool(expected >> 48 & 1) == status.overflow
        assert bool(expected >> 49 & 1) == status.limit_reached
        assert Counter(joined) == Counter(result.records)


def test_cases_file_configuration_sequence():
    jobs = make_cases.read_cases(make_cases.CASES_PATH.read_text())
    in_force = (make_cases.RESET_MASK, make_cases.RESET_LIMIT)
    for key_mask, tile_limit, config_beat, *_ in jobs:
        if config_beat:
            in_force = (key_mask, tile_limit)
        assert (key_mask, tile_limit) == in_force


@pytest.mark.parametrize("name, overflow, limit_reached, min_tiles", [
    ("five_each_overflow", True, False, 1),
    ("four_each_exact", False, False, 1),
    ("one_side_overflow", True, False, 1),
    ("b_run_fills_sub_slice", True, False, 1),
    ("tile_boundary_runs", False, False, 3),
    ("two_boundary_runs", True, False, 2),
    ("run_30x30", False, False, 4),
    ("limit_one_4096", False, True, 1),
    ("limit_run_at_end", False, True, 1),
    ("limit_exact_fill", False, False, 1),
    ("limit_random", False, True, 2),
    ("limit_a_run_to_limit", True, True, 1),
])
def test_directed_jobs_keep_their_purpose(name, overflow, limit_reached, min_tiles):
    job = next(job for job in make_cases.build_jobs() if job.name == name)
    status = join_job(job.key_mask, job.tile_limit, job.a_records, job.b_records).status
    assert status.overflow == overflow
    assert status.limit_reached == limit_reached
    assert status.tiles >= min_tiles
