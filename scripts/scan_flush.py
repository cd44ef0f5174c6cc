#!/usr/bin/env python3
"""Scan chain flush on a gate netlist, in Verilator.

Shift mode: scan_en high, every chain's clock at the shift period. Each chain
gets a pattern of its length plus 16 bits (00110101 and then PRBS-15),
followed by zeros, for twice its length plus 16 cycles; the whole pattern
must come out of scan_out after exactly as many cycles as the chain has
flops, inverted once for each flop (ASAP7's SDFH has only QN). The number of
scan flops in the netlist must equal the sum of the chains' lengths.

Chains come from the stitcher's scan_chains.tsv (--chains) or from --chain.
A hardened block that the netlist instantiates is replaced by a stub
(--stub MODULE=NETLIST, ports from that netlist) whose scan path is one
non-inverting flop, so that a top checks its wiring to the blocks' chains.

--break-si ties one scan flop's SI low (the middle one, or the one given)
to show that the flush fails on a broken chain. Exit status: 0 if every
chain flushes, 1 if one does not or the count differs, 2 if the run could
not be made.
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\w+)\s+(\\\S+|\w+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message, status=2):
    """Status 1: the check fails; 2: the run could not be made."""
    print(f"scan_flush: {message}", file=sys.stderr)
    sys.exit(status)


def parse_ports(body):
    """Ports of a module body: {name: (direction, msb, lsb)}; msb None for a scalar."""
    ports = {}
    for direction, _, msb, lsb, names in PORT.findall(body):
        for name in names.split(","):
            name = name.strip()
            if name:
                ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports


def modules_of(text):
    """Module name -> its text, from module to endmodule."""
    return {match.group(1): match.group(0) for match in MODULE.finditer(text)}


def read_modules(path):
    text = Path(path).read_text()
    modules = modules_of(text)
    if not modules:
        fail(f"{path} holds no module")
    return text, modules


def pattern(length):
    """00110101, then PRBS-15 (x^15 + x^14 + 1)."""
    bits = [0, 0, 1, 1, 0, 1, 0, 1]
    state = 0x2C5B
    while len(bits) < length:
        new = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | new) & 0x7FFF
        bits.append(new)
    return bits[:length]


def read_chains(args):
    chains = []
    stitched = 0
    for path in args.chains:
        lines = Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("chain\t"):
            fail(f"{path} is no scan_chains.tsv")
        for line in lines[1:]:
            name, clock, scan_in, scan_out, length, inverted = line.split("\t")[:6]
            chains.append(dict(name=name, clock=clock, scan_in=scan_in, scan_out=scan_out,
                               length=int(length), inverted=int(inverted)))
            stitched += int(length)
    for spec in args.chain:
        fields = spec.split(",")
        if len(fields) != 6:
            fail(f"--chain wants NAME,CLOCK,SCAN_IN,SCAN_OUT,LENGTH,INVERTED, not {spec}")
        name, clock, scan_in, scan_out, length, inverted = fields
        chains.append(dict(name=name, clock=clock, scan_in=scan_in, scan_out=scan_out,
                           length=int(length), inverted=int(inverted)))
    if not chains:
        fail("no chain given (--chains or --chain)")
    return chains, stitched


def port_bit(name, ports, direction):
    """Port name such as scan_in or scan_in[3] -> (port, bit index from the port's lsb)."""
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if not match or match.group(1) not in ports:
        fail(f"the netlist has no port {name}")
    port, bit = match.group(1), match.group(2)
    kind, msb, lsb = ports[port]
    if kind != direction:
        fail(f"{port} is an {kind}, not an {direction}")
    if msb is None:
        if bit is not None:
            fail(f"{port} is a single bit")
        return port, 0
    if bit is None:
        fail(f"{port} is a bus: name a bit")
    return port, int(bit) - min(msb, lsb)


def cell_library(models_dir):
    """Verilog of every ASAP7 cell with a Liberty function, written once by Yosys."""
    library = models_dir / "asap7_cells.v"
    if library.exists():
        return library
    models_dir.mkdir(parents=True, exist_ok=True)
    commands = []
    for threshold in THRESHOLDS:
        for family in FAMILIES:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no Liberty file for {family} {threshold} in {LIB_DIR}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    commands.append(f"write_verilog -noattr {library}.part")
    log = models_dir / "yosys.log"
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=out,
                                stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode:
        fail(f"yosys could not write the cell models, see {log}")
    os.replace(f"{library}.part", library)
    return library


def stub(module, source):
    """Ports of a hardened block from its netlist; its scan path is one flop."""
    _, modules = read_modules(source)
    if module not in modules:
        fail(f"{source} has no module {module}")
    header = modules[module]
    ports = parse_ports(header)
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in ports:
            fail(f"{module} in {source} has no port {needed}")
    lines = [f"module {module} ({', '.join(ports)});"]
    for name, (direction, msb, lsb) in ports.items():
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append("  reg scan_state;")
    lines.append("  always @(posedge clk) scan_state <= scan_en ? scan_in : 1'b0;")
    lines.append("  assign scan_out = scan_state;")
    for name, (direction, msb, lsb) in ports.items():
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def break_si(text, index):
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        fail("no scan flop to break")
    if index < 0:
        index = len(flops) // 2
    if index >= len(flops):
        fail(f"--break-si {index}: the netlist has {len(flops)} scan flops")
    start = flops[index].start()
    end = text.index(";", start)
    instance = text[start:end]
    broken, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", instance)
    if count != 1:
        fail(f"scan flop {flops[index].group(2)} has no SI connection to break")
    print(f"scan_flush: test mode, SI of {flops[index].group(2)} (scan flop {index}) tied low")
    return text[:start] + broken + text[end:]


def models_for(used, library_text, stubs):
    """Verilog for every module the netlists use and do not define, and the
    model files to compile with them."""
    cells = modules_of(library_text)
    icg = (ROOT / "tb/scan/asap7_icg.v").read_text()
    icg_names = set(re.findall(r"`ASAP7_ICG\((\w+)\)", icg))
    macro_models = {path.stem: path for path in (ROOT / "rtl/macro").glob("*.sv")}
    pieces = []
    files = [ROOT / "tb/scan/asap7_icg.v"]
    for name in sorted(used):
        if name in stubs:
            pieces.append(stubs[name])
        elif name in cells:
            pieces.append(cells[name])
        elif name in icg_names:
            continue
        elif name in macro_models:
            files.append(macro_models[name])
        elif PHYSICAL.match(name):
            pieces.append(f"module {name} ();\nendmodule\n")
        else:
            fail(f"no model for {name}")
    return "\n".join(pieces), files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate netlist; the first one's first module is the top")
    parser.add_argument("--top", help="top module, if not the first netlist's first")
    parser.add_argument("--chains", action="append", default=[], help="scan_chains.tsv")
    parser.add_argument("--chain", action="append", default=[],
                        help="NAME,CLOCK,SCAN_IN,SCAN_OUT,LENGTH,INVERTED")
    parser.add_argument("--stub", action="append", default=[], help="MODULE=NETLIST")
    parser.add_argument("--work", default=str(ROOT / "build/scan/flush"), help="work folder")
    parser.add_argument("--models", default=str(ROOT / "build/scan/models"),
                        help="folder for the cell models written from Liberty")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--break-si", type=int, nargs="?", const=-1, default=None,
                        metavar="INDEX", help="tie one scan flop's SI low (test mode)")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains, stitched = read_chains(args)

    # NETLISTS
    texts = []
    defined = {}
    for path in args.netlist:
        text, modules = read_modules(path)
        texts.append(text)
        defined.update(modules)
    top = args.top or next(iter(modules_of(texts[0])))
    if top not in defined:
        fail(f"no module {top} in the netlists")
    top_text = defined[top]
    ports = parse_ports(top_text)

    scan_flops = len(SCAN_FLOP.findall(top_text))
    print(f"scan_flush: {top}: {scan_flops} scan flops, {len(chains)} chains")
    if args.chains and scan_flops != stitched:
        fail(f"{top} has {scan_flops} scan flops, the chains hold {stitched}", 1)

    if args.break_si is not None:
        broken = break_si(top_text, args.break_si)
        texts = [text.replace(top_text, broken) for text in texts]
        top_text = broken

    stubs = {}
    for spec in args.stub:
        module, _, source = spec.partition("=")
        stubs[module] = stub(module, source)
    used = set()
    for text in texts:
        for cell, _ in INSTANCE.findall(text):
            if cell not in KEYWORDS:
                used.add(cell)
    used -= set(defined)
    library = cell_library(Path(args.models).resolve())
    models, model_files = models_for(used, library.read_text(), stubs)

    netlist = work / "netlist.v"
    netlist.write_text("\n".join(texts) + "\n" + models)

    # BENCH
    width = None
    bits_in = []
    bits_out = []
    for chain in chains:
        port_in, bit_in = port_bit(chain["scan_in"], ports, "input")
        port_out, bit_out = port_bit(chain["scan_out"], ports, "output")
        bits_in.append(bit_in)
        bits_out.append(bit_out)
        for port in (port_in, port_out):
            _, msb, lsb = ports[port]
            port_width = 1 if msb is None else abs(msb - lsb) + 1
            if width not in (None, port_width):
                fail("scan_in and scan_out differ in width")
            width = port_width
        chain["port_in"], chain["port_out"] = port_in, port_out
    if len({(chain["port_in"], chain["port_out"]) for chain in chains}) != 1:
        fail("the chains use more than one scan_in or scan_out port")
    clocks = {chain["clock"] for chain in chains}
    connections = []
    for name, (direction, msb, lsb) in ports.items():
        if name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == chains[0]["port_in"]:
            connections.append(f".{name}(scan_in)")
        elif name == chains[0]["port_out"]:
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    missing = clocks - set(ports)
    if missing or "scan_en" not in ports:
        fail(f"{top} lacks the ports {sorted(missing | ({'scan_en'} - set(ports)))}")
    (work / "dut_instance.svh").write_text(
        f"  {top} u_dut (\n    " + ",\n    ".join(connections) + "\n  );\n")

    cycles = max(2 * chain["length"] + 16 for chain in chains)
    streams = []
    for chain in chains:
        bits = pattern(chain["length"] + 16)
        chain["pattern"] = bits
        streams.append(bits + [0] * (cycles - len(bits)))
    with open(work / "stimulus.mem", "w") as out:
        for cycle in range(cycles):
            vector = ["0"] * width
            for stream, bit in zip(streams, bits_in):
                vector[width - 1 - bit] = str(stream[cycle])
            out.write("".join(vector) + "\n")

    # BUILD AND RUN
    binary = work / "obj" / "scan_flush_sim"
    command = [
        "verilator", "--binary", "-j", str(args.jobs), "--top-module", "scan_flush_tb",
        f"-GCYCLES={cycles}", f"-GWIDTH={width}", "--timescale", "1ps/1ps",
        "--Mdir", str(work / "obj"), "-o", "scan_flush_sim", "-I" + str(work),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-PINMISSING", "-Wno-IMPLICIT",
        "-CFLAGS", "-O1",
        str(ROOT / "tb/scan/scan_flush_tb.sv"), *[str(path) for path in model_files], str(netlist),
    ]
    log = work / "verilator.log"
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        print(log.read_text()[-3000:], file=sys.stderr)
        fail(f"Verilator could not build the bench, see {log}")
    run = subprocess.run([str(binary), f"+stimulus={work / 'stimulus.mem'}"],
                         capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if re.fullmatch(r"[01xz]+", line)]
    if run.returncode or len(lines) != cycles:
        print(run.stdout[-2000:], run.stderr[-2000:], file=sys.stderr)
        fail(f"the simulation gave {len(lines)} of {cycles} cycles")

    # CHECK
    failures = 0
    for chain, bit in zip(chains, bits_out):
        observed = [line[width - 1 - bit] for line in lines]
        length, inverted, bits = chain["length"], chain["inverted"], chain["pattern"]
        expected = [str(b ^ inverted) for b in bits]
        got = observed[length:length + len(bits)]
        wrong = sum(1 for a, b in zip(got, expected) if a != b)
        label = f"chain {chain['name']} ({chain['scan_in']} -> {chain['scan_out']}, {chain['clock']})"
        if wrong == 0:
            print(f"scan_flush: PASS {label}: {len(bits)} bits out after {length} cycles, "
                  f"{'inverted' if inverted else 'not inverted'}")
            continue
        failures += 1
        print(f"scan_flush: FAIL {label}: {wrong} of {len(bits)} bits wrong "
              f"after {length} cycles; {diagnose(observed, bits)}")
    if failures:
        fail(f"{failures} of {len(chains)} chains do not flush", 1)
    print(f"scan_flush: all {len(chains)} chains flush ({cycles} shift cycles)")


def diagnose(observed, bits):
    """Where the pattern does come out, if anywhere (at least its first 16 bits)."""
    for delay in range(0, len(observed) - 16):
        window = observed[delay:delay + len(bits)]
        for inverted in (0, 1):
            if all(a == str(b ^ inverted) for a, b in zip(window, bits)):
                return (f"the pattern comes out after {delay} cycles, "
                        f"{'inverted' if inverted else 'not inverted'}")
    return "the pattern never comes out"


if __name__ == "__main__":
    main()
