#!/usr/bin/env python3
"""trg supply current at each corner"""

import argparse
import re
import sys
from pathlib import Path

from power_session import CORNERS, Failure, power_corner, run, signoff_power


def say(text):
    print(f"supply_current: {text}", flush=True)


def corner_power(corner, args, build):
    """Run one OpenROAD session at a corner and return the total power in W."""
    name, _ = CORNERS[corner]
    say(f"{corner}: power on {args.odb} with {name}.spef")
    log = build / f"{corner}.log"
    text = run("supply_current.tcl", corner, args.odb, args.spef_dir, args.activity, log)
    found = re.search(rf"^power: {corner} total ([-0-9.eE+]+) W$", text, re.M)
    if not found:
        raise Failure(f"no total power in {log}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--spef-dir", required=True, help="folder of sign-off's SPEF, one file a corner")
    parser.add_argument("--activity", required=True, help="sign-off's activity annotation of the sustained workload")
    parser.add_argument("--report", required=True, help="sign-off's report.json, for its power figure")
    parser.add_argument("--config", default="signoff/trg.toml", help="sign-off configuration, for its power corner")
    parser.add_argument("--build", default="build/supply_current", help="work folder")
    parser.add_argument("--out", default="build/supply_current/supply_current.csv", help="table to write")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    try:
        signoff_mw = signoff_power(args.report)
        power_corner_name = power_corner(args.config)
        rows = []
        for corner, (name, volts) in CORNERS.items():
            watts = corner_power(corner, args, build)
            if not watts > 0:
                raise Failure(f"{corner}: total power {watts} W")
            rows.append((corner, name, volts, watts * 1e3, watts / volts * 1e3))
            say(f"{corner}: {watts * 1e3:.2f} mW, {watts / volts * 1e3:.2f} mA at {volts:.2f} V")

        # The power corner's figure must agree with sign-off's own.
        corner, library, _, milliwatts, _ = [row for row in rows if row[0] == power_corner_name][0]
        if abs(milliwatts - signoff_mw) > 0.02 * signoff_mw:
            raise Failure(f"{corner}: {milliwatts:.2f} mW, not within 2% of sign-off's {signoff_mw:.2f} mW at {library}")
        say(f"{corner}: {milliwatts:.2f} mW agrees with sign-off's {signoff_mw:.2f} mW at {library}")
        with open(args.out, "w") as stream:
            stream.write("corner,library,volts,power_mw,current_ma\n")
            for corner, name, volts, milliwatts, milliamps in rows:
                stream.write(f"{corner},{name},{volts:.2f},{milliwatts:.3f},{milliamps:.3f}\n")
        say(f"wrote {args.out}")
    except Failure as failure:
        say(f"FAIL: {failure}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
