#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="verify turnaround from the smoke bench's log")
parser.add_argument("log")
parser.add_argument("--bound", type=int, required=True, help="clk_ck cycles allowed to the decision")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

with open(arguments.log) as log:
    lines = log.read().splitlines()

figures = []
for line in lines:
    match = re.match(r"verify turnaround: (\d+) clk_ck\b", line)
    if match:
        figures.append(int(match.group(1)))

faults = []
if "SMOKE PASS" not in lines:
    faults.append("the smoke bench did not pass, so its figure is not taken")
if not figures:
    faults.append("no verify turnaround line in " + arguments.log)
elif max(figures) > arguments.bound:
    faults.append(f"{max(figures)} clk_ck exceeds the bound of {arguments.bound}")

report = []
if figures:
    report.append(f"verify turnaround: {max(figures)} clk_ck from the edge taking the last read-back beat to the "
                  f"decision register, bound {arguments.bound}")
report += ["FAIL " + fault for fault in faults]
report.append("verify turnaround: " + ("FAIL" if faults else "pass"))

with open(arguments.report, "w") as output:
    output.write("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(1 if faults else 0)
