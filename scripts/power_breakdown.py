#!/usr/bin/env python3
"""trg power breakdown by category and unit"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from power_session import CORNERS, Failure, power_corner, run, signoff_power

CATEGORIES = ("clock network", "registers", "combinational", "SRAMs", "leakage")


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def pin_powers(text):
    """Return the internal power of every instance pin from OpenSTA's power debug lines."""
    if "power: pin lines begin" not in text or "power: pin lines end" not in text:
        raise Failure("no pin lines in the OpenROAD log")
    body = text.split("power: pin lines begin", 1)[1].split("power: pin lines end", 1)[0]
    powers = defaultdict(float)
    pin = None
    for line in body.splitlines():
        if not line.startswith("power: "):
            continue
        words = line[7:].split()
        if words[:1] == ["internal"]:
            pin = words[2].replace("\\", "").rsplit("/", 1)
            continue
        if words[:1] in (["find"], ["switching"], ["leakage"]):
            pin = None
            continue
        if pin is None or words[:1] == ["when"]:
            continue
        # A power line ends with the power and the related supply pin.
        value = words[-3] if words[-2:] == ["no", "pg_pin"] else words[-2]
        try:
            powers[tuple(pin)] += float(value)
        except ValueError:
            raise Failure(f"unparsed power line: {line}")
    if not powers:
        raise Failure("no pin power parsed from the OpenROAD log")
    return powers


def read_table(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def unit_of(name):
    """Return the unit that an instance name places it in, or None."""
    if name.startswith("spare_"):
        return "spares"
    found = re.match(r"gen_lane\[(\d+)\]\.(u_\w+)", name)
    if found:
        return found.group(2)
    found = re.match(r"(u_\w+)\.", name)
    if found:
        return found.group(1)
    return None


def assign_units(instances, loads, drivers):
    """Give every instance a unit: its own name's, or else the most common among its loads, then its drivers."""
    units = {name: unit_of(name) for name in instances}
    for _ in range(100):
        changed = 0
        for name in instances:
            if units[name]:
                continue
            for neighbours in (loads.get(name, ()), drivers.get(name, ())):
                votes = Counter(units[other] for other in neighbours if units.get(other))
                if votes:
                    units[name] = votes.most_common(1)[0][0]
                    changed += 1
                    break
        if not changed:
            break
    return {name: unit or "top" for name, unit in units.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--spef-dir", required=True, help="folder of sign-off's SPEF, one file a corner")
    parser.add_argument("--activity", required=True, help="sign-off's activity annotation of the sustained workload")
    parser.add_argument("--report", required=True, help="sign-off's report.json, for its power figure")
    parser.add_argument("--config", default="signoff/trg.toml", help="sign-off configuration, for its power corner")
    parser.add_argument("--build", default="build/power_breakdown", help="work folder")
    parser.add_argument("--out", default="build/power_breakdown/power_breakdown.csv", help="table to write")
    parser.add_argument("--max-mw", type=float, help="target: sign-off's power at most this, in mW")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        signoff_mw = signoff_power(args.report)
        corner = power_corner(args.config)
        library, _ = CORNERS[corner]

        # powers by instance and pin
        say(f"{corner}: power on {args.odb} with {library}.spef")
        log = build / f"{corner}.log"
        for stale in ("instances.tsv", "nets.tsv"):
            (build / stale).unlink(missing_ok=True)
        text = run("power_breakdown.tcl", corner, args.odb, args.spef_dir, args.activity, log,
                   {"POWER_OUT": str(build)})
        found = re.search(rf"^power: {corner} total ([-0-9.eE+]+) W$", text, re.M)
        if not found:
            raise Failure(f"no total power in {log}")
        total = float(found.group(1))
        pins = pin_powers(text)
        instances = {row["instance"]: row for row in read_table(build / "instances.tsv")}
        nets = read_table(build / "nets.tsv")
        say(f"read {len(instances)} instances, {len(nets)} nets and {len(pins)} pin powers")

        # connections and clock pins
        loads = defaultdict(set)
        drivers = defaultdict(set)
        clock_pins = defaultdict(list)
        for net in nets:
            driver = net["driver"].rsplit("/", 1)[0]
            for load in net["loads"].split():
                if "/" not in load:
                    continue
                instance, pin = load.rsplit("/", 1)
                loads[driver].add(instance)
                drivers[instance].add(driver)
                if net["clock"] == "1":
                    clock_pins[instance].append(pin)

        # categories
        # A clock-network cell drives a clock, or is a load cell hung on one
        # by the tree builder. A register's or an SRAM's clock pin is the pin
        # on a clock net, and its internal power moves to the clock network.
        rows = {category: [0.0, 0.0, 0.0] for category in CATEGORIES}
        details = []
        register_internal = 0.0
        missing = []
        for name, row in instances.items():
            internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            if row["cell"].startswith("RM_"):
                category = "SRAMs"
            elif row["register"] == "1":
                category = "registers"
            elif row["clock_output"] == "1" or (row["clock_input"] == "1" and not loads.get(name)):
                category = "clock network"
            else:
                category = "combinational"
            clock_pin = 0.0
            if category in ("registers", "SRAMs"):
                if not clock_pins.get(name):
                    missing.append(name)
                clock_pin = sum(pins.get((name, pin), 0.0) for pin in clock_pins.get(name, ()))
                if category == "registers":
                    register_internal += internal
                rows["clock network"][0] += clock_pin
            rows[category][0] += internal - clock_pin
            rows[category][1] += switching
            rows["leakage"][2] += leakage
            details.append((name, row["cell"], category, internal, switching, leakage, clock_pin))
        if missing:
            raise Failure(f"{len(missing)} registers or SRAMs have no clock pin on a clock net, first {missing[0]}")

        # The pin lines must add up to the registers' own internal power.
        by_instance = defaultdict(float)
        for (instance, _), value in pins.items():
            by_instance[instance] += value
        register_pins = sum(by_instance[name] for name, _, category, *_ in details if category == "registers")
        if abs(register_pins - register_internal) > 0.005 * register_internal:
            raise Failure(f"register pin lines add up to {register_pins * 1e3:.3f} mW, "
                          f"not the registers' internal {register_internal * 1e3:.3f} mW")
        say(f"register pin lines {register_pins * 1e3:.3f} mW, registers' internal {register_internal * 1e3:.3f} mW")

        # The categories must add up to the design's total, and the total
        # must agree with sign-off's own figure.
        category_sum = sum(sum(values) for values in rows.values())
        if abs(category_sum - total) > 0.005 * total:
            raise Failure(f"categories add up to {category_sum * 1e3:.3f} mW, not the total {total * 1e3:.3f} mW")
        if abs(total * 1e3 - signoff_mw) > 0.02 * signoff_mw:
            raise Failure(f"{corner}: {total * 1e3:.2f} mW, not within 2% of sign-off's {signoff_mw:.2f} mW at {library}")
        say(f"{corner}: {total * 1e3:.2f} mW agrees with sign-off's {signoff_mw:.2f} mW at {library}")

        # breakdown table
        with open(args.out, "w") as stream:
            stream.write("category,internal_mw,switching_mw,leakage_mw,total_mw,share_pct\n")
            for category, values in rows.items():
                stream.write(f"{category},{values[0] * 1e3:.3f},{values[1] * 1e3:.3f},{values[2] * 1e3:.3f},"
                             f"{sum(values) * 1e3:.3f},{sum(values) / category_sum * 100:.1f}\n")
            stream.write(f"total,{sum(v[0] for v in rows.values()) * 1e3:.3f},{sum(v[1] for v in rows.values()) * 1e3:.3f},"
                         f"{sum(v[2] for v in rows.values()) * 1e3:.3f},{category_sum * 1e3:.3f},100.0\n")
        print(f"{'category':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}")
        for category, values in rows.items():
            print(f"{category:<16}{values[0] * 1e3:>10.3f}{values[1] * 1e3:>11.3f}{values[2] * 1e3:>10.3f}"
                  f"{sum(values) * 1e3:>10.3f}{sum(values) / category_sum * 100:>7.1f}%")
        print(f"{'total (mW)':<16}{'':>31}{category_sum * 1e3:>10.3f}")
        say(f"wrote {args.out}")

        # instances with category and unit
        units = assign_units(instances, loads, drivers)
        table = Path(args.out).with_name("power_instances.csv")
        with open(table, "w") as stream:
            stream.write("instance,cell,category,unit,internal_w,switching_w,leakage_w,clock_pin_w,slack_ns,x_um,y_um\n")
            for name, cell, category, internal, switching, leakage, clock_pin in details:
                row = instances[name]
                stream.write(f"\"{name}\",{cell},{category},{units[name]},{internal:.6e},{switching:.6e},{leakage:.6e},"
                             f"{clock_pin:.6e},{row['slack_ns']},{row['x_um']},{row['y_um']}\n")
        say(f"wrote {table}")

        # power by unit and category
        by_unit = defaultdict(lambda: defaultdict(float))
        for name, cell, category, internal, switching, leakage, clock_pin in details:
            unit = by_unit[units[name]]
            unit[category] += internal + switching - clock_pin
            unit["clock network"] += clock_pin
            unit["leakage"] += leakage
        table = Path(args.out).with_name("power_by_unit.csv")
        with open(table, "w") as stream:
            stream.write("unit," + ",".join(f"{category.replace(' ', '_')}_mw" for category in CATEGORIES) + ",total_mw\n")
            for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
                stream.write(unit + "," + ",".join(f"{values[category] * 1e3:.3f}" for category in CATEGORIES)
                             + f",{sum(values.values()) * 1e3:.3f}\n")
        say(f"wrote {table}")
        spares = by_unit.get("spares")
        if spares:
            say(f"spare cells: {sum(spares.values()) * 1e3:.3f} mW, {spares['clock network'] * 1e3:.3f} mW of it at "
                f"the spare flops' clock pins and {spares['leakage'] * 1e6:.2f} uW of leakage")

        # power target on sign-off's own figure
        if args.max_mw is not None:
            result = "met" if signoff_mw <= args.max_mw else "missed"
            say(f"target: sign-off's power {signoff_mw:.2f} mW, at most {args.max_mw:.2f} mW, {result}")
            if signoff_mw > args.max_mw:
                raise Failure(f"sign-off's power {signoff_mw:.2f} mW over the target {args.max_mw:.2f} mW")
    except Failure as failure:
        say(f"FAIL: {failure}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
