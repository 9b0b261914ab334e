#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

COMMENTS = {"lef": ("# ", ""), "sdc": ("# ", ""), "liberty": ("/* ", " */")}
FLAT_TITLE = "flat FLAT TIMING SUMMARY"
FLAT_RUN_COLUMN = "run s"


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return relative if not relative.startswith("..") else os.path.abspath(path)


def require(path):
    if not Path(path).is_file():
        raise HandoffError(f"{shown(path)} is missing")
    return Path(path)


# A view is written beside its final name and renamed, so that a failed copy
# leaves no file that make would take as up to date.
def write_view(view, data):
    view = Path(view)
    view.parent.mkdir(parents=True, exist_ok=True)
    part = view.with_name(view.name + ".part")
    part.write_bytes(data)
    part.replace(view)


# COPY
def copy(args):
    source = require(args.source)
    before = sha256(source)
    data = source.read_bytes()
    if hashlib.sha256(data).hexdigest() != before or sha256(source) != before:
        raise HandoffError(f"{shown(source)} changed while it was copied")
    if args.comment:
        opening, closing = COMMENTS[args.comment]
        if args.target:
            note = f"Written by make {args.target} as {shown(source)}, copied by make handoff."
        else:
            note = f"Copy of {shown(source)}, written by make handoff."
        data = f"{opening}{note}{closing}\n".encode() + data
    write_view(args.view, data)


# CONSTRAINTS
# The source files take the port budgets' reference register from the
# sign-off helper. The view names the register that the helper chose on the
# routed layout instead, so that it reads without the helper.
HELPER_SOURCE = "source /opt/signoff/sdc.tcl"
HELPER_CALL = re.compile(r"set outside \[at_mean_arrival (\S+)\]")
HELPER_WORDS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival::")
REFERENCE_FIELDS = ("database", "parasitics", "constraints", "clock", "reference_pin")
REFERENCE_CORNERS = ("slow", "fast")


def read_reference(path):
    reference = {}
    means = {}
    for number, line in enumerate(require(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) == 2 and words[0] in REFERENCE_FIELDS and words[0] not in reference:
            reference[words[0]] = words[1]
        elif len(words) == 3 and words[0] == "mean_arrival_ns" and words[1] in REFERENCE_CORNERS:
            try:
                means[words[1]] = float(words[2])
            except ValueError:
                raise HandoffError(f"{shown(path)} line {number}: {words[2]} is not a time")
        else:
            raise HandoffError(f"{shown(path)} line {number} is not read: {line}")
    for field in REFERENCE_FIELDS:
        if not reference.get(field):
            raise HandoffError(f"{shown(path)} names no {field.replace('_', ' ')}")
    for corner in REFERENCE_CORNERS:
        if corner not in means:
            raise HandoffError(f"{shown(path)} has no mean arrival at {corner}")
    if re.search(r"[\s{}\\]", reference["reference_pin"]):
        raise HandoffError(f"{shown(path)}: the pin {reference['reference_pin']} cannot be written in braces")
    reference["means"] = means
    return reference


def sdc(args):
    source = require(args.source)
    lines = source.read_bytes().decode().splitlines(keepends=True)
    bare = [line.rstrip("\r\n") for line in lines]
    sources = [index for index, line in enumerate(bare) if line == HELPER_SOURCE]
    calls = [index for index, line in enumerate(bare) if HELPER_CALL.fullmatch(line)]
    if len(sources) != 1 or len(calls) != 1 or calls[0] != sources[0] + 1:
        raise HandoffError(f"{shown(source)} must hold the line '{HELPER_SOURCE}' once, followed by "
                           f"'set outside [at_mean_arrival CLOCK]'")
    start = sources[0]
    for index, line in enumerate(bare):
        if index not in (start, start + 1) and any(word in line for word in HELPER_WORDS):
            raise HandoffError(f"{shown(source)} line {index + 1} needs the sign-off helper too: {line.strip()}")
    clock = HELPER_CALL.fullmatch(bare[start + 1]).group(1)

    reference = read_reference(args.reference)
    if os.path.abspath(reference["constraints"]) != os.path.abspath(source):
        raise HandoffError(f"{shown(args.reference)} was found with {reference['constraints']}, not {shown(source)}")
    if clock != reference["clock"]:
        raise HandoffError(f"{shown(source)} takes clock {clock}, but {shown(args.reference)} "
                           f"was found for {reference['clock']}")

    end = lines[start][len(bare[start]):]
    means = reference["means"]
    resolved = [
        "# Port budgets count from the mean clock arrival at the registers. On the",
        f"# routed layout that is the clock pin below (slow {means['slow']:.3f} ns, fast {means['fast']:.3f} ns).",
        f"set outside [list -clock [get_clocks {clock}] -reference_pin [get_pins {{{reference['reference_pin']}}}]]",
    ]
    header = f"# Written by make handoff from {shown(source)} and {shown(reference['database'])}.\n"
    text = header + "".join(lines[:start]) + "".join(line + end for line in resolved) + "".join(lines[start + 2:])
    write_view(args.view, text.encode())


# FLAT TIMING SUMMARY
# The committed summary leaves out the session times and the checksums of the
# SPEF files, which carry their date, so that a rebuild gives the same text.
# The checksums are compared with the sign-off files here instead.
def flat(args):
    summary = require(args.summary)
    lines = summary.read_text().splitlines()
    if not lines or not lines[0].startswith(FLAT_TITLE):
        raise HandoffError(f"{shown(summary)} is not a flat timing summary of the sign-off folders")
    if not any(line.startswith("flat verdict ") for line in lines):
        raise HandoffError(f"{shown(summary)} has no verdict line")
    if not any(line.startswith("flat |") and line.split("|")[-2].strip() == FLAT_RUN_COLUMN for line in lines):
        raise HandoffError(f"{shown(summary)} has no slack table with session times")

    kept = [f"Flat timing of make flat-timing ({shown(summary)}) without its run times and input checksums, "
            f"written by make handoff."]
    run_table = False
    for line in lines:
        words = line.split()
        if words[:2] == ["flat", "input"]:
            if len(words) != 6 or words[4] != "from":
                raise HandoffError(f"{shown(summary)}: unread input line: {line}")
            checksum, name, origin = words[2], words[3], words[5]
            if sha256(require(origin)) != checksum:
                raise HandoffError(f"{origin} has changed since flat timing read it: make flat-timing again")
            kept.append(f"flat input {name}  from {origin}")
        elif words[:3] == ["flat", "run", "time"]:
            continue
        elif line.startswith("flat |"):
            cells = line.split("|")
            if cells[-2].strip() == FLAT_RUN_COLUMN:
                run_table = True
            if run_table:
                kept.append("|".join(cells[:-2] + cells[-1:]))
            else:
                kept.append(line)
        else:
            run_table = False
            kept.append(line)
    write_view(args.view, ("\n".join(kept) + "\n").encode())


# MANIFEST
def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"git cannot name the commit: {error}")
    return head + ("+dirty" if status.strip() else "")


def read_signoff(folder, target):
    report = require(Path(folder) / "report.json")
    try:
        data = json.loads(report.read_text())
        return {"folder": Path(folder), "target": target, "report": report, "name": data["name"],
                "verdict": data["verdict"], "inputs": data["inputs"]}
    except (ValueError, KeyError) as error:
        raise HandoffError(f"{shown(report)} cannot be read: {error}")


def under(path, folder):
    return Path(os.path.abspath(path)).is_relative_to(os.path.abspath(folder))


# A source that a sign-off run wrote or read is named with that run's
# verdict. One that differs from what the run read was not signed off.
def signoff_column(source, checksum, runs, problems):
    names = []
    for run in runs:
        if under(source, run["folder"]):
            names.append(f"{run['name']} {run['verdict']}")
        elif shown(source) in run["inputs"]:
            if run["inputs"][shown(source)] == checksum:
                names.append(f"{run['name']} {run['verdict']}")
            else:
                problems.append(f"{shown(source)} differs from the file that the sign-off run in "
                                f"{shown(run['folder'])} read: make {run['target']} again")
    return ", ".join(names) or "-"


def manifest(args):
    out = Path(args.out)
    out.unlink(missing_ok=True)
    folder = out.parent
    problems = []
    runs = []
    for signoff_folder, target in args.signoff:
        try:
            runs.append(read_signoff(signoff_folder, target))
        except HandoffError as error:
            problems.append(str(error))

    # The partition's whole run must be the one that the top's run read.
    for run in runs:
        for other in runs:
            name = shown(other["report"])
            if other is not run and name in run["inputs"] and run["inputs"][name] != sha256(other["report"]):
                problems.append(f"the sign-off run in {shown(run['folder'])} read another {name}: "
                                f"make {run['target']} again")

    head = None
    try:
        head = commit()
    except HandoffError as error:
        problems.append(str(error))

    rows = []
    listed = set()
    for view, source, target in args.view:
        view = Path(view)
        if not under(view, folder):
            problems.append(f"view {shown(view)} is outside {shown(folder)}")
            continue
        name = os.path.relpath(view, folder)
        if name in listed:
            problems.append(f"view {shown(view)} is listed twice")
            continue
        listed.add(name)
        if not view.is_file():
            problems.append(f"view {shown(view)} is missing")
            continue
        if view.stat().st_size == 0:
            problems.append(f"view {shown(view)} is empty")
            continue
        if not Path(source).is_file():
            problems.append(f"source {shown(source)} of view {shown(view)} is missing")
            continue
        column = signoff_column(source, sha256(source), runs, problems)
        rows.append([name, sha256(view), head, f"{target} {shown(Path(source).parent)}", shown(source), column])

    for path in sorted(folder.rglob("*")):
        name = os.path.relpath(path, folder)
        if path.is_file() and path != out and name not in listed:
            problems.append(f"{shown(path)} is in the hand-off folder but not listed")

    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        raise HandoffError(f"no manifest written, {len(problems)} problems")

    lines = ["\t".join(["view", "sha256", "commit", "run", "source", "signoff"])]
    lines += ["\t".join(row) for row in rows]
    write_view(out, ("\n".join(lines) + "\n").encode())
    print(f"handoff: {len(rows)} views in {shown(out)} at commit {head}")
    for run in runs:
        print(f"handoff: sign-off run {shown(run['folder'])} of {run['name']}: {run['verdict']}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views and their manifest.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("copy", help="copy a view, with a comment line naming its generator")
    command.add_argument("source")
    command.add_argument("view")
    command.add_argument("--comment", choices=sorted(COMMENTS), help="the view's comment syntax")
    command.add_argument("--target", help="the make target that wrote the source")

    command = commands.add_parser("sdc", help="a constraint file with its reference register resolved")
    command.add_argument("source")
    command.add_argument("reference", help="the register that clock_reference.tcl found")
    command.add_argument("view")

    command = commands.add_parser("flat", help="the committed form of the flat timing summary")
    command.add_argument("summary")
    command.add_argument("view")

    command = commands.add_parser("manifest", help="checksum, commit and run of every view")
    command.add_argument("out")
    command.add_argument("--view", nargs=3, action="append", default=[], metavar=("VIEW", "SOURCE", "TARGET"),
                         required=True)
    command.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("FOLDER", "TARGET"),
                         help="a sign-off folder and the target that fills it")

    args = parser.parse_args()
    try:
        {"copy": copy, "sdc": sdc, "flat": flat, "manifest": manifest}[args.command](args)
    except HandoffError as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
