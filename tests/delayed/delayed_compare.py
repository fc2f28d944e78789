#!/usr/bin/env python3

import argparse
import json
import subprocess
import sys
from pathlib import Path

# a moved capture of rst_n shows at the ports within the minimum channel reset
ASYNC_REACH_CK = 64


def run(sim, plusargs, log):
    try:
        with open(log, "w") as output:
            code = subprocess.run([sim] + plusargs, stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
    except subprocess.TimeoutExpired:
        return ["BENCH FAIL time-out"]
    lines = Path(log).read_text().splitlines()
    if code != 0:
        lines.append(f"BENCH FAIL exit code {code}")
    return lines


def cycle_of(line):
    return int(line.split()[1])


# a difference is accepted only within ASYNC_REACH_CK cycles after a W line of the delayed run, where the
# asynchronous rst_n changed between the undelayed and the delayed edge of a clock that samples it, so that its
# capture may move by one cycle of that clock
def compare(name, reference, delayed):
    problems = []
    for label, lines in (("reference", reference), ("delayed", delayed)):
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if not verdicts or verdicts[-1] != "BENCH PASS" or any(v.startswith("BENCH FAIL") for v in verdicts):
            problems.append(f"the {label} run did not pass ({verdicts[-1] if verdicts else 'no verdict'})")
    if not any(line.startswith("delay: ") for line in delayed):
        problems.append("the delayed run names no delayed clock root")
    if any(line.startswith("delay: ") for line in reference):
        problems.append("the reference run has a delayed clock root")
    events_reference = [line for line in reference if line.startswith("T ")]
    events_delayed = [line for line in delayed if line.startswith("T ")]
    if not events_reference:
        problems.append("the reference run traced no events")
    if problems:
        print(f"{name}: FAIL, " + "; ".join(problems))
        return False

    first = None
    for index in range(min(len(events_reference), len(events_delayed))):
        if events_reference[index] != events_delayed[index]:
            first = index
            break
    if first is None and len(events_reference) != len(events_delayed):
        first = min(len(events_reference), len(events_delayed))
    if first is None:
        print(f"{name}: identical, {len(events_reference)} events")
        return True

    shown = [events[first] if first < len(events) else "(end of trace)" for events in (events_reference, events_delayed)]
    divergence = min(cycle_of(line) for line in shown if line.startswith("T "))
    windows = [line for line in delayed if line.startswith("W ") and 0 <= divergence - cycle_of(line) <= ASYNC_REACH_CK]
    if windows:
        print(f"{name}: identical for {first} events up to cycle {cycle_of(windows[-1])}, where the asynchronous "
              f"{' '.join(windows[-1].split()[2:])}; first difference at cycle {divergence}")
        return True
    print(f"{name}: FAIL, differs at cycle {divergence} after {first} identical events")
    print(f"  reference: {shown[0]}")
    print(f"  delayed:   {shown[1]}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--delay-ps", type=int, required=True)
    parser.add_argument("--roots", nargs="+", choices=["fe", "dfi"], default=["fe", "dfi"])
    arguments = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    runs = design["bench"]["plusargs"]
    if not runs:
        print("FAIL: design.json lists no bench runs")
        return 1

    failures = 0
    for entry in runs:
        plusargs = entry.split()
        name = ",".join(argument.lstrip("+") for argument in plusargs)
        reference = run(arguments.sim, plusargs + [period], logs / f"{name}.log")
        for root in arguments.roots:
            delayed = run(arguments.sim, plusargs + [f"+{root}_delay_ps={arguments.delay_ps}", period],
                          logs / f"{name}.{root}.log")
            if not compare(f"{name} clk_{root} +{arguments.delay_ps} ps", reference, delayed):
                failures += 1
    total = len(runs) * len(arguments.roots)
    print(f"{total - failures} of {total} delayed runs agree with their reference")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
