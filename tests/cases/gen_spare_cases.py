#!/usr/bin/env python3
"""Generate the spare_cells_*.json cases of the spare cell check.

Run it from anywhere; it rewrites the cases beside itself. Each case is the
description that step one of scripts/spare_cells.py writes, for three clusters
on a small row set, with one fault and an "expect" entry for the self-test.
"""

import copy
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent
DBU = 1000
ROW_HEIGHT = 3780
ROWS = 80
ROW_WIDTH = 240000
CLUSTERS = 3
CENTRES = [(120000, 50000), (120000, 150000), (120000, 250000)]
STRIPS = {"capture_stage1": [0, 0, 40000, ROWS * ROW_HEIGHT],
          "capture_stage2": [200000, 0, ROW_WIDTH, ROWS * ROW_HEIGHT]}

# Masters and widths in DBU, from the kit's cell abstracts
MASTERS = {
    "sg13g2_nand2_1": 1920, "sg13g2_nor2_1": 1920, "sg13g2_inv_1": 1440, "sg13g2_a21oi_1": 2400,
    "sg13g2_xnor2_1": 3840, "sg13g2_mux2_1": 4800, "sg13g2_buf_8": 6240, "sg13g2_dlygate4sd3_1": 4320,
    "sg13g2_antennanp": 1440, "sg13g2_sdfrbpq_1": 16800, "sg13g2_tielo": 1920,
}

# role: master, inputs, outputs
ROLES = {
    "flop": ("sg13g2_sdfrbpq_1", ["CLK", "D", "RESET_B", "SCD", "SCE"], ["Q"]),
    "buf": ("sg13g2_buf_8", ["A"], ["X"]),
    "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"], ["X"]),
    "delay": ("sg13g2_dlygate4sd3_1", ["A"], ["X"]),
    "nand2": ("sg13g2_nand2_1", ["A", "B"], ["Y"]),
    "nor2": ("sg13g2_nor2_1", ["A", "B"], ["Y"]),
    "inv": ("sg13g2_inv_1", ["A"], ["Y"]),
    "aoi21": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], ["Y"]),
    "xnor2": ("sg13g2_xnor2_1", ["A", "B"], ["Y"]),
    "diode": ("sg13g2_antennanp", ["A"], []),
    "tie0": ("sg13g2_tielo", [], ["L_LO"]),
    "tie1": ("sg13g2_tielo", [], ["L_LO"]),
}
UPPER_ROW = ["flop", "buf", "mux2", "delay"]
LOWER_ROW = ["nand2", "nor2", "inv", "aoi21", "xnor2", "diode", "tie0", "tie1"]
TIE_LOADS = {
    "tie0": ["nand2/A", "nand2/B", "nor2/A", "nor2/B", "inv/A", "aoi21/A1", "aoi21/A2", "aoi21/B1"],
    "tie1": ["xnor2/A", "xnor2/B", "mux2/A0", "mux2/A1", "mux2/S", "buf/A", "delay/A", "flop/D"],
}
CORE_CLOCK_PORT = "core_clk"
CORE_RESET_ROOT = "_40454_"


def pin(direction, net=None, driver=None, others=(), count=None, ports=()):
    """A pin record; step one lists the other pins of a net for outputs only."""
    others = sorted(others)
    return {"direction": direction, "net": net, "driver": driver,
            "others": others if direction == "OUTPUT" else [],
            "count": len(others) if count is None else count, "ports": list(ports)}


def trace(root, port=None, driver=None, master=None, tie=False, through=()):
    return {"root": root, "port": port, "driver": driver, "master": master, "tie": tie, "through": list(through)}


def cluster(index):
    """The twelve cells of one cluster placed about its centre, with their pins."""
    prefix = f"spare_{index:03d}"
    centre_x, centre_y = CENTRES[index]
    row = round(centre_y / ROW_HEIGHT)
    cells = {}
    for offset, roles in ((0, UPPER_ROW), (-1, LOWER_ROW)):
        width = sum(MASTERS[ROLES[role][0]] for role in roles)
        x = (centre_x - width // 2) // 480 * 480
        y = (row + offset) * ROW_HEIGHT
        for role in roles:
            master = ROLES[role][0]
            cells[f"{prefix}_{role}"] = {"master": master, "x": x, "y": y, "orient": "R0" if (row + offset) % 2 == 0
                                         else "MX", "status": "FIXED", "box": [x, y, x + MASTERS[master], y + ROW_HEIGHT]}
            x += MASTERS[master]

    # tie nets
    tied = {}
    for tie, loads in TIE_LOADS.items():
        net = f"{prefix}_{tie}_net"
        others = [f"{prefix}_{load}" for load in loads]
        cells[f"{prefix}_{tie}"]["pins"] = {"L_LO": pin("OUTPUT", net, others=others)}
        for load in loads:
            tied[f"{prefix}_{load}"] = (net, f"{prefix}_{tie}/L_LO", [f"{prefix}_{tie}/L_LO"] +
                                        [other for other in others if other != f"{prefix}_{load}"])

    # gates, diode and flop
    for role, (master, inputs, outputs) in ROLES.items():
        name = f"{prefix}_{role}"
        if role in TIE_LOADS:
            continue
        pins = {}
        for input_pin in inputs:
            reference = f"{name}/{input_pin}"
            if reference in tied:
                net, driver, others = tied[reference]
                pins[input_pin] = pin("INPUT", net, driver, others)
            else:
                pins[input_pin] = pin("INPUT")
        for output_pin in outputs:
            pins[output_pin] = pin("OUTPUT")
        cells[name]["pins"] = pins
    return cells


def live_flop(cells, index, chain_net, following):
    """Put a cluster's flop on the clock, reset and scan enable trees and on a chain."""
    name = f"spare_{index:03d}_flop"
    leaf = f"clknet_leaf_{index}"
    pins = cells[name]["pins"]
    pins["CLK"] = pin("INPUT", leaf, f"clkbuf_leaf_{index}/X", [f"clkbuf_leaf_{index}/X"], count=24)
    pins["RESET_B"] = pin("INPUT", f"core_reset_leaf_{index}", f"core_reset_buffer_{index}/X",
                          [f"core_reset_buffer_{index}/X"], count=8)
    pins["SCE"] = pin("INPUT", f"scan_en_leaf_{index}", f"scan_en_buffer_{index}/X",
                      [f"scan_en_buffer_{index}/X"], count=8)
    pins["SCD"] = pin("INPUT", chain_net, f"{chain_net}_source/Q", [f"{chain_net}_source/Q"])
    pins["Q"] = pin("OUTPUT", f"{name}_q", others=[f"{following}/SCD"])
    cells[name]["traces"] = {
        "CLK": trace(CORE_CLOCK_PORT, port=CORE_CLOCK_PORT,
                     through=["sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_buf_8", "sg13g2_slgcp_1", "sg13g2_buf_4"]),
        "RESET_B": trace(CORE_RESET_ROOT, driver="_40824_", master="sg13g2_inv_1",
                         through=["sg13g2_buf_8", "sg13g2_buf_4"]),
        "SCE": trace("scan_en", port="scan_en", through=["sg13g2_buf_8", "sg13g2_buf_2"]),
    }



def good():
    spares = {}
    for index in range(CLUSTERS):
        cells = cluster(index)
        live_flop(cells, index, f"chain_{index}", f"u_design_flop_{index}")
        spares.update(cells)
    planned = {name: {key: cell[key] for key in ("master", "x", "y", "orient", "status")}
               for name, cell in spares.items()}
    rows = [[0, row * ROW_HEIGHT, ROW_WIDTH, (row + 1) * ROW_HEIGHT] for row in range(ROWS)]
    chains = [
        {"index": 0, "flops": 412, "clocks": ["core_clk"], "reaches_out": True, "forks": 0,
         "spares": ["spare_000_flop", "spare_001_flop"]},
        {"index": 1, "flops": 409, "clocks": ["core_clk"], "reaches_out": True, "forks": 0,
         "spares": ["spare_002_flop"]},
        {"index": 8, "flops": 95, "clocks": ["axi_clk"], "reaches_out": True, "forks": 0, "spares": []},
        {"index": 9, "flops": 258, "clocks": ["trace_clk"], "reaches_out": True, "forks": 0, "spares": []},
    ]
    return {
        "format": "trg spare cells 1", "final": "synthetic", "floorplan": "synthetic", "dbu": DBU,
        "masters": {master: [width, ROW_HEIGHT] for master, width in MASTERS.items()},
        "rows": rows,
        "regions": {name: {"type": "EXCLUSIVE", "boxes": [box]} for name, box in STRIPS.items()},
        "core_reset": {"roots": {CORE_RESET_ROOT: 4907},
                       "sources": ["port core_rst_n", "port test_mode", "u_core_reset.stage2_q$_DFF_P_"]},
        "chains": chains, "spares": spares, "planned": planned,
    }


def shift(description, name, dx=0, dy=0, planned=True):
    cell = description["spares"][name]
    cell["x"] += dx
    cell["y"] += dy
    cell["box"] = [cell["box"][0] + dx, cell["box"][1] + dy, cell["box"][2] + dx, cell["box"][3] + dy]
    if planned:
        description["planned"][name]["x"] += dx
        description["planned"][name]["y"] += dy


def drop_load(description, tie, load):
    record = description["spares"][tie]["pins"]["L_LO"]
    record["others"].remove(load)
    record["count"] -= 1


def add_load(description, tie, load):
    record = description["spares"][tie]["pins"]["L_LO"]
    record["others"] = sorted(record["others"] + [load])
    record["count"] += 1


def cases():
    made = {"good": (good(), [], "")}

    # a spare moved by detailed placement
    case = good()
    shift(case, "spare_001_nand2", dx=480, planned=False)
    made["moved"] = (case, ["unmoved"], "spare_001_nand2 from (")

    # a spare left PLACED
    case = good()
    case["spares"]["spare_002_buf"]["status"] = "PLACED"
    made["placed"] = (case, ["fixed"], "spare_002_buf is PLACED")

    # a spare gate output on a live net
    case = good()
    case["spares"]["spare_002_nor2"]["pins"]["Y"] = pin("OUTPUT", "_61022_", others=["u_sequencer.level_q$_DFF_P_/D"])
    made["output_connected"] = (case, ["open outputs"], "spare_002_nor2/Y drives 1 pins")

    # a spare flop clocked from its own tie
    case = good()
    flop = case["spares"]["spare_000_flop"]
    flop["pins"]["CLK"] = pin("INPUT", "spare_000_tie1_net", "spare_000_tie1/L_LO", ["spare_000_tie1/L_LO"])
    flop["traces"]["CLK"] = trace("spare_000_tie1_net", driver="spare_000_tie1", master="sg13g2_tielo", tie=True)
    add_load(case, "spare_000_tie1", "spare_000_flop/CLK")
    made["tied_clock"] = (case, ["flop clock", "tie fanout"], "spare_000_flop/CLK reaches spare_000_tie1_net from tie")

    # a spare flop reset from the AXI domain
    case = good()
    case["spares"]["spare_002_flop"]["traces"]["RESET_B"] = trace("axi_rst_n_sync", driver="_58292_",
                                                                  master="sg13g2_inv_1")
    made["axi_reset"] = (case, ["flop reset"], "spare_002_flop/RESET_B reaches axi_rst_n_sync")

    # a spare flop enabled by test_mode
    case = good()
    case["spares"]["spare_002_flop"]["traces"]["SCE"] = trace("test_mode", port="test_mode")
    made["scan_enable"] = (case, ["flop scan enable"], "spare_002_flop/SCE reaches port test_mode")

    # a spare flop left off the chains
    case = good()
    case["chains"][0]["spares"].remove("spare_001_flop")
    made["off_chain"] = (case, ["flop chain"], "spare_001_flop is on 0 chains")

    # a spare flop on the AXI chain
    case = good()
    case["chains"][1]["spares"].remove("spare_002_flop")
    case["chains"][2]["spares"].append("spare_002_flop")
    made["axi_chain"] = (case, ["flop chain"], "spare_002_flop is on chain 8 with clocks axi_clk")

    # a spare input driven by design logic
    case = good()
    case["spares"]["spare_001_mux2"]["pins"]["S"] = pin("INPUT", "_51234_", "_70101_/Y", ["_70101_/Y"])
    drop_load(case, "spare_001_tie1", "spare_001_mux2/S")
    made["input_untied"] = (case, ["tied inputs"], "spare_001_mux2/S is driven by _70101_/Y")

    # a tie shared with the next cluster
    case = good()
    mux = case["spares"]["spare_001_mux2"]["pins"]["S"]
    mux.update(net="spare_000_tie1_net", driver="spare_000_tie1/L_LO")
    drop_load(case, "spare_001_tie1", "spare_001_mux2/S")
    add_load(case, "spare_000_tie1", "spare_001_mux2/S")
    made["shared_tie"] = (case, ["tied inputs", "tie fanout"], "spare_000_tie1/L_LO drives spare_001_mux2/S")

    # a cluster member lost
    case = good()
    for part in ("spares", "planned"):
        del case[part]["spare_002_inv"]
    drop_load(case, "spare_002_tie0", "spare_002_inv/A")
    made["missing_member"] = (case, ["mix"], "spare_002_inv missing")

    # a whole cluster lost
    case = good()
    for part in ("spares", "planned"):
        case[part] = {name: cell for name, cell in case[part].items() if not name.startswith("spare_001_")}
    case["chains"][0]["spares"].remove("spare_001_flop")
    made["missing_cluster"] = (case, ["clusters", "spread"], "spare_001")

    # a spare beyond the plan
    case = good()
    stray = copy.deepcopy(case["spares"]["spare_002_nand2"])
    stray["x"] -= 9600
    stray["box"][0] -= 9600
    stray["box"][2] -= 9600
    case["spares"]["spare_003_nand2"] = stray
    case["planned"]["spare_003_nand2"] = {key: stray[key] for key in ("master", "x", "y", "orient", "status")}
    made["stray"] = (case, ["strays"], "spare_003_nand2 is not a planned spare")

    # a cluster placed too far south
    case = good()
    for name in list(case["spares"]):
        if name.startswith("spare_002_"):
            shift(case, name, dy=-16 * ROW_HEIGHT)
    made["uncovered"] = (case, ["spread"], "um from spare_")

    # capture strips not marked as exclusive regions
    case = good()
    case["regions"] = {}
    made["no_capture_regions"] = (case, ["spread"], "um from spare_")

    # a pin record without its load count
    case = good()
    del case["spares"]["spare_000_inv"]["pins"]["Y"]["count"]
    made["unparsed"] = (case, ["input"], "spare_000_inv/Y: no count")
    return made


def write(path, description):
    """One line for each spare, so that the cases differ line by line."""
    lines = ["{"]
    keys = sorted(description)
    for position, key in enumerate(keys):
        value = description[key]
        end = "," if position < len(keys) - 1 else ""
        if key in ("spares", "planned"):
            lines.append(f" {json.dumps(key)}: {{")
            names = sorted(value)
            lines += [f"  {json.dumps(name)}: {json.dumps(value[name], sort_keys=True)}"
                      f"{',' if number < len(names) - 1 else ''}" for number, name in enumerate(names)]
            lines.append(f" }}{end}")
        else:
            lines.append(f" {json.dumps(key)}: {json.dumps(value, sort_keys=True)}{end}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def main():
    for name, (description, fails, says) in cases().items():
        description["expect"] = {"clusters": CLUSTERS, "fails": fails, "says": says}
        path = HERE / f"spare_cells_{name}.json"
        write(path, description)
        print(f"gen_spare_cases: wrote {path.name} ({'pass' if not fails else 'fail on ' + ', '.join(fails)})")


if __name__ == "__main__":
    main()
