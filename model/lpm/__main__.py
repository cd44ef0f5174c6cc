import argparse
import sys
from pathlib import Path

from .image import Image
from .node import status_of
from .vectors import read_cfg, read_keys
from .walk import lookup


def case_image(folder, phase):
    folder = Path(folder)
    image = Image.replay(read_cfg(folder / "cfg.hex"))
    for number, name in ((1, "cfg2.hex"), (2, "cfg3.hex")):
        if phase >= number and (folder / name).exists():
            image = Image.replay(read_cfg(folder / name), image)
    return image


def show(image, key, tsel, af):
    result = lookup(image, key, tsel, af)
    print(f"key {key:032x} tsel {tsel} af {af}")
    for level, stage, node in result.reads:
        print(f"  level {level:2} stage {stage} node {node:#05x} (row {node >> 3}, bank {node & 7})"
              f" word {image.nodes.get((stage, node), 0):016x}")
    print(f"  leaf {result.leaf:#06x} status {status_of(result.leaf):#x} passes {result.passes}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m lpm",
                                     description="Show the walk of a key of a case folder.")
    parser.add_argument("case", help="case folder, for example tests/cases/edges")
    parser.add_argument("index", type=int, nargs="?", help="key number in the key file, from 0")
    parser.add_argument("--keys", default="keys.hex", help="key file of the case")
    parser.add_argument("--phase", type=int, default=None,
                        help="0: cfg.hex only, 1: and cfg2.hex, 2: and cfg3.hex")
    parser.add_argument("--key", help="a key of its own, in hex, instead of index")
    parser.add_argument("--tsel", type=int, default=0)
    parser.add_argument("--af", type=int, default=0)
    args = parser.parse_args(argv)
    phase = args.phase if args.phase is not None else (2 if args.keys == "keys2.hex" else 1)
    image = case_image(args.case, phase)
    if args.key is not None:
        show(image, int(args.key, 16), args.tsel, args.af)
        return 0
    vector = read_keys(Path(args.case) / args.keys)[args.index]
    show(image, vector.key, vector.tsel, vector.af)
    print(f"  file: tag {vector.tag} port {vector.port} gap {vector.gap} leaf {vector.leaf:#06x}"
          f" status {vector.status:#x} alternative {vector.alt_leaf:#06x} {vector.alt_status:#x}"
          f" valid {vector.alt_valid}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
