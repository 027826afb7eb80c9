#!/usr/bin/env python3
"""trg run manifest"""

import argparse
import hashlib
import os
import platform
import re
import subprocess
import sys
from pathlib import Path

# stage outputs in build order, relative to the build folder
STAGE_OUTPUTS = [
    "1_synth.v",
    "2_floorplan.odb",
    "3_1_global_place.odb",
    "3_place.odb",
    "{design}_power.toml",
    "4_cts.odb",
    "5_1_grt.odb",
    "5_route.odb",
    "5_route_slow.spef",
    "5_route_fast.spef",
    "5_2_clock_eco.odb",
    "5_2_clock_eco_slow.spef",
    "5_2_clock_eco_fast.spef",
    "6_eco.odb",
    "6_eco_slow.spef",
    "6_eco_fast.spef",
    "6_final.odb",
    "6_final.v",
    "6_final.def",
    "6_final.gds",
    "views/{design}.lef",
    "views/{design}_slow.lib",
    "views/{design}_typ.lib",
    "views/{design}_fast.lib",
    "views/{design}_slow.spef",
    "views/{design}_typ.spef",
    "views/{design}_fast.spef",
    "views/{design}_func.sdc",
    "views/{design}_shift.sdc",
    "views/{design}.v",
    "views/{design}.gds",
]

# tool, command, whether the manifest needs it
TOOLS = [
    ("yosys", ["{yosys}", "-V"], True),
    ("openroad", ["{openroad}", "-version"], True),
    ("sta", ["sta", "-version"], False),
    ("klayout", ["klayout", "-v"], True),
    ("signoff", ["signoff", "--version"], True),
    ("python3", ["python3", "--version"], True),
]

LIBRARY_LINE = re.compile(r"^flow: library (\S+)\s*$", re.M)


def say(text):
    print(f"run_manifest: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def dateless_sha256(path):
    """sha256 without the write dates of a SPEF header or of GDS library and structure records."""
    data = bytearray(Path(path).read_bytes())
    if path.suffix == ".spef":
        start = data.find(b"\n*DATE ", 0, 4096)
        if start < 0:
            fail(f"no *DATE line in the header of {path}")
        end = data.find(b"\n", start + 1)
        del data[start:end]
        return hashlib.sha256(data).hexdigest()

    # Clear BGNLIB and BGNSTR, whose twelve numbers are the write and
    # modification dates.
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4:
            fail(f"{path}: GDS record of {length} bytes at byte {position}")
        if kind in (0x01, 0x05):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x04:
            return hashlib.sha256(data[:position]).hexdigest()
    fail(f"{path}: no ENDLIB record")


def first_line(command):
    """First non-empty line that a command prints, or None when it cannot run."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired):
        return None
    if result.returncode != 0:
        return None
    for line in (result.stdout + "\n" + result.stderr).splitlines():
        if line.strip():
            return line.strip()
    return None


def git(repo, *args):
    try:
        result = subprocess.run(["git", "-C", str(repo), *args], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"git {' '.join(args)}: {error}")
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def read_file(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {what} {path} ({error.strerror})")


def main():
    parser = argparse.ArgumentParser(description="Write the versions, kit, host and stage output hashes of a build.")
    parser.add_argument("--build", default="build/trg", help="the block's build folder (default build/trg)")
    parser.add_argument("--tech", default="build/tech/tech.tcl", help="technology settings of the build")
    parser.add_argument("--design", default="trg")
    parser.add_argument("--repo", default=".", help="checkout that the build came from")
    parser.add_argument("--flow-lib", default="flow/lib")
    parser.add_argument("--setup", default="flow/trg/setup.tcl")
    parser.add_argument("--kit", default=str(Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"))
    parser.add_argument("--kit-files", nargs="*", default=[], help="kit files that the flow reads besides the Liberty in --tech")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--klayout-python", help="Python with the klayout module that writes the GDS")
    parser.add_argument("--partial", action="store_true", help="list missing outputs as missing and succeed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    out = Path(args.out)
    lines = [f"# {args.design} run manifest", f"build {build}"]

    # check the stage outputs first, so that a failing run writes nothing
    say(f"reading {build}")
    outputs = [name.format(design=args.design) for name in STAGE_OUTPUTS]
    missing = [name for name in outputs if not (build / name).is_file()]
    if not Path(args.tech).is_file():
        missing.insert(0, str(args.tech))
    if missing and not args.partial:
        if out.exists():
            out.unlink()
            say(f"removed the earlier {out}")
        for name in missing:
            say(f"missing {name}")
        fail(f"{len(missing)} of {len(outputs) + 1} stage outputs missing in {build} (make manifest PARTIAL=1 lists a partial build)")

    # commit of the checkout
    commit = git(args.repo, "rev-parse", "HEAD").strip()
    changed = [line for line in git(args.repo, "status", "--porcelain", "--untracked-files=no").splitlines() if line]
    lines.append(f"commit {commit}")
    lines.append(f"tree {'clean' if not changed else f'{len(changed)} tracked files changed'}")

    # flow library and threads
    version = read_file(Path(args.flow_lib) / "VERSION", "the flow library's version").strip()
    if not version:
        fail(f"{args.flow_lib}/VERSION is empty")
    lines.append(f"flow_library {version}")
    logs = sorted(build.glob("*.log")) + sorted(build.glob("views/*.log"))
    printed = {}
    for log in logs:
        for found in set(LIBRARY_LINE.findall(log.read_text(errors="replace"))):
            printed[found] = printed.get(found, 0) + 1
    if printed:
        text = ", ".join(f"{name} in {count} of {len(logs)} logs" for name, count in sorted(printed.items()))
    else:
        text = f"none in {len(logs)} logs"
    lines.append(f"flow_library_logs {text}")
    found = re.search(r"^\s*set\s+block\(threads\)\s+(\d+)", read_file(args.setup, "the block's setup"), re.M)
    if not found:
        fail(f"no block(threads) in {args.setup}")
    lines.append(f"threads {found.group(1)}")

    # tool versions
    say("asking the tools for their versions")
    for name, command, needed in TOOLS:
        command = [part.format(yosys=args.yosys, openroad=args.openroad) for part in command]
        answer = first_line(command)
        if answer is None and needed:
            fail(f"'{' '.join(command)}' gave no version")
        lines.append(f"tool_{name} {answer or 'absent'}")
    if args.klayout_python:
        answer = first_line([args.klayout_python, "-c",
                             "import sys, klayout.db; print(sys.version.split()[0], klayout.db.__version__)"])
        if answer is None:
            fail(f"{args.klayout_python} cannot import klayout.db")
        lines.append(f"tool_klayout_python {args.klayout_python} Python {answer.replace(' ', ', klayout ')}")

    # kit release and files
    kit = Path(args.kit)
    headings = re.findall(r"^## (.+)$", read_file(kit / "CHANGELOG.md", "the kit's changelog"), re.M)
    if not headings:
        fail(f"no release heading in {kit / 'CHANGELOG.md'}")
    lines.append(f"kit {kit}")
    lines.append(f"kit_release {headings[0].strip()}")
    libraries = re.findall(r"^set tech\(lib,\w+\) (\S+)", read_file(args.tech, "the technology settings"), re.M)
    if not libraries:
        fail(f"no Liberty in {args.tech}")
    kit_files = sorted(set(Path(path) for path in args.kit_files + libraries))
    say(f"hashing {len(kit_files)} kit files")
    kit_lines = []
    for path in kit_files:
        if not path.is_file():
            fail(f"missing kit file {path}")
        name = path.relative_to(kit) if path.is_relative_to(kit) else path
        kit_lines.append((str(name), sha256(path)))
    kit_lines.sort()
    listing = "".join(f"{digest}  {name}\n" for name, digest in kit_lines)
    lines.append(f"kit_sha256 {hashlib.sha256(listing.encode()).hexdigest()} over {len(kit_lines)} files")
    lines += [f"kit_file {name} {digest}" for name, digest in kit_lines]

    # host
    cpu = re.search(r"^model name\s*:\s*(.+)$", read_file("/proc/cpuinfo", "the CPU list"), re.M)
    if not cpu:
        fail("no model name in /proc/cpuinfo")
    lines.append(f"host_cpu {cpu.group(1).strip()}")
    lines.append(f"host_cores {os.cpu_count()}")
    lines.append(f"host_cores_available {len(os.sched_getaffinity(0))}")
    lines.append(f"host_kernel {platform.release()}")
    for setting in ("enabled", "defrag"):
        path = f"/sys/kernel/mm/transparent_hugepage/{setting}"
        lines.append(f"host_thp_{setting} {read_file(path, 'the huge-page setting').strip()}")
    try:
        glibc = os.confstr("CS_GNU_LIBC_VERSION")
    except (ValueError, OSError):
        glibc = None
    if not glibc:
        fail("no glibc version from confstr")
    lines.append(f"host_glibc {glibc.split()[-1]}")
    lines.append(f"host_glibc_tunables {os.environ.get('GLIBC_TUNABLES', 'unset') or 'empty'}")

    # stage outputs
    say(f"hashing {len(outputs) + 1} stage outputs")
    stage_files = [("tech.tcl", Path(args.tech))] + [(name, build / name) for name in outputs]
    for name, path in stage_files:
        if not path.is_file():
            lines.append(f"output {name} missing")
        elif path.suffix in (".spef", ".gds"):
            lines.append(f"output {name} {sha256(path)} dateless {dateless_sha256(path)}")
        else:
            lines.append(f"output {name} {sha256(path)}")

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    if missing:
        say(f"wrote {out} with {len(missing)} of {len(stage_files)} outputs missing (partial)")
    else:
        say(f"wrote {out}, {len(stage_files)} stage outputs")


if __name__ == "__main__":
    main()
