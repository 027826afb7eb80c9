#!/usr/bin/env python3
"""trg reset pin samplers"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
]
RESET_PINS = ["core_rst_n", "axi_rst_n", "trace_rst_n"]
CLOCKED = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
           "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
BUFFERS = {"$pos", "$buf", "$_BUF_", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_bool"}
INVERTERS = {"$not", "$_NOT_", "$logic_not"}
MAX_DEPTH = 64


class Failure(Exception):
    pass


def say(text):
    print(f"reset_samplers: {text}", flush=True)


def elaborate(root, files, top, work):
    for path in LIBERTY + [root / name for name in files]:
        if not path.is_file():
            raise Failure(f"missing file {path}")
    if shutil.which("yosys") is None:
        raise Failure("tool yosys not found")
    netlist = work / "reset_samplers.json"
    script = work / "reset_samplers.ys"
    log = work / "reset_samplers.log"
    # Leave out opt_merge, so that two flops on the same input stay two samplers.
    lines = [f"read_liberty -lib {path}" for path in LIBERTY]
    lines += [
        f"read_slang --top {top} " + " ".join(str(name) for name in files),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    say(f"elaborating {top} from {len(files)} files with Yosys")
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, cwd=root)
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-10:]
        raise Failure("Yosys failed, see " + str(log) + "\n" + "\n".join(tail))
    design = json.loads(netlist.read_text())
    if top not in design.get("modules", {}):
        raise Failure(f"no module {top} in {netlist}")
    return design["modules"][top]


def drivers_of(module):
    driver = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    driver[bit] = (name, port, index)
    return driver


def trace_to_pin(bit, module, driver, pin_bits):
    # Follow one bit back through buffers and inverters only.
    inverted = False
    for _ in range(MAX_DEPTH):
        if bit in pin_bits:
            return pin_bits[bit], inverted
        if not isinstance(bit, int) or bit not in driver:
            return None
        name, port, index = driver[bit]
        cell = module["cells"][name]
        kind = cell["type"]
        inputs = cell["connections"].get("A")
        if kind in BUFFERS or kind in INVERTERS:
            if kind.startswith("$reduce") or kind == "$logic_not":
                if len(inputs) != 1:
                    return None
                bit = inputs[0]
            else:
                if index >= len(inputs):
                    return None
                bit = inputs[index]
            if kind in INVERTERS:
                inverted = not inverted
            continue
        return None
    return None


def register_name(cell_name, q_bit, module):
    # Prefer the variable that the flop drives, then the deepest public alias.
    names = [name for name, net in module["netnames"].items()
             if net["bits"] == [q_bit] and not name.startswith("$") and not net.get("hide_name")]
    driven = cell_name.split("$driver$", 1)[1] if "$driver$" in cell_name else None
    if driven in names:
        return driven
    if not names:
        raise Failure(f"flop {cell_name} has no one-bit register name")
    depth = max(name.count(".") for name in names)
    deepest = [name for name in names if name.count(".") == depth]
    if len(deepest) != 1:
        raise Failure(f"flop {cell_name} has several register names: {' '.join(sorted(deepest))}")
    return deepest[0]


def find_samplers(module):
    ports = module["ports"]
    pin_bits = {}
    for pin in RESET_PINS:
        if pin not in ports:
            raise Failure(f"no port {pin} on the top")
        pin_bits[ports[pin]["bits"][0]] = pin
    clock_ports = {port["bits"][0]: name for name, port in ports.items()
                   if port["direction"] == "input" and len(port["bits"]) == 1}
    driver = drivers_of(module)
    samplers = {pin: [] for pin in RESET_PINS}
    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind not in CLOCKED and kind not in LATCHES:
            continue
        data = cell["connections"].get("D", [])
        for index, bit in enumerate(data):
            found = trace_to_pin(bit, module, driver, pin_bits)
            if found is None:
                continue
            pin, inverted = found
            if kind in LATCHES:
                raise Failure(f"latch {name} samples {pin}, which the bench cannot hold")
            if len(data) != 1:
                raise Failure(f"bit {index} of the {len(data)}-bit flop {name} samples {pin}")
            polarity = cell["parameters"].get("CLK_POLARITY", "1")
            if int(polarity, 2) != 1:
                raise Failure(f"flop {name} samples {pin} on a falling clock edge")
            clock = clock_ports.get(cell["connections"]["CLK"][0])
            if clock is None:
                raise Failure(f"flop {name} samples {pin} on a clock that is not a top port")
            register = register_name(name, cell["connections"]["Q"][0], module)
            samplers[pin].append({"register": register, "clock": clock, "inverted": inverted,
                                  "source": cell.get("attributes", {}).get("src", "")})
    return samplers


def write_include(samplers, path):
    lines = ["// Reset pin samplers", ""]
    for pin in RESET_PINS:
        found = samplers[pin]
        lines += [f"function int {pin}_samplers();",
                  f"  return {len(found)};",
                  "endfunction",
                  "",
                  f"function string {pin}_sampler_name(input int index);",
                  "  case (index)"]
        for index, sampler in enumerate(found):
            lines.append(f"    {index}: return \"{sampler['register']}\";")
        lines += ["    default: return \"none\";",
                  "  endcase",
                  "endfunction",
                  ""]

        # The flop is forced at its own edge, before its update lands, so
        # nothing downstream sees a glitch. After the release the register
        # keeps the forced value until the next edge.
        lines += [f"task automatic hold_{pin}(input int index);",
                  "  logic held;",
                  "  case (index)"]
        for index, sampler in enumerate(found):
            register = "dut." + sampler["register"]
            clock = sampler["clock"]
            invert = "1'b1" if sampler["inverted"] else "1'b0"
            lines += [f"    {index}: begin",
                      f"      @(posedge {clock});",
                      f"      held = {register};",
                      f"      if (held !== (!{pin} ^ {invert}))",
                      f"        hold_error(\"{sampler['register']}\", \"does not follow {pin} before the hold\");",
                      "      if (held)",
                      f"        force {register} = 1'b1;",
                      "      else",
                      f"        force {register} = 1'b0;",
                      f"      @(negedge {clock});",
                      f"      release {register};",
                      "      #(SETTLE);",
                      f"      if ({register} !== held)",
                      f"        hold_error(\"{sampler['register']}\", \"lost its value at the release\");",
                      f"      @(posedge {clock});",
                      "      #(SETTLE);",
                      f"      if ({register} !== ({pin} ^ {invert}))",
                      f"        hold_error(\"{sampler['register']}\", \"did not take {pin} one edge late\");",
                      "    end"]
        lines += ["    default: hold_error(\"none\", \"no such sampler\");",
                  "  endcase",
                  "endtask",
                  ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="trg reset pin samplers")
    parser.add_argument("--root", default=".", help="folder that the file list is relative to")
    parser.add_argument("--files", nargs="+", required=True, help="RTL files, relative to --root")
    parser.add_argument("--top", default="trg")
    parser.add_argument("--work", required=True, help="folder for the netlist and logs")
    parser.add_argument("--include", required=True, help="bench include to write")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        module = elaborate(root, args.files, args.top, work)
        samplers = find_samplers(module)
    except Failure as error:
        say(f"ERROR {error}")
        say("FAIL")
        return 1

    # report and write the holds
    failed = False
    for pin in RESET_PINS:
        found = samplers[pin]
        say(f"{pin}: {len(found)} sampler{'s' if len(found) != 1 else ''}")
        for sampler in found:
            sense = "inverted" if sampler["inverted"] else "direct"
            say(f"  {sampler['register']} on {sampler['clock']}, {sense}, {sampler['source']}")
        if len(found) != 1:
            say(f"ERROR {pin} is sampled by {len(found)} flip-flops, not exactly one")
            failed = True
    write_include(samplers, Path(args.include))
    say(f"wrote {args.include}")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
