#!/usr/bin/env python3
"""trg RC correlation at global routing"""

import argparse
import bisect
import csv
import math
import os
import shutil
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "rc_correlation.tcl"
BINS = [-math.inf, -0.30, -0.20, -0.10, -0.05, 0.0, 0.05, 0.10, 0.20, 0.30, math.inf]


class Failure(Exception):
    pass


def say(text):
    print(f"rc_correlation: {text}", flush=True)


def need_file(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")


def wire_delays(name, database, parasitics, build, threads, spef=None):
    """Run the Tcl side on one database and return {net: {load: delay in ps}} and the log path."""
    table = build / f"{name}.tsv"
    log = build / f"{name}.log"
    for stale in (table, table.with_suffix(".lengths"), table.with_suffix(".spef")):
        if stale.exists():
            stale.unlink()
    environment = dict(os.environ, RC_DB=str(database), RC_PARASITICS=parasitics, RC_OUT=str(table),
                       RC_THREADS=str(threads), RC_SPEF=str(spef or ""))
    for key, value in (("TECH_FILE", "build/tech/tech.tcl"), ("FLOW_LIB", "flow/lib"),
                       ("SETUP_FILE", "flow/trg/setup.tcl"), ("BUILD_DIR", "build/trg")):
        environment.setdefault(key, value)
    need_file(environment["TECH_FILE"])
    say(f"{name}: {parasitics} parasitics on {database}")
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT,
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("rc:"):
            say(f"{name}: {line[4:]}")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors:
        raise Failure(f"openroad exited with {status} on {name}, see {log}" + (f": {errors[0]}" if errors else ""))
    warnings = sum("STA-" in line and "WARNING" in line for line in text.splitlines())
    if warnings:
        say(f"{name}: {warnings} timer warnings, see {log}")
    need_file(table)
    delays = {}
    routed_lengths = {}
    with open(table, newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != ["net", "load", "delay_ps", "routed_um"]:
            raise Failure(f"{table}: unexpected header")
        for number, row in enumerate(rows, 2):
            try:
                net, load, delay, routed = row[0], row[1], float(row[2]), float(row[3])
            except (ValueError, IndexError):
                raise Failure(f"{table}:{number}: cannot read {row!r}") from None
            if not math.isfinite(delay):
                raise Failure(f"{table}:{number}: delay {row[2]}")
            delays.setdefault(net, {})[load] = delay
            routed_lengths[net] = routed
    if not delays:
        raise Failure(f"{table}: no wire delays")
    return delays, table, routed_lengths


def spef_capacitances(path):
    """Total capacitance of each net in a SPEF file, in fF."""
    need_file(path)
    units = {"PF": 1000.0, "FF": 1.0}
    names = {}
    scale = None
    caps = {}
    in_map = False
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
                scale = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if scale is None or len(fields) != 3:
                    raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                caps[name] = float(fields[2]) * scale
            elif in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    in_map = False
    if not caps:
        raise Failure(f"{path}: no net")
    return caps


def best_share(values, tolerance):
    """Largest share of values within tolerance of one common value."""
    ordered = sorted(value for value in values if value > 0)
    if not ordered:
        return 0.0, 0.0
    best = (0, ordered[0])
    for index, low in enumerate(ordered):
        centre = low / (1 - tolerance)
        count = bisect.bisect_right(ordered, centre * (1 + tolerance)) - index
        best = max(best, (count, centre))
    return best[0] / len(values), best[1]


def breakdown(results, lengths, routed, estimated_caps, extracted_caps, tolerance):
    """Say how far the length and the capacitance of each net differ between the two sides.

    The estimate's resistance and capacitance settings scale a wire by its
    layer, so they cannot follow a length or a coupling that differs from net
    to net; the share of nets that one common factor brings within the
    tolerance shows how much of the spread such a setting can take out."""
    # SPEF and the database escape bus brackets differently, so compare the names without escapes
    nets = [result[0] for result in results]
    estimated_caps = {net: estimated_caps[net.replace("\\", "")] for net in nets
                      if net.replace("\\", "") in estimated_caps}
    extracted_caps = {net: extracted_caps[net.replace("\\", "")] for net in nets
                      if net.replace("\\", "") in extracted_caps}
    ratios = [lengths[net] / routed[net] for net in nets if routed.get(net, 0.0) > 0]
    missing = [net for net in nets if net not in estimated_caps or net not in extracted_caps]
    if len(missing) > len(nets) // 100:
        raise Failure(f"{len(missing)} of {len(nets)} nets missing from a SPEF file, for example {missing[0]}")
    cap_ratios = [estimated_caps[net] / extracted_caps[net] for net in nets
                  if estimated_caps.get(net, 0.0) > 0 and extracted_caps.get(net, 0.0) > 0]
    per_um = [extracted_caps[net] / routed[net] for net in nets
              if net in extracted_caps and routed.get(net, 0.0) > 0]
    if not ratios or not cap_ratios or not per_um:
        raise Failure("no net for the breakdown")
    say(f"breakdown over {len(nets)} nets ({len(missing)} missing from a SPEF file):")
    for label, values, unit in (("global-route length / routed length", ratios, ""),
                                ("estimated / extracted net capacitance", cap_ratios, ""),
                                ("extracted capacitance per routed um", per_um, " fF")):
        deciles = statistics.quantiles(values, n=10)
        share, centre = best_share(values, tolerance)
        say(f"  {label}: median {statistics.median(values):.3f}{unit}, 10% to 90% of nets "
            f"{deciles[0]:.3f} to {deciles[-1]:.3f}{unit}; at best {100 * share:.1f}% within "
            f"{100 * tolerance:g}% of one value ({centre:.3f}{unit})")


def route_lengths(table):
    path = table.with_suffix(".lengths")
    need_file(path)
    lengths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if number == 1 and line.startswith("tool "):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] != "grt:":
            raise Failure(f"{path}:{number}: cannot read {line!r}")
        try:
            lengths[fields[1]] = float(fields[2])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read {line!r}") from None
    if not lengths:
        raise Failure(f"{path}: no lengths")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Compare the global-routing wire delay estimate with the "
                                                 "extracted figure on every signal net over a length.")
    parser.add_argument("--grt", default="build/trg/5_1_grt.odb", help="global-routed database")
    parser.add_argument("--routed", default="build/trg/6_final.odb", help="routed database of the extracted figure")
    parser.add_argument("--spef", default="build/signoff/trg/parasitics/slow_1p08V_125C.spef",
                        help="extracted parasitics of --routed (default signoff's slow corner)")
    parser.add_argument("--extract", action="store_true",
                        help="extract --routed with the kit's rules instead of reading --spef")
    parser.add_argument("--min-length", type=float, default=100.0, help="global-route length in um (default 100)")
    parser.add_argument("--tolerance", type=float, default=0.10, help="allowed relative error (default 0.10)")
    parser.add_argument("--share", type=float, default=0.90, help="share of nets within it (default 0.90)")
    parser.add_argument("--build", default="build/rc", help="work folder (default build/rc)")
    parser.add_argument("--threads", type=int, default=4, help="OpenROAD threads (default 4)")
    args = parser.parse_args()

    # check tools and inputs
    if shutil.which("openroad") is None:
        raise Failure("tool openroad not found")
    need_file(SCRIPT)
    need_file(args.grt)
    need_file(args.routed)
    if not args.extract:
        need_file(args.spef)
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # wire delays of both sides
    estimate, estimate_table, _ = wire_delays("estimate", Path(args.grt).resolve(), "global_routing", build,
                                              args.threads)
    lengths = route_lengths(estimate_table)
    if args.extract:
        extracted, extracted_table, routed = wire_delays("extracted", Path(args.routed).resolve(), "extract",
                                                         build, args.threads)
        extracted_spef = extracted_table.with_suffix(".spef")
    else:
        extracted, _, routed = wire_delays("extracted", Path(args.routed).resolve(), "spef", build, args.threads,
                                           spef=Path(args.spef).resolve())
        extracted_spef = Path(args.spef).resolve()

    # compare the worst load of each long net, over the loads that both sides have
    long_nets = sorted(net for net in estimate if lengths.get(net, 0.0) > args.min_length)
    if not long_nets:
        raise Failure(f"no signal net over {args.min_length:g} um")
    results = []
    unmatched = []
    for net in long_nets:
        loads = sorted(set(estimate[net]) & set(extracted.get(net, {})))
        if not loads:
            unmatched.append(net)
            continue
        guess = max(estimate[net][load] for load in loads)
        figure = max(extracted[net][load] for load in loads)
        if figure > 0:
            error = (guess - figure) / figure
        else:
            error = 0.0 if guess == 0 else math.inf
        results.append((net, lengths[net], len(loads), guess, figure, error))

    # table of every long net
    table = build / "correlation.csv"
    with open(table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["net", "grt_length_um", "loads", "estimate_ps", "extracted_ps", "error_pct"])
        for net, length, loads, guess, figure, error in results:
            writer.writerow([net, f"{length:.1f}", loads, f"{guess:.3f}", f"{figure:.3f}", f"{100 * error:.2f}"])
        for net in unmatched:
            writer.writerow([net, f"{lengths[net]:.1f}", 0, "", "", ""])
    say(f"wrote {table}")

    # distribution
    errors = [result[5] for result in results]
    total = len(long_nets)
    within = sum(abs(error) <= args.tolerance for error in errors)
    say(f"{total} signal nets over {args.min_length:g} um, {len(results)} on both sides, "
        f"{len(unmatched)} missing from the extracted side")
    for low, high in zip(BINS, BINS[1:]):
        count = sum(low <= error < high for error in errors)
        label = (f"below {100 * high:+.0f}%" if low == -math.inf else
                 f"{100 * low:+.0f}% and above" if high == math.inf else f"{100 * low:+.0f}% to {100 * high:+.0f}%")
        say(f"  error {label:18s} {count:7d}  {'#' * round(60 * count / max(1, len(errors)))}")
    finite = [error for error in errors if math.isfinite(error)]
    if finite:
        say(f"median error {100 * statistics.median(finite):+.1f}%, mean {100 * statistics.fmean(finite):+.1f}%, "
            f"largest {100 * max(finite, key=abs):+.1f}%")
    for net, length, loads, guess, figure, error in sorted(results, key=lambda result: -abs(result[5]))[:5]:
        say(f"  worst: {net} {length:.0f} um, estimate {guess:.2f} ps, extracted {figure:.2f} ps, {100 * error:+.1f}%")
    breakdown(results, lengths, routed, spef_capacitances(estimate_table.with_suffix(".spef")),
              spef_capacitances(extracted_spef), args.tolerance)
    share = within / total
    say(f"{within} of {total} nets ({100 * share:.1f}%) within {100 * args.tolerance:g}%, "
        f"at least {100 * args.share:g}% needed")
    if share < args.share:
        raise Failure("correlation target missed")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        say(f"ERROR {failure}")
        print("rc_correlation: FAIL", flush=True)
        sys.exit(1)
    except Exception as error:
        say(f"ERROR {type(error).__name__}: {error}")
        print("rc_correlation: FAIL", flush=True)
        sys.exit(1)
    print("rc_correlation: PASS", flush=True)
