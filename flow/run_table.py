import argparse
import json
import os
import re
import subprocess
import sys

STAGES = [
    ("final.gds", "GDS"),
    ("11_drt.odb", "detailed route"),
    ("10_grt.odb", "global route"),
    ("9_cts.odb", "clock tree"),
    ("6_dpl.odb", "detailed placement"),
    ("1_synth.v", "synthesis"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True)
parser.add_argument("--signoff", required=True)
arguments = parser.parse_args()


def read(path):
    if not os.path.exists(path):
        sys.exit(f"run_table: no file {path}")
    with open(path) as handle:
        return handle.read()


def last(pattern, text, name):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        sys.exit(f"run_table: no {name} in the reports")
    return found[-1]


stage = next((label for path, label in STAGES if os.path.exists(f"{arguments.flow}/{path}")), None)
if stage is None:
    sys.exit(f"run_table: no stage output in {arguments.flow}")
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()

report = read(f"{arguments.flow}/reports/final.txt")
wns = float(last(r"^wns max (-?[\d.]+)", report, "setup WNS"))
tns = float(last(r"^tns max (-?[\d.]+)", report, "setup TNS"))
hold = float(last(r"^worst slack min (-?[\d.]+)", report, "hold slack"))
area = float(last(r"^Design area ([\d.]+) um\^2", report, "design area"))

route_log = read(f"{arguments.flow}/logs/10_grt.log")
overflow = int(last(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", route_log, "global-route overflow"))
detail_log = read(f"{arguments.flow}/logs/11_drt.log")
violations = int(last(r"Number of violations = (\d+)", detail_log, "detailed-route violation count"))

verdict = json.loads(read(f"{arguments.signoff}/report.json"))["verdict"]

print(f"{'run':<5}  {'commit':<8}  {'stage reached':<19}  {'WNS (ps)':>8}  {'TNS (ns)':>8}  {'hold (ps)':>9}  "
      f"{'overflow':>8}  {'DRC':>5}  {'area (um2)':>11}  sign-off")
print(f"{'new':<5}  {commit:<8}  {stage:<19}  {min(wns, 0.0):>8.1f}  {tns / 1000:>8.3f}  {hold:>+9.1f}  "
      f"{overflow:>8}  {violations:>5}  {area:>11,.0f}  {verdict}")

# STAGE TIMES
# Each tool call of the flow adds a line to logs/stages.txt; a stage that ran twice shows its last call. A call
# that failed has GNU time's "Command exited with non-zero status N" line before its own, and is marked.
stages = {}
failed = None
for line in read(f"{arguments.flow}/logs/stages.txt").splitlines():
    exited = re.fullmatch(r"Command exited with non-zero status (\d+)", line.strip())
    if exited:
        failed = exited[1]
        continue
    match = re.fullmatch(r"(\S+) ([\d.]+) s (\d+) kB", line.strip())
    if not match:
        sys.exit(f"run_table: unparsed line in stages.txt: {line}")
    stages[match[1]] = (float(match[2]), int(match[3]), f"failed, exit {failed}" if failed else "")
    failed = None
if failed:
    sys.exit(f"run_table: stages.txt ends with an exit status and no stage line")
print()
print(f"{'stage':<22}  {'wall (min)':>10}  {'peak (GB)':>9}")
for name, (seconds, kilobytes, note) in stages.items():
    print(f"{name:<22}  {seconds / 60:>10.1f}  {kilobytes / 1024**2:>9.1f}  {note}".rstrip())
print(f"{'all':<22}  {sum(seconds for seconds, _, _ in stages.values()) / 60:>10.1f}")
