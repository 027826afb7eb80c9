"""trg power sessions in OpenROAD"""

import json
import os
import subprocess
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": ("slow_1p08V_125C", 1.08), "typ": ("typ_1p20V_25C", 1.20), "fast": ("fast_1p32V_m40C", 1.32)}


class Failure(Exception):
    pass


def require(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing file {path}")


def signoff_power(report):
    """Return sign-off's power figure in mW from its report.json."""
    require(report)
    figures = json.loads(Path(report).read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise Failure(f"{report} has no power_mw figure")
    return float(figures["power_mw"])


def power_corner(config):
    """Return the short name of the sign-off configuration's power corner."""
    require(config)
    library = tomllib.loads(Path(config).read_text()).get("power", {}).get("corner")
    for corner, (name, _) in CORNERS.items():
        if name == library:
            return corner
    raise Failure(f"{config} names no power corner of {', '.join(name for name, _ in CORNERS.values())}")


def run(script, corner, odb, spef_dir, activity, log, environment=None):
    """Run one OpenROAD script on the design at a corner and return its log."""
    name, _ = CORNERS[corner]
    spef = Path(spef_dir) / f"{name}.spef"
    require(odb, spef, activity)
    settings = dict(os.environ, POWER_CORNER=corner, POWER_ODB=str(odb), POWER_SPEF=str(spef),
                    POWER_ACTIVITY=str(activity), **(environment or {}))
    for key, value in (("TECH_FILE", "build/tech/tech.tcl"), ("FLOW_LIB", "flow/lib"),
                       ("SETUP_FILE", "flow/trg/setup.tcl")):
        settings.setdefault(key, value)
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / script)],
                                cwd=ROOT, env=settings, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors:
        raise Failure(f"openroad exited with {status} at {corner}, see {log}" + (f": {errors[0]}" if errors else ""))
    return text
