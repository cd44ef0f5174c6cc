#!/usr/bin/env python3
"""Four-state X check of the RTL top in Icarus.

Simulates lpm_top (tb/scan/xcheck_tb.sv) from an all-X start: both resets
for their minimum lengths, then a few hundred idle cycles. Fails (exit 1) if
any control output (keyN_crd, keyN_rdy, resN_vld, ahb_hreadyout, ahb_hresp,
scan_out) is X or Z after its reset's release.

--mutate FILE:TEXT deletes the first line holding TEXT from a copy of one
RTL file (made in the work folder) and simulates with the copy: a reset
removed that way must make the check fail. Exit status: 0 pass, 1 an
output unknown, 2 the run could not be made.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message, status=2):
    """Status 1: the check fails; 2: the run could not be made."""
    print(f"xcheck: {message}", file=sys.stderr)
    sys.exit(status)


def mutate(files, spec, work):
    name, _, text = spec.partition(":")
    if not text:
        fail("--mutate wants FILE:TEXT")
    matches = [path for path in files if Path(path).name == Path(name).name]
    if len(matches) != 1:
        fail(f"--mutate: {name} is not one of the RTL files")
    original = Path(matches[0])
    lines = original.read_text().splitlines(keepends=True)
    for number, line in enumerate(lines):
        if text in line:
            break
    else:
        fail(f"--mutate: no line of {original.name} holds '{text}'")
    mutant = work / "mutant" / original.name
    mutant.parent.mkdir(parents=True, exist_ok=True)
    mutant.write_text("".join(lines[:number] + lines[number + 1:]))
    print(f"xcheck: mutant {mutant}, line {number + 1} removed: {line.strip()}")
    return [str(mutant) if path == matches[0] else path for path in files]


def strip_assertions(files, work):
    """Copies of the files that hold concurrent assertions, with each
    assertion blanked and its lines kept: Icarus cannot parse a cycle delay
    in a property, and it skips concurrent assertions anyway."""
    stripped = []
    for path in files:
        text = Path(path).read_text()
        if "assert property" not in text:
            stripped.append(path)
            continue
        out = []
        position = 0
        for match in re.finditer(r"^[ \t]*\w+[ \t]*:[ \t]*assert property", text, re.M):
            start = match.start()
            if start < position:
                continue
            depth = 0
            index = text.index("(", match.end())
            while True:
                if text[index] == "(":
                    depth += 1
                elif text[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            end = text.index(";", index) + 1
            out.append(text[position:start])
            out.append("\n" * text[start:end].count("\n"))
            position = end
        out.append(text[position:])
        copy = work / "rtl" / Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text("".join(out))
        stripped.append(str(copy))
    return stripped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=str(ROOT / "build/scan/xcheck"), help="work folder")
    parser.add_argument("--idle", type=int, default=300, help="idle clk cycles after reset")
    parser.add_argument("--mutate", metavar="FILE:TEXT", help="delete a line from a copy of an RTL file")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    listing = subprocess.run([sys.executable, str(ROOT / "scripts/rtl_files.py"), str(ROOT / "rtl"), "lpm_top"],
                             capture_output=True, text=True)
    if listing.returncode:
        fail(f"rtl_files.py failed: {listing.stderr.strip()}")
    files = listing.stdout.split()
    files += sorted(str(path) for path in (ROOT / "rtl/macro").glob("*.sv"))
    if args.mutate:
        files = mutate(files, args.mutate, work)
    files = strip_assertions(files, work)

    # Icarus warns that always_comb processes with constant selects are
    # sensitive to the whole vector, which leaves the values unchanged.
    image = work / "xcheck.vvp"
    compile_log = work / "iverilog.log"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "xcheck_tb",
               f"-Pxcheck_tb.IDLE_CYCLES={args.idle}", "-o", str(image),
               *files, str(ROOT / "tb/scan/xcheck_tb.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode:
        messages = [line for line in (result.stdout + result.stderr).splitlines()
                    if "constant selects in always_" not in line]
        print("\n".join(messages[-30:]), file=sys.stderr)
        fail(f"Icarus cannot compile the RTL and the bench, see {compile_log}")

    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, cwd=work)
    (work / "vvp.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(f"xcheck: {line[len('XCHECK '):]}")
    if run.returncode or not lines or not lines[-1].startswith("XCHECK PASS"):
        if lines:
            fail("control outputs unknown after reset", 1)
        fail(f"no result, see {work / 'vvp.log'}")


if __name__ == "__main__":
    main()
