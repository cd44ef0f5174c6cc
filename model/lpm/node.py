from dataclasses import dataclass

__all__ = [
    "STAGES", "NODE_COUNT", "BANKS", "ROOT_ENTRIES", "NODE_NONE", "LEAF_NONE",
    "LEAF_ERROR", "LEAF_LIMIT", "ERR_TSEL", "ERR_FAMILY", "ERR_DEPTH",
    "ERR_POINTER", "ERR_PARITY", "ERR_LIFETIME", "ERR_UNALLOC", "AF_IPV4",
    "AF_IPV6", "END_LEVEL", "ADDRESS_BITS", "PASS_LIMIT", "STATUS_MISS",
    "STATUS_HIT", "STATUS_ERROR", "NodeWord", "parity_ok", "error_leaf",
    "status_of", "bank_of", "row_of", "stage_of",
]

# SIZES
STAGES = 4
NODE_COUNT = 2048
BANKS = 8
ROOT_ENTRIES = 16

# RESERVED CODES
NODE_NONE = 0x7FF
LEAF_NONE = 0
LEAF_ERROR = 0x3FF8
LEAF_LIMIT = 0x3FF8

# ERROR CAUSES
ERR_TSEL = 0
ERR_FAMILY = 1
ERR_DEPTH = 2
ERR_POINTER = 3
ERR_PARITY = 4
ERR_LIFETIME = 5
ERR_UNALLOC = 6

# ADDRESS FAMILIES
AF_IPV4 = 0
AF_IPV6 = 1
END_LEVEL = {AF_IPV4: 7, AF_IPV6: 15}
ADDRESS_BITS = {AF_IPV4: 32, AF_IPV6: 64}

PASS_LIMIT = 32

# RESULT STATUS
STATUS_MISS = 0x0
STATUS_HIT = 0x1
STATUS_ERROR = 0x8


def error_leaf(cause):
    return LEAF_ERROR + cause


def status_of(leaf):
    if leaf == LEAF_NONE:
        return STATUS_MISS
    if leaf >= LEAF_ERROR:
        return STATUS_ERROR + (leaf - LEAF_ERROR)
    return STATUS_HIT


def bank_of(node):
    return node & 7


def row_of(node):
    return node >> 3


def stage_of(level):
    return level % STAGES


def parity_ok(word):
    return word.bit_count() % 2 == 0


@dataclass
class NodeWord:
    ext_map: int = 0
    int_map: int = 0
    child_base: int = 0
    leaf_base: int = 0
    end_node: bool = False
    valid: bool = True
    spare: int = 0
    bad_parity: bool = False

    def encode(self):
        assert 0 <= self.ext_map < 1 << 16
        assert 0 <= self.int_map < 1 << 15
        assert 0 <= self.child_base < 1 << 11
        assert 0 <= self.leaf_base < 1 << 14
        assert 0 <= self.spare < 1 << 5
        word = (self.ext_map
                | self.int_map << 16
                | self.child_base << 31
                | self.leaf_base << 42
                | int(bool(self.end_node)) << 56
                | int(bool(self.valid)) << 57
                | self.spare << 58)
        parity = word.bit_count() % 2
        if self.bad_parity:
            parity ^= 1
        return word | parity << 63

    @classmethod
    def decode(cls, word):
        return cls(
            ext_map=word & 0xFFFF,
            int_map=(word >> 16) & 0x7FFF,
            child_base=(word >> 31) & 0x7FF,
            leaf_base=(word >> 42) & 0x3FFF,
            end_node=bool((word >> 56) & 1),
            valid=bool((word >> 57) & 1),
            spare=(word >> 58) & 0x1F,
            bad_parity=not parity_ok(word),
        )
