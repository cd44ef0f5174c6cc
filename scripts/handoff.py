#!/usr/bin/env python3
"""Hand-off views of the signed-off levels, for 'make handoff' (flow/handoff.mk).

  inputs    find each level's sources in its own variant (--stage-variant,
            --fe-variant, --top-variant), stop on a missing one (inputs.json)
  stage     copy GDS, netlist, SPEF and constraints; write the mode SDCs and
            the view SDCs for the Liberty sessions
  manifest  MANIFEST.json over every view, with sha256 and the git commit
  check     check a manifest: every view there, of its level's variant, every
            file there with its sha256; exit 1 on any fault

The Liberty views and the LEF abstracts are written between stage and
manifest by scripts/handoff_view.tcl.

--grade names the speed grade (flow/lib/grade.mk): every SDC that the
hand-off writes sets ::SPEED_GRADE, so that the constraints give the grade's
period whatever the environment says; --signoff-name gives its sign-off
folders, build/signoff/NAME with LEVEL in NAME replaced by each level
(signoff_name of flow/lib/grade.mk: LEVEL or LEVEL-g125). A manifest without
speed_grade (releases 1.0 and 1.1) is of grade g1125.
"""
import argparse
import functools
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

GENERATOR = "make handoff (flow/handoff.mk): scripts/handoff.py and scripts/handoff_view.tcl"
PARTITIONS = ("lpm_fe", "lpm_stage")
LEVELS = PARTITIONS + ("lpm_top",)
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
# The hand-off's file of each view, relative to the hand-off folder
NAMES = {
    "gds": "{level}/{level}.gds",
    "lef": "{level}/{level}.lef",
    "liberty": "{level}/{level}_{corner}.lib",
    "netlist": "{level}/{level}.v",
    "spef": "{level}/{level}_{corner}.spef",
    "sdc": "{level}/{level}_{mode}.sdc",
    "constraints": "{level}/{level}_constraints.sdc",
}


def expected_views():
    """(level, view, corner, mode) of every view the hand-off must hold."""
    views = []
    for level in LEVELS:
        views.append((level, "gds", None, None))
        views.append((level, "lef", None, None))
        views += [(level, "liberty", corner, None) for corner in CORNERS]
        views.append((level, "netlist", None, None))
        views += [(level, "spef", corner, None) for corner in CORNERS]
        views += [(level, "sdc", None, mode) for mode in MODES]
        views.append((level, "constraints", None, None))
    return views


GRADE_LINE = re.compile(r"^set ::SPEED_GRADE (\S+)$", re.MULTILINE)


def sdc_grade(path):
    """The grade that a hand-off mode SDC sets, None if it sets none."""
    with open(path) as file:
        found = GRADE_LINE.findall(file.read())
    return found[0] if len(found) == 1 else ("several" if found else None)


def name_of(level, view, corner=None, mode=None):
    return NAMES[view].format(level=level, corner=corner, mode=mode)


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(tool, problems):
    for problem in problems:
        print(f"handoff {tool}: {problem}", file=sys.stderr)
    sys.exit(1)


# The make variable that names each level's variant
VARIANT_NAMES = {"lpm_fe": "FE_VARIANT", "lpm_stage": "STAGE_VARIANT", "lpm_top": "TOP_VARIANT"}


def manifest_variants(document):
    """{level: variant} of a manifest: its "variants", or in the form of
    release 1.0's manifests "variant" for both partitions and "top_variant";
    None if it has neither."""
    if "variants" in document:
        variants = document["variants"]
        return variants if isinstance(variants, dict) else {}
    if "variant" in document and "top_variant" in document:
        return {"lpm_fe": document["variant"], "lpm_stage": document["variant"],
                "lpm_top": document["top_variant"]}
    return None


# INPUTS
def inputs(args):
    root = os.path.abspath(args.root)
    variants = {"lpm_fe": args.fe_variant, "lpm_stage": args.stage_variant,
                "lpm_top": args.top_variant}
    problems = []
    levels = {}
    for level in LEVELS:
        variant = variants[level]
        relative = f"build/flow/{level}/results/asap7/{level}/{variant}"
        results = os.path.join(root, relative)
        source = {
            "database": os.path.join(results, "6_final.odb"),
            "gds": os.path.join(results, "6_final.gds"),
            "netlist": os.path.join(results, "6_final.v"),
            "constraints": os.path.join(root, "constraints", f"{level}.sdc"),
        }
        for name, path in source.items():
            if not os.path.isfile(path):
                problems.append(f"{level} {variant}: no {name} {path}")
        # SPEF: the sign-off's extraction per corner when its report names
        # this very database, else the flow's single 6_final.spef
        signoff = os.path.join(root, "build", "signoff", args.signoff_name.replace("LEVEL", level))
        spef = {corner: os.path.join(signoff, "parasitics", f"{corner}.spef") for corner in CORNERS}
        report = os.path.join(signoff, "report.json")
        reason = None
        verdict = None
        named = {}
        if os.path.isfile(report):
            try:
                with open(report) as file:
                    document = json.load(file)
                named = document.get("inputs", {})
                verdict = document.get("verdict")
            except (OSError, ValueError) as error:
                problems.append(f"{level}: sign-off report {report} unreadable: {error}")
        key = f"{relative}/6_final.odb"
        if not os.path.isfile(source["database"]):
            reason = "no database"
        elif not os.path.isfile(report):
            reason = f"no sign-off report {report} naming the database"
        elif key not in named:
            reason = f"the sign-off report {report} names no {key}"
        elif named[key] != sha256(source["database"]):
            reason = f"{key} changed since the sign-off run of {report}"
        # the sign-off run of this very database, as its report names it
        signed = None if reason else {"report": report, "verdict": verdict}
        if signed and level == "lpm_top":
            # the top's layout holds the partitions' GDS of the runs it was
            # built on: each partition's must be that partition's variant
            for block in PARTITIONS:
                used = {path.split("/")[6] for path in named
                        if path.startswith(f"build/flow/{block}/results/")}
                if used and used != {variants[block]}:
                    problems.append(f"lpm_top {variant} was signed off on {block} "
                                    f"{' '.join(sorted(used))}, not {VARIANT_NAMES[block]} "
                                    f"{variants[block]}")
        if reason is None and not all(os.path.isfile(path) for path in spef.values()):
            reason = f"no sign-off SS.spef and FF.spef in {signoff}/parasitics"
        if reason is None:
            spef_from = f"sign-off extraction per corner ({signoff}/parasitics)"
        else:
            flow_spef = os.path.join(results, "6_final.spef")
            if not os.path.isfile(flow_spef):
                problems.append(f"{level} {variant}: no SPEF: {reason}, and no {flow_spef}")
            spef = {corner: flow_spef for corner in CORNERS}
            spef_from = f"flow's 6_final.spef at both corners ({reason})"
        levels[level] = {"variant": variant, "results": results, "source": source,
                         "spef": spef, "spef_from": spef_from, "signoff": signed}
    if problems:
        fail("inputs", problems)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        json.dump({"root": root, "grade": args.grade, "variants": variants, "levels": levels},
                  file, indent=1)
    for level, entry in levels.items():
        print(f"handoff inputs: {level} {entry['variant']}: SPEF from the {entry['spef_from']}")


# STAGE
MODE_SDC = """\
# Generated by {generator}.
# {level} constraints in {mode} mode, for the routed database (clock tree
# built). Sources {level}_constraints.sdc beside it, a copy of the project's
# constraints/{level}.sdc, which is switched by mode; scan_en is held by
# case analysis (0 in func, 1 in shift), whatever SCAN_EN_FREE and VIEW_SDC
# say in the environment, and the clock ports keep their driving cell.
# Speed grade {grade}: the constraints take the core clock's period from it.
set ::SPEED_GRADE {grade}
set ::SIGNOFF_MODE {mode}
set ::clock_tree_built 1
set handoff_saved {{}}
foreach handoff_name {{SCAN_EN_FREE VIEW_SDC}} {{
    if {{[info exists ::env($handoff_name)]}} {{
        dict set handoff_saved $handoff_name $::env($handoff_name)
        unset ::env($handoff_name)
    }}
}}
try {{
    source [file join [file dirname [info script]] {level}_constraints.sdc]
}} finally {{
    dict for {{handoff_name handoff_value}} $handoff_saved {{ set ::env($handoff_name) $handoff_value }}
}}
"""

VIEW_SDC = """\
# Generated by {generator}.
# View SDC of {level} for write_timing_model: func mode, clock tree built,
# read with VIEW_SDC=1 and the flow's SCAN_EN_FREE, as the partition views
# are. The clock ports get no driving cell, which write_timing_model would
# add to every arc: the SDCs of the partitions leave it out under VIEW_SDC,
# and set_driving_cell is narrowed to the inputs that are no clock source
# while the constraints are read (lpm_top's SDC has no VIEW_SDC switch).
set ::SPEED_GRADE {grade}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {{args}} {{
    set free {{}}
    foreach port [all_inputs -no_clocks] {{ dict set free [get_full_name $port] 1 }}
    set kept {{}}
    set dropped {{}}
    foreach port [lindex $args end] {{
        if {{[dict exists $free [get_full_name $port]]}} {{
            lappend kept $port
        }} else {{
            lappend dropped [get_full_name $port]
        }}
    }}
    if {{[llength $dropped]}} {{ puts "handoff view SDC: no driving cell on clock ports $dropped" }}
    if {{[llength $kept]}} {{ ::handoff_set_driving_cell {{*}}[lrange $args 0 end-1] $kept }}
}}
try {{
    source {constraints}
}} finally {{
    rename ::set_driving_cell {{}}
    rename ::handoff_set_driving_cell ::set_driving_cell
}}
"""


def copy(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)


def stage(args):
    with open(args.inputs) as file:
        found = json.load(file)
    out = os.path.abspath(args.out)
    work = os.path.abspath(args.work)
    for level, entry in found["levels"].items():
        source = entry["source"]
        copy(source["gds"], os.path.join(out, name_of(level, "gds")))
        copy(source["netlist"], os.path.join(out, name_of(level, "netlist")))
        for corner in CORNERS:
            copy(entry["spef"][corner], os.path.join(out, name_of(level, "spef", corner)))
        constraints = os.path.join(out, name_of(level, "constraints"))
        copy(source["constraints"], constraints)
        for mode in MODES:
            with open(os.path.join(out, name_of(level, "sdc", mode=mode)), "w") as file:
                file.write(MODE_SDC.format(generator=GENERATOR, level=level, mode=mode,
                                           grade=found["grade"]))
        # the Liberty sessions' folder: the database and the view SDC
        folder = os.path.join(work, level)
        os.makedirs(folder, exist_ok=True)
        link = os.path.join(folder, "6_final.odb")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(source["database"], link)
        with open(os.path.join(folder, "view.sdc"), "w") as file:
            file.write(VIEW_SDC.format(generator=GENERATOR, level=level, constraints=constraints,
                                       grade=found["grade"]))
        print(f"handoff stage: {level} copied and SDCs written")


# MANIFEST
def clock_to_output(path):
    """Mean cell_rise and cell_fall value of the rising_edge arcs of a Liberty view."""
    values = []
    edge = False
    table = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("timing_type"):
                edge = text.split(":")[1].strip(" ;") == "rising_edge"
            elif re.match(r"timing\s*\(", text):
                edge = False
            elif edge and text.startswith(("cell_rise", "cell_fall")):
                table = True
            elif table and text.startswith("values"):
                values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                                                text[len("values"):])]
                table = False
    if not values:
        return None
    return sum(values) / len(values)


def liberty_problems(files):
    """Faults of the Liberty views {level: {corner: path}}: the level's cell
    missing, no clock-to-output arc, or a fast view whose clock-to-output is
    not below the slow one's (the view of a session with several corners)."""
    problems = []
    for level, corners in files.items():
        means = {}
        for corner, path in corners.items():
            if not os.path.isfile(path):
                continue
            with open(path) as file:
                if not re.search(rf'cell\s*\(\s*"?{level}"?\s*\)', file.read()):
                    problems.append(f"{path} has no cell {level}")
            means[corner] = clock_to_output(path)
            if means[corner] is None:
                problems.append(f"{path} has no clock-to-output arc")
        if len(means) == 2 and None not in means.values():
            print(f"handoff: {level} mean clock-to-output SS {means['SS']:.1f} ps, "
                  f"FF {means['FF']:.1f} ps")
            if not means["FF"] < means["SS"]:
                problems.append(f"{level}: FF clock-to-output {means['FF']:.1f} ps is not below "
                                f"SS {means['SS']:.1f} ps")
    return problems


def tool_version(command):
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout or result.stderr).strip().splitlines()
    if result.returncode or not lines:
        fail("manifest", [f"{' '.join(command)} gave no version"])
    return lines[-1]


def git(root, *words):
    return subprocess.run(["git", "-C", root, *words], check=True, capture_output=True,
                          text=True).stdout


def manifest(args):
    with open(args.inputs) as file:
        found = json.load(file)
    out = os.path.abspath(args.out)
    root = found["root"]
    problems = []
    views = []
    for level, view, corner, mode in expected_views():
        entry = found["levels"][level]
        source = entry["source"]
        path = name_of(level, view, corner, mode)
        record = {"level": level, "view": view, "corner": corner, "mode": mode, "path": path,
                  "variant": entry["variant"], "source_database": source["database"]}
        if view in ("gds", "netlist", "constraints"):
            record["source"] = source[view]
            record["made_by"] = "copy"
        elif view == "spef":
            record["source"] = entry["spef"][corner]
            record["made_by"] = f"copy; {entry['spef_from']}"
            if sha256(entry["spef"]["SS"]) == sha256(entry["spef"]["FF"]):
                record["made_by"] += "; the SS and FF files are identical (one extraction)"
        elif view == "sdc":
            record["source"] = source["constraints"]
            record["made_by"] = (f"wrapper: sets ::SPEED_GRADE {found['grade']}, ::SIGNOFF_MODE "
                                 f"{mode} and ::clock_tree_built 1, "
                                 f"then sources {name_of(level, 'constraints')}")
        elif view == "lef":
            record["source"] = source["database"]
            record["made_by"] = "write_abstract_lef -bloat_occupied_layers in the SS session"
        elif view == "liberty":
            record["source"] = source["database"]
            libraries = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}[corner]
            if level in PARTITIONS:
                also = "and the macros' typical Liberty view (ADDITIONAL_LIBS)"
            else:
                also = (f"and the partitions' hand-off views {name_of('lpm_fe', 'liberty', corner)} "
                        f"and {name_of('lpm_stage', 'liberty', corner)}")
                record["inputs"] = [os.path.join(out, name_of(block, "liberty", corner))
                                    for block in PARTITIONS]
            record["made_by"] = (f"write_timing_model in an openroad session with one corner "
                                 f"({libraries} {also}); database with {name_of(level, 'spef', corner)} "
                                 f"read, clocks propagated, view SDC (grade {found['grade']}, "
                                 f"func mode, tree built, "
                                 f"VIEW_SDC=1, SCAN_EN_FREE as in the flow, no driving cell on "
                                 f"clock ports), set_clock_latency -source 0")
        full = os.path.join(out, path)
        if not os.path.isfile(full):
            problems.append(f"{level} {view} {corner or mode or ''}: no {full}")
            continue
        record["bytes"] = os.path.getsize(full)
        record["sha256"] = sha256(full)
        if record["made_by"].startswith("copy") and sha256(record["source"]) != record["sha256"]:
            problems.append(f"{full} differs from its source {record['source']}")
        views.append(record)
    problems += liberty_problems({level: {corner: os.path.join(out, name_of(level, "liberty", corner))
                                          for corner in CORNERS} for level in LEVELS})
    if problems:
        fail("manifest", problems)
    status = git(root, "status", "--porcelain").splitlines()
    document = {
        "generated_by": GENERATOR,
        "generated_at": time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime()),
        "git": {"commit": git(root, "rev-parse", "HEAD").strip(), "dirty": bool(status),
                "changes": status},
        "speed_grade": found["grade"],
        "variants": {level: found["levels"][level]["variant"] for level in LEVELS},
        "tools": {"openroad": tool_version(["openroad", "-version"]),
                  "python": sys.version.split()[0]},
        "sdc_form": "per-mode wrapper SDCs around a copy of the committed constraints",
        "spef_from": {level: found["levels"][level]["spef_from"] for level in LEVELS},
        "signoff_report": {level: found["levels"][level]["signoff"] for level in LEVELS},
        "views": views,
    }
    target = os.path.join(out, "MANIFEST.json")
    with open(target, "w") as file:
        json.dump(document, file, indent=1)
        file.write("\n")
    print(f"handoff manifest: {len(views)} views in {target}")


# CHECK
def check(args):
    problems = []
    try:
        with open(args.manifest) as file:
            document = json.load(file)
    except (OSError, ValueError) as error:
        fail("check", [f"{args.manifest}: {error}"])
    folder = os.path.dirname(os.path.abspath(args.manifest))
    for key in ("generated_by", "views"):
        if key not in document:
            problems.append(f"no {key}")
    variants = manifest_variants(document)
    if variants is None:
        problems.append("no variants (nor variant and top_variant)")
        variants = {}
    else:
        for level in LEVELS:
            if not variants.get(level):
                problems.append(f"variants names no {level} variant")
    grade = document.get("speed_grade", "g1125")
    gitinfo = document.get("git", {})
    if not re.fullmatch(r"[0-9a-f]{40}", str(gitinfo.get("commit", ""))):
        problems.append("no git commit")
    if not isinstance(gitinfo.get("dirty"), bool):
        problems.append("git dirty is not true or false")
    seen = {}
    for record in document.get("views", []):
        key = tuple(record.get(field) for field in ("level", "view", "corner", "mode"))
        label = " ".join(str(part) for part in key if part)
        if key in seen:
            problems.append(f"{label}: listed twice")
        seen[key] = record
        for field in ("path", "source", "source_database", "variant", "sha256", "made_by"):
            if not record.get(field):
                problems.append(f"{label}: no {field}")
        for field in ("source", "source_database"):
            if record.get(field) and not os.path.isabs(record[field]):
                problems.append(f"{label}: {field} {record[field]} is no full path")
        level = record.get("level")
        wanted = variants.get(level)
        if record.get("variant") != wanted:
            problems.append(f"{label}: variant {record.get('variant')}, the manifest says {wanted}")
        path = record.get("path")
        if not path:
            continue
        full = os.path.join(folder, path)
        if not os.path.isfile(full):
            problems.append(f"{label}: no file {path}")
        elif sha256(full) != record.get("sha256"):
            problems.append(f"{label}: sha256 of {path} differs from the manifest's")
        elif record.get("view") == "sdc":
            # a mode SDC gives the manifest's grade; one of a manifest
            # without speed_grade (releases 1.0 and 1.1) sets no grade or g1125
            set_grade = sdc_grade(full)
            if set_grade != grade and not (set_grade is None and "speed_grade" not in document):
                problems.append(f"{label}: {path} sets speed grade {set_grade}, "
                                f"the manifest's is {grade}")
        if args.sources:
            for field in ("source", "source_database"):
                if record.get(field) and not os.path.isfile(record[field]):
                    problems.append(f"{label}: no {field} {record[field]}")
    for key in expected_views():
        if key not in seen:
            problems.append(f"{' '.join(part for part in key if part)}: not in the manifest")
    libraries = {}
    for (level, view, corner, _), record in seen.items():
        if view == "liberty" and corner in CORNERS and record.get("path"):
            libraries.setdefault(level, {})[corner] = os.path.join(folder, record["path"])
    problems += liberty_problems(libraries)
    if problems:
        fail("check", [f"{args.manifest}: {problem}" for problem in problems])
    print(f"handoff check: {args.manifest}: {len(seen)} views of grade {grade}, every file there "
          f"with its sha256")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("inputs")
    command.add_argument("--root", required=True)
    command.add_argument("--stage-variant", required=True, help="lpm_stage's run (STAGE_VARIANT)")
    command.add_argument("--fe-variant", required=True, help="lpm_fe's run (FE_VARIANT)")
    command.add_argument("--top-variant", required=True, help="lpm_top's run (TOP_VARIANT)")
    command.add_argument("--grade", required=True, help="the speed grade (SPEED_GRADE)")
    command.add_argument("--signoff-name", required=True,
                         help="the levels' sign-off folder, LEVEL standing for each level")
    command.add_argument("--out", required=True)
    command = commands.add_parser("stage")
    command.add_argument("--inputs", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--work", required=True)
    command = commands.add_parser("manifest")
    command.add_argument("--inputs", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("check")
    command.add_argument("manifest")
    command.add_argument("--sources", action="store_true",
                         help="also require every source file to exist")
    args = parser.parse_args()
    {"inputs": inputs, "stage": stage, "manifest": manifest, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
