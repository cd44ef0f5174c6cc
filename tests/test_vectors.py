import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import pytest  # noqa: E402

from lpm.image import ADDR_FENCE, ADDR_NODE, Image  # noqa: E402
from lpm.node import NodeWord, bank_of  # noqa: E402
from lpm.vectors import (  # noqa: E402
    CASES, HEADER, KeyVector, bank_conflicts, cfg_words, generate, read_cfg, read_keys,
    stage_reads, verify,
)
from lpm.walk import linked_nodes, lookup  # noqa: E402

CASE_ROOT = Path(__file__).resolve().parent / "cases"


def image_of(name, *files):
    image = Image.replay(read_cfg(CASE_ROOT / name / "cfg.hex"))
    for filename in files:
        image = Image.replay(read_cfg(CASE_ROOT / name / filename), image)
    return image


def keys_of(name, filename="keys.hex"):
    return read_keys(CASE_ROOT / name / filename)


def node_writes(writes):
    return [divmod((address - ADDR_NODE) >> 3, 2048) for address, _ in writes
            if address >= ADDR_NODE and address & 4]


# FILES
def test_key_word_layout():
    vector = KeyVector(key=1, tag=0x3FF, tsel=0xA, af=2, port=1, gap=0xF, leaf=0x3FFE, status=0xE,
                       alt_leaf=0x1234, alt_status=1, alt_valid=1)
    assert f"{vector.encode():064x}" == "00000000000000f111234e3ffe12a3ff" + "0" * 31 + "1"
    assert KeyVector.decode(vector.encode()) == vector


def test_cfg_word_layout():
    image = Image()
    image.write_node(1, 0x7F8, 0x0123456789ABCDEF)
    assert [f"{w:016x}" for w in cfg_words(image.writes)] == ["00017fc089abcdef", "00017fc401234567"]


def test_cases_are_generated_from_the_model(tmp_path):
    generate(tmp_path)
    for name in CASES:
        fresh = sorted(p.name for p in (tmp_path / name).glob("*.hex"))
        kept = sorted(p.name for p in (CASE_ROOT / name).glob("*.hex"))
        assert fresh == kept, name
        for filename in fresh:
            assert (tmp_path / name / filename).read_text() == (CASE_ROOT / name / filename).read_text(), \
                f"{name}/{filename} differs: run python3 -m lpm.vectors --out tests/cases from model/"


@pytest.mark.parametrize("name", sorted(CASES))
def test_case_matches_the_model(name):
    assert verify(CASE_ROOT / name) == []


@pytest.mark.parametrize("name", sorted(CASES))
def test_file_format(name):
    for path in sorted((CASE_ROOT / name).glob("*.hex")):
        lines = path.read_text().splitlines()
        assert lines[0] == HEADER
        digits = 64 if path.name.startswith("keys") else 16
        assert all(len(line) == digits for line in lines[1:]), path
        assert int(lines[1], 16) == len(lines) - 2
    for filename in ("keys.hex", "keys2.hex"):
        if (CASE_ROOT / name / filename).exists():
            for vector in keys_of(name, filename):
                assert vector.port in (0, 1) and vector.gap <= 15 and vector.af < 4
                assert vector.leaf < 0x4000 and vector.alt_leaf < 0x4000 and vector.alt_valid in (0, 1)


def test_total_size():
    total = sum(p.stat().st_size for p in CASE_ROOT.rglob("*.hex"))
    assert total < 8 * 1024 * 1024


# WORKLOADS
@pytest.mark.parametrize("name", ["workload_lat", "workload_v4", "workload_v6", "hostroutes", "sametable"])
def test_no_bank_conflict(name):
    assert bank_conflicts(stage_reads(image_of(name), keys_of(name))) == []


def test_workload_sizes():
    v4 = keys_of("workload_v4")
    assert len(v4) >= 10000 and {v.gap for v in v4} == {0} and {v.af for v in v4} == {0}
    assert Counter(v.port for v in v4) == {0: len(v4) // 2, 1: len(v4) // 2}
    v6 = keys_of("workload_v6")
    assert len(v6) >= 5000 and {v.gap for v in v6} == {0} and {v.af for v in v6} == {1}
    assert {v.port for v in v6} == {0}


def test_workload_lat_passes():
    image = image_of("workload_lat")
    for index, vector in enumerate(keys_of("workload_lat")):
        assert vector.gap == 15 and vector.port == index % 2 and vector.af == 0
        assert lookup(image, vector.key, vector.tsel, vector.af).passes == 1 + (index // 2) % 2


def test_hostroutes_hit_end_level_prefixes():
    image = image_of("hostroutes")
    hits = Counter()
    for vector in keys_of("hostroutes"):
        result = lookup(image, vector.key, vector.tsel, vector.af)
        level, stage, node = result.reads[-1]
        word = NodeWord.decode(image.nodes[(stage, node)])
        nibble = (vector.key >> (124 - 4 * level)) & 0xF
        if word.end_node and word.ext_map >> nibble & 1:
            assert level == (7 if vector.af == 0 else 15)
            assert result.passes == (2 if vector.af == 0 else 4)
            hits[vector.af] += 1
    assert hits[0] >= 24 and hits[1] >= 24


def test_sametable_sends_pairs_on_both_ports():
    keys = keys_of("sametable")
    assert {v.tsel for v in keys} == {6}
    pairs = list(zip(keys[0::2], keys[1::2]))
    assert all(a.port == 0 and b.port == 1 for a, b in pairs)
    assert sum(a.key == b.key for a, b in pairs) >= len(pairs) // 2


def test_contended_has_bank_conflicts():
    keys = keys_of("contended")
    assert len(bank_conflicts(stage_reads(image_of("contended"), keys))) >= 16
    assert {v.af for v in keys} == {0, 1, 2, 3}
    assert len({v.tsel for v in keys}) >= 6
    assert len({v.gap for v in keys}) == 16


def test_mixed_overloads_the_lanes():
    image = image_of("mixed")
    keys = keys_of("mixed")
    assert {v.gap for v in keys} == {0} and {v.status for v in keys} <= {0x0, 0x1}
    port0 = [v for v in keys if v.port == 0]
    port1 = [v for v in keys if v.port == 1]
    assert len(port0) == len(port1)
    assert [v.af for v in port0] == [1, 0] * (len(port0) // 2)
    assert {v.af for v in port1} == {0}
    passes = sum(lookup(image, v.key, v.tsel, v.af).passes for v in keys)
    assert passes * 4 >= len(keys) * 10


def test_solo_walks_share_bank_0():
    keys = keys_of("solo")
    reads = stage_reads(image_of("solo"), keys)
    for nodes in reads:
        assert {bank_of(n) for n in nodes} == {0} and len(nodes) == 32
    assert all(v.status in (0, 1) for v in keys)
    assert all(a.tsel != b.tsel for a, b in zip(keys[0::2], keys[1::2]))


# FENCE
def test_fence_rewrite_order():
    old = image_of("fence")
    new = image_of("fence", "cfg2.hex")
    rewrite = read_cfg(CASE_ROOT / "fence" / "cfg2.hex")
    assert all(address >= ADDR_NODE for address, _ in rewrite)
    written = node_writes(rewrite)
    old_linked = linked_nodes(old)
    in_place = [n for n in written if n in old_linked]
    assert len(in_place) == 2
    reuse = node_writes(read_cfg(CASE_ROOT / "fence" / "cfg3.hex"))
    assert reuse and not set(reuse) & linked_nodes(new)
    assert set(reuse) <= old_linked
    for name in CASES:
        for path in (CASE_ROOT / name).glob("cfg*.hex"):
            assert ADDR_FENCE not in {address for address, _ in read_cfg(path)}


def test_fence_keys():
    first = keys_of("fence")
    second = keys_of("fence", "keys2.hex")
    assert sum(v.alt_valid for v in first) >= 400
    assert not any(v.alt_valid for v in second)
    assert [v.tag for v in first + second] == [i % 1024 for i in range(len(first) + len(second))]


# DIRECTED CASES
def test_edges_expectations():
    # (table, top 16 key bits) -> (leaf, status), worked out by hand from the node words.
    expected = {
        (0, 0x0500): (0x0110, 1), (0, 0x6500): (0x0116, 1), (0, 0x7500): (0x3FFB, 0xB),
        (0, 0x8500): (0x0100, 1), (1, 0xA210): (0x0123, 1), (1, 0xA310): (0x3FFB, 0xB),
        (1, 0xA610): (0x3FFB, 0xB), (1, 0xA910): (0x0120, 1), (1, 0x5000): (0, 0),
        (2, 0x1000): (0x3FF7, 1), (2, 0x2000): (0x3FFB, 0xB), (3, 0x7000): (0x3FFB, 0xB),
        (4, 0x9000): (0x3FFB, 0xB), (6, 0x0010): (0x0400, 1), (6, 0x0005): (0x3FF6, 1),
        (6, 0x0003): (0x3FF7, 1), (6, 0x0009): (0x3FFB, 0xB), (7, 0x0000): (0x0001, 1),
        (7, 0x7000): (0x3FFB, 0xB), (8, 0x1000): (0x0123, 1), (9, 0x1000): (0, 0),
        (10, 0x2001): (0x0456, 1), (11, 0x1000): (0x0300, 1), (11, 0xC000): (0x0301, 1),
        (12, 0x1000): (0x0330, 1), (12, 0xC000): (0x0320, 1), (13, 0x3C50): (0x0340, 1),
    }
    found = {}
    for vector in keys_of("edges"):
        found[(vector.tsel, vector.key >> 112)] = (vector.leaf, vector.status)
    for where, result in expected.items():
        assert found[where] == result, where
    chain = {v.key >> 64: v.leaf for v in keys_of("edges") if v.tsel == 5}
    assert chain[0x20010DB81234567E] == 0x3FF7 and chain[0x20010DB81234567F] == 0x3FFB


def test_errors_cover_every_cause():
    keys = keys_of("errors")
    statuses = Counter(v.status for v in keys)
    for status in (0x1, 0x8, 0x9, 0xA, 0xC, 0xE):
        assert statuses[status] >= 2, status
    depth = [v for v in keys if v.status == 0xA]
    assert {v.af for v in depth} == {0, 1}
    image = image_of("errors")
    ipv4_depth = [v for v in depth if v.af == 0][0]
    assert lookup(image, ipv4_depth.key, ipv4_depth.tsel, 0).passes == 3
