import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import pytest  # noqa: E402

from lpm.image import Image, RootEntry, node_high_address, node_low_address, root_address  # noqa: E402
from lpm.node import (  # noqa: E402
    AF_IPV4, AF_IPV6, LEAF_LIMIT, NODE_NONE, STAGES, NodeWord, parity_ok, status_of,
)
from lpm.table import (  # noqa: E402
    LeafAllocator, NodeAllocator, Route, Table, build, random_keys, random_routes, update,
)
from lpm.walk import brute_force, linked_nodes, lookup  # noqa: E402


# NODE WORD AND REGISTERS
def test_node_word_fields():
    word = NodeWord(ext_map=0x8001, int_map=0x4001, child_base=0x401, leaf_base=0x2001,
                    end_node=True, valid=True).encode()
    assert word & 0xFFFF == 0x8001
    assert (word >> 16) & 0x7FFF == 0x4001
    assert (word >> 31) & 0x7FF == 0x401
    assert (word >> 42) & 0x3FFF == 0x2001
    assert (word >> 56) & 1 == 1
    assert (word >> 57) & 1 == 1
    assert (word >> 58) & 0x1F == 0
    assert parity_ok(word)
    assert NodeWord.decode(word) == NodeWord(0x8001, 0x4001, 0x401, 0x2001, True, True)


def test_parity_is_even_over_all_bits():
    assert NodeWord(valid=False).encode() == 0
    assert NodeWord(valid=True).encode() == 1 << 57 | 1 << 63
    assert NodeWord(valid=True, spare=1).encode() == 1 << 57 | 1 << 58
    bad = NodeWord(valid=True, bad_parity=True).encode()
    assert bad == 1 << 57 and not parity_ok(bad)
    assert NodeWord.decode(bad).bad_parity


def test_register_map():
    assert root_address(0) == 0x100 and root_address(15) == 0x13C
    assert node_low_address(0, 0) == 0x10000
    assert node_high_address(0, 0) == 0x10004
    assert node_low_address(3, 0x7FF) == 0x1FFF8
    assert node_low_address(1, 2) == 0x10000 + 8 * (2048 + 2)
    entry = RootEntry(True, AF_IPV6, 0x123, 0x2ABC)
    assert entry.encode() == 1 << 27 | 1 << 25 | 0x123 << 14 | 0x2ABC
    assert RootEntry.decode(entry.encode() | 0xF0000000) == entry


def test_node_high_commits_held_low_word():
    image = Image()
    image.write(node_low_address(2, 5), 0x11111111)
    image.write(node_high_address(2, 5), 0x22222222)
    image.write(node_high_address(2, 6), 0x33333333)
    assert image.nodes[(2, 5)] == 0x2222222211111111
    assert image.nodes[(2, 6)] == 0x3333333311111111
    replayed = Image.replay(image.writes)
    assert replayed.nodes == image.nodes


def test_status_codes():
    assert status_of(0) == 0x0
    assert status_of(1) == 0x1
    assert status_of(0x3FF7) == 0x1
    assert [status_of(0x3FF8 + c) for c in range(8)] == list(range(0x8, 0x10))


# TABLE BUILDER
def test_leaf_order_and_end_node():
    routes = [Route.of(AF_IPV4, 0x0A000000, 8), Route.of(AF_IPV4, 0x0A010203, 32),
              Route.of(AF_IPV4, 0x0A010201, 32), Route.of(AF_IPV4, 0x0A010200, 30),
              Route.of(AF_IPV4, 0x0A010200, 28), Route.of(AF_IPV4, 0, 0)]
    table = Table(0, AF_IPV4, routes)
    image = Image()
    build(image, [table], NodeAllocator(), LeafAllocator(0x40))
    last = table.node_at(0x0A010200, 7)
    assert last.end and last.level == 7
    word = last.word()
    assert word.int_map == 1 | 1 << 3 and word.ext_map == 1 << 1 | 1 << 3
    base = word.leaf_base
    assert table.leaf_of[Route.of(AF_IPV4, 0x0A010200, 28)] == base
    assert table.leaf_of[Route.of(AF_IPV4, 0x0A010200, 30)] == base + 1
    assert table.leaf_of[Route.of(AF_IPV4, 0x0A010201, 32)] == base + 2
    assert table.leaf_of[Route.of(AF_IPV4, 0x0A010203, 32)] == base + 3
    assert table.trie.word().int_map == 1
    key = Route.of(AF_IPV4, 0x0A010203, 32).key()
    result = lookup(image, key, 0, AF_IPV4)
    assert result.leaf == base + 3 and result.passes == 2


def test_allocation_rules():
    rng = random.Random(11)
    for mode in ("bump", "random", "disjoint", "aligned"):
        nodes = NodeAllocator(mode, rng)
        for _ in range(8 if mode == "disjoint" else 300):
            stage = rng.randrange(STAGES)
            size = rng.randint(1, 1 if mode == "disjoint" else 16)
            base = nodes.block(stage, size)
            assert base + size - 1 < NODE_NONE
    nodes = NodeAllocator("bump")
    for _ in range(2047):
        nodes.block(0, 1)
    assert (0, NODE_NONE) not in nodes.used
    with pytest.raises(Exception):
        nodes.block(0, 1)
    leaves = LeafAllocator(LEAF_LIMIT - 4)
    leaves.block(4)
    with pytest.raises(Exception):
        leaves.block(1)


def test_disjoint_tables_give_banks_of_their_own():
    rng = random.Random(5)
    routes = random_routes(rng, AF_IPV4, 3, sites=1)
    table = Table(0, AF_IPV4, routes)
    nodes = NodeAllocator("disjoint")
    build(Image(), [table], nodes, LeafAllocator())
    for stage in range(STAGES):
        used = [n for s, n in nodes.used if s == stage]
        assert len({n & 7 for n in used}) == len(used)


# WALK AGAINST BRUTE FORCE
def random_image(rng):
    image = Image()
    nodes = NodeAllocator(rng.choice(["bump", "random"]), rng)
    leaves = LeafAllocator(rng.randint(1, 500))
    tables = []
    for tsel in rng.sample(range(16), rng.randint(1, 4)):
        family = rng.choice([AF_IPV4, AF_IPV6])
        count = rng.choice([0, 1, 5, 20, 60])
        routes = random_routes(rng, family, count, host_share=rng.choice([0.0, 0.2, 0.6]),
                               default_share=0.3, sites=rng.randint(1, 4))
        default_leaf = rng.choice([0, 0, 0x1234])
        tables.append(Table(tsel, family, routes, default_leaf, compress=rng.choice([0.0, 0.5, 1.0])))
    build(image, tables, nodes, leaves, rng)
    return image, tables


def check_table(image, table, keys):
    for key in keys:
        result = lookup(image, key, table.tsel, table.family)
        assert result.leaf == brute_force(table.routes, table.leaf_of, table.default_leaf, key, table.family)
        end = 7 if table.family == AF_IPV4 else 15
        assert result.passes <= end // 4 + 1


def test_walk_matches_brute_force_on_random_tables():
    tables_checked = 0
    for seed in range(300):
        rng = random.Random(seed)
        image, tables = random_image(rng)
        for table in tables:
            check_table(image, table, random_keys(rng, table, 40, noise=True))
            for route in table.routes:
                if route.length in (32, 64):
                    check_table(image, table, [route.key()])
            tables_checked += 1
        for (stage, node), word in image.nodes.items():
            assert node != NODE_NONE and parity_ok(word)
            fields = NodeWord.decode(word)
            count = fields.int_map.bit_count() + (fields.ext_map.bit_count() if fields.end_node else 0)
            if count:
                assert fields.leaf_base >= 1 and fields.leaf_base + count <= LEAF_LIMIT
    assert tables_checked >= 500


def test_every_leaf_is_distinct_and_allocated():
    rng = random.Random(99)
    image, tables = random_image(rng)
    leaves = [leaf for table in tables for leaf in table.leaf_of.values()]
    assert len(leaves) == len(set(leaves))
    assert all(0 < leaf < LEAF_LIMIT for leaf in leaves)


# TABLE REWRITE
def test_update_links_new_subtree_with_one_write():
    for seed in range(40):
        rng = random.Random(1000 + seed)
        family = rng.choice([AF_IPV4, AF_IPV6])
        table = Table(0, family, random_routes(rng, family, 40, sites=2))
        image = Image()
        nodes = NodeAllocator(rng.choice(["bump", "random"]), rng)
        leaves = LeafAllocator()
        build(image, [table], nodes, leaves)
        old_image = image.copy()
        old_linked = linked_nodes(image)
        image.take_writes()

        routes = set(table.routes)
        for route in rng.sample(sorted(routes), 5):
            routes.discard(route)
        for _ in range(5):
            bits = 32 if family == AF_IPV4 else 64
            routes.add(Route.of(family, rng.getrandbits(bits), rng.randint(1, bits)))
        routes = sorted(routes)
        if routes == table.routes:
            continue
        top, freed = update(image, table, routes, nodes, leaves)
        writes = image.take_writes()
        written = [(a - 0x10000) >> 3 for a, _ in writes if a & 4]
        written = [divmod(index, 2048) for index in written]
        assert written[-1] == (top.stage, top.node)
        assert not set(written[:-1]) & old_linked
        assert set(freed) <= old_linked and not set(freed) & linked_nodes(image)
        for key in random_keys(rng, table, 60):
            assert lookup(image, key, 0, family).leaf == brute_force(
                table.routes, table.leaf_of, 0, key, family)
        partial = Image.replay(writes[:-2], old_image)
        for key in random_keys(rng, table, 20):
            assert lookup(partial, key, 0, family).leaf == lookup(old_image, key, 0, family).leaf
