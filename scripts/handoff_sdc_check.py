#!/usr/bin/env python3
# Hand-off SDC readback check

import argparse
import re
import sys
from pathlib import Path

CHECKS = [(check, group) for check in ("setup", "hold") for group in ("all", "inputs", "outputs")]
SLACK = re.compile(r"^slack: (setup|hold) (all|inputs|outputs) (?:(-?[0-9.]+) ps, (.*)|none)$")


# Read every slack line of a timing log. A missing log or line fails.
def read_slacks(path):
    if not path.is_file():
        raise ValueError(f"no log {path}")
    found = {}
    for line in path.read_text().splitlines():
        if line.startswith("slack:"):
            match = SLACK.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line}")
            check, group, value, ends = match.groups()
            found[(check, group)] = (float(value) if value is not None else None, ends or "")
    missing = [f"{check} {group}" for check, group in CHECKS if (check, group) not in found]
    if missing:
        raise ValueError(f"{path}: no slack for {', '.join(missing)}")
    return found


# Read the constraints that the timer wrote back, without comment lines
def read_written(path):
    if not path.is_file():
        raise ValueError(f"no written constraints {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise ValueError(f"{path} holds no constraints")
    return lines


# Read the worst setup (slow) and hold (fast) of the flow's own final report
def read_flow_report(path):
    text = Path(path).read_text()
    found = {}
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        match = re.search(rf"^timing: worst {check} slack \({corner}\) (-?[0-9.]+) ps", text, re.M)
        if not match:
            raise ValueError(f"{path}: no worst {check} slack ({corner})")
        found[(check, corner)] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare hand-off SDC slack with the mode's own constraints")
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--session", action="append", required=True, help="level,mode,corner")
    parser.add_argument("--flow-report", action="append", default=[], help="level,mode,log")
    args = parser.parse_args()

    reports = {}
    for entry in args.flow_report:
        level, mode, log = entry.split(",", 2)
        reports[(level, mode)] = read_flow_report(log)

    failures = []
    print(f"{'level':5} {'mode':5} {'corner':7} {'check':5} {'group':7} {'own SDC':>10} {'hand-off':>10} "
          f"{'diff':>7} {'flow report':>11}")
    for session in args.session:
        level, mode, corner = session.split(",")
        stem = f"{level}_{mode}_{corner}"
        try:
            own = read_slacks(args.logs / f"{stem}_flow.log")
            handoff = read_slacks(args.logs / f"{stem}_handoff.log")
            own_written = read_written(args.logs / f"{stem}_flow.sdc")
            handoff_written = read_written(args.logs / f"{stem}_handoff.sdc")
        except ValueError as error:
            failures.append(str(error))
            print(f"{level:5} {mode:5} {corner:7} FAIL: {error}")
            continue
        if own_written != handoff_written:
            changed = sorted(set(own_written) ^ set(handoff_written))
            failures.append(f"{level} {mode} {corner}: the timer holds {len(changed)} constraint lines that differ, "
                            f"first: {changed[0][:120]}")
            print(f"{level:5} {mode:5} {corner:7} constraints as held: {len(changed)} lines differ FAIL")
        else:
            print(f"{level:5} {mode:5} {corner:7} constraints as held: {len(own_written)} lines, identical ok")
        for check, group in CHECKS:
            reference, _ = own[(check, group)]
            value, ends = handoff[(check, group)]
            report = reports.get((level, mode), {}).get((check, corner)) if group == "all" else None
            report_text = f"{report:11.1f}" if report is not None else f"{'':11}"
            if reference is None or value is None:
                verdict = "ok" if reference is None and value is None else "FAIL"
                print(f"{level:5} {mode:5} {corner:7} {check:5} {group:7} {str(reference):>10} {str(value):>10} "
                      f"{'':7} {report_text} {verdict}")
            else:
                difference = value - reference
                verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
                print(f"{level:5} {mode:5} {corner:7} {check:5} {group:7} {reference:10.3f} {value:10.3f} "
                      f"{difference:7.3f} {report_text} {verdict}")
            if verdict != "ok":
                failures.append(f"{level} {mode} {corner} {check} {group}: own {reference}, hand-off {value} ({ends})")

    if reports:
        print("The flow report column is the flow's own final report, which times both corners in one session "
              "and is not judged here.")
    if failures:
        print(f"check-handoff-sdc: FAIL, {len(failures)} differences over {args.tolerance} ps or unread")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print(f"check-handoff-sdc: every hand-off SDC of {len(args.session)} sessions holds the constraints of its "
          f"mode and reads back within {args.tolerance} ps of its slack")


if __name__ == "__main__":
    main()
