#!/usr/bin/env python3
"""trg floorplan checks"""

import os
import re
import sys

import odb

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
HALO = 10.0
CHANNEL_DENSITY_LIMIT = 0.60
UTILIZATION_LIMIT = 0.52
FINAL_UTILIZATION = (0.48, 0.52)
ASPECT = 1.6
PORT_DISTANCE_LIMIT = 100.0
CAPTURE_STRIP = 50.0
CHAINS = {"core_clk": 8, "axi_clk": 1, "trace_clk": 1}
SYNC_FIRST_STAGE_PORTS = {"core_rst_n", "axi_rst_n", "trace_rst_n"}
RELATED_CLOCKS = [{"core_clk", "axi_clk"}]
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"
STATIC_PORTS = {"test_mode", "scan_en", "core_clk", "axi_clk", "trace_clk"}
SRAM_INPUTS = re.compile(r"^A_(MEN|WEN|REN|ADDR|DIN|BM)")
SIDES = [
    ("south", r"^(rx_symbol|s_axi_|scan_in|scan_out|test_mode|scan_en|core_clk|axi_clk|core_rst_n|axi_rst_n|trace_rst_n)"),
    ("north", r"^tx_symbol"),
    ("west", r"^(cap_in_|trace_clk$)"),
    ("east", r"^cap_out_"),
]

failures = []


def check(name, ok, detail=""):
    print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name} {detail}".rstrip())
    if not ok:
        failures.append(name)


def microns(value):
    return value / dbu


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def is_flop(inst):
    return inst.findITerm("CLK") is not None and not inst.getMaster().isBlock() and \
        inst.findITerm("GCLK") is None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def repair_cell(inst):
    name = inst.getMaster().getName()
    return "_buf_" in name or "dlygate" in name


def past_repair_cells(nets, forward):
    """The nets reached through the buffers and delay cells that repair adds, the given ones included."""
    found, ids, pending = [], set(), list(nets)
    while pending:
        net = pending.pop()
        if net is None or net.getId() in ids:
            continue
        ids.add(net.getId())
        found.append(net)
        for iterm in net.getITerms():
            if iterm.getSigType() != "SIGNAL" or iterm.isOutputSignal() == forward or not repair_cell(iterm.getInst()):
                continue
            for term in iterm.getInst().getITerms():
                if term.getSigType() == "SIGNAL" and term.isOutputSignal() == forward and term.getNet():
                    pending.append(term.getNet())
    return found


def port_registers(bterm):
    """Nearest flops that an input reaches, or that reach an output, through at most six gates.

    Buffers and delay cells are passed without counting them as gates.
    """
    forward = bterm.getIoType() == "INPUT"
    nets = [bterm.getNet()]
    seen = set()
    for _ in range(7):
        found, following = set(), []
        for net in past_repair_cells(nets, forward):
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if iterm.getSigType() != "SIGNAL" or iterm.isOutputSignal() == forward:
                    continue
                inst = iterm.getInst()
                if inst.getMaster().isBlock():
                    continue
                if is_flop(inst):
                    if iterm.getMTerm().getName() in ("D", "Q"):
                        found.add(inst)
                    continue
                for term in inst.getITerms():
                    if term.getSigType() == "SIGNAL" and term.isOutputSignal() == forward and term.getNet():
                        following.append(term.getNet())
        if found:
            return found
        nets = following
    return set()


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        following = inst.findITerm("CLK") or inst.findITerm("A")
        if following is None:
            return None
        net = following.getNet()
    return None


def overlap_area(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


# The final database is held to the frozen outline's band.
final = os.environ.get("FLOORPLAN_STAGE") == "final"
path = sys.argv[1]
print(f"check_floorplan: reading {path}")
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_box = (microns(core.xMin()), microns(core.yMin()), microns(core.xMax()), microns(core.yMax()))
die = block.getDieArea()
core_width = core_box[2] - core_box[0]
core_height = core_box[3] - core_box[1]

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()
         and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")
         and "decap" not in inst.getMaster().getName()]


def box_of(inst):
    box = inst.getBBox()
    return (microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax()))


def cell_area(inst):
    master = inst.getMaster()
    return microns(master.getWidth()) * microns(master.getHeight())


# utilization and aspect ratio
core_area = core_width * core_height
utilization = (sum(cell_area(inst) for inst in cells) + sum(cell_area(inst) for inst in macros)) / core_area
if final:
    low, high = FINAL_UTILIZATION
    check("utilization", low <= utilization <= high,
          f"{100 * utilization:.1f}% on the final database ({100 * low:.0f}% to {100 * high:.0f}%)")
else:
    check("utilization", utilization <= UTILIZATION_LIMIT,
          f"{100 * utilization:.1f}% (at most {100 * UTILIZATION_LIMIT:.0f}%)")
aspect = core_width / core_height
check("aspect ratio", abs(aspect - ASPECT) <= 0.01, f"{aspect:.3f} ({core_width:.1f} x {core_height:.1f} um)")

# SRAM rows: row A flush north in R0, row B mirrored, columns aligned, outer columns flush
srams = {}
for inst in macros:
    found = re.search(r"lane\\?\[(\d+)\\?\]", inst.getName())
    if inst.getMaster().getName() == SRAM and found:
        srams[int(found.group(1))] = inst
check("sram count", sorted(srams) == list(range(8)), f"lanes {sorted(srams)}")
row_a = [box_of(srams[lane]) for lane in range(0, 8, 2) if lane in srams]
row_b = [box_of(srams[lane]) for lane in range(1, 8, 2) if lane in srams]
for lane, inst in sorted(srams.items()):
    box = box_of(inst)
    column = lane // 2
    expected = "R0" if lane % 2 == 0 else "MX"
    partner = srams.get(lane ^ 1)
    aligned = partner is not None and abs(box_of(partner)[0] - box[0]) < 0.01
    flush = True
    if lane % 2 == 0:
        flush = abs(box[3] - core_box[3]) < 0.01
    if column == 0:
        flush = flush and abs(box[0] - core_box[0]) < 0.01
    if column == 3:
        flush = flush and abs(box[2] - core_box[2]) < 0.01
    check(f"sram lane {lane}", str(inst.getOrient()) == expected and aligned and flush,
          f"{inst.getOrient()} at {box[0]:.2f} {box[1]:.2f} (column {column}, aligned {aligned}, flush {flush})")
row_a_bottom = min(box[1] for box in row_a)
row_b_bottom = min(box[1] for box in row_b)
row_b_top = max(box[3] for box in row_b)
channel_box = (core_box[0], row_b_top + HALO, core_box[2], row_a_bottom - HALO)
gaps = sorted(row_a, key=lambda box: box[0])
gap_spans = [(gaps[index][2] + HALO, gaps[index + 1][0] - HALO) for index in range(3)]
check("channel width", 100.0 <= row_a_bottom - row_b_top <= 200.0, f"{row_a_bottom - row_b_top:.1f} um")

# keep-outs: no standard cell within a macro's halo
halos = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in (box_of(m) for m in macros)]
intruders = [inst.getName() for inst in cells if any(overlap_area(box_of(inst), halo) > 0 for halo in halos)]
check("keep-outs", not intruders, f"({len(intruders)} cells in a macro halo{', first ' + intruders[0] if intruders else ''})")

# channel density
channel_area = (channel_box[2] - channel_box[0]) * (channel_box[3] - channel_box[1])
channel_cells = sum(overlap_area(box_of(inst), channel_box) for inst in cells)
density = channel_cells / channel_area
check("channel density", density < CHANNEL_DENSITY_LIMIT, f"{100 * density:.1f}% (under {100 * CHANNEL_DENSITY_LIMIT:.0f}%)")

# pin sides, layers and bands
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    pins = list(bterm.getBPins())
    if not pins:
        check(f"pin {bterm.getName()}", False, "not placed")
        continue
    box = pins[0].getBBox()
    layers = {shape.getTechLayer().getName() for pin in pins for shape in pin.getBoxes()}
    ports[bterm.getName()] = (bterm, centre(box), layers)
wrong_side, wrong_layer = [], []
for name, (bterm, (x, y), layers) in ports.items():
    side = {"south": abs(y - microns(die.yMin())) < 2, "north": abs(y - microns(die.yMax())) < 2,
            "west": abs(x - microns(die.xMin())) < 2, "east": abs(x - microns(die.xMax())) < 2}
    expected = [edge for edge, pattern in SIDES if re.search(pattern, name)]
    if len(expected) != 1 or not side[expected[0]]:
        wrong_side.append(name)
    if not layers <= PIN_LAYERS:
        wrong_layer.append(name)
check("pin sides", not wrong_side, f"({len(ports)} pins, {len(wrong_side)} on a wrong edge{', first ' + wrong_side[0] if wrong_side else ''})")
check("pin layers", not wrong_layer, f"({len(wrong_layer)} outside Metal2 to TopMetal1)")
eighth = core_width / 8
misplaced = []
for name, (_, (x, y), _) in ports.items():
    found = re.match(r"rx_symbol\[(\d+)\]", name)
    if found and not core_box[0] + (int(found.group(1)) // 10) * eighth <= x <= core_box[0] + (int(found.group(1)) // 10 + 1) * eighth:
        misplaced.append(name)
    found = re.match(r"tx_symbol\[(\d+)\]", name)
    if found:
        lane = int(found.group(1)) // 10
        gap = 0 if lane <= 2 else (1 if lane <= 4 else 2)
        if not gap_spans[gap][0] <= x <= gap_spans[gap][1]:
            misplaced.append(name)
check("lane pins", not misplaced, f"(rx in their eighth, tx above their gap; {len(misplaced)} misplaced)")
centre_ports = [name for name in ports if re.match(r"^(s_axi_|core_clk|axi_clk|core_rst_n|axi_rst_n|trace_rst_n|test_mode|scan_)", name)]
between = [name for name in centre_ports if not core_box[0] + 3.5 * eighth < ports[name][1][0] < core_box[0] + 4.5 * eighth]
check("south centre pins", not between, f"({len(centre_ports)} between lanes 3 and 4, {len(between)} outside)")
cap_pins = [name for name in ports if name.startswith("cap_") or name == "trace_clk"]
cap_ys = [ports[name][1][1] for name in cap_pins]
band_ok = max(cap_ys) < row_b_bottom - HALO
spread_in = max(ports[n][1][1] for n in cap_pins if ports[n][1][0] < core_box[0]) - \
    min(ports[n][1][1] for n in cap_pins if ports[n][1][0] < core_box[0])
check("capture pins", band_ok and spread_in >= 310.0,
      f"(highest {max(cap_ys):.1f} um under row B keep-out at {row_b_bottom - HALO:.1f} um, west spread {spread_in:.0f} um)")

# capture stages near their edges
stage1 = set()
stage2 = set()
for name, (bterm, _, _) in ports.items():
    if name.startswith("cap_in_"):
        stage1 |= port_registers(bterm)
    if name.startswith("cap_out_"):
        stage2 |= port_registers(bterm)
far1 = [i.getName() for i in stage1 if centre(i.getBBox())[0] - core_box[0] > CAPTURE_STRIP]
far2 = [i.getName() for i in stage2 if core_box[2] - centre(i.getBBox())[0] > CAPTURE_STRIP]
check("capture stage 1", len(stage1) == 129 and not far1, f"({len(stage1)} registers, {len(far1)} beyond {CAPTURE_STRIP:.0f} um of the west edge)")
check("capture stage 2", len(stage2) == 129 and not far2, f"({len(stage2)} registers, {len(far2)} beyond {CAPTURE_STRIP:.0f} um of the east edge)")

# distance from each switching port to its port registers
worst = (0.0, "")
missing = []
for name, (bterm, (x, y), _) in sorted(ports.items()):
    if name in STATIC_PORTS or name.startswith("scan_"):
        continue
    net = bterm.getNet()
    source = driver(net) if net else None
    if bterm.getIoType() == "OUTPUT" and source and "tie" in source.getInst().getMaster().getName():
        continue
    if bterm.getIoType() == "INPUT" and (net is None or not any(i.isInputSignal() for i in net.getITerms())):
        continue
    registers = port_registers(bterm)
    if not registers:
        missing.append(name)
        continue
    for inst in registers:
        rx, ry = centre(inst.getBBox())
        distance = abs(rx - x) + abs(ry - y)
        if distance > worst[0]:
            worst = (distance, f"{name} to {inst.getName()}")
check("port registers", worst[0] < PORT_DISTANCE_LIMIT and not missing,
      f"(longest {worst[0]:.1f} um, {worst[1]}; {len(missing)} ports without one{': ' + ' '.join(missing) if missing else ''})")

# scan chains, followed through the buffers that repair adds
def through_buffers(net):
    """The nets that a net reaches through buffers, itself included."""
    found, pending = [], [net]
    while pending:
        current = pending.pop()
        found.append(current)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and repair_cell(inst):
                output = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
                pending += [t.getNet() for t in output]
    return found


scan_flops = {inst.getName(): inst for inst in insts if inst.findITerm("SCD") is not None}
covered = set()
for index in range(sum(CHAINS.values())):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    flops, clocks, net, last = 0, set(), scan_in.getNet() if scan_in else None, None
    while net is not None:
        following = None
        for reached in through_buffers(net):
            for iterm in reached.getITerms():
                if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() not in covered:
                    following = iterm.getInst()
        if following is None:
            break
        covered.add(following.getName())
        clocks.add(clock_port(following.findITerm("CLK")))
        flops += 1
        last = following
        net = following.findITerm("Q").getNet()
    reaches = last is not None and scan_out is not None and any(
        scan_out.getName() in [b.getName() for b in reached.getBTerms()] for reached in through_buffers(net))
    ends_on_sync = False
    if last is not None:
        data = last.findITerm("D").getNet()
        ends_on_sync = data is not None and any(b.getName() in SYNC_FIRST_STAGE_PORTS for b in data.getBTerms())
    check(f"scan chain {index}", flops > 0 and reaches and len(clocks) == 1 and not ends_on_sync,
          f"({flops} flops on {', '.join(sorted(str(c) for c in clocks))}, reaches scan_out {reaches}, ends on a synchronizer {ends_on_sync})")
check("scan coverage", len(covered) == len(scan_flops), f"({len(covered)} of {len(scan_flops)} scan flops on a chain)")

# routing layers: signals on Metal2 to TopMetal1, supply pins on TopMetal1 and nothing on TopMetal2
tech_file = os.environ.get("TECH_FILE", "build/tech/tech.tcl")
setting = None
if os.path.exists(tech_file):
    found = re.search(r"^set tech\(signal_layers\) (\S+)", open(tech_file).read(), re.M)
    setting = found.group(1) if found else None
check("routing range", setting == "Metal2-TopMetal1", f"(signals on {setting} in {tech_file})")
supply_layers = set()
top_metal2 = 0
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and layer.getName() == "TopMetal2":
                    top_metal2 += 1
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                supply_layers.add(shape.getTechLayer().getName())
check("supply pins layer", supply_layers == {SUPPLY_PIN_LAYER}, f"({', '.join(sorted(supply_layers)) or 'none'})")
check("no TopMetal2", top_metal2 == 0, f"({top_metal2} shapes)")
signal_top = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None and not net.isSpecial():
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() == "TopMetal2":
                signal_top += 1
check("signal layers", signal_top == 0, f"({signal_top} signal segments on TopMetal2)")

# Each reset pin is sampled by one flop. That first stage feeds its second
# stage on the same clock and may also feed flops of a related clock, but no
# logic, so every view of the reset comes from one sample of the pin.
def pass_through(inst):
    name = inst.getMaster().getName()
    return "_buf_" in name or "_inv_" in name or "dlygate" in name


def data_loads(net):
    """The pins that a net reaches through buffers, inverters and delay cells."""
    loads, seen, pending = [], set(), [net]
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.getSigType() != "SIGNAL" or not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            outputs = [t for t in inst.getITerms() if t.getSigType() == "SIGNAL" and t.isOutputSignal()]
            if not outputs:
                continue
            if pass_through(inst):
                pending += [t.getNet() for t in outputs]
            else:
                loads.append(iterm)
    return loads


for pin in sorted(SYNC_FIRST_STAGE_PORTS):
    bterm = block.findBTerm(pin)
    if bterm is None or bterm.getNet() is None:
        check(f"reset {pin}", False, "(no port or no net)")
        continue
    samplers = [t.getInst() for t in data_loads(bterm.getNet())
                if is_flop(t.getInst()) and t.getMTerm().getName() == "D"]
    if len(samplers) != 1:
        check(f"reset {pin}", False, f"(sampled by {len(samplers)} flops: {', '.join(sorted(i.getName() for i in samplers))})")
        continue
    first = samplers[0]
    own_clock = clock_port(first.findITerm("CLK"))
    loads = [(t.getInst(), t.getMTerm().getName()) for t in data_loads(first.findITerm("Q").getNet())]
    seconds = [inst for inst, term in loads
               if is_flop(inst) and term == "D" and clock_port(inst.findITerm("CLK")) == own_clock]
    related = [inst for inst, term in loads
               if is_flop(inst) and term == "D" and inst not in seconds
               and {own_clock, clock_port(inst.findITerm("CLK"))} in RELATED_CLOCKS]
    # the scan chain may enter the second stage only
    stray = [f"{inst.getName()}/{term}" for inst, term in loads
             if inst not in seconds + related and not (term == "SCD" and inst in seconds)]
    views = ", ".join(f"{inst.getName()} on {clock_port(inst.findITerm('CLK'))}" for inst in seconds + related)
    check(f"reset {pin}", len(seconds) == 1 and not stray,
          f"(sampled by {first.getName()} on {own_clock}, which feeds {views or 'no flop'}"
          f"{', and ' + ', '.join(stray) if stray else ''})")


# no flop that reaches an SRAM input through logic has an asynchronous reset
reset_driven = []
for lane, sram in sorted(srams.items()):
    visited = set()
    pending = [iterm.getNet() for iterm in sram.getITerms()
               if SRAM_INPUTS.match(iterm.getMTerm().getName()) and iterm.getNet() is not None]
    while pending:
        net = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        source = driver(net)
        if source is None:
            continue
        inst = source.getInst()
        if is_flop(inst):
            reset = inst.findITerm("RESET_B")
            reset_net = reset.getNet() if reset is not None else None
            reset_source = driver(reset_net) if reset_net is not None else None
            tied = reset_source is not None and "tiehi" in reset_source.getInst().getMaster().getName()
            if reset is not None and not tied:
                reset_driven.append(inst.getName())
            continue
        if inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() == "SIGNAL" and iterm.isInputSignal() and iterm.getNet() is not None:
                pending.append(iterm.getNet())
check("sram input registers", not reset_driven,
      f"({len(reset_driven)} with a reset pin on a reset net{', first ' + reset_driven[0] if reset_driven else ''})")

if failures:
    print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
    sys.exit(1)
print("check_floorplan: all passed")
