#!/usr/bin/env python3
"""trg stage setup margins"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# stage, least setup WNS in ns, log
STAGES = [("3_place", 0.60, None), ("4_cts", 0.35, None), ("5_1_grt", 0.15, None),
          ("5_2_clock_eco_extracted", None, "5_2_clock_eco_extract_slow.log"), ("signoff", 0.0, None)]

# The clock ECO works on the routed database before the ECO rounds repair
# setup, so its rerouted and re-extracted database must keep the routed
# database's setup WNS and meet hold.
HOLD_STAGES = {"5_2_clock_eco_extracted": ("5_route_extracted", "5_route_extract_slow.log")}
TIMING = re.compile(r"^timing: (\S+) setup WNS (-?\d+(?:\.\d+)?) ns TNS (-?\d+(?:\.\d+)?) ns \(slow\), "
                    r"hold WNS (-?\d+(?:\.\d+)?) ns \(fast\)\s*$")


def say(text):
    print(f"stage_wns: {text}", flush=True)


def read_log(path, stage):
    """The last timing line of a stage log, as (setup WNS, TNS, hold WNS), or an error text."""
    if not path.is_file():
        return None, f"missing {path}"
    found = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("timing:"):
            continue
        match = TIMING.match(line)
        if not match:
            return None, f"{path}:{number}: cannot read {line.strip()!r}"
        if match.group(1) == stage:
            found = tuple(float(match.group(index)) for index in (2, 3, 4))
    if found is None:
        return None, f"no timing line for {stage} in {path}"
    return found, str(path)


def read_report(path):
    if not path.is_file():
        return None, f"missing {path}"
    try:
        figures = json.loads(path.read_text())["figures"]
        slack = figures["setup_slack_ns"]
    except (ValueError, KeyError, TypeError) as error:
        return None, f"{path}: no figure setup_slack_ns ({type(error).__name__})"
    if isinstance(slack, bool) or not isinstance(slack, (int, float)):
        return None, f"{path}: setup_slack_ns is {slack!r}"
    hold = figures.get("hold_slack_ns")
    hold = float(hold) if isinstance(hold, (int, float)) and not isinstance(hold, bool) else None
    return (float(slack), None, hold), str(path)


def number(value, digits):
    return "" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Hold each stage's setup WNS to its margin.")
    parser.add_argument("--logs", default="build/trg", help="folder of the stage logs (default build/trg)")
    parser.add_argument("--report", default="build/signoff/trg/report.json",
                        help="sign-off report (default build/signoff/trg/report.json)")
    parser.add_argument("--out", default="build/trg/stage_wns.csv", help="table to write (default build/trg/stage_wns.csv)")
    parser.add_argument("--tree-target", type=float, help="target: least setup WNS after the clock tree, ns")
    parser.add_argument("--signoff-target", type=float, help="target: least setup WNS at sign-off, ns")
    parser.add_argument("--flow-gap", type=float,
                        help="target: largest difference between the flow's final setup WNS and sign-off's, ns")
    args = parser.parse_args()

    # read each stage
    rows = []
    failed = False
    for stage, least, log in STAGES:
        if stage == "signoff":
            figures, source = read_report(Path(args.report))
        else:
            figures, source = read_log(Path(args.logs) / (log or f"{stage}.log"), stage)
        if figures is None:
            say(f"ERROR {source}")
            rows.append([stage, "", "", "", number(least, 2), "missing" if source.startswith("missing") else "unread"])
            failed = True
            continue
        setup, total, hold = figures
        if least is None:
            before, before_source = read_log(Path(args.logs) / HOLD_STAGES[stage][1], HOLD_STAGES[stage][0])
            if before is None:
                say(f"ERROR {before_source}")
                rows.append([stage, number(setup, 3), number(total, 1), number(hold, 3), "", "unread"])
                failed = True
                continue
            least = round(before[0], 3)
        result = "pass" if setup >= least else "fail"
        if stage in HOLD_STAGES and (hold is None or hold < 0):
            result = "fail"
        failed |= result != "pass"
        hold_text = f", hold WNS {hold:.3f} ns, at least 0" if stage in HOLD_STAGES and hold is not None else ""
        digits = 3 if stage in HOLD_STAGES else 2
        say(f"{stage}: setup WNS {setup:.3f} ns, at least {least:.{digits}f} ns{hold_text}, {result} ({source})")
        rows.append([stage, number(setup, 3), number(total, 1), number(hold, 3), number(least, digits), result])

    # targets above the bars
    measured = {row[0]: float(row[1]) for row in rows if row[1] != ""}
    for stage, least in (("4_cts", args.tree_target), ("signoff", args.signoff_target)):
        if least is None:
            continue
        if stage not in measured:
            rows.append([f"{stage} target", "", "", "", f"{least:.2f}", "missing"])
            failed = True
            continue
        result = "met" if measured[stage] >= least else "missed"
        failed |= result != "met"
        say(f"target: {stage} setup WNS {measured[stage]:.3f} ns, at least {least:.2f} ns, {result}")
        rows.append([f"{stage} target", f"{measured[stage]:.3f}", "", "", f"{least:.2f}", result])

    # the flow's final figure against sign-off's
    if args.flow_gap is not None:
        figures, source = read_log(Path(args.logs) / "6_final_extract_slow.log", "6_final_extracted")
        if figures is None or "signoff" not in measured:
            say(f"ERROR {source if figures is None else 'no sign-off figure'}")
            rows.append(["6_final_extracted gap", "", "", "", "", "missing"])
            failed = True
        else:
            gap = figures[0] - measured["signoff"]
            result = "met" if abs(gap) <= args.flow_gap else "missed"
            failed |= result != "met"
            say(f"target: flow's final setup WNS {figures[0]:.3f} ns against sign-off's {measured['signoff']:.3f} ns, "
                f"difference {gap:+.3f} ns, at most {args.flow_gap:.2f} ns, {result}")
            rows.append(["6_final_extracted gap", f"{gap:+.3f}", "", number(figures[2], 3), "", result])

    # write and print the table
    header = ["stage", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "least_setup_wns_ns", "result"]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)
    say(f"wrote {out}")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print(f"stage_wns: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
