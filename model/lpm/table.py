from dataclasses import dataclass, field

from .image import RootEntry
from .node import (
    ADDRESS_BITS, BANKS, END_LEVEL, LEAF_LIMIT, NODE_NONE,
    STAGES, NodeWord, bank_of,
)


class AllocationError(Exception):
    pass


@dataclass(frozen=True, order=True)
class Route:
    """A prefix: its top `length` bits, left-aligned in the family's address width."""
    family: int
    length: int
    prefix: int

    def __post_init__(self):
        bits = ADDRESS_BITS[self.family]
        assert 0 <= self.length <= bits
        mask = ((1 << self.length) - 1) << (bits - self.length)
        assert self.prefix & ~mask == 0, "prefix has bits beyond its length"

    @classmethod
    def of(cls, family, address, length):
        bits = ADDRESS_BITS[family]
        mask = ((1 << length) - 1) << (bits - length)
        return cls(family, length, address & mask)

    def key(self, suffix=0):
        """A 128-bit key inside the prefix; suffix fills the address bits below it."""
        bits = ADDRESS_BITS[self.family]
        address = self.prefix | (suffix & ((1 << (bits - self.length)) - 1))
        return address << (128 - bits)


# TRIE
class TrieNode:
    def __init__(self, level, path):
        self.level = level
        self.path = path          # key bits above this node, 4 * level of them
        self.prefixes = {}        # int_map bit -> route
        self.ext = {}             # nibble -> route of length 4 * (level + 1), end node only
        self.children = {}        # nibble -> TrieNode
        self.end = False
        self.node = NODE_NONE
        self.child_base = 0
        self.leaf_base = 0
        self.signature_cache = None

    @property
    def stage(self):
        return self.level % STAGES

    def own(self):
        return (self.end, tuple(sorted(self.prefixes.items())), tuple(sorted(self.ext.items())))

    def signature(self):
        if self.signature_cache is None:
            kids = tuple((n, self.children[n].signature()) for n in sorted(self.children))
            self.signature_cache = (self.own(), kids)
        return self.signature_cache

    def leaf_count(self):
        return len(self.prefixes) + len(self.ext)

    def leaf_index(self):
        """Leaf of each route of the node, in bitmap order."""
        result = {}
        for i, bit in enumerate(sorted(self.prefixes)):
            result[self.prefixes[bit]] = self.leaf_base + i
        for i, value in enumerate(sorted(self.ext)):
            result[self.ext[value]] = self.leaf_base + len(self.prefixes) + i
        return result

    def word(self):
        int_map = 0
        for bit in self.prefixes:
            int_map |= 1 << bit
        ext_map = 0
        for value in (self.ext if self.end else self.children):
            ext_map |= 1 << value
        return NodeWord(ext_map=ext_map, int_map=int_map, child_base=self.child_base,
                        leaf_base=self.leaf_base, end_node=self.end, valid=True)

    def walk(self):
        """Every node of the subtree, parents first."""
        queue = [self]
        for trie_node in queue:
            queue.extend(trie_node.children[n] for n in sorted(trie_node.children))
        return queue


def build_trie(routes, family, compress=0.0, rng=None):
    """Tree-bitmap trie of a route set; compress is the chance that a node whose
    children hold only their first prefix becomes an end node above the last level."""
    bits = ADDRESS_BITS[family]
    end_level = END_LEVEL[family]
    if not routes:
        return None
    root = TrieNode(0, 0)
    for route in routes:
        assert route.family == family
        address = route.prefix
        if route.length == bits:
            level, value = end_level, None
        else:
            level, value = divmod(route.length, 4)
        node = root
        for step in range(level):
            nibble = (address >> (bits - 4 * step - 4)) & 0xF
            if nibble not in node.children:
                node.children[nibble] = TrieNode(step + 1, node.path << 4 | nibble)
            node = node.children[nibble]
        if value is None:
            node.ext[address & 0xF] = route
        else:
            top = (address >> (bits - 4 * level - value)) & ((1 << value) - 1) if value else 0
            node.prefixes[(1 << value) - 1 + top] = route

    for node in root.walk():
        if node.level == end_level:
            node.end = True

    if compress and rng is not None:
        for node in reversed(root.walk()):
            if node.end or node.level >= end_level:
                continue
            simple = all(not c.children and not c.ext and list(c.prefixes) == [0]
                         for c in node.children.values())
            if simple and rng.random() < compress:
                node.ext = {n: c.prefixes[0] for n, c in node.children.items()}
                node.children = {}
                node.end = True
    return root


# ALLOCATORS
class NodeAllocator:
    """Child blocks of consecutive node numbers within a stage.

    bump: first free block from node 0 upwards.
    random: a free block at a random place.
    disjoint: every node of a stage in a bank of its own, so that walks never conflict.
    aligned: each block starts at bank 0 of a fresh row, so that first children share bank 0.
    """

    def __init__(self, mode="bump", rng=None, start=0):
        self.mode = mode
        self.rng = rng
        self.used = set()
        self.banks = [set() for _ in range(STAGES)]
        self.next_row = [start] * STAGES
        self.cursor = [0] * STAGES

    def reserve(self, stage, node):
        assert (stage, node) not in self.used
        self.used.add((stage, node))
        self.banks[stage].add(bank_of(node))

    def release(self, stage, node):
        self.used.discard((stage, node))
        self.cursor[stage] = min(self.cursor[stage], node)

    def first_fit(self, stage, size):
        while (stage, self.cursor[stage]) in self.used:
            self.cursor[stage] += 1
        return next((b for b in range(self.cursor[stage], NODE_NONE) if self.free(stage, b, size)), None)

    def free(self, stage, base, size):
        if base < 0 or base + size - 1 >= NODE_NONE:
            return False
        return all((stage, base + i) not in self.used for i in range(size))

    def block(self, stage, size):
        assert size >= 1
        base = None
        if self.mode == "bump":
            base = self.first_fit(stage, size)
        elif self.mode == "random":
            for _ in range(64):
                candidate = self.rng.randrange(0, NODE_NONE - size + 1)
                if self.free(stage, candidate, size):
                    base = candidate
                    break
            if base is None:
                base = self.first_fit(stage, size)
        elif self.mode == "disjoint":
            for first in range(BANKS):
                if all((first + i) % BANKS not in self.banks[stage] for i in range(size)):
                    while base is None:
                        row = self.next_row[stage]
                        self.next_row[stage] += 2
                        if row * BANKS + first + size > NODE_NONE:
                            raise AllocationError(f"stage {stage}: no rows left")
                        if self.free(stage, row * BANKS + first, size):
                            base = row * BANKS + first
                    break
        elif self.mode == "aligned":
            while base is None:
                row = self.next_row[stage]
                self.next_row[stage] += (size + BANKS - 1) // BANKS
                if row * BANKS + size > NODE_NONE:
                    raise AllocationError(f"stage {stage}: no rows left")
                if self.free(stage, row * BANKS, size):
                    base = row * BANKS
        else:
            raise ValueError(self.mode)
        if base is None:
            raise AllocationError(f"stage {stage}: no block of {size} nodes ({self.mode})")
        for i in range(size):
            self.reserve(stage, base + i)
        return base


class LeafAllocator:
    """Blocks of consecutive leaves, never leaf 0 nor 0x3FF8 and above."""

    def __init__(self, start=1, limit=LEAF_LIMIT):
        assert start >= 1
        self.next = start
        self.limit = limit

    def block(self, size):
        base = self.next
        if base + size > self.limit:
            raise AllocationError("leaves exhausted")
        self.next += size
        return base


# TABLES
@dataclass
class Table:
    tsel: int
    family: int
    routes: list
    default_leaf: int = 0
    compress: float = 0.0
    trie: object = None
    root_node: int = NODE_NONE
    leaf_of: dict = field(default_factory=dict)

    def root_entry(self):
        return RootEntry(valid=True, family=self.family, root=self.root_node,
                         default_leaf=self.default_leaf)

    def nodes(self):
        return self.trie.walk() if self.trie is not None else []

    def reachable(self):
        return {(n.stage, n.node) for n in self.nodes()}

    def node_at(self, address, level):
        """Trie node at a level on the path of an address (left-aligned in the family width)."""
        bits = ADDRESS_BITS[self.family]
        node = self.trie
        for step in range(level):
            node = node.children[(address >> (bits - 4 * step - 4)) & 0xF]
        return node


def place(trie, nodes, leaves):
    trie.node = nodes.block(0, 1)
    for trie_node in trie.walk():
        place_node(trie_node, nodes, leaves)


def place_node(trie_node, nodes, leaves):
    count = trie_node.leaf_count()
    trie_node.leaf_base = leaves.block(count) if count else 0
    kids = [trie_node.children[n] for n in sorted(trie_node.children)]
    if kids:
        trie_node.child_base = nodes.block((trie_node.level + 1) % STAGES, len(kids))
        for i, kid in enumerate(kids):
            kid.node = trie_node.child_base + i
    else:
        trie_node.child_base = 0


def write_nodes(image, trie_nodes):
    """Deepest level first, so that no node is linked before its children exist."""
    for trie_node in sorted(trie_nodes, key=lambda n: -n.level):
        image.write_node(trie_node.stage, trie_node.node, trie_node.word())


def build(image, tables, nodes, leaves, rng=None):
    """Place every table, then write its nodes and root entry into the image."""
    everything = []
    for table in tables:
        table.trie = build_trie(table.routes, table.family, table.compress, rng)
        table.leaf_of = {}
        if table.trie is None:
            table.root_node = NODE_NONE
            continue
        place(table.trie, nodes, leaves)
        table.root_node = table.trie.node
        for trie_node in table.nodes():
            table.leaf_of.update(trie_node.leaf_index())
        everything.extend(table.nodes())
    write_nodes(image, everything)
    for table in tables:
        image.write_root(table.tsel, table.root_entry())


def adopt(new, old):
    """Give a new trie node, and its subtree, the placement of an equal old one."""
    new.node, new.child_base, new.leaf_base = old.node, old.child_base, old.leaf_base
    for value, kid in new.children.items():
        adopt(kid, old.children[value])


def update(image, table, routes, nodes, leaves):
    """Rewrite a table for a new route set the way software does under traffic:
    the changed subtree is built in free nodes, then one node write links it.
    Returns the top node rewritten in place and the old nodes no longer linked."""
    old = table.trie
    new = build_trie(routes, table.family)
    assert old is not None and new is not None

    # HIGHEST NODE THAT HOLDS EVERY CHANGE
    path = [(new, old)]
    while True:
        new_node, old_node = path[-1]
        if new_node.own() != old_node.own() or set(new_node.children) != set(old_node.children):
            break
        changed = [v for v in new_node.children
                   if new_node.children[v].signature() != old_node.children[v].signature()]
        if len(changed) != 1:
            assert changed, "route sets give the same table"
            break
        path.append((new_node.children[changed[0]], old_node.children[changed[0]]))
    top_new, top_old = path[-1]

    # UNCHANGED ANCESTORS AND THEIR OTHER SUBTREES
    for (parent_new, parent_old), (kid_new, _) in zip(path, path[1:]):
        parent_new.node, parent_new.child_base, parent_new.leaf_base = (
            parent_old.node, parent_old.child_base, parent_old.leaf_base)
        for value, kid in parent_new.children.items():
            if kid is not kid_new:
                adopt(kid, parent_old.children[value])

    # TOP NODE, REWRITTEN IN PLACE
    top_new.node = top_old.node
    if top_new.own() == top_old.own():
        top_new.leaf_base = top_old.leaf_base
    else:
        count = top_new.leaf_count()
        top_new.leaf_base = leaves.block(count) if count else 0
    fresh = []
    same_kids = (set(top_new.children) == set(top_old.children)
                 and all(top_new.children[v].signature() == top_old.children[v].signature()
                         for v in top_new.children))
    if same_kids:
        for value, kid in top_new.children.items():
            adopt(kid, top_old.children[value])
        top_new.child_base = top_old.child_base
    elif top_new.children:
        values = sorted(top_new.children)
        top_new.child_base = nodes.block((top_new.level + 1) % STAGES, len(values))
        for i, value in enumerate(values):
            kid = top_new.children[value]
            previous = top_old.children.get(value)
            if previous is not None and previous.signature() == kid.signature():
                adopt(kid, previous)
                kid.node = top_new.child_base + i
                fresh.append(kid)
            else:
                kid.node = top_new.child_base + i
                for below in kid.walk():
                    place_node(below, nodes, leaves)
                    fresh.append(below)
    else:
        top_new.child_base = 0

    # CHECK AND WRITE
    for parent_new, parent_old in path[:-1]:
        assert parent_new.word() == parent_old.word()
    write_nodes(image, fresh)
    image.write_node(top_new.stage, top_new.node, top_new.word())

    old_reachable = table.reachable()
    table.trie = new
    table.routes = list(routes)
    table.leaf_of = {}
    for trie_node in table.nodes():
        table.leaf_of.update(trie_node.leaf_index())
    freed = sorted(old_reachable - table.reachable())
    return top_new, freed


# RANDOM ROUTE SETS
def random_routes(rng, family, count, host_share=0.15, default_share=0.0, sites=4, site_length=None):
    """Nested routes around a few sites, with host routes and an optional default route."""
    bits = ADDRESS_BITS[family]
    if site_length is None:
        site_length = bits // 4
    site_list = [rng.getrandbits(bits) for _ in range(sites)]
    routes = set()
    if rng.random() < default_share:
        routes.add(Route(family, 0, 0))
    pool = []
    attempts = 0
    while len(routes) < count and attempts < 50 * count:
        attempts += 1
        choice = rng.random()
        if pool and choice < 0.45:
            parent = rng.choice(pool)
            length = rng.randint(parent.length, bits)
            address = parent.prefix | (rng.getrandbits(bits) & ((1 << (bits - parent.length)) - 1))
        else:
            site = rng.choice(site_list)
            if choice < 0.45 + host_share:
                length = bits
            else:
                length = rng.randint(1, bits)
            keep = min(site_length, length)
            address = (site & ~((1 << (bits - keep)) - 1)) | (rng.getrandbits(bits) & ((1 << (bits - keep)) - 1))
        route = Route.of(family, address, length)
        routes.add(route)
        pool.append(route)
    return sorted(routes)


def random_keys(rng, table, count, noise=False):
    """Keys near the table's routes, with some random ones and some one bit off."""
    bits = ADDRESS_BITS[table.family]
    keys = []
    for _ in range(count):
        choice = rng.random()
        if table.routes and choice < 0.7:
            route = rng.choice(table.routes)
            key = route.key(rng.getrandbits(bits))
        elif table.routes and choice < 0.85:
            route = rng.choice(table.routes)
            flip = rng.randrange(max(route.length, 1))
            key = Route.of(table.family, route.prefix ^ (1 << (bits - 1 - flip)), bits).key()
        else:
            key = rng.getrandbits(bits) << (128 - bits)
        if noise:
            key |= rng.getrandbits(128 - bits)
        keys.append(key)
    return keys
