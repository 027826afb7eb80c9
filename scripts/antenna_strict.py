#!/usr/bin/env python3
"""trg antenna check under a stricter reading of the kit's antenna deck

The kit's KLayout antenna deck passes a gate whose net reaches a driver's
diffusion at all, even when only a higher metal joins that diffusion, so a
gate can exceed the cumulative ratio while the lower metals are etched. This
script writes a run-time copy of the deck without that allowance: a net
counts as protected only if it holds more than 0.16 um2 of diffusion, and
the diode flag is cleared. It runs the copy on the final GDS and fails on
any marker. The copy is made in the build folder; the kit's deck is not
changed.
"""

import argparse
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# (text in the kit's deck, replacement, times it must occur)
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


# the deck's cumulative ratio on each metal
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


class Failure(Exception):
    pass


def say(text):
    print(f"antenna_strict: {text}", flush=True)


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise Failure(f"{kit_deck}: {old!r} occurs {found} times, {count} expected; the deck has changed")
        text = text.replace(old, new)
    lines = []
    replaced = 0
    for line in text.splitlines():
        if line.strip().startswith("script_dir = "):
            line = f"  script_dir = '{kit_deck.parent}'"
            replaced += 1
        lines.append(line)
    if replaced != 1:
        raise Failure(f"{kit_deck}: {replaced} script_dir lines, 1 expected")
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run a stricter copy of the kit's antenna deck on a GDS.")
    parser.add_argument("--gds", default="build/trg/6_final.gds", help="GDS to check")
    parser.add_argument("--top", default="trg", help="top cell")
    parser.add_argument("--build", default="build/antenna_strict", help="work folder")
    parser.add_argument("--threads", type=int, default=2, help="KLayout threads (default 2)")
    args = parser.parse_args()

    klayout = shutil.which("klayout")
    if klayout is None:
        raise Failure("tool klayout not found")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    kit_deck = kit / "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.is_file():
        raise Failure(f"missing file {kit_deck}")
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        raise Failure(f"missing file {gds}")
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    deck = build / "antenna_strict.drc"
    report = build / "antenna_strict.lyrdb"
    log = build / "antenna_strict.log"
    for stale in (deck, report, log):
        if stale.exists():
            stale.unlink()
    strict_deck(kit_deck, deck)
    say(f"wrote {deck} from {kit_deck}")

    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    say(f"running the deck on {gds}")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    status = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment).returncode
    if status != 0:
        raise Failure(f"klayout exited with {status}, see {log}")
    if not report.is_file():
        raise Failure(f"klayout wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{report}: {error}") from None
    categories = list(root.iter("category"))
    if not categories:
        raise Failure(f"{report}: no rule category, so the deck did not run its rules")
    items = list(root.iter("item"))
    say(f"{len(categories)} rule categories, {len(items)} markers")
    for item in items[:20]:
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        name = CUMULATIVE.get(category.rsplit("_", 1)[-1], "")
        ratio = [value for value in values if name and f"[#{name}]" in value]
        say(f"  {category} {values[0] if values else ''} {ratio[0] if ratio else ''}")
    if items:
        raise Failure(f"{len(items)} markers in {report}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        say(f"ERROR {failure}")
        print("antenna_strict: FAIL", flush=True)
        sys.exit(1)
    except Exception as error:
        say(f"ERROR {type(error).__name__}: {error}")
        print("antenna_strict: FAIL", flush=True)
        sys.exit(1)
    print("antenna_strict: PASS", flush=True)
