#!/usr/bin/env python3
import re
import sys
from pathlib import Path

WORD = re.compile(r"\b([A-Za-z_][A-Za-z0-9_]*)\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def fail(message):
    print(f"rtl_files: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: rtl_files.py RTL_DIR TOP")
    rtl = Path(sys.argv[1])
    top = sys.argv[2]
    # Macro models in rtl/macro stay out: synthesis reads the macros as Liberty black boxes.
    modules = {path.stem: path for path in rtl.glob("*.sv")}
    if top not in modules:
        fail(f"no {top}.sv in {rtl}")

    packages = sorted(name for name in modules if name.endswith("_pkg"))
    wanted = [top]
    seen = set()
    while wanted:
        name = wanted.pop()
        if name in seen:
            continue
        seen.add(name)
        text = COMMENT.sub(" ", modules[name].read_text())
        for word in WORD.findall(text):
            if word in modules and word not in seen and word not in packages:
                wanted.append(word)

    ordered = packages + sorted(seen - set(packages))
    print(" ".join(str(modules[name].resolve()) for name in ordered))


if __name__ == "__main__":
    main()
