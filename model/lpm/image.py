from dataclasses import dataclass

from .node import NODE_COUNT, NODE_NONE, ROOT_ENTRIES, STAGES, NodeWord

# AHB ADDRESS MAP
ADDR_ID = 0x00000
ADDR_VERSION = 0x00004
ADDR_STATUS = 0x00008
ADDR_FENCE = 0x0000C
ADDR_ROOT = 0x00100
ADDR_NODE = 0x10000


def root_address(entry):
    return ADDR_ROOT + 4 * entry


def node_low_address(stage, node):
    return ADDR_NODE + 8 * (NODE_COUNT * stage + node)


def node_high_address(stage, node):
    return node_low_address(stage, node) + 4


class UnwrittenNode(Exception):
    pass


@dataclass(frozen=True)
class RootEntry:
    valid: bool = False
    family: int = 0
    root: int = NODE_NONE
    default_leaf: int = 0

    def encode(self):
        return (int(bool(self.valid)) << 27
                | (self.family & 3) << 25
                | (self.root & 0x7FF) << 14
                | (self.default_leaf & 0x3FFF))

    @classmethod
    def decode(cls, data):
        return cls(valid=bool((data >> 27) & 1),
                   family=(data >> 25) & 3,
                   root=(data >> 14) & 0x7FF,
                   default_leaf=data & 0x3FFF)


class Image:
    """Node memory and root table as the AHB writes leave them, with the writes in order."""

    def __init__(self):
        self.nodes = {}
        self.roots = [RootEntry() for _ in range(ROOT_ENTRIES)]
        self.writes = []
        self.held_low = 0

    def copy(self):
        other = Image()
        other.nodes = dict(self.nodes)
        other.roots = list(self.roots)
        other.held_low = self.held_low
        return other

    # WRITES
    def write(self, address, data):
        self.writes.append((address, data))
        self.apply(address, data)

    def write_node(self, stage, node, word):
        if isinstance(word, NodeWord):
            word = word.encode()
        assert 0 <= stage < STAGES and 0 <= node < NODE_COUNT
        self.write(node_low_address(stage, node), word & 0xFFFFFFFF)
        self.write(node_high_address(stage, node), word >> 32)

    def write_root(self, entry, root_entry):
        self.write(root_address(entry), root_entry.encode())

    def write_fence(self):
        self.write(ADDR_FENCE, 0)

    def take_writes(self):
        writes = self.writes
        self.writes = []
        return writes

    def apply(self, address, data):
        if address >= ADDR_NODE:
            offset = address - ADDR_NODE
            index = offset >> 3
            stage, node = divmod(index, NODE_COUNT)
            if offset & 4:
                self.nodes[(stage, node)] = data << 32 | self.held_low
            else:
                self.held_low = data
        elif ADDR_ROOT <= address < ADDR_ROOT + 4 * ROOT_ENTRIES:
            self.roots[(address - ADDR_ROOT) >> 2] = RootEntry.decode(data)
        elif address == ADDR_FENCE:
            pass
        else:
            raise ValueError(f"not a writable address: {address:#x}")

    @classmethod
    def replay(cls, writes, base=None):
        image = base.copy() if base is not None else cls()
        for address, data in writes:
            image.apply(address, data)
        return image

    # READS
    def read_node(self, stage, node):
        try:
            return self.nodes[(stage, node)]
        except KeyError:
            raise UnwrittenNode(f"stage {stage} node {node:#x} was never written") from None
