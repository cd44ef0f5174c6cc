"""Bad-input cases of scripts/gds_via_names.py.

Writes three small GDS files into the folder given and runs the script on
each: a block whose via cell is renamed once and then left as it is, a file
whose top cell is not the design named, and a file in which the new name
exists already. Exits non-zero when the script accepts a bad file, or when
the good one is not renamed or is written again by the second call.

    python3 tests/cases/gds_via_names/check.py FOLDER

GDS_VIA_NAMES_SCRIPT names another script, to see this check fail on one
that renames nothing.
"""
import hashlib
import os
import subprocess
import sys

import klayout.db as db

SCRIPT = os.environ.get("GDS_VIA_NAMES_SCRIPT") or os.path.join(
    os.path.dirname(__file__), "..", "..", "..", "scripts", "gds_via_names.py")


def write(path, top, extra=()):
    layout = db.Layout()
    layout.dbu = 0.00025
    block = layout.create_cell(top)
    via = layout.create_cell("VIA_VIA56_3_2_66_58")
    via.shapes(layout.layer(60, 0)).insert(db.Box(-200, -400, 200, 400))
    block.insert(db.CellInstArray(via.cell_index(), db.Trans(1000, 1000)))
    for name in extra:
        other = layout.create_cell(name)
        other.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100, 100))
        block.insert(db.CellInstArray(other.cell_index(), db.Trans(0, 0)))
    layout.write(path)


def run(design, path):
    return subprocess.run([sys.executable, SCRIPT, design, path], capture_output=True, text=True)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main(folder):
    os.makedirs(folder, exist_ok=True)
    failures = 0
    good = os.path.join(folder, "good.gds")
    write(good, "blk")
    first = run("blk", good)
    layout = db.Layout()
    layout.read(good)
    names = sorted(cell.name for cell in layout.each_cell())
    if first.returncode != 0 or names != ["blk", "blk_VIA_VIA56_3_2_66_58"]:
        print(f"FAIL good.gds: exit {first.returncode}, cells {names}: {first.stdout}{first.stderr}")
        failures += 1
    else:
        print("ok   good.gds: via cell renamed")
    before = digest(good)
    second = run("blk", good)
    if second.returncode != 0 or digest(good) != before:
        print(f"FAIL good.gds: the second call changed the file or failed (exit {second.returncode})")
        failures += 1
    else:
        print("ok   good.gds: second call leaves the file as it is")
    for name, top, extra, design in (("other_top.gds", "other", (), "blk"),
                                     ("name_taken.gds", "blk", ("blk_VIA_VIA56_3_2_66_58",), "blk")):
        path = os.path.join(folder, name)
        write(path, top, extra)
        result = run(design, path)
        if result.returncode == 0:
            print(f"FAIL gds_via_names accepted {name}")
            failures += 1
        else:
            print(f"ok   gds_via_names fails on {name}: {result.stderr.strip() or result.stdout.strip()}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
