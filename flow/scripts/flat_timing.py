#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOP = "beam_engine"
PARTITION = "beam_partition"
INSTANCES = ["u_partition0", "u_partition1", "u_partition2", "u_partition3"]
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
MODES = ["func", "shift"]

# Standard-cell corner and the SRAM view that the flow pairs with it.
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}

LABELS = {
    "signoff": "flat",
    "estimate_none": "ESTIMATE:placed-top,no-top-parasitics",
    "estimate_placement": "ESTIMATE:placed-top,top-parasitics-from-placement",
}

SECTIONS = ["FLAT TIMING", "INPUTS", "ANNOTATION", "CLOCK", "SLACK", "BOUNDARY BY INSTANCE", "BOUNDARY BY GROUP", "END"]
GROUPS = ["bcast", "cfg", "sum", "rst_n", "scan"]
SLACKS = ["in_max_slack", "in_min_slack", "out_max_slack", "out_min_slack"]

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
THREADS = 4


class FlatError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require(path):
    if not Path(path).is_file():
        raise FlatError(f"missing input {path}")
    return Path(path)


# Inputs are copied into the run folder first, since other stages may rewrite
# them. A file that changes while it is copied is refused.
def snapshot(source, target, manifest):
    source = require(source)
    before = sha256(source)
    shutil.copyfile(source, target)
    after = sha256(target)
    if before != after or sha256(source) != before:
        raise FlatError(f"{source} changed while it was copied")
    manifest.append(f"{after}  {target.name}  from {source}")
    return target


def kit_libs(corner):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libs = [platform / f"sg13g2_stdcell_{corner}.lib"]
    libs += [srams / f"{sram}_{CORNERS[corner]}.lib" for sram in SRAMS]
    return [require(lib) for lib in libs]


def run_tool(command, env, log):
    started = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("FLAT-ERROR")]
    if status != 0 or errors:
        detail = errors[0] if errors else "\n".join(text.splitlines()[-15:])
        raise FlatError(f"{command[0]} failed (exit {status}, log {log}): {detail}")
    return time.monotonic() - started, text


def sta(env, log):
    return run_tool(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], env, log)


# BUDGETS
# The partition's constraint set, read back from the timer's own write_sdc,
# so that a changed budget needs no change here.
TOKEN = re.compile(r"\[get_(\w+) \{([^}]*)\}\]|(\S+)")
IGNORED = {"set_driving_cell", "set_load", "set_input_transition", "set_case_analysis", "set_timing_derate",
           "set_propagated_clock", "set_max_transition", "set_max_capacitance", "set_max_fanout"}


def parse_budgets(sdc_text, sdc_name):
    period = None
    clock = None
    uncertainty = {}
    delays = {"input": {}, "output": {}}
    for line in sdc_text.splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("current_design"):
            continue
        tokens = [(kind, names.split()) if kind else (None, word) for kind, names, word in TOKEN.findall(line)]
        command = tokens[0][1]
        if command == "create_clock":
            words = [word for kind, word in tokens if kind is None]
            if "-waveform" in words:
                raise FlatError(f"{sdc_name}: a clock waveform is not read here: {line}")
            clock = words[words.index("-name") + 1]
            period = float(words[words.index("-period") + 1])
        elif command == "set_clock_uncertainty":
            words = [word for kind, word in tokens if kind is None]
            if len(words) < 3 or words[1] not in ("-setup", "-hold"):
                raise FlatError(f"{sdc_name}: unparsed line {line}")
            uncertainty[words[1][1:]] = float(words[2])
        elif command in ("set_input_delay", "set_output_delay"):
            direction = command.split("_")[1]
            value = float(tokens[1][1])
            side = None
            fall = False
            ports = []
            for kind, word in tokens[2:]:
                if kind == "ports":
                    ports += word
                elif kind in ("clocks", "pins"):
                    continue
                elif word in ("-max", "-min"):
                    side = word[1:]
                elif word == "-clock_fall":
                    fall = True
                elif word in ("-clock", "-add_delay", "-reference_pin", "-rise", "-fall"):
                    continue
                else:
                    raise FlatError(f"{sdc_name}: unparsed option {word} in {line}")
            if not ports:
                raise FlatError(f"{sdc_name}: unparsed line {line}")
            if fall:
                if period is None:
                    raise FlatError(f"{sdc_name}: a delay on the falling edge comes before its clock")
                value += period / 2
            for port in ports:
                budget = delays[direction].setdefault(port, {})
                for bound in [side] if side else ["max", "min"]:
                    keep = max if bound == "max" else min
                    budget[bound] = keep(budget.get(bound, value), value)
        elif command in IGNORED:
            continue
        else:
            raise FlatError(f"{sdc_name}: unparsed line {line}")
    if period is None or set(uncertainty) != {"setup", "hold"}:
        raise FlatError(f"{sdc_name}: no clock or no clock uncertainty")
    lines = [f"clock\t{clock}", f"period\t{period}", f"setup_uncertainty\t{uncertainty['setup']}",
             f"hold_uncertainty\t{uncertainty['hold']}"]
    for direction in ("input", "output"):
        for port, budget in sorted(delays[direction].items()):
            if set(budget) != {"max", "min"}:
                raise FlatError(f"{sdc_name}: {port} has no {'min' if 'max' in budget else 'max'} {direction} delay")
            lines.append(f"{direction}\t{port}\t{budget['max']}\t{budget['min']}")
    return "\n".join(lines) + "\n"


# REPORTS
def read_report(path, label):
    if not Path(path).is_file():
        raise FlatError(f"report {path} was not written")
    body = []
    for line in Path(path).read_text().splitlines():
        if not line.startswith(label + " "):
            raise FlatError(f"{path}: a line lacks the run's label: {line}")
        body.append(line[len(label) + 1:])
    at = 0
    for section in SECTIONS:
        found = [index for index, line in enumerate(body) if line == section or line.startswith(section + " ")]
        found = [index for index in found if index >= at]
        if not found:
            raise FlatError(f"{path}: section {section} is missing")
        at = found[0]
    return body


def parse_report(path, label):
    body = read_report(path, label)
    result = {"instances": {}, "groups": {}}
    for line in body:
        words = line.split()
        if words[0] == "slack" and words[1] in ("setup", "hold"):
            result[words[1]] = (float(words[3]), float(words[5]))
        elif words[0] == "instance":
            result["instances"][words[1]] = worst_figures(words[2:], path)
        elif words[0] == "group":
            result["groups"][(words[1], words[2])] = worst_figures(words[3:], path)
        elif words[0] == "clock_mean":
            result.setdefault("means", {})[words[1]] = float(words[2])
    for key in ("setup", "hold", "means"):
        if key not in result:
            raise FlatError(f"{path}: no {key} figures")
    if sorted(result["instances"]) != INSTANCES:
        raise FlatError(f"{path}: boundary lines cover {sorted(result['instances'])}")
    for instance in INSTANCES:
        for group in GROUPS:
            if (instance, group) not in result["groups"]:
                raise FlatError(f"{path}: no line for {instance} {group}")
    return result


def worst_figures(words, path):
    figures = {}
    at = 0
    for key in SLACKS:
        if at >= len(words) or words[at] != key:
            raise FlatError(f"{path}: unparsed boundary line near {' '.join(words)}")
        if words[at + 1] == "none":
            figures[key] = None
            at += 2
        else:
            figures[key] = (float(words[at + 1]), words[at + 2])
            at += 3
    counts = words[at:]
    if len(counts) % 2 or counts[:1] != ["ports"]:
        raise FlatError(f"{path}: unparsed port counts {' '.join(counts)}")
    figures["counts"] = dict(zip(counts[2::2], map(int, counts[3::2])))
    figures["ports"] = " ".join(counts)
    return figures


def cell(figure):
    return "none" if figure is None else f"{figure[0]:+.3f} {figure[1]}"


def value(figure):
    return "none" if figure is None else f"{figure[0]:+.3f}"


def table(label, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for index, row in enumerate([header] + rows):
        lines.append(label + " | " + " | ".join(str(item).ljust(width) for item, width in zip(row, widths)) + " |")
        if index == 0:
            lines.append(label + " |" + "|".join("-" * (width + 2) for width in widths) + "|")
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top and its partition instances.")
    parser.add_argument("--partition-signoff", required=True, type=Path,
                        help="the partition's sign-off folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--top-signoff", type=Path, help="the top's sign-off folder")
    parser.add_argument("--top-placed", type=Path,
                        help="estimate from the top's placed database instead of its sign-off folder")
    parser.add_argument("--top-wires", choices=["none", "placement"],
                        help="with --top-placed: no top parasitics, or the placement estimate's")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, one thread each (at most 4)")
    args = parser.parse_args()

    if bool(args.top_signoff) == bool(args.top_placed):
        parser.error("give either --top-signoff or --top-placed")
    if args.top_placed and not args.top_wires:
        parser.error("--top-placed needs --top-wires none or --top-wires placement")
    if args.top_signoff and args.top_wires:
        parser.error("--top-wires goes with --top-placed only")
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs is 1 to 4")
    basis = "signoff" if args.top_signoff else f"estimate_{args.top_wires}"
    label = LABELS[basis]

    try:
        started = time.monotonic()
        summary, failed = run(args, basis, label)
    except FlatError as error:
        print(f"{label} FLAT TIMING ERROR: {error}", file=sys.stderr)
        return 1

    summary.append(f"{label} run time {time.monotonic() - started:.0f} s with {args.jobs} sessions at once")
    text = "\n".join(summary) + "\n"
    (args.out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


def run(args, basis, label):
    # Only an earlier run folder, or an empty one, is emptied.
    out = args.out
    marker = out / ".flat_timing"
    if out.exists():
        if any(out.iterdir()) and not marker.is_file():
            raise FlatError(f"{out} holds files of another kind; give a new --out folder")
        shutil.rmtree(out)
    inputs = out / "inputs"
    inputs.mkdir(parents=True)
    marker.touch()
    manifest = []

    # INPUTS
    partition_netlist = snapshot(args.partition_signoff / "layout/final.v", inputs / f"{PARTITION}.v", manifest)
    partition_spefs = {corner: snapshot(args.partition_signoff / f"parasitics/{corner}.spef",
                                        inputs / f"{PARTITION}_{corner}.spef", manifest)
                       for corner in args.corners}
    top_spefs = {}
    if basis == "signoff":
        top_netlist = snapshot(args.top_signoff / "layout/final.v", inputs / f"{TOP}.v", manifest)
        top_spefs = {corner: snapshot(args.top_signoff / f"parasitics/{corner}.spef",
                                      inputs / f"{TOP}_{corner}.spef", manifest)
                     for corner in args.corners}
    else:
        placed = snapshot(args.top_placed, inputs / f"{TOP}_placed.odb", manifest)
        top_netlist = inputs / f"{TOP}.v"
        placement_spef = inputs / f"{TOP}_placement.spef"
        env = {"FLAT_STEP": "netlist", "FLAT_DB": str(placed), "FLAT_NETLIST_OUT": str(top_netlist),
               "FLAT_LIBS": str(kit_libs("slow_1p08V_125C")[0]),
               "FLAT_SPEF_OUT": str(placement_spef) if args.top_wires == "placement" else ""}
        run_tool(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(SCRIPT)], env,
                 out / "netlist.log")
        require(top_netlist)
        manifest.append(f"{sha256(top_netlist)}  {top_netlist.name}  written from {placed.name}")
        if args.top_wires == "placement":
            require(placement_spef)
            manifest.append(f"{sha256(placement_spef)}  {placement_spef.name}  estimated from {placed.name}")
            top_spefs = {corner: placement_spef for corner in args.corners}
    (inputs / "manifest.txt").write_text("\n".join(manifest) + "\n")

    # PARTITION BUDGETS
    budgets = {}
    for mode in args.modes:
        sdc = require(f"constraints/{PARTITION}_{mode}.sdc")
        written = out / f"budgets_{mode}.sdc"
        env = {"FLAT_STEP": "budgets", "FLAT_TOP": PARTITION, "FLAT_SDC": str(sdc), "FLAT_OUTPUT": str(written),
               "FLAT_LIBS": " ".join(map(str, kit_libs(args.corners[0]))), "FLAT_NETLISTS": str(partition_netlist)}
        sta(env, out / f"budgets_{mode}.log")
        budgets[mode] = out / f"budgets_{mode}.tsv"
        budgets[mode].write_text(parse_budgets(require(written).read_text(), str(sdc)))

    # FLAT SESSIONS
    def session(mode, corner):
        name = f"{mode}_{corner}"
        env = {
            "FLAT_STEP": "flat", "FLAT_TOP": TOP, "FLAT_BASIS": basis, "FLAT_LABEL": label,
            "FLAT_MODE": mode, "FLAT_CORNER": corner,
            "FLAT_LIBS": " ".join(map(str, kit_libs(corner))),
            "FLAT_NETLISTS": f"{top_netlist} {partition_netlist}",
            "FLAT_TOP_SPEF": str(top_spefs[corner]) if top_spefs else "",
            "FLAT_PARTITION_SPEF": str(partition_spefs[corner]),
            "FLAT_SDC": str(require(f"constraints/{TOP}_{mode}.sdc")),
            "FLAT_BUDGETS": str(budgets[mode]),
            "FLAT_PARTITION_MODULE": PARTITION, "FLAT_INSTANCES": " ".join(INSTANCES),
            "FLAT_MACROS": " ".join(SRAMS),
            "FLAT_REPORT": str(out / f"{name}.txt"), "FLAT_PORTS": str(out / f"{name}_ports.tsv"),
            "FLAT_PATHS": str(out / f"{name}_paths.rpt"),
        }
        seconds, log = sta(env, out / f"{name}.log")
        if "FLAT-REPORT-WRITTEN" not in log:
            raise FlatError(f"{name}: the session ended before its report was complete")
        report = parse_report(out / f"{name}.txt", label)
        report["seconds"] = seconds
        return (mode, corner), report

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(lambda pair: session(*pair), runs))

    # SUMMARY
    lines = [f"{label} FLAT TIMING SUMMARY {TOP} with {', '.join(INSTANCES)} of {PARTITION}"]
    for entry in manifest:
        lines.append(f"{label} input {entry}")
    lines.append(f"{label}")
    lines.append(f"{label} Slack (ns)")
    rows = [[mode, corner, f"{report['setup'][0]:+.3f}", f"{report['setup'][1]:.3f}", f"{report['hold'][0]:+.3f}",
             f"{report['hold'][1]:.3f}", f"{report['seconds']:.0f}"]
            for (mode, corner), report in results.items()]
    lines += table(label, ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "run s"], rows)
    lines.append(f"{label}")
    lines.append(f"{label} Boundary slack per instance against the partition budgets (ns, worst port, negative "
                 f"outside the budget). Inputs: latest and earliest arrival at the partition, outputs: the top's "
                 f"share as an output delay, all from the instance's mean register clock arrival.")
    rows = []
    for (mode, corner), report in results.items():
        for instance in INSTANCES:
            figures = report["instances"][instance]
            rows.append([mode, corner, instance, f"{report['means'][instance]:.3f}"] +
                        [cell(figures[key]) for key in SLACKS])
    lines += table(label, ["mode", "corner", "instance", "mean clock", "in max", "in min", "out max", "out min"], rows)
    lines.append(f"{label}")
    lines.append(f"{label} Boundary slack per port group (ns)")
    rows = []
    for (mode, corner), report in results.items():
        for instance in INSTANCES:
            for group in GROUPS:
                figures = report["groups"][(instance, group)]
                rows.append([mode, corner, instance, group] + [value(figures[key]) for key in SLACKS] +
                            [figures["ports"]])
    lines += table(label, ["mode", "corner", "instance", "group", "in max", "in min", "out max", "out min", "ports"],
                   rows)
    lines.append(f"{label}")

    # A port that is timed without a budget, or has one and is not timed, cannot pass.
    failing = [name for name, report in results.items() if report["setup"][0] < 0 or report["hold"][0] < 0]
    for name, report in results.items():
        for instance, figures in report["instances"].items():
            if any(figures[key] and figures[key][0] < 0 for key in SLACKS):
                failing.append((name, instance))
            if set(figures["counts"]) - {"timed", "constant"}:
                failing.append((name, instance))
    if basis != "signoff":
        lines.append(f"{label} verdict none: an estimate on the placed top is no sign-off")
        return lines, False
    lines.append(f"{label} verdict {'FAIL' if failing else 'PASS'}")
    return lines, bool(failing)


if __name__ == "__main__":
    sys.exit(main())
