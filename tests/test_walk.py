import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from lpm.image import Image, RootEntry  # noqa: E402
from lpm.node import AF_IPV4, AF_IPV6, NODE_NONE, NodeWord  # noqa: E402
from lpm.walk import lookup, step  # noqa: E402

# Expected values below are worked out by hand from the specification's walk.

POINTER = 0x3FFB
DEPTH = 0x3FFA
PARITY = 0x3FFC
UNALLOCATED = 0x3FFE


def v4(*nibbles):
    address = 0
    for i, value in enumerate(nibbles):
        address |= value << (28 - 4 * i)
    return address << 96


def one_step(word, nibble, level=0, leaf=0x55):
    key = nibble << (124 - 4 * level)
    return step(word.encode(), level, 0x10, leaf, key)


def test_internal_match_takes_longest_prefix():
    word = NodeWord(int_map=1 | 1 << 2 | 1 << 5 | 1 << 13, leaf_base=0x100)
    # Bits: 0 (/0), 2 (/1 v=1), 5 (/2 v=2), 13 (/3 v=6); leaves 0x100..0x103 in that order.
    assert one_step(word, 0b1101) == (0, NODE_NONE, 0x103)
    assert one_step(word, 0b1100) == (0, NODE_NONE, 0x103)
    assert one_step(word, 0b1011) == (0, NODE_NONE, 0x102)
    assert one_step(word, 0b1111) == (0, NODE_NONE, 0x101)
    assert one_step(word, 0b0111) == (0, NODE_NONE, 0x100)
    assert one_step(NodeWord(int_map=1 << 2, leaf_base=0x100), 0b0111) == (0, NODE_NONE, 0x55)


def test_child_and_end_leaves():
    word = NodeWord(ext_map=1 << 2 | 1 << 9 | 1 << 15, int_map=1, child_base=0x40, leaf_base=0x200)
    assert one_step(word, 9, level=3) == (4, 0x41, 0x200)
    assert one_step(word, 15, level=3) == (4, 0x42, 0x200)
    assert one_step(word, 3, level=3) == (3, NODE_NONE, 0x200)
    word.end_node = True
    assert one_step(word, 9, level=3) == (3, NODE_NONE, 0x202)
    assert one_step(word, 2, level=3) == (3, NODE_NONE, 0x201)
    assert one_step(word, 3, level=3) == (3, NODE_NONE, 0x200)


def test_pointer_errors_at_range_edges():
    # Child 0x7F8 + 7 is the reserved node; 0x7FC + 4 carries out of 11 bits.
    word = NodeWord(ext_map=0x00FF, child_base=0x7F8)
    assert one_step(word, 6)[1] == 0x7FE
    assert one_step(word, 7) == (0, NODE_NONE, POINTER)
    word = NodeWord(ext_map=0x007F, child_base=0x7FC)
    assert one_step(word, 2)[1] == 0x7FE
    assert one_step(word, 3) == (0, NODE_NONE, POINTER)
    assert one_step(word, 6) == (0, NODE_NONE, POINTER)
    # Leaf sums: 0x3FF7 is the last leaf, 0x3FF8 and a carry out of 14 bits are errors, and so is 0.
    word = NodeWord(int_map=0x7FFF, leaf_base=0x3FF0)
    assert one_step(word, 1) == (0, NODE_NONE, 0x3FF7)
    assert one_step(word, 2) == (0, NODE_NONE, POINTER)
    word = NodeWord(ext_map=0xFFFF, leaf_base=0x3FFA, end_node=True)
    assert one_step(word, 7) == (0, NODE_NONE, POINTER)
    assert one_step(NodeWord(int_map=1, leaf_base=0), 4) == (0, NODE_NONE, POINTER)


def test_only_the_sum_that_the_step_takes_is_checked():
    # Nibble 1 has no child, so child 0x7FE + 1 = 0x7FF is never formed.
    word = NodeWord(ext_map=1, int_map=1, child_base=0x7FE, leaf_base=0x400)
    assert one_step(word, 1) == (0, NODE_NONE, 0x400)
    # End node: nibble 5 misses the external map, so 0x3FF6 + 1 + 1 is not checked.
    word = NodeWord(ext_map=1 << 3 | 1 << 9, int_map=1, leaf_base=0x3FF6, end_node=True)
    assert one_step(word, 5) == (0, NODE_NONE, 0x3FF6)
    assert one_step(word, 3) == (0, NODE_NONE, 0x3FF7)
    assert one_step(word, 9) == (0, NODE_NONE, POINTER)
    # End node: an external hit does not use the internal sum, which is 0 here.
    word = NodeWord(ext_map=1, int_map=1, leaf_base=0, end_node=True)
    assert one_step(word, 0) == (0, NODE_NONE, 1)
    assert one_step(word, 7) == (0, NODE_NONE, POINTER)


def test_word_errors_and_their_order():
    good = NodeWord(int_map=1, leaf_base=0x300)
    assert one_step(NodeWord(int_map=1, leaf_base=0x300, bad_parity=True), 0)[2] == PARITY
    assert one_step(NodeWord(int_map=1, leaf_base=0x300, valid=False), 0)[2] == UNALLOCATED
    assert one_step(NodeWord(valid=False, bad_parity=True), 0)[2] == PARITY
    assert one_step(NodeWord(int_map=1, leaf_base=0x300, spare=0x15), 0)[2] == 0x300
    assert one_step(good, 0)[2] == 0x300


def test_depth_at_level_15_and_pointer_first():
    word = NodeWord(ext_map=1 << 4, int_map=1, child_base=0x20, leaf_base=0x300)
    assert one_step(word, 4, level=15) == (15, NODE_NONE, DEPTH)
    assert one_step(word, 5, level=15) == (15, NODE_NONE, 0x300)
    word = NodeWord(ext_map=1 << 4, int_map=1, child_base=0x7FF, leaf_base=0x300)
    assert one_step(word, 4, level=15) == (15, NODE_NONE, DEPTH)
    word = NodeWord(ext_map=1 << 4, int_map=1, child_base=0x20, leaf_base=0x3FF8)
    assert one_step(word, 4, level=15) == (15, NODE_NONE, POINTER)


def test_admission_errors():
    image = Image()
    image.write_node(0, 0x10, NodeWord(int_map=1, leaf_base=0x300))
    image.write_root(0, RootEntry(True, AF_IPV4, 0x10, 0))
    image.write_root(1, RootEntry(True, AF_IPV6, NODE_NONE, 0x456))
    image.write_root(2, RootEntry(False, AF_IPV4, 0x10, 0x1))
    assert lookup(image, 0, 0, AF_IPV4).leaf == 0x300
    assert lookup(image, 0, 0, AF_IPV6).leaf == 0x3FF9
    assert lookup(image, 0, 0, 2).leaf == 0x3FF9
    assert lookup(image, 0, 1, 3).leaf == 0x3FF9
    assert lookup(image, 0, 2, AF_IPV4).leaf == 0x3FF8
    assert lookup(image, 0, 5, 3).leaf == 0x3FF8
    result = lookup(image, 0, 1, AF_IPV6)
    assert (result.leaf, result.passes, result.reads) == (0x456, 1, [])


def test_ipv4_child_below_level_7_is_a_depth_error_after_pass_2():
    image = Image()
    address = 0x12345675
    for level in range(7):
        nibble = (address >> (28 - 4 * level)) & 0xF
        image.write_node(level % 4, 0x20 + level, NodeWord(ext_map=1 << nibble, child_base=0x21 + level))
    image.write_node(3, 0x27, NodeWord(ext_map=1 << 8, int_map=1, child_base=0x20, leaf_base=0x500))
    image.write_root(0, RootEntry(True, AF_IPV4, 0x20, 0))
    result = lookup(image, address << 96, 0, AF_IPV4)
    assert (result.leaf, result.passes) == (0x500, 2)
    result = lookup(image, (address & ~0xF | 8) << 96, 0, AF_IPV4)
    assert (result.leaf, result.passes) == (DEPTH, 3)
    assert len(result.reads) == 8


def test_key_bits_below_the_family_are_ignored():
    image = Image()
    image.write_node(0, 0x10, NodeWord(int_map=1, ext_map=1, child_base=0x10, leaf_base=0x300))
    image.write_node(1, 0x10, NodeWord(int_map=1, leaf_base=0x301))
    image.write_root(0, RootEntry(True, AF_IPV4, 0x10, 0))
    image.write_root(1, RootEntry(True, AF_IPV6, 0x10, 0))
    for low in (0, (1 << 96) - 1):
        assert lookup(image, v4(0, 1) | low, 0, AF_IPV4).leaf == 0x301
    assert lookup(image, (1 << 64) - 1, 1, AF_IPV6).leaf == 0x301
