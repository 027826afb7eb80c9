#!/usr/bin/env python3
"""trg spare cells"""

import argparse
import json
import math
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

FORMAT = "trg spare cells 1"
ROLES = {
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_1",
    "aoi21": "sg13g2_a21oi_1",
    "xnor2": "sg13g2_xnor2_1",
    "mux2": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_8",
    "delay": "sg13g2_dlygate4sd3_1",
    "diode": "sg13g2_antennanp",
    "flop": "sg13g2_sdfrbpq_1",
    "tie0": "sg13g2_tielo",
    "tie1": "sg13g2_tielo",
}
TIES = ("tie0", "tie1")
SPARE_NAME = re.compile(r"^spare_(\d{3})_([a-z0-9]+)$")
TIE_PIN = re.compile(r"^spare_(\d{3})_(tie0|tie1)/[^/]+$")
LOAD_PIN = re.compile(r"^spare_(\d{3})_([a-z0-9]+)/[^/]+$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
CAPTURE_REGIONS = ("capture_stage1", "capture_stage2")
CORE_CLOCK = "core_clk"
SCAN_ENABLE = "scan_en"
CORE_RESET_SYNC = "u_core_reset."
# OpenDB keeps DEF's FIXED as FIRM, and writes LOCKED as FIXED too.
DEF_STATUS = {"FIRM": "FIXED", "LOCKED": "FIXED"}
GRID_UM = 5.0
LISTED_PINS = 20
SHOWN = 5


class Failure(Exception):
    pass


def say(text):
    print(f"spare_cells: {text}", flush=True)


# Step one: describe the spares of both databases, inside OpenROAD

def read_database(odb, path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    say(f"reading {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"cannot read {path}")
    return db.getChip().getBlock()


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_spare(inst):
    return inst.getName().startswith("spare_")


def is_buffer(inst):
    return BUFFER_MASTER.match(inst.getMaster().getName()) is not None and not is_spare(inst)


def is_clock_gate(inst):
    return inst.findITerm("GCLK") is not None


def is_register(inst):
    return inst.findITerm("CLK") is not None and not inst.getMaster().isBlock() and not is_clock_gate(inst)


def is_tie(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    return bool(pins) and all(iterm.isOutputSignal() for iterm in pins)


class Tracer:
    """Follow a pin's net up through buffers, and clock gates where asked, to its root."""

    def __init__(self):
        self.memo = {}

    def net(self, net, gates):
        key = (net.getId(), gates)
        if key in self.memo:
            return self.memo[key]
        through = []
        current = net
        result = None
        for _ in range(256):
            ports = [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() != "OUTPUT"]
            source = driver(current)
            if ports or source is None:
                result = {"root": current.getName(), "port": ports[0] if ports else None, "driver": None,
                          "master": None, "tie": False}
                break
            inst = source.getInst()
            following = None
            if is_buffer(inst):
                following = inst.findITerm("A")
            elif gates and is_clock_gate(inst):
                following = inst.findITerm("CLK")
            if following is None or following.getNet() is None:
                result = {"root": current.getName(), "port": None, "driver": inst.getName(),
                          "master": inst.getMaster().getName(), "tie": is_tie(inst)}
                break
            through.append(inst.getMaster().getName())
            current = following.getNet()
        if result is None:
            raise Failure(f"net {net.getName()} does not reach a root within 256 cells")
        result["through"] = through
        self.memo[key] = result
        return result

    def pin(self, iterm, gates=False):
        if iterm is None or iterm.getNet() is None:
            return {"root": None, "port": None, "driver": None, "master": None, "tie": False, "through": []}
        return self.net(iterm.getNet(), gates)


def describe_pin(iterm):
    net = iterm.getNet()
    record = {"direction": iterm.getMTerm().getIoType(), "net": None, "driver": None, "others": [], "count": 0,
              "ports": []}
    if net is None:
        return record
    others = sorted(pin_name(other) for other in net.getITerms() if other.getId() != iterm.getId())
    source = driver(net)
    listed = others[:LISTED_PINS] if iterm.isOutputSignal() else []
    record.update(net=net.getName(), others=listed, count=len(others),
                  ports=sorted(bterm.getName() for bterm in net.getBTerms()),
                  driver=pin_name(source) if source is not None and source.getId() != iterm.getId() else None)
    return record


def placement(inst):
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    return {"master": inst.getMaster().getName(), "x": x, "y": y, "orient": inst.getOrient(),
            "status": DEF_STATUS.get(status, status)}


def forward_nets(net):
    """The nets that a net reaches through buffers, itself first."""
    found, ids, pending = [], set(), [net]
    while pending:
        current = pending.pop(0)
        if current is None or current.getId() in ids:
            continue
        ids.add(current.getId())
        found.append(current)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst):
                pending += [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
    return found


def trace_chains(block, tracer):
    chains = []
    visited = set()
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        found = SCAN_IN.match(bterm.getName())
        if not found:
            continue
        index = int(found.group(1))
        out_name = f"scan_out[{index}]"
        flops, spares, clocks, forks = 0, [], set(), 0
        net, last = bterm.getNet(), None
        while net is not None:
            following = []
            for reached in forward_nets(net):
                following += [iterm.getInst() for iterm in reached.getITerms()
                              if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() not in visited]
            if not following:
                break
            if len(following) > 1:
                forks += 1
            flop = min(following, key=lambda inst: inst.getName())
            visited.add(flop.getName())
            flops += 1
            clocks.add(tracer.pin(flop.findITerm("CLK"), gates=True)["port"] or "none")
            if is_spare(flop):
                spares.append(flop.getName())
            last = flop
            output = flop.findITerm("Q")
            net = output.getNet() if output is not None else None
        reaches = last is not None and net is not None and any(
            out_name in [term.getName() for term in reached.getBTerms()] for reached in forward_nets(net))
        chains.append({"index": index, "flops": flops, "clocks": sorted(clocks), "reaches_out": reaches,
                       "forks": forks, "spares": spares})
        say(f"chain {index}: {flops} flops on {', '.join(sorted(clocks)) or 'no clock'}, "
            f"{len(spares)} spare, reaches {out_name} {reaches}")
    return chains


def reset_sources(net, depth=4):
    """Registers and ports in the logic cone that drives a net, at most depth cells deep."""
    sources, seen, pending = set(), set(), [(net, 0)]
    while pending:
        current, level = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        sources |= {f"port {bterm.getName()}" for bterm in current.getBTerms()}
        source = driver(current)
        if source is None:
            continue
        inst = source.getInst()
        if is_register(inst):
            sources.add(inst.getName())
            continue
        if level < depth:
            pending += [(iterm.getNet(), level + 1) for iterm in inst.getITerms() if iterm.isInputSignal()]
    return sorted(sources)


def extract(args):
    import odb
    block = read_database(odb, args.final)
    plan = read_database(odb, args.floorplan)
    dbu = block.getDbUnitsPerMicron()
    if plan.getDbUnitsPerMicron() != dbu:
        raise Failure("the two databases differ in database units")
    tracer = Tracer()

    # spares of the final database
    spares, masters = {}, {}
    for inst in block.getInsts():
        if not is_spare(inst):
            continue
        master = inst.getMaster()
        masters[master.getName()] = [master.getWidth(), master.getHeight()]
        box = inst.getBBox()
        record = placement(inst)
        record["box"] = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        record["pins"] = {iterm.getMTerm().getName(): describe_pin(iterm) for iterm in inst.getITerms()
                          if iterm.getSigType() not in ("POWER", "GROUND")}
        if is_register(inst):
            record["traces"] = {"CLK": tracer.pin(inst.findITerm("CLK"), gates=True),
                                "RESET_B": tracer.pin(inst.findITerm("RESET_B")),
                                "SCE": tracer.pin(inst.findITerm("SCE"))}
        spares[inst.getName()] = record
    say(f"{len(spares)} spare instances in {args.final}")

    # spares of the floorplan database
    planned = {inst.getName(): placement(inst) for inst in plan.getInsts() if is_spare(inst)}
    say(f"{len(planned)} spare instances in {args.floorplan}")

    # reset roots of the other core_clk registers
    roots = Counter()
    for inst in block.getInsts():
        if is_spare(inst) or not is_register(inst) or inst.findITerm("RESET_B") is None:
            continue
        if tracer.pin(inst.findITerm("CLK"), gates=True)["port"] != CORE_CLOCK:
            continue
        trace = tracer.pin(inst.findITerm("RESET_B"))
        if trace["root"] is not None and not trace["tie"]:
            roots[trace["root"]] += 1
    core_reset = {"roots": dict(roots.most_common(SHOWN)), "sources": []}
    if roots:
        root = roots.most_common(1)[0][0]
        core_reset["sources"] = reset_sources(block.findNet(root))
        say(f"core reset root {root} on {roots[root]} core_clk registers, driven from "
            f"{', '.join(core_reset['sources'][:SHOWN]) or 'nothing'}")

    # chains, rows and regions
    chains = trace_chains(block, tracer)
    rows = [[row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(), row.getBBox().yMax()]
            for row in block.getRows()]
    regions = {region.getName(): {"type": region.getRegionType(),
                                  "boxes": [[box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                                            for box in region.getBoundaries()]}
               for region in block.getRegions()}
    description = {"format": FORMAT, "final": str(args.final), "floorplan": str(args.floorplan), "dbu": dbu,
                   "masters": masters, "rows": rows, "regions": regions, "core_reset": core_reset,
                   "chains": chains, "spares": spares, "planned": planned}
    out = Path(args.json)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(description, indent=1, sort_keys=True) + "\n")
    say(f"wrote {out}")


def run_extract(args):
    """Run step one inside OpenROAD, which has the database module."""
    for path in (args.final, args.floorplan):
        if not Path(path).is_file():
            raise Failure(f"missing file {path}")
    out = Path(args.json)
    out.unlink(missing_ok=True)
    command = ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()), "--extract",
               "--final", str(args.final), "--floorplan", str(args.floorplan), "--json", str(out)]
    try:
        with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as child:
            for line in child.stdout:
                if "ORD-0039" not in line:
                    print(line, end="", flush=True)
        status = child.returncode
    except FileNotFoundError:
        raise Failure("tool openroad not found") from None
    if status != 0 or not out.is_file():
        raise Failure(f"openroad exited with {status} before writing {out}")


# Step two: judge the description

class Judge:
    def __init__(self):
        self.failed = []

    def check(self, name, problems, detail):
        if problems:
            self.failed.append(name)
            shown = "; ".join(problems[:SHOWN]) + (f"; {len(problems) - SHOWN} more" if len(problems) > SHOWN else "")
            say(f"FAIL {name} ({detail}): {shown}")
        else:
            say(f"PASS {name} ({detail})")


def parse_mix(words):
    mix = Counter()
    for item in ",".join(words).split(","):
        found = re.fullmatch(r"\s*([A-Za-z0-9_]+):(\d+)\s*", item)
        if not found:
            raise Failure(f"cannot read {item!r} of the mix as master:count")
        mix[found.group(1)] += int(found.group(2))
    return mix


def need(record, key, kind, where):
    if not isinstance(record, dict) or key not in record or not isinstance(record[key], kind):
        raise Failure(f"{where}: no {key} of the expected kind")
    return record[key]


def read_description(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    try:
        description = json.loads(Path(path).read_text())
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}") from None
    if need(description, "format", str, path) != FORMAT:
        raise Failure(f"{path} is {description['format']!r}, not {FORMAT!r}")
    for key, kind in (("dbu", int), ("masters", dict), ("rows", list), ("regions", dict), ("core_reset", dict),
                      ("chains", list), ("spares", dict), ("planned", dict)):
        need(description, key, kind, path)
    if description["dbu"] <= 0:
        raise Failure(f"{path}: database units {description['dbu']}")
    for name, spare in description["spares"].items():
        for key, kind in (("master", str), ("x", int), ("y", int), ("orient", str), ("status", str), ("box", list),
                          ("pins", dict)):
            need(spare, key, kind, name)
        for pin, record in spare["pins"].items():
            for key, kind in (("direction", str), ("others", list), ("count", int), ("ports", list)):
                need(record, key, kind, f"{name}/{pin}")
            for key in ("net", "driver"):
                if key not in record or not (record[key] is None or isinstance(record[key], str)):
                    raise Failure(f"{name}/{pin}: no {key} of the expected kind")
    for name, spare in description["planned"].items():
        for key, kind in (("master", str), ("x", int), ("y", int), ("orient", str), ("status", str)):
            need(spare, key, kind, f"{name} in the floorplan")
    for chain in description["chains"]:
        for key, kind in (("index", int), ("flops", int), ("clocks", list), ("reaches_out", bool), ("forks", int),
                          ("spares", list)):
            need(chain, key, kind, "chain")
    for key, kind in (("roots", dict), ("sources", list)):
        need(description["core_reset"], key, kind, "core_reset")
    return description


def is_open(record):
    return record["net"] is None or (record["count"] == 0 and not record["ports"])


def tie_cluster(record):
    found = TIE_PIN.match(record["driver"] or "")
    return found.group(1) if found else None


def judge_members(judge, description, clusters, mix):
    """Check the count, the names and masters of each cluster, and strays."""
    members, strays = {}, []
    for name, spare in description["spares"].items():
        found = SPARE_NAME.match(name)
        if not found or found.group(2) not in ROLES or int(found.group(1)) >= clusters:
            strays.append(name)
            continue
        members.setdefault(found.group(1), {})[found.group(2)] = spare
    expected = [f"{index:03d}" for index in range(clusters)]
    missing = [f"spare_{index}" for index in expected if index not in members]
    judge.check("clusters", missing, f"{len(members)} of {clusters} planned")
    judge.check("strays", [f"{name} is not a planned spare" for name in sorted(strays)],
                f"{len(strays)} spare_* instances outside the plan")

    problems = []
    for index in expected:
        cluster = members.get(index, {})
        if not cluster:
            continue
        for role, master in ROLES.items():
            name = f"spare_{index}_{role}"
            if role not in cluster:
                problems.append(f"{name} missing")
            elif cluster[role]["master"] != master:
                problems.append(f"{name} is {cluster[role]['master']}, not {master}")
        found = Counter(spare["master"] for spare in cluster.values())
        if found != mix:
            differences = [f"{master} x{found[master]} against x{mix[master]}"
                           for master in sorted(set(found) | set(mix)) if found[master] != mix[master]]
            problems.append(f"spare_{index} holds {', '.join(differences)}")
    total = sum(mix.values())
    judge.check("mix", problems, f"{total} cells a cluster: "
                + ", ".join(f"{master} x{count}" for master, count in sorted(mix.items())))
    return members


def judge_ties(judge, members, tie_fanout):
    """Check the inputs of spare gates and the flop's D on their own cluster's ties, and open outputs."""
    tied, opened, fanout = [], [], []
    inputs = 0
    for index, cluster in sorted(members.items()):
        for role, spare in sorted(cluster.items()):
            name = f"spare_{index}_{role}"
            for pin, record in sorted(spare["pins"].items()):
                reference = f"{name}/{pin}"
                if role in TIES:
                    if record["direction"] != "OUTPUT":
                        tied.append(f"{reference} is not an output")
                        continue
                    outside = [other for other in record["others"]
                               if not (LOAD_PIN.match(other) and LOAD_PIN.match(other).group(1) == index)]
                    if record["count"] > tie_fanout:
                        fanout.append(f"{reference} drives {record['count']} pins")
                    if outside or record["ports"]:
                        fanout.append(f"{reference} drives {', '.join((outside + record['ports'])[:3])} "
                                      f"outside spare_{index}")
                    continue
                if role == "flop" and pin != "D":
                    continue
                if role == "diode":
                    if not is_open(record):
                        opened.append(f"{reference} is on net {record['net']}")
                    continue
                if record["direction"] == "INPUT":
                    inputs += 1
                    if record["net"] is None:
                        tied.append(f"{reference} is unconnected")
                    elif tie_cluster(record) != index:
                        tied.append(f"{reference} is driven by {record['driver'] or 'nothing'} on {record['net']}")
                elif not is_open(record):
                    shown = record["others"][:2] + record["ports"][:1]
                    opened.append(f"{reference} drives {record['count']} pins and {len(record['ports'])} ports "
                                  f"on {record['net']} ({', '.join(shown)})")
    judge.check("tied inputs", tied, f"{inputs} gate and D inputs on a tie of their own cluster")
    judge.check("open outputs", opened, "gate outputs and diodes unconnected")
    judge.check("tie fanout", fanout, f"each tie at most {tie_fanout} pins, all in its own cluster")


def judge_flops(judge, description, members):
    """Check every spare flop on the core_clk, core reset and scan_en trees and on a core_clk chain."""
    core_reset = description["core_reset"]
    roots = Counter(core_reset["roots"])
    reset_root = roots.most_common(1)[0][0] if roots else None
    synchronized = any(source.startswith(CORE_RESET_SYNC) for source in core_reset["sources"])
    chained = {}
    for chain in description["chains"]:
        for name in chain["spares"]:
            chained.setdefault(name, []).append(chain)

    clocks, resets, enables, chains = [], [], [], []
    flops = [(index, cluster["flop"]) for index, cluster in sorted(members.items()) if "flop" in cluster]
    if reset_root is None or not synchronized:
        resets.append(f"the core_clk registers' reset root {reset_root} is not driven from {CORE_RESET_SYNC}*")
    for index, spare in flops:
        name = f"spare_{index}_flop"
        traces = spare.get("traces")
        if not isinstance(traces, dict) or any(not isinstance(traces.get(pin), dict) for pin in
                                               ("CLK", "RESET_B", "SCE")):
            clocks.append(f"{name} has no traces of CLK, RESET_B and SCE, so it is not a register")
            continue

        # clock, reset and scan enable trees
        clock = traces["CLK"]
        if clock.get("tie") or clock.get("port") != CORE_CLOCK:
            clocks.append(f"{name}/CLK reaches {describe_root(clock)}")
        reset = traces["RESET_B"]
        if reset.get("tie") or reset.get("root") is None or reset.get("root") != reset_root:
            resets.append(f"{name}/RESET_B reaches {describe_root(reset)}, not {reset_root}")
        enable = traces["SCE"]
        if enable.get("tie") or enable.get("port") != SCAN_ENABLE:
            enables.append(f"{name}/SCE reaches {describe_root(enable)}")

        # chain membership
        found = chained.get(name, [])
        if len(found) != 1:
            chains.append(f"{name} is on {len(found)} chains")
            continue
        chain = found[0]
        if chain["clocks"] != [CORE_CLOCK] or not chain["reaches_out"] or chain["forks"]:
            chains.append(f"{name} is on chain {chain['index']} with clocks {', '.join(chain['clocks'])}, "
                          f"reaches scan_out[{chain['index']}] {chain['reaches_out']}, {chain['forks']} forks")
    count = len(flops)
    judge.check("flop clock", clocks, f"{count} spare flops on port {CORE_CLOCK} through buffers and clock gates")
    judge.check("flop reset", resets, f"{count} spare flops on root {reset_root}, shared with "
                f"{roots.get(reset_root, 0)} other core_clk registers")
    judge.check("flop scan enable", enables, f"{count} spare flops on port {SCAN_ENABLE}")
    judge.check("flop chain", chains, f"{count} spare flops on core_clk chains from scan_in to scan_out")


def describe_root(trace):
    if trace.get("port"):
        return f"port {trace['port']}"
    if trace.get("root") is None:
        return "no net"
    if trace.get("driver"):
        kind = "tie " if trace.get("tie") else ""
        return f"{trace['root']} from {kind}{trace['driver']} ({trace.get('master')})"
    return f"{trace['root']} with no driver"


def judge_placement(judge, description):
    """Check that every spare is fixed and sits as it was placed at the floorplan."""
    spares, planned = description["spares"], description["planned"]
    dbu = description["dbu"]
    loose, moved = [], []
    for name in sorted(set(spares) | set(planned)):
        if name not in spares:
            moved.append(f"{name} removed since the floorplan")
            continue
        if name not in planned:
            moved.append(f"{name} added since the floorplan")
            continue
        now, then = spares[name], planned[name]
        for stage, record in (("final", now), ("floorplan", then)):
            if record["status"] != "FIXED":
                loose.append(f"{name} is {record['status']} in the {stage} database")
        changes = [f"{key} {then[key]} to {now[key]}" for key in ("master", "orient") if now[key] != then[key]]
        if (now["x"], now["y"]) != (then["x"], then["y"]):
            changes.append(f"from ({then['x'] / dbu:.3f}, {then['y'] / dbu:.3f}) to "
                           f"({now['x'] / dbu:.3f}, {now['y'] / dbu:.3f})")
        if changes:
            moved.append(f"{name} {', '.join(changes)}")
    judge.check("fixed", loose, f"{len(spares)} spares FIXED in both databases")
    judge.check("unmoved", moved, "master, location and orientation as at the floorplan")


def judge_spread(judge, description, members, reach):
    """Check that every sampled point of the rows outside the capture strips is near a cluster."""
    dbu = description["dbu"]
    centres = []
    for index, cluster in sorted(members.items()):
        boxes = [spare["box"] for spare in cluster.values()]
        if any(len(box) != 4 for box in boxes):
            raise Failure(f"spare_{index}: a box without four corners")
        centres.append((index, (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / dbu,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / dbu))

    # capture strips left out
    left_out, notes = [], []
    for name in CAPTURE_REGIONS:
        region = description["regions"].get(name)
        if region is None or region.get("type") != "EXCLUSIVE":
            notes.append(f"{name} {'missing' if region is None else 'not exclusive'}, judged as rows")
            continue
        left_out += [[value / dbu for value in box] for box in region["boxes"]]
    for note in notes:
        say(f"note: {note}")

    # row points on a grid of at most GRID_UM
    points = set()
    for row in description["rows"]:
        if len(row) != 4:
            raise Failure("a row without four corners")
        x1, y1, x2, y2 = (value / dbu for value in row)
        steps = max(1, math.ceil((x2 - x1) / GRID_UM))
        for step in range(steps + 1):
            x = x1 + (x2 - x1) * step / steps
            for y in (y1, y2):
                if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in left_out):
                    points.add((round(x, 3), round(y, 3)))
    if not points:
        raise Failure("no row points to judge")

    # nearest cluster of each point, from the buckets around it
    buckets = {}
    for centre in centres:
        buckets.setdefault((math.floor(centre[1] / reach), math.floor(centre[2] / reach)), []).append(centre)
    worst, uncovered = (-1.0, None, None), []
    for x, y in sorted(points):
        column, row = math.floor(x / reach), math.floor(y / reach)
        near = [centre for dx in (-1, 0, 1) for dy in (-1, 0, 1) for centre in buckets.get((column + dx, row + dy), [])]
        best = min(((math.hypot(x - cx, y - cy), index) for index, cx, cy in near), default=(math.inf, None))
        if best[0] > reach:
            best = min(((math.hypot(x - cx, y - cy), index) for index, cx, cy in centres), default=(math.inf, None))
            uncovered.append((best[0], f"({x:.1f}, {y:.1f}) is {best[0]:.1f} um from spare_{best[1]}"))
        if best[0] > worst[0]:
            worst = (best[0], (x, y), best[1])
    distance, (x, y), index = worst
    say(f"worst point ({x:.1f}, {y:.1f}) um, {distance:.1f} um from the centre of spare_{index}")
    uncovered = [text for _, text in sorted(uncovered, key=lambda item: -item[0])]
    judge.check("spread", uncovered, f"{len(points)} row points at most {GRID_UM:g} um apart, "
                f"{len(left_out)} capture boxes left out, worst {distance:.1f} um against {reach:g} um")


def report_counts(description):
    dbu = description["dbu"]
    masters = Counter(spare["master"] for spare in description["spares"].values())
    area = 0.0
    for master, count in sorted(masters.items()):
        size = description["masters"].get(master)
        if not isinstance(size, list) or len(size) != 2:
            raise Failure(f"no size of {master}")
        cell = size[0] * size[1] / dbu / dbu
        area += cell * count
        say(f"count {master} {count} ({cell * count:.1f} um2)")
    say(f"count total {sum(masters.values())} spare cells, {area:.1f} um2")


def judge_description(args):
    judge = Judge()
    description = read_description(args.judge)
    if args.clusters is None or args.clusters <= 0:
        raise Failure("no planned cluster count")
    mix = parse_mix(args.mix)
    say(f"judging {args.judge}: {args.clusters} clusters planned")
    members = judge_members(judge, description, args.clusters, mix)
    judge_ties(judge, members, args.tie_fanout)
    judge_flops(judge, description, members)
    judge_placement(judge, description)
    judge_spread(judge, description, members, args.reach)
    report_counts(description)
    if judge.failed:
        say(f"{len(judge.failed)} failed: {', '.join(judge.failed)}")
        return False
    return True


# Self-test on the committed cases

def selftest(args):
    cases = sorted(Path(args.selftest).glob("spare_cells_*.json"))
    if not cases:
        raise Failure(f"no spare_cells_*.json in {args.selftest}")
    wrong = []
    for case in cases:
        try:
            expect = json.loads(case.read_text()).get("expect")
        except (json.JSONDecodeError, UnicodeDecodeError):
            expect = None
        if not isinstance(expect, dict) or not isinstance(expect.get("fails"), list):
            raise Failure(f"{case}: no expectation")
        command = [sys.executable, str(Path(__file__).resolve()), "--judge", str(case),
                   "--clusters", str(expect.get("clusters")), "--mix", *args.mix,
                   "--reach", str(args.reach), "--tie-fanout", str(args.tie_fanout)]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = result.stdout.splitlines()
        failed = sorted({line.split(" FAIL ", 1)[1].split(" (")[0] for line in lines
                         if line.startswith("spare_cells: FAIL ")})
        verdict = lines[-1] if lines else ""
        says = expect.get("says", "")
        if expect["fails"]:
            good = result.returncode != 0 and verdict == "spare_cells: FAIL" and \
                failed == sorted(expect["fails"]) and any(says in line for line in lines if " FAIL " in line)
        else:
            good = result.returncode == 0 and verdict == "spare_cells: PASS"
        outcome = f"failed on {', '.join(failed)}" if failed else ("passed" if result.returncode == 0 else "crashed")
        wanted = f"fail on {', '.join(expect['fails'])} saying {says!r}" if expect["fails"] else "pass"
        print(f"spare_cells_selftest: {'PASS' if good else 'FAIL'} {case.name} {outcome} (expected to {wanted})",
              flush=True)
        if not good:
            wrong.append(case.name)
            print("\n".join(f"  {line}" for line in lines[-12:]), flush=True)
    return wrong, len(cases)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of the final database against the "
                                                 "plan: count, mix, ties, live flops, placement and spread.")
    parser.add_argument("--final", default="build/trg/6_final.odb", help="final database")
    parser.add_argument("--floorplan", default="build/trg/2_floorplan.odb", help="floorplan database")
    parser.add_argument("--json", default="build/spare_cells/spares.json", help="description written by step one")
    parser.add_argument("--judge", help="judge this description only, without OpenROAD")
    parser.add_argument("--selftest", help="judge every spare_cells_*.json in this folder against its expectation")
    parser.add_argument("--extract", action="store_true", help="step one only, run inside openroad -python")
    parser.add_argument("--clusters", type=int, help="planned number of clusters")
    parser.add_argument("--mix", nargs="+", default=[f"{master}:{count}" for master, count in
                                                    sorted(Counter(ROLES.values()).items())],
                        help="cells of one cluster as master:count, separated by commas or spaces")
    parser.add_argument("--reach", type=float, default=100.0,
                        help="largest distance from a point of the rows to a cluster centre in um (default 100)")
    parser.add_argument("--tie-fanout", type=int, default=8, help="most pins on one tie (default 8)")
    args = parser.parse_args()

    if args.extract:
        try:
            extract(args)
        except Failure as error:
            say(f"ERROR {error}")
            sys.exit(1)
        return

    if args.selftest:
        try:
            wrong, count = selftest(args)
        except Failure as error:
            print(f"spare_cells_selftest: ERROR {error}")
            wrong, count = ["setup"], 0
        print(f"spare_cells_selftest: {'FAIL' if wrong else 'PASS'} ({count - len(wrong)} of {count} cases as expected)")
        sys.exit(1 if wrong else 0)

    passed = False
    try:
        if args.judge is None:
            run_extract(args)
            args.judge = args.json
        passed = judge_description(args)
    except Failure as error:
        say(f"FAIL input ({error})")
    except Exception as error:  # noqa: BLE001
        say(f"FAIL crash ({type(error).__name__}: {error})")
    print(f"spare_cells: {'PASS' if passed else 'FAIL'}", flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
