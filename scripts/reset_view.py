#!/usr/bin/env python3
"""trg reset view check"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
]
BENCH = ROOT / "tests" / "reset_view" / "reset_view_tb.sv"
SAMPLERS = ROOT / "scripts" / "reset_samplers.py"
SIMULATION_SECONDS = 300
VERDICTS = ("reset_view: PASS", "reset_view: FAIL")


class Failure(Exception):
    pass


def say(text):
    print(f"reset_view: {text}", flush=True)


def need_file(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")


def need_tool(name):
    if shutil.which(name) is None:
        raise Failure(f"tool {name} not found")


def read_design(root):
    # An RTL copy without its own design.json takes the file list of the repository.
    design_file = root / "design.json"
    if not design_file.is_file():
        design_file = ROOT / "design.json"
    need_file(design_file)
    try:
        design = json.loads(design_file.read_text())
        return design["top"], design["files"]
    except (ValueError, KeyError) as error:
        raise Failure(f"cannot read the top and file list of {design_file}: {error}")


def check(root, build, phases):
    start = time.time()
    for tool in ["yosys", "iverilog", "vvp", "timeout"]:
        need_tool(tool)
    top, files = read_design(root)
    for path in [BENCH, SAMPLERS] + MODELS + [root / name for name in files]:
        need_file(path)
    build.mkdir(parents=True, exist_ok=True)
    include = build / "reset_samplers.svh"
    include.unlink(missing_ok=True)

    # samplers of each reset pin
    say(f"finding the reset pin samplers of {root}")
    result = subprocess.run([sys.executable, str(SAMPLERS), "--root", str(root), "--top", top,
                             "--work", str(build), "--include", str(include), "--files", *files],
                            capture_output=True, text=True)
    discovery = result.stdout.splitlines()
    for line in discovery:
        print(line, flush=True)
    if result.stderr.strip():
        print(result.stderr.strip(), flush=True)
    if not include.is_file():
        raise Failure("sampler discovery wrote no include")
    samplers_pass = result.returncode == 0 and discovery[-1:] == ["reset_samplers: PASS"]

    # compile
    say("compiling the bench with Icarus")
    program = build / "reset_view.vvp"
    compile_log = build / "compile.log"
    # The kit's cell models use specify forms that Icarus skips with a warning.
    with open(compile_log, "w") as stream:
        result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(build), "-o", str(program),
                                 "-s", "reset_view_tb", str(BENCH)] + [str(root / name) for name in files]
                                + [str(path) for path in MODELS],
                                stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        lines = [line for line in compile_log.read_text(errors="replace").splitlines() if "sorry: ifnone" not in line]
        print("\n".join(lines[:20]), flush=True)
        raise Failure(f"compile failed, see {compile_log}")

    # simulate, passing the bench's lines through as they come
    say(f"simulating {phases} phases")
    simulation_log = build / "simulation.log"
    lines = []
    with open(simulation_log, "w") as log:
        process = subprocess.Popen(["timeout", str(SIMULATION_SECONDS), "vvp", "-n", str(program),
                                    f"+phases={phases}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, bufsize=1)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith("reset_view:") and line not in VERDICTS:
                print(line, flush=True)
        status = process.wait()
    if status == 124:
        raise Failure(f"simulation ran past {SIMULATION_SECONDS} s, see {simulation_log}")
    verdicts = [line for line in lines if line in VERDICTS]
    if not verdicts:
        raise Failure(f"simulation ended without a verdict (exit {status}), see {simulation_log}")
    bench_pass = verdicts[-1] == "reset_view: PASS" and status == 0
    ready_errors = [line for line in lines if "ERROR" in line and "ready high" in line]
    say(f"samplers {'PASS' if samplers_pass else 'FAIL'}, bench {'PASS' if bench_pass else 'FAIL'}"
        f" ({len(ready_errors)} ready errors), {time.time() - start:.1f} s")
    return samplers_pass, bench_pass, discovery, ready_errors


def selftest(patch, build, phases):
    # real RTL first
    say("selftest: the real RTL must pass")
    samplers_pass, bench_pass, _, _ = check(ROOT, build / "real", phases)
    if not (samplers_pass and bench_pass):
        raise Failure("the real RTL fails")

    # copy with a second sampler of core_rst_n
    need_tool("patch")
    need_file(patch)
    scratch = build / "second_sampler"
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", scratch / "rtl")
    shutil.copy(ROOT / "design.json", scratch / "design.json")
    say(f"selftest: applying {patch} to a copy in {scratch}")
    result = subprocess.run(["patch", "-p1", "-s", "-d", str(scratch), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")

    # Both the count and the bench must catch the copy.
    say("selftest: the patched copy must fail")
    samplers_pass, bench_pass, discovery, ready_errors = check(scratch, build / "second_sampler_run", phases)
    counted = any("core_rst_n is sampled by 2 flip-flops" in line for line in discovery)
    if samplers_pass or not counted:
        raise Failure("sampler discovery did not count two samplers of core_rst_n in the patched copy")
    if bench_pass or not ready_errors:
        raise Failure("the bench found no ready high in a reset cycle of the patched copy")
    say("selftest: the patched copy fails on the sampler count and on the ready rule")


def main():
    parser = argparse.ArgumentParser(description="trg reset view check")
    parser.add_argument("--root", default=str(ROOT), help="folder with rtl/ (and design.json) to check")
    parser.add_argument("--build", default=str(ROOT / "build" / "reset_view" / "rtl"))
    parser.add_argument("--phases", type=int, default=16, help="core_clk phases of each reset pin change")
    parser.add_argument("--selftest", metavar="PATCH", help="check the real RTL and a patched copy that must fail")
    args = parser.parse_args()

    if args.phases < 8:
        say("ERROR at least eight phases are needed")
        say("FAIL")
        return 1
    try:
        if args.selftest:
            selftest(args.selftest, ROOT / "build" / "reset_view" / "selftest", args.phases)
            say("selftest PASS")
            return 0
        samplers_pass, bench_pass, _, _ = check(Path(args.root).resolve(), Path(args.build), args.phases)
    except Failure as error:
        say(f"ERROR {error}")
        say("selftest FAIL" if args.selftest else "FAIL")
        return 1
    say("PASS" if samplers_pass and bench_pass else "FAIL")
    return 0 if samplers_pass and bench_pass else 1


if __name__ == "__main__":
    sys.exit(main())
