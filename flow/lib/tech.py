#!/usr/bin/env python3
"""IHP SG13G2 technology settings"""

import argparse
import os
import re
import sys
from pathlib import Path

# Signals route on Metal2 to TopMetal1, between TopMetal1's supply straps,
# and clocks on Metal3 to Metal5, since gated clock nets on TopMetal1 stalled
# the detailed router in the first full pass. Metal1 is left to the rails
# and cell pins. With TopMetal1 the first global routing of run 15's
# clock-tree database needed 27 extra iterations instead of 45 and read
# -3.441 ns setup and -0.243 ns hold instead of -6.019 and -0.721.
SIGNAL_RANGE = ("Metal2", "TopMetal1")
CLOCK_RANGE = ("Metal3", "Metal5")

# neighbour distance of the typical wire, in track pitches
RC_NEIGHBOUR_PITCHES = 1.5

# Cuts of the detailed route for each via of the global route, by cut layer.
# The detailed router adds vias for pin access and layer changes that the
# global route does not show, so the estimates scale each cut's resistance
# by this ratio. Fitted on run 26's route-stage databases over the 11,847
# unchanged nets of more than 100 um, where at least 1,000 cuts were seen.
VIA_CUT_FACTORS = {"Via1": 1.05, "Via2": 1.43, "Via3": 1.23, "Via4": 1.91}

def read(path):
    print(f"tech: reading {path}")
    return Path(path).read_text()


def lef_layers(text):
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"TYPE\s+(\w+)", body).group(1)
        layer = {"name": name, "type": kind}
        for key, pattern in (
            ("direction", r"DIRECTION\s+(\w+)"),
            ("pitch", r"^\s*PITCH\s+([\d.]+)"),
            ("width", r"^\s*WIDTH\s+([\d.]+)\s*;"),
            ("rpersq", r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)"),
            ("cpersq", r"CPERSQDIST\s+([\d.eE+-]+)"),
            ("edgecap", r"EDGECAPACITANCE\s+([\d.eE+-]+)"),
            ("offset", r"^\s*OFFSET\s+([\d.]+)"),
            ("spacing", r"^\s*SPACING\s+([\d.]+)\s*;"),
            ("table_spacing", r"SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH\s+[\d.]+\s+([\d.]+)"),
            ("cut_r", r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;"),
        ):
            found = re.search(pattern, body, re.M)
            if found:
                layer[key] = found.group(1) if key == "direction" else float(found.group(1))
        if "table_spacing" in layer:
            layer.setdefault("spacing", layer["table_spacing"])
        layers.append(layer)
    return layers


def lef_macros(text):
    macros = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        found = re.search(r"CLASS\s+([^;]+);", match.group(2))
        macros[match.group(1)] = found.group(1).split() if found else []
    return macros


def lef_sites(text):
    sites = {}
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        kind = re.search(r"CLASS\s+(\w+)", match.group(2)).group(1)
        sites[match.group(1)] = (kind, float(size.group(1)), float(size.group(2)))
    return sites


def liberty_cells(text):
    """Map each cell to the groups and attributes that matter for the lists."""
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        cells[name] = {
            "latch": re.search(r"^\s*latch\s*\(", body, re.M) is not None,
            "ff": re.search(r"^\s*ff\s*\(", body, re.M) is not None,
            "scan": "test_cell" in body,
            "clock_gate": "clock_gating_integrated_cell" in body,
            "three_state": "three_state" in body,
            "qn": re.search(r"pin\s*\(\s*Q_N\s*\)", body) is not None,
        }
    return cells


def pattern_tables(text):
    """Tables of the OpenRCX pattern rules by (metal, kind, context)."""
    tables = {}
    pattern = (r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)((?: \d+)?(?: UNDER \d+)?)\s*\n"
               r"DIST count \d+ width ([\d.]+)\n(.*?)END DIST")
    for match in re.finditer(pattern, text, re.M | re.S):
        rows = [tuple(map(float, line.split())) for line in match.group(5).splitlines() if line.strip()]
        if rows:
            tables[(int(match.group(1)), match.group(2), match.group(3).strip())] = rows
    if not tables:
        sys.exit("tech: no table in the pattern rules")
    return tables


def side_capacitance(rows, distance):
    """Coupling plus fringe capacitance of one side, in pF/um, interpolated on distance."""
    totals = [(row[0], row[1] + row[2]) for row in rows]
    if distance <= totals[0][0]:
        return totals[0][1]
    for (near, low), (far, high) in zip(totals, totals[1:]):
        if distance <= far:
            return low + (high - low) * (distance - near) / (far - near)
    return totals[-1][1]


def pattern_rc(tables, index, count, spacing):
    """Resistance in kohm/um and capacitance in pF/um of a wire on metal index."""
    resistance = tables.get((index, "RESOVER", "0"))
    if not resistance:
        sys.exit(f"tech: no resistance for metal {index} in the pattern rules")
    contexts = [f"{index - 1} UNDER {index + 1}"] if 1 < index < count else []
    contexts += [f"{index - 1}", "0"]
    for context in contexts:
        rows = tables.get((index, "OVER", context))
        if rows:
            return resistance[0][3], 2 * side_capacitance(rows, spacing)
    sys.exit(f"tech: no capacitance for metal {index} in the pattern rules")


def tcl_value(config, name):
    found = re.search(r"^set ::env\(%s\)\s+(?:\"([^\"]*)\"|(\S+))" % name, config, re.M)
    return (found.group(1) or found.group(2)).split() if found else []


def glob_filter(names, patterns):
    out = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        out += [name for name in names if regex.match(name)]
    return out


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()

    # print the flow library's version
    print(f"flow: library {Path(__file__).with_name('VERSION').read_text().strip()}")

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    stdcell = kit / "libs.ref/sg13g2_stdcell"
    tech_lef = stdcell / "lef/sg13g2_tech.lef"
    cell_lef = stdcell / "lef/sg13g2_stdcell.lef"
    io_lef = kit / "libs.ref/sg13g2_io/lef/sg13g2_io.lef"
    flow_config = kit / "libs.tech/librelane/config.tcl"
    cell_config = kit / "libs.tech/librelane/sg13g2_stdcell/config.tcl"
    tracks_info = kit / "libs.tech/librelane/sg13g2_stdcell/tracks.info"
    pnr_exclude = kit / "libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells"
    rcx_rules = kit / "libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

    # read the kit
    layers = lef_layers(read(tech_lef))
    cell_text = read(cell_lef)
    macros = lef_macros(cell_text)
    sites = lef_sites(cell_text)
    pads = list(lef_macros(read(io_lef)))
    config = read(flow_config)
    cells_config = read(cell_config)
    excluded = read(pnr_exclude).split()

    # Pick the corner libraries by the kit's file names, from the platform
    # copy that sign-off reads. The kit's own revision (0.1.4) gives every
    # input pin a capacitance range of about 9% either way, whose upper end
    # OpenSTA takes for setup and lower end for hold, so on run 28's final
    # database the flow read setup 0.144 ns and hold 0.023 ns below sign-off.
    if "FLOW_HOME" not in os.environ:
        sys.exit("tech: FLOW_HOME is not set, so the Liberty that sign-off reads can't be found")
    platform_libs = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    libs = {}
    for role in ("slow", "fast", "typ"):
        found = re.search(r"(\S*/sg13g2_stdcell_%s_\w+\.lib)" % role, config)
        if not found:
            sys.exit(f"tech: no {role} stdcell Liberty in {flow_config}")
        name = Path(found.group(1)).name
        libs[role] = platform_libs / name
        if not libs[role].exists():
            sys.exit(f"tech: {libs[role]} is missing")
    lib_cells = liberty_cells(read(libs["typ"]))

    # routing layers in stack order
    routing = [layer for layer in layers if layer["type"] == "ROUTING"]
    names = [layer["name"] for layer in routing]
    for bound in SIGNAL_RANGE + CLOCK_RANGE:
        if bound not in names:
            sys.exit(f"tech: layer {bound} is not a routing layer of the kit")

    # Take tracks from the kit, but never closer than the layer's pitch along
    # its direction, or than width plus spacing across it.
    tracks = {}
    for line in read(tracks_info).splitlines():
        fields = line.split()
        if len(fields) == 4:
            tracks.setdefault(fields[0], {})[fields[1]] = (float(fields[2]), float(fields[3]))
    for layer in routing:
        entry = tracks.setdefault(layer["name"], {})
        along = "X" if layer["direction"] == "VERTICAL" else "Y"
        for axis in ("X", "Y"):
            least = layer["pitch"] if axis == along else round(layer["width"] + layer["spacing"], 3)
            offset, pitch = entry.get(axis, (0.0, layer["pitch"]))
            if pitch < least:
                print(f"tech: {layer['name']} {axis} pitch {pitch} raised to {least}")
                pitch = least
                offset = layer.get("offset", 0.0)
            entry[axis] = (offset, pitch)

    # Take each layer's wire RC from the extractor's own pattern rules, so that
    # the estimates and sign-off read the same kit data. A wire is taken at the
    # layer's width over the layer below and under the layer above, with
    # neighbours one and a half track pitches away on each side, which is the
    # mean spacing when half the tracks are used.
    patterns = pattern_tables(read(rcx_rules))
    rc = {}
    for index, layer in enumerate(routing, 1):
        spacing = RC_NEIGHBOUR_PITCHES * layer["pitch"] - layer["width"]
        rc[layer["name"]] = pattern_rc(patterns, index, len(routing), spacing)

    # via resistance per cut from the technology LEF, which the extractor also reads,
    # times the detailed router's cuts per global-route via
    vias = {}
    for layer in layers:
        if layer["type"] == "CUT" and "cut_r" in layer:
            factor = VIA_CUT_FACTORS.get(layer["name"], 1.0)
            vias[layer["name"]] = "%.4g" % (layer["cut_r"] * factor * 1e-3)

    # site of the core rows
    core_sites = [name for name, (kind, _, _) in sites.items() if kind == "CORE"]
    site = tcl_value(cells_config, "PLACE_SITE")[0] if tcl_value(cells_config, "PLACE_SITE") else core_sites[0]
    _, site_width, site_height = sites[site]

    # cells that placement and repair must not use
    spacers = [name for name, kind in macros.items() if "SPACER" in kind or "ANTENNACELL" in kind]
    three_state = glob_filter(list(macros), tcl_value(cells_config, "TRISTATE_CELLS"))
    latches = [name for name, info in lib_cells.items() if info["latch"] and not info["clock_gate"]]
    dont_use = sorted(set(pads + spacers + three_state + latches + excluded))

    # synthesis also leaves scan flops, delay cells and dual-output flops to later steps
    scan_flops = [name for name, info in lib_cells.items() if info["scan"]]
    delay_cells = [name for name in macros if name.startswith("sg13g2_dlygate")]
    dual_flops = [name for name, info in lib_cells.items() if info["ff"] and info["qn"] and not info["scan"]]
    clock_gates = [name for name, info in lib_cells.items() if info["clock_gate"]]
    synth_dont_use = sorted(set(dont_use + scan_flops + delay_cells + dual_flops + clock_gates))

    # scan twin of each plain flop, by footprint
    scan_map = {}
    for name in lib_cells:
        if lib_cells[name]["ff"] and not lib_cells[name]["scan"]:
            twin = name.replace("sg13g2_df", "sg13g2_sdf")
            if twin in lib_cells and lib_cells[twin]["scan"] and twin not in dont_use:
                scan_map[name] = twin

    # clock cells
    cts_root = tcl_value(cells_config, "CTS_ROOT_BUFFER")
    cts_buffers = tcl_value(cells_config, "CTS_CLK_BUFFERS")

    tie_high = tcl_value(cells_config, "SYNTH_TIEHI_PORT")
    tie_low = tcl_value(cells_config, "SYNTH_TIELO_PORT")
    min_buffer = tcl_value(cells_config, "SYNTH_MIN_BUF_PORT")
    driver = tcl_value(cells_config, "SYNTH_DRIVING_CELL") + tcl_value(cells_config, "SYNTH_DRIVING_CELL_PIN")
    output_load = tcl_value(cells_config, "OUTPUT_CAP_LOAD")
    diode = tcl_value(cells_config, "DIODE_CELL")
    fill = tcl_value(cells_config, "FILL_CELLS")
    decap = glob_filter(list(macros), tcl_value(cells_config, "DECAP_CELLS"))

    # write the settings
    lines = [
        "# IHP SG13G2 technology settings",
        f"set tech(kit) {kit}",
        f"set tech(tech_lef) {tech_lef}",
        f"set tech(cell_lef) {cell_lef}",
        f"set tech(sram_dir) {kit / 'libs.ref/sg13g2_sram'}",
        "",
        "# corners",
        "set tech(corners) {slow fast typ}",
    ]
    for role, path in libs.items():
        lines.append(f"set tech(lib,{role}) {path}")
    lines += [
        "",
        "# rows",
        f"set tech(site) {site}",
        f"set tech(site_width) {site_width}",
        f"set tech(site_height) {site_height}",
        "",
        "# routing layers",
        f"set tech(layers) {tcl_list(names)}",
        f"set tech(signal_layers) {SIGNAL_RANGE[0]}-{SIGNAL_RANGE[1]}",
        f"set tech(clock_layers) {CLOCK_RANGE[0]}-{CLOCK_RANGE[1]}",
    ]
    for layer in routing:
        name = layer["name"]
        (x_offset, x_pitch), (y_offset, y_pitch) = tracks[name]["X"], tracks[name]["Y"]
        lines.append(f"set tech(direction,{name}) {layer['direction'].lower()}")
        lines.append(f"set tech(tracks,{name}) {{{x_offset} {x_pitch} {y_offset} {y_pitch}}}")
        lines.append(f"set tech(rc,{name}) {{{rc[name][0]:.6g} {rc[name][1]:.6g}}}")
    for via, value in vias.items():
        lines.append(f"set tech(via_r,{via}) {value}")
    lines += [
        "",
        "# cell lists",
        f"set tech(dont_use) {tcl_list(dont_use)}",
        f"set tech(synth_dont_use) {tcl_list(synth_dont_use)}",
        f"set tech(scan_map) {tcl_list(f'{k} {v}' for k, v in sorted(scan_map.items()))}",
        f"set tech(cts_root_buffer) {tcl_list(cts_root)}",
        f"set tech(cts_buffers) {tcl_list(cts_buffers)}",
        f"set tech(clock_gates) {tcl_list(clock_gates)}",
        f"set tech(tie_high) {tcl_list(tie_high)}",
        f"set tech(tie_low) {tcl_list(tie_low)}",
        f"set tech(min_buffer) {tcl_list(min_buffer)}",
        f"set tech(driver) {tcl_list(driver)}",
        f"set tech(output_load_ff) {output_load[0] if output_load else '6.0'}",
        f"set tech(diode) {tcl_list(diode)}",
        f"set tech(fill_cells) {tcl_list(fill)}",
        f"set tech(decap_cells) {tcl_list(decap)}",
    ]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"tech: {len(dont_use)} cells not for placement, {len(synth_dont_use)} not for synthesis")
    print(f"tech: signals on {SIGNAL_RANGE[0]} to {SIGNAL_RANGE[1]}, site {site} {site_width} x {site_height}")
    print(f"tech: wrote {args.output}")


if __name__ == "__main__":
    main()
