#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCAN_PORTS = ("clk", "rst_n", "scan_enable", "test_mode", "scan_in", "scan_out")


def fail(text):
    print(f"SCAN SHIFT FAIL: {text}")
    sys.exit(1)


def read_lengths(path, chains):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) flops (\d+) latches (\d+)$", line)
        if match:
            lengths[int(match[1])] = (int(match[2]), int(match[3]))
    if sorted(lengths) != list(range(chains)):
        fail(f"{path} gives chains {sorted(lengths)}, {chains} expected")
    return lengths


def module_ports(netlist, top):
    """Direction and width of each port of one module, from its declarations."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        return None
    end = text.index("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                             text[start.end():end], re.M):
        width = abs(int(match[3]) - int(match[4])) + 1 if match[2] else 1
        for name in match[5].split(","):
            ports[name.strip()] = (match[1], width)
    return ports


def dut_instance(top, ports, chains):
    for name in SCAN_PORTS:
        if name not in ports:
            fail(f"{top} has no port {name}")
    for name in ("scan_in", "scan_out"):
        if ports[name][1] != chains:
            fail(f"{top}.{name} is {ports[name][1]} bits wide, {chains} chains expected")
    lines = [f"  {top} dut ("]
    connections = []
    for name, (direction, width) in ports.items():
        if name in SCAN_PORTS:
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            connections.append(f"    .{name} ({width}'d0)")
        else:
            connections.append(f"    .{name} ()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


# With zero-delay models, a flop whose clock passes more buffers of the tree
# can take its data after its neighbour has changed Q, and bits are lost. Every
# flop and latch output gets a small delay instead. Clock gates keep zero
# delay, since they sit in the clock path.
def delayed_cells(source, target, delay):
    text = Path(source).read_text()
    out = []
    module = None
    delayed = set()
    sequential = set()
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match[1]
        storage = re.match(r"\s*(ihp_dff\w*|ihp_latch\w*)\s*\(", line)
        if storage and module and not re.search(r"_s?lgcp_", module):
            sequential.add(module)
        if module and re.search(r"_(s?df|dl)\w*_\d+$", module):
            new = re.sub(r"^(\s*)(buf|not)\s*\((Q|Q_N)\s*,", rf"\1\2 #({delay}) (\3,", line)
            if new != line:
                delayed.add(module)
            line = new
        out.append(line)
    missing = sequential - delayed
    if not sequential or missing:
        fail(f"no output delay given to {sorted(missing) or 'any cell'} in {source}")
    Path(target).write_text("".join(out))
    return len(delayed)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist in Icarus")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist; repeat for hardened blocks inside it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lengths", required=True, help="report of chain_lengths.tcl")
    parser.add_argument("--work", required=True, help="folder for generated files")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x5CA11)
    parser.add_argument("--output-delay", type=float, default=0.1, help="flop and latch output delay, ns")
    args = parser.parse_args()

    started = time.monotonic()
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    major = re.search(r"version (\d+)", version)
    if not major or int(major[1]) < 13:
        fail(f"{shutil.which('iverilog')} is older than Icarus 13, which drives the models' delayed timing-check signals")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    inputs = [Path(path) for path in args.netlist] + [Path(args.lengths), cells / "sg13g2_stdcell.v",
                                                      cells / "sg13g2_udp.v"]
    for path in inputs:
        if not path.is_file():
            fail(f"no file {path}")
    if args.chains < 1:
        fail("no chains")

    lengths = read_lengths(args.lengths, args.chains)
    ports = module_ports(args.netlist[0], args.top)
    if ports is None:
        fail(f"no module {args.top} in {args.netlist[0]}")

    # GENERATED FILES
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "scan_dut.svh").write_text(dut_instance(args.top, ports, args.chains))
    config = [f"localparam int CHAINS = {args.chains};",
              f"localparam int LONGEST = {max(flops for flops, _ in lengths.values())};",
              f"localparam int MARGIN = {args.margin};",
              f"localparam logic [31:0] SEED = 32'h{args.seed:08x};",
              "",
              "function automatic int chain_length(input int chain);",
              "  case (chain)"]
    config += [f"    {chain}: return {lengths[chain][0]};" for chain in range(args.chains)]
    config += ["    default: return 0;", "  endcase", "endfunction", ""]
    (work / "scan_config.svh").write_text("\n".join(config))
    delayed = delayed_cells(cells / "sg13g2_stdcell.v", work / "sg13g2_stdcell_delayed.v", args.output_delay)

    # SRAM MODELS
    # Scan does not pass through the SRAMs; the kit's functional models only
    # have to elaborate.
    macros = set()
    for netlist in args.netlist:
        macros |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(), re.M))
    sram_files = []
    if any("_1P_" in macro for macro in macros):
        sram_files.append(srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in macro for macro in macros):
        sram_files.append(srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    sram_files += [srams / f"{macro}.v" for macro in sorted(macros)]
    for path in sram_files:
        if not path.is_file():
            fail(f"no SRAM model {path}")

    # COMPILE AND RUN
    image = work / "scan_shift.vvp"
    log = work / "scan_shift.log"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-I", str(work),
                       "-o", str(image), str(cells / "sg13g2_udp.v"), str(work / "sg13g2_stdcell_delayed.v"),
                       *map(str, sram_files), *args.netlist, str(HERE / "scan_shift_tb.sv")]
    print(f"scan shift: {args.top}, {args.chains} chains of "
          f"{', '.join(str(lengths[chain][0]) for chain in range(args.chains))} flops, "
          f"{delayed} cell models with a {args.output_delay} ns output delay")
    with open(log, "w") as handle:
        result = subprocess.run(compile_command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"iverilog exited with {result.returncode}, see {log}")
    compiled = time.monotonic()

    with open(log, "a") as handle:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("FAIL", "chain", "shift", "SCAN")):
                print(line, end="", flush=True)
        process.wait()
    finished = time.monotonic()
    print(f"time: compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")

    # VERDICT
    # A pass needs the bench's own pass line, a summary for every chain and no
    # failing bit; anything else, a crash included, is a failure.
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode}, see {log}")
    summaries = [line for line in lines if re.match(r"chain \d+: \d+ flops, \d+ bits checked, 0 wrong$", line)]
    failures = [line for line in lines if line.startswith("FAIL")]
    if failures or "SCAN SHIFT PASS" not in lines or len(summaries) != args.chains:
        fail(f"{len(failures)} failure lines, {len(summaries)} of {args.chains} chains clean, see {log}")
    print(f"SCAN SHIFT PASS: {args.top}, {args.chains} chains")


if __name__ == "__main__":
    main()
