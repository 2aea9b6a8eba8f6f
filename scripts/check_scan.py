import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = [str(ROOT / "tests/models" / name) for name in ("fakeram_256x128.sv", "fakeram7_64x256.sv", "icg_cell.sv")]
BENCH = str(ROOT / "scripts/scan_shift_tb.sv")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", default="", help="the flow's chain report; empty to trace the netlist alone")
parser.add_argument("--out", required=True)
parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--seconds", type=int, default=600, help="time limit of the simulation")
arguments = parser.parse_args()


def fail(message):
    print(f"check-scan: FAIL, {message}")
    sys.exit(1)


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    return result


# INPUTS
for tool in ("verilator", "yosys"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
for path in [arguments.netlist, BENCH, *MODELS] + ([arguments.report] if arguments.report else []):
    if not Path(path).is_file():
        fail(f"{path} is missing")
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
for old in [out / "scan.log", out / "scan_chains.svh"]:
    old.unlink(missing_ok=True)
start = time.time()

# CHAINS
trace = [sys.executable, str(ROOT / "scripts/scan_chains.py"), "--netlist", arguments.netlist,
         "--include", str(out / "scan_chains.svh"), "--order", str(out / "chain_order.txt")]
if arguments.report:
    trace += ["--report", arguments.report]
chains = run(trace, out / "chains.log")
if chains.returncode != 0:
    fail((chains.stderr or chains.stdout).strip())
print(chains.stdout.strip())

# CELL MODELS
cells = out / "cells.v"
models = run([sys.executable, str(ROOT / "scripts/cell_models.py"), "--liberty", arguments.liberty, "--defined",
              *MODELS, "--out", str(cells), arguments.netlist], out / "cells.log")
if models.returncode != 0:
    fail((models.stderr or models.stdout).strip())
print(models.stdout.strip())

# BUILD
build = out / "obj"
shutil.rmtree(build, ignore_errors=True)
command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-j", str(arguments.jobs),
           "--build-jobs", str(arguments.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "--x-assign", "unique", "--x-initial", "unique", "-I" + str(out), "--Mdir", str(build),
           "-CFLAGS", "-O1", BENCH, *MODELS, str(cells), arguments.netlist]
built = run(command, out / "build.log")
binary = build / "Vscan_shift_tb"
if built.returncode != 0 or not binary.is_file():
    errors = [line for line in (built.stdout + built.stderr).splitlines() if "%Error" in line]
    print("\n".join(errors[:10]))
    fail(f"verilator exit {built.returncode}, see {out}/build.log")
print(f"check-scan: built in {time.time() - start:.0f} s")

# SIMULATE
# Flops start at random values, so nothing passes by chance from a reset state.
began = time.time()
try:
    simulation = subprocess.run([str(binary), "+verilator+rand+reset+2", "+verilator+seed+7"], capture_output=True,
                                text=True, timeout=arguments.seconds)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran past {arguments.seconds} s")
text = simulation.stdout + simulation.stderr
(out / "scan.log").write_text(text)
count = int(re.search(r"CHAIN_COUNT = (\d+);", (out / "scan_chains.svh").read_text()).group(1))
summary = [line for line in text.splitlines() if re.match(r"chain \d+ on ", line)]
problems = [line for line in text.splitlines() if line.startswith(("MISMATCH", "SCAN FAIL", "%Error"))]
for line in summary:
    print(f"  {line}")
passed = (simulation.returncode == 0 and text.count("SCAN PASS") == 1 and len(summary) == count
          and not problems)
print(f"check-scan: simulation {'pass' if passed else 'FAIL'} in {time.time() - began:.0f} s "
      f"(exit {simulation.returncode})")
if not passed:
    for line in problems[:12]:
        print(f"    {line}")
    fail(f"see {out}/scan.log")
print(f"check-scan: pass, {count} chains in {time.time() - start:.0f} s")
