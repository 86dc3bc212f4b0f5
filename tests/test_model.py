import bisect
import filecmp
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import gen_cases  # noqa: E402
from model.nodes import (  # noqa: E402
    KEY_MAX, LINE_BYTES, MALFORMED_KINDS, Memory, build_malformed, build_tree,
)
from model.walk import END_BAD_NODE, END_LIMIT, END_READ_ERROR, END_TREE, END_UPPER, scan  # noqa: E402


def filtered(pairs, lower, upper, limit):
    """Records and end reason that a sorted list gives for one scan."""
    if limit == 0:
        return [], END_LIMIT
    if lower > upper:
        return [], END_UPPER
    keys = [key for key, _ in pairs]
    first = bisect.bisect_left(keys, lower)
    last = bisect.bisect_right(keys, upper)
    selected = pairs[first:last][:limit]
    if len(selected) == limit:
        return selected, END_LIMIT
    return selected, END_UPPER if last < len(keys) else END_TREE


def random_bound(rng, keys):
    choice = rng.random()
    if choice < 0.4:
        return rng.choice(keys)
    if choice < 0.7:
        kept = rng.randint(1, 15)
        tail = 8 * (16 - kept)
        return rng.choice(keys) >> tail << tail | rng.getrandbits(tail)
    return rng.getrandbits(128)


@pytest.mark.parametrize("seed", range(12))
def test_scans_match_sorted_filter(seed):
    rng = random.Random(seed)
    memory = Memory()
    pairs = gen_cases.clustered_pairs(rng, rng.choice([1, 2, 5, 40, 300, 1500]))
    keys = [key for key, _ in pairs]
    root = build_tree(memory, pairs)

    for _ in range(150):
        lower, upper = random_bound(rng, keys), random_bound(rng, keys)
        if rng.random() < 0.8:
            lower, upper = min(lower, upper), max(lower, upper)
        limit = rng.choice([0, 1, 2, 3, 10, 0xFFFF])
        result = scan(memory.lines, {}, lower, upper, root, limit)
        records, reason = filtered(pairs, lower, upper, limit)
        assert result.records == records
        assert result.reason == reason
        assert result.count == len(records)
        assert result.visits <= len(result.reads)


def test_specification_examples():
    memory = Memory()
    root = build_tree(memory, [(2, 20), (9, 90)])
    result = scan(memory.lines, {}, 3, 5, root, 100)
    assert (result.records, result.reason, result.count) == ([], END_UPPER, 0)
    assert result.reads == [root // LINE_BYTES]

    root = build_tree(memory, [(2, 20), (4, 40)])
    result = scan(memory.lines, {}, 3, 5, root, 100)
    assert (result.records, result.reason, result.count) == ([(4, 40)], END_TREE, 1)
    assert result.visits == 3
    assert result.reads[0] == result.reads[3] == root // LINE_BYTES


def test_limit_zero_and_crossed_bounds_read_nothing():
    memory = Memory()
    root = build_tree(memory, [(5, 1), (6, 2)])
    assert scan(memory.lines, {}, 0, KEY_MAX, root, 0)[1:] == (END_LIMIT, 0, [], 0)
    assert scan(memory.lines, {}, 7, 6, root, 4)[1:] == (END_UPPER, 0, [], 0)


def test_read_errors_end_the_scan():
    memory = Memory()
    pairs = [(key << 64, key) for key in range(1, 9)]
    root = build_tree(memory, pairs)
    clean = scan(memory.lines, {}, 0, KEY_MAX, root, 100)
    assert clean.count == 8

    for position in range(len(clean.reads)):
        errors = {clean.reads[position]}
        result = scan(memory.lines, errors, 0, KEY_MAX, root, 100)
        assert result.reason == END_READ_ERROR
        assert result.reads == clean.reads[:result.reads.index(clean.reads[position]) + 1]


def test_byte_255_pops_without_a_read():
    memory = Memory()
    pairs = [(0x01 << 120, 1), (0x02 << 120, 2), (0xFF << 120, 3)]
    root = build_tree(memory, pairs)
    result = scan(memory.lines, {}, 0, KEY_MAX, root, 100)
    assert result.reason == END_TREE
    assert result.reads.count(root // LINE_BYTES) == 3


@pytest.mark.parametrize("kind", MALFORMED_KINDS)
def test_malformed_nodes(kind):
    memory = Memory()
    root, good = build_malformed(memory, kind)
    result = scan(memory.lines, {}, 0, KEY_MAX, root, 100)
    assert result.reason == END_BAD_NODE
    assert [key for key, _ in result.records] == good


def test_committed_cases_are_current(tmp_path):
    for name, make in gen_cases.MAKERS.items():
        make().write(tmp_path / name)
        for file in ("mem.hex", "err.hex", "cmd.hex", "exp.hex", "info.hex"):
            committed = ROOT / "tests" / "cases" / name / file
            assert committed.is_file(), f"{committed} is missing"
            assert filecmp.cmp(committed, tmp_path / name / file, shallow=False), \
                f"{name}/{file} differs, rerun model/gen_cases.py --out tests/cases"
