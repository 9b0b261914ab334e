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
sys.path.insert(0, str(HERE.parent / "scan"))
from run_scan_shift import delayed_cells  # noqa: E402

SRAM_MODELS = ("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_256x64_c2_bm_bist.v")


def fail(text):
    print(f"RESET X GATES FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the gate-level netlists in Icarus")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist; repeat for the partition inside the top")
    parser.add_argument("--work", required=True, help="folder for generated files")
    parser.add_argument("--bench", default=str(HERE / "reset_x_tb.sv"))
    parser.add_argument("--output-delay", type=float, default=0.1, help="flop and latch output delay, ns")
    parser.add_argument("--timeout", type=int, default=900, help="simulation time limit, s")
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
    srams = [Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog" / name for name in SRAM_MODELS]
    netlists = [Path(path) for path in args.netlist]
    for path in netlists + srams + [Path(args.bench), cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]:
        if not path.is_file():
            fail(f"no file {path}")
    if not re.search(r"^module\s+beam_engine\s*\(", netlists[0].read_text(), re.M):
        fail(f"no module beam_engine in {netlists[0]}")

    # CELL MODELS
    # The zero-delay models lose bits behind the clock tree, as in the scan
    # shift simulation, so flops and latches get the same output delay.
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    delayed = delayed_cells(cells / "sg13g2_stdcell.v", work / "sg13g2_stdcell_delayed.v", args.output_delay)

    # COMPILE
    image = work / "reset_x_gates.vvp"
    log = work / "reset_x_gates.log"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DRESET_X_GATES", "-s", "reset_x_tb",
                       "-o", str(image), str(cells / "sg13g2_udp.v"), str(work / "sg13g2_stdcell_delayed.v"),
                       *map(str, srams), *map(str, netlists), args.bench]
    print(f"reset x gates: {', '.join(map(str, netlists))}, "
          f"{delayed} cell models with a {args.output_delay} ns output delay")
    with open(log, "w") as handle:
        result = subprocess.run(compile_command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(line for line in log.read_text().splitlines() if "sorry: ifnone" not in line)[-3000:])
        fail(f"iverilog exited with {result.returncode}, see {log}")
    compiled = time.monotonic()

    # RUN
    with open(log, "a") as handle:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            output, _ = process.communicate(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            output, _ = process.communicate()
            handle.write(output)
            fail(f"simulation still running after {args.timeout} s, see {log}")
        handle.write(output)
        lines = output.splitlines()
    finished = time.monotonic()
    print("\n".join(lines))
    print(f"time: compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")

    # VERDICT
    # A pass needs the bench's own pass line after $finish was reached; a
    # crash or an early end is a failure.
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode}, see {log}")
    if not any("$finish called" in line for line in lines):
        fail(f"the simulation ended before $finish, see {log}")
    if not any(line.startswith("RESET X PASS") for line in lines) or any("RESET X FAIL" in line for line in lines):
        fail(f"no pass line from the bench, see {log}")
    print("RESET X GATES PASS")


if __name__ == "__main__":
    main()
