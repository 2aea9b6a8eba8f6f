import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCENARIOS = ["together", "core_alone", "reg_alone"]
MODELS = [str(ROOT / "tests/models" / name) for name in ("fakeram_256x128.sv", "fakeram7_64x256.sv", "icg_cell.sv")]
BENCH = str(ROOT / "scripts/reset_x_tb.sv")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--seconds", type=int, default=600, help="time limit of each simulation")
arguments = parser.parse_args()


def fail(message):
    print(f"check-reset-x: FAIL, {message}")
    sys.exit(1)


# INPUTS
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven, so every kit flop would read Z.
query = subprocess.run(["iverilog", "-V"], capture_output=True, text=True)
version = (query.stdout + query.stderr).splitlines()[:1]
if not version or not re.match(r"Icarus Verilog version (1[3-9]|[2-9]\d)\.", version[0]):
    fail(f"Icarus Verilog 13 or later is needed, {shutil.which('iverilog')} is {' '.join(version) or 'unknown'}")
for path in [arguments.netlist, BENCH, *MODELS]:
    if not Path(path).is_file():
        fail(f"{path} is missing")
if not Path(arguments.kit).is_dir():
    fail(f"no kit cell models at {arguments.kit} (is FLOW_HOME set?)")
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
for old in out.glob("*.log"):
    old.unlink()
start = time.time()

# CELL MODELS
cells = out / "cells.v"
models = subprocess.run([sys.executable, str(ROOT / "scripts/cell_models.py"), "--kit", arguments.kit, "--defined", *MODELS,
                         "--out", str(cells), arguments.netlist], capture_output=True, text=True)
print(models.stdout.strip())
if models.returncode != 0:
    fail(f"cell models: {models.stderr.strip() or models.stdout.strip()}")
kit_files = Path(f"{cells}.files").read_text().split()

# COMPILE
# The kit models use ifnone on edge-sensitive paths, which Icarus does not support. Only their timing is
# lost, so those lines are counted and set aside; anything else on the log fails the check.
image = out / "reset_x.vvp"
command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image), BENCH, *MODELS, str(cells), *kit_files,
           arguments.netlist]
compile_run = subprocess.run(command, capture_output=True, text=True)
compile_log = compile_run.stdout + compile_run.stderr
(out / "compile.log").write_text(compile_log)
lines = [line for line in compile_log.splitlines() if line.strip()]
ignored = [line for line in lines if "sorry: ifnone with an edge-sensitive path is not supported" in line]
others = [line for line in lines if line not in ignored]
if compile_run.returncode != 0 or others or not image.is_file():
    print("\n".join(others[:20]))
    fail(f"iverilog exit {compile_run.returncode}, see {out}/compile.log")
print(f"check-reset-x: compiled {arguments.netlist} in {time.time() - start:.0f} s "
      f"({len(ignored)} ifnone paths of the kit models ignored)")

# SIMULATE
running = {}
waiting = list(SCENARIOS)
finished = {}
while waiting or running:
    while waiting and len(running) < arguments.jobs:
        scenario = waiting.pop(0)
        log = open(out / f"{scenario}.log", "w")
        process = subprocess.Popen(["vvp", "-n", str(image), f"+scenario={scenario}"], stdout=log,
                                   stderr=subprocess.STDOUT)
        running[scenario] = (process, log, time.time())
    time.sleep(0.5)
    for scenario, (process, log, began) in list(running.items()):
        if process.poll() is None and time.time() - began > arguments.seconds:
            process.kill()
            process.wait()
        if process.poll() is not None:
            log.close()
            finished[scenario] = (process.returncode, time.time() - began)
            del running[scenario]

# RESULTS
failed = []
for scenario in SCENARIOS:
    status, seconds = finished[scenario]
    text = (out / f"{scenario}.log").read_text()
    summary = [line for line in text.splitlines() if line.startswith(f"{scenario}: ")]
    problems = [line for line in text.splitlines()
                if re.match(r"(UNKNOWN|FAIL|VVP ERROR|ERROR|RESET X FAIL)", line) or "error" in line.lower()]
    passed = status == 0 and text.count("RESET X PASS") == 1 and len(summary) == 2 and not problems
    for line in summary:
        print(f"  {line}")
    print(f"check-reset-x: {scenario} {'pass' if passed else 'FAIL'} in {seconds:.0f} s (exit {status})")
    if not passed:
        failed.append(scenario)
        for line in problems[:12]:
            print(f"    {line}")
        if not problems:
            print("    " + "\n    ".join(text.splitlines()[-5:]))

if failed:
    fail(f"{' '.join(failed)}, logs in {out}")
print(f"check-reset-x: pass, {len(SCENARIOS)} scenarios in {time.time() - start:.0f} s")
