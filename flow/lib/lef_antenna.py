"""Add antenna figures to the pins of a block's abstract.

write_abstract_lef gives the block's pins no antenna figures, so a chip's
antenna check would see a pin of the block as a net end without gate or
diffusion. This script reads the final database and, for each signal pin of
the abstract, adds what the block hangs on the pin's net: the gate area of
the cells that it drives (ANTENNAGATEAREA, under ANTENNAMODEL OXIDE1), the
diffusion area of its drivers and diodes (ANTENNADIFFAREA), and the area of
the block's own routed wire on each layer (ANTENNAPARTIALMETALAREA).

Run it with 'openroad -python'. It stops with an error on a pin of the
abstract that the database does not have, on a database pin missing from the
abstract, and on a routed pin net without wires.

usage: openroad -python -no_init -no_splash -exit lef_antenna.py DB LEF_IN LEF_OUT
"""

import re
import sys
from pathlib import Path

import odb


def fail(text):
    print(f"lef_antenna: ERROR {text}", flush=True)
    sys.exit(1)


def wire_areas(net, dbu):
    """Area in um2 of the net's routed wire on each layer, vias left out."""
    areas = {}
    wire = net.getWire()
    if wire is None:
        return None
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            area = box.getDX() / dbu * box.getDY() / dbu
            areas[layer] = areas.get(layer, 0.0) + area
    return areas


def pin_figures(block, bterm, dbu):
    """Gate area, diffusion area and wire areas on one pin's net."""
    net = bterm.getNet()
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    areas = wire_areas(net, dbu)
    if areas is None and net.getITerms():
        fail(f"pin {bterm.getName()}: its net {net.getName()} has no routed wire")
    return gate, diffusion, areas or {}


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    fail(f"pin {bterm.getName()} has no shape")


def main():
    if len(sys.argv) != 4:
        fail("usage: lef_antenna.py DB LEF_IN LEF_OUT")
    database, lef_in, lef_out = sys.argv[1:]

    # print the flow library's version
    print(f"flow: library {Path(__file__).with_name('VERSION').read_text().strip()}", flush=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND")}

    lines = open(lef_in).read().splitlines()
    output = []
    seen = set()
    pin = None
    inputs = outputs = 0
    for line in lines:
        output.append(line)
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match:
            pin = match.group(1)
            continue
        if pin is None:
            continue
        if re.match(r"^\s*USE\s+(POWER|GROUND)\s*;", line):
            pin = None
            continue
        if re.match(r"^\s*USE\s+\S+\s*;", line):
            name = pin.replace("\\", "")
            if name not in bterms:
                fail(f"pin {pin} of {lef_in} is not in {database}")
            bterm = bterms[name]
            seen.add(name)
            gate, diffusion, areas = pin_figures(block, bterm, dbu)
            layer = pin_layer(bterm)
            indent = re.match(r"^(\s*)", line).group(1)
            for metal in sorted(areas):
                output.append(f"{indent}ANTENNAPARTIALMETALAREA {areas[metal]:.4f} LAYER {metal} ;")
            if diffusion > 0:
                output.append(f"{indent}ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
            if gate > 0:
                output.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                output.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
            if bterm.getIoType() == "INPUT":
                inputs += 1
            else:
                outputs += 1
            pin = None
    missing = sorted(set(bterms) - seen)
    if missing:
        fail(f"{len(missing)} signal pins of {database} are not in {lef_in}, first {missing[0]}")
    with open(lef_out, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"lef_antenna: antenna figures on {inputs} input and {outputs} output pins, wrote {lef_out}",
          flush=True)


main()
