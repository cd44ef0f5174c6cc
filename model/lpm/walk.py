from dataclasses import dataclass, field

from .node import (
    ADDRESS_BITS, AF_IPV4, AF_IPV6, ERR_DEPTH, ERR_FAMILY, ERR_LIFETIME,
    ERR_PARITY, ERR_POINTER, ERR_TSEL, ERR_UNALLOC, LEAF_LIMIT, NODE_NONE,
    PASS_LIMIT, STAGES, NodeWord, error_leaf, parity_ok, status_of,
)


@dataclass
class Result:
    leaf: int
    passes: int
    reads: list = field(default_factory=list)

    @property
    def status(self):
        return status_of(self.leaf)


def nibble(key, level):
    return (key >> (124 - 4 * level)) & 0xF


def leaf_bad(total):
    return total == 0 or total >= LEAF_LIMIT


def step(word, level, node, leaf, key):
    """One trie step of a stage; returns (level, node, leaf) of the record."""
    if not parity_ok(word):
        return level, NODE_NONE, error_leaf(ERR_PARITY)
    fields = NodeWord.decode(word)
    if not fields.valid:
        return level, NODE_NONE, error_leaf(ERR_UNALLOC)

    value = nibble(key, level)
    int_index = None
    for length in (3, 2, 1, 0):
        bit = (1 << length) - 1 + (value >> (4 - length))
        if fields.int_map >> bit & 1:
            int_index = bit
            break
    int_leaf = None
    if int_index is not None:
        int_leaf = fields.leaf_base + (fields.int_map & ((1 << int_index) - 1)).bit_count()
    ext_hit = bool(fields.ext_map >> value & 1)
    ext_below = (fields.ext_map & ((1 << value) - 1)).bit_count()

    # END NODE
    if fields.end_node:
        if ext_hit:
            total = fields.leaf_base + fields.int_map.bit_count() + ext_below
            if leaf_bad(total):
                return level, NODE_NONE, error_leaf(ERR_POINTER)
            return level, NODE_NONE, total
        if int_leaf is not None:
            if leaf_bad(int_leaf):
                return level, NODE_NONE, error_leaf(ERR_POINTER)
            return level, NODE_NONE, int_leaf
        return level, NODE_NONE, leaf

    # INNER NODE
    if int_leaf is not None:
        if leaf_bad(int_leaf):
            return level, NODE_NONE, error_leaf(ERR_POINTER)
        leaf = int_leaf
    if not ext_hit:
        return level, NODE_NONE, leaf
    if level == 15:
        return level, NODE_NONE, error_leaf(ERR_DEPTH)
    child = fields.child_base + ext_below
    if child >= NODE_NONE:
        return level, NODE_NONE, error_leaf(ERR_POINTER)
    return level + 1, child, leaf


def lookup(image, key, tsel, family):
    """The walk of one key as the hardware does it when no lane ever loses its bank."""
    entry = image.roots[tsel]
    if not entry.valid:
        return Result(error_leaf(ERR_TSEL), 1)
    if family not in (AF_IPV4, AF_IPV6) or family != entry.family:
        return Result(error_leaf(ERR_FAMILY), 1)

    level, node, leaf = 0, entry.root, entry.default_leaf
    reads = []
    passes = 0
    while True:
        passes += 1
        for stage in range(STAGES):
            if node == NODE_NONE or level % STAGES != stage:
                continue
            reads.append((level, stage, node))
            word = image.read_node(stage, node)
            level, node, leaf = step(word, level, node, leaf, key)
        if node == NODE_NONE:
            return Result(leaf, passes, reads)
        if family == AF_IPV4 and level >= 8:
            return Result(error_leaf(ERR_DEPTH), passes + 1, reads)
        if passes >= PASS_LIMIT:
            return Result(error_leaf(ERR_LIFETIME), passes + 1, reads)


def key_address(key, family):
    bits = ADDRESS_BITS[family]
    return key >> (128 - bits)


def brute_force(routes, leaf_of, default_leaf, key, family):
    """Longest-prefix match by scanning every route of a table."""
    bits = ADDRESS_BITS[family]
    address = key_address(key, family)
    best = None
    for route in routes:
        if route.length == 0 or address >> (bits - route.length) == route.prefix >> (bits - route.length):
            if best is None or route.length > best.length:
                best = route
    if best is None:
        return default_leaf
    return leaf_of[best]


def linked_nodes(image):
    """Every (stage, node) that a walk can read from the valid root entries of an image."""
    linked = set()
    queue = []
    for entry in image.roots:
        if entry.valid and entry.root != NODE_NONE and entry.family in (AF_IPV4, AF_IPV6):
            queue.append((0, entry.root, entry.family))
    while queue:
        level, node, family = queue.pop()
        stage = level % STAGES
        if (stage, node) in linked:
            continue
        linked.add((stage, node))
        word = image.nodes.get((stage, node))
        if word is None or not parity_ok(word):
            continue
        fields = NodeWord.decode(word)
        if not fields.valid or fields.end_node or level == 15 or (family == AF_IPV4 and level >= 7):
            continue
        for index, value in enumerate(v for v in range(16) if fields.ext_map >> v & 1):
            child = fields.child_base + index
            if child < NODE_NONE:
                queue.append((level + 1, child, family))
    return linked
