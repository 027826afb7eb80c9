#!/usr/bin/env python3
"""trg clock skew and insertion delay"""

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_skew.tcl"
CLOCKS = ["core_clk", "axi_clk", "trace_clk"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PINS_HEADER = ["clock", "pin", "kind", "latency_ns", "slew_ns"]
STAGES = ("cts", "grt", "final")
PARASITICS = {"cts": "placement", "grt": "global_routing", "final": "spef"}
TABLE_HEADER = ["stage", "parasitics", "corner", "clock", "registers", "srams", "min_latency_ns", "max_latency_ns",
                "mean_latency_ns", "skew_ns", "register_skew_ns", "max_slew_ps"]
ANNOTATION = re.compile(r"^skew: (\d+) loaded nets, (\d+) without parasitics, (\d+) partly without$")
PIN_COUNT = re.compile(r"^skew: (\d+) clock pins, (\d+) clock gates left out$")


class Failure(Exception):
    pass


def say(text):
    print(f"clock_skew: {text}", flush=True)


def need_file(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    return Path(path)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: cannot read {text!r} as a number") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: {text}")
    return value


def run_corner(stage, odb, parasitics, spef, corner, args, build, environment):
    """Run the Tcl side on one database at one corner and return its pin rows."""
    pins = build / f"{stage}_{corner}.tsv"
    log = build / f"{stage}_{corner}.log"
    pins.unlink(missing_ok=True)
    environment = dict(environment, SKEW_DB=str(odb), SKEW_CORNER=corner, SKEW_PARASITICS=parasitics,
                       SKEW_SPEF=str(spef or ""), SKEW_OUT=str(pins))
    say(f"{stage} {corner}: {parasitics} parasitics on {odb}")
    try:
        with open(log, "w") as stream:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT,
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad timed out after {args.timeout} s on {stage} {corner}, see {log}") from None
    text = log.read_text(errors="replace").splitlines()
    errors = [line for line in text if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors:
        raise Failure(f"openroad exited with {status} on {stage} {corner}, see {log}"
                      + (f": {errors[0]}" if errors else ""))

    # parasitics on every loaded net
    annotation = [ANNOTATION.match(line) for line in text if line.startswith("skew:") and "loaded nets" in line]
    if len(annotation) != 1 or annotation[0] is None:
        raise Failure(f"{log}: no reading of the parasitic annotation")
    loaded, bare, partial = (int(annotation[0].group(index)) for index in (1, 2, 3))
    if loaded == 0 or bare or partial:
        raise Failure(f"{stage} {corner}: of {loaded} loaded nets, {bare} have no parasitics and {partial} have "
                      f"them on some loads only")

    # pins the tool counted, against the rows it wrote
    counts = [PIN_COUNT.match(line) for line in text if line.startswith("skew:") and "clock pins" in line]
    if len(counts) != 1 or counts[0] is None:
        raise Failure(f"{log}: no count of clock pins")
    rows = read_pins(pins)
    if len(rows) != int(counts[0].group(1)):
        raise Failure(f"{pins}: {len(rows)} rows, the tool counted {counts[0].group(1)}")
    return rows


def read_pins(path):
    rows = []
    with open(need_file(path), newline="") as stream:
        reader = csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE)
        if next(reader, None) != PINS_HEADER:
            raise Failure(f"{path}: unexpected header")
        for line, fields in enumerate(reader, 2):
            where = f"{path}:{line}"
            if len(fields) != len(PINS_HEADER) or not fields[1] or fields[2] not in ("register", "sram"):
                raise Failure(f"{where}: cannot read {fields!r}")
            rows.append({"clock": fields[0], "pin": fields[1], "kind": fields[2],
                         "latency_ns": number(fields[3], where), "slew_ns": number(fields[4], where)})
    return rows


def summarize(stage, parasitics, corner, rows):
    """One table row per clock."""
    table = []
    for clock in sorted({row["clock"] for row in rows}):
        pins = [row for row in rows if row["clock"] == clock]
        latencies = [row["latency_ns"] for row in pins]
        registers = [row["latency_ns"] for row in pins if row["kind"] == "register"]
        table.append({"stage": stage, "parasitics": parasitics, "corner": corner, "clock": clock,
                      "registers": len(registers), "srams": len(pins) - len(registers),
                      "min_latency_ns": min(latencies), "max_latency_ns": max(latencies),
                      "mean_latency_ns": sum(latencies) / len(latencies),
                      "skew_ns": max(latencies) - min(latencies),
                      "register_skew_ns": max(registers) - min(registers) if registers else 0.0,
                      "max_slew_ps": 1000 * max(row["slew_ns"] for row in pins)})
    return table


def read_table(path):
    """Rows of a table that an earlier run wrote."""
    rows = []
    with open(need_file(path), newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != TABLE_HEADER:
            raise Failure(f"{path}: unexpected header")
        for line, fields in enumerate(reader, 2):
            where = f"{path}:{line}"
            if len(fields) != len(TABLE_HEADER):
                raise Failure(f"{where}: cannot read {fields!r}")
            row = dict(zip(TABLE_HEADER, fields))
            if not row["stage"] or row["parasitics"] not in PARASITICS.values() or not row["clock"]:
                raise Failure(f"{where}: cannot read {fields!r}")
            for key in ("registers", "srams"):
                if not row[key].isdigit():
                    raise Failure(f"{where}: cannot read {row[key]!r} as a count")
                row[key] = int(row[key])
            for key in TABLE_HEADER[6:]:
                row[key] = number(row[key], where)
            rows.append(row)
    return rows


def write_table(rows, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(TABLE_HEADER)
        for row in rows:
            writer.writerow([row["stage"], row["parasitics"], row["corner"], row["clock"], row["registers"],
                             row["srams"]] + [f"{row[key]:.4f}" for key in TABLE_HEADER[6:11]]
                            + [f"{row['max_slew_ps']:.1f}"])


def judge(rows, stages, max_skew=None, max_latency=None):
    """Print the figures and return the list of failures."""
    failures = []
    for stage in stages:
        for corner in CORNERS:
            for clock in CLOCKS:
                found = [row for row in rows if (row["stage"], row["corner"], row["clock"]) == (stage, corner, clock)]
                label = f"{stage} {corner} {clock}"
                if len(found) != 1:
                    say(f"{label}: {len(found)} rows")
                    failures.append(f"{label} has {len(found)} rows, expected one")
                    continue
                row = found[0]
                if row["registers"] == 0:
                    failures.append(f"{label} reaches no register")
                say(f"{label}: {row['registers']} registers, {row['srams']} SRAMs, latency "
                    f"{row['min_latency_ns']:.3f} to {row['max_latency_ns']:.3f} ns (mean "
                    f"{row['mean_latency_ns']:.3f}), skew {row['skew_ns']:.3f} ns (registers "
                    f"{row['register_skew_ns']:.3f}), clock slew up to {row['max_slew_ps']:.0f} ps")
    extra = sorted({row["clock"] for row in rows} - set(CLOCKS))
    if extra:
        failures.append(f"unexpected clocks {', '.join(extra)}")

    # targets on the final database, core_clk at the slow corner
    if max_skew is None and max_latency is None:
        return failures
    found = [row for row in rows if (row["stage"], row["corner"], row["clock"]) == ("final", "slow", "core_clk")]
    if len(found) != 1:
        failures.append("no final slow core_clk row to judge the targets on")
        return failures
    row = found[0]
    for figure, value, bound in (("skew", row["skew_ns"], max_skew), ("mean insertion delay", row["mean_latency_ns"], max_latency)):
        if bound is None:
            continue
        result = "met" if value <= bound else "missed"
        say(f"target: final slow core_clk {figure} {value:.3f} ns, at most {bound:.3f} ns, {result}")
        if value > bound:
            failures.append(f"final slow core_clk {figure} {value:.3f} ns over {bound:.3f} ns")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Report the skew and insertion delay of every clock at its "
                                                 "register and SRAM clock pins, one corner per session.")
    parser.add_argument("--cts-odb", default="build/trg/4_cts.odb",
                        help="clock tree database, read with estimated parasitics (default build/trg/4_cts.odb)")
    parser.add_argument("--grt-odb", default="build/trg/5_1_grt.odb",
                        help="global-routing database, read with its global routes (default build/trg/5_1_grt.odb)")
    parser.add_argument("--final-odb", default="build/trg/6_final.odb",
                        help="final database, read with sign-off's SPEF (default build/trg/6_final.odb)")
    parser.add_argument("--spef-dir", default="build/signoff/trg/parasitics",
                        help="folder of the sign-off SPEF files, named by corner "
                             "(default build/signoff/trg/parasitics)")
    parser.add_argument("--stages", default="cts,final",
                        help="comma-separated stages among cts, grt and final (default cts,final)")
    parser.add_argument("--table", help="judge this table of an earlier run, without running OpenROAD")
    parser.add_argument("--build", default="build/clock_skew", help="work folder (default build/clock_skew)")
    parser.add_argument("--threads", type=int, default=4, help="OpenROAD threads (default 4)")
    parser.add_argument("--timeout", type=int, default=3600, help="time-out of each session in s (default 3600)")
    parser.add_argument("--max-skew", type=float, help="target: core_clk skew on the final database, slow corner, ns")
    parser.add_argument("--max-latency", type=float,
                        help="target: core_clk mean insertion delay on the final database, slow corner, ns")
    args = parser.parse_args()

    stages = [stage.strip() for stage in args.stages.split(",") if stage.strip()]
    if not stages or any(stage not in STAGES for stage in stages):
        raise Failure(f"--stages {args.stages}: expected some of {', '.join(STAGES)}")

    # judge an earlier table only
    if args.table:
        rows = read_table(args.table)
        say(f"read {len(rows)} rows from {args.table}")
        failures = judge(rows, stages, args.max_skew, args.max_latency)
        if failures:
            raise Failure("; ".join(failures))
        return

    # check tools and inputs
    if shutil.which("openroad") is None:
        raise Failure("tool openroad not found")
    need_file(SCRIPT)
    runs = []
    if "cts" in stages:
        runs += [("cts", need_file(args.cts_odb).resolve(), PARASITICS["cts"], None, corner) for corner in CORNERS]
    if "grt" in stages:
        runs += [("grt", need_file(args.grt_odb).resolve(), PARASITICS["grt"], None, corner) for corner in CORNERS]
    if "final" in stages:
        odb = need_file(args.final_odb).resolve()
        runs += [("final", odb, PARASITICS["final"], need_file(Path(args.spef_dir) / f"{name}.spef").resolve(), corner)
                 for corner, name in CORNERS.items()]
    environment = dict(os.environ, SKEW_THREADS=str(args.threads))
    for key, value in (("TECH_FILE", "build/tech/tech.tcl"), ("FLOW_LIB", "flow/lib"),
                       ("SETUP_FILE", "flow/trg/setup.tcl"), ("BUILD_DIR", "build/trg")):
        environment.setdefault(key, value)
    need_file(ROOT / environment["TECH_FILE"])

    # one session per database and corner
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    rows = []
    for stage, odb, parasitics, spef, corner in runs:
        rows.extend(summarize(stage, parasitics, corner,
                              run_corner(stage, odb, parasitics, spef, corner, args, build, environment)))
    table = build / "clock_skew.csv"
    write_table(rows, table)
    say(f"wrote {table}")

    failures = judge(rows, stages, args.max_skew, args.max_latency)
    if failures:
        raise Failure("; ".join(failures))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        say(f"ERROR {failure}")
        print("clock_skew: FAIL", flush=True)
        sys.exit(1)
    except Exception as error:
        say(f"ERROR {type(error).__name__}: {error}")
        print("clock_skew: FAIL", flush=True)
        sys.exit(1)
    print("clock_skew: PASS", flush=True)
