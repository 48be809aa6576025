#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift", "bist")
RAILS = ("VDD", "VSS")


class ManifestError(Exception):
    pass


# PRODUCING STAGES
def stages(level):
    short = level.removeprefix("lds_")
    flow = f"flow/{short}"
    text = {
        "GDS": f"``make {short}-final``, KLayout stream of ``6_final.def``, memory macros left empty",
        "LEF": f"``make {short}-views``, ``{flow}/views.tcl``, ``write_abstract_lef`` of ``6_final.odb``",
        "netlist": f"``make {short}-views``, ``{flow}/views.tcl``, ``write_verilog`` of ``6_final.odb``",
        "SPEF": f"``make {short}-final``, ``{flow}/final.tcl``, ``extract_parasitics`` with ``rcx_patterns.rules``, "
                "for all three corners",
        "SDC": "``constraints/``, committed",
        "IR": f"``signoff run signoff/{level}.toml``, checks power and ir",
    }
    if level == "lds_partition":
        text["LEF"] += ", M6 obstruction redrawn in bands with the free third and the supply pins open"
    else:
        text["GDS"] += ", the partition's GDS merged"
    for corner in CORNERS:
        script = "flow/views/top_typical.tcl`` and ``flow/top/views.tcl" if (level, corner) == ("lds_top", "typical") \
            else f"{flow}/views.tcl"
        text[f"Liberty {corner}"] = (f"``make {short}-views``, ``{script}``, ``write_timing_model`` of ``6_final.odb`` "
                                     f"and ``6_final.spef`` with ``{level}.views.sdc``, {corner} libraries alone")
    return text


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_text(path):
    if not path.is_file():
        raise ManifestError(f"missing {path}")
    return path.read_text(errors="replace")


# FILES OF ONE LEVEL
def level_files(folder, level):
    files = [("GDS", f"{level}.gds", "GDS"), ("LEF", f"{level}.lef", "LEF")]
    files += [(f"Liberty {corner}", f"{level}_{corner}.lib", f"Liberty {corner}") for corner in CORNERS]
    files += [("netlist", f"{level}.v", "netlist"), ("SPEF", f"{level}.spef", "SPEF")]
    files += [(f"SDC {mode}", f"{level}.{mode}.sdc", "SDC") for mode in MODES]
    files += [(f"IR {rail}", f"ir/{rail}.log", "IR") for rail in RAILS]
    files += [("activity", "ir/activity.tcl", "IR"), ("workload run", "ir/workload.log", "IR"),
              ("workload command", "ir/workload.cmd", "IR"), ("power by instance", "ir/instances.tsv", "IR"),
              ("sign-off report", "ir/report.json", "IR")]
    text = stages(level)
    rows = []
    for view, name, stage in files:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            raise ManifestError(f"missing or empty {path}")
        rows.append((view, f"{level}/{name}", text[stage], digest(path)))
    return rows


# CONTENT
def check_content(folder, level):
    for corner in CORNERS:
        head = read_text(folder / f"{level}_{corner}.lib")[:2000]
        if not re.match(rf"library\s*\(\s*{level}_{corner}\s*\)", head):
            raise ManifestError(f"{level}_{corner}.lib is not the library {level}_{corner}")
    with open(folder / f"{level}.spef", errors="replace") as stream:
        head = stream.read(4000)
    if not re.search(rf'^\*DESIGN\s+"{level}"', head, re.M):
        raise ManifestError(f"{level}.spef is not extracted from {level}")
    netlist = read_text(folder / f"{level}.v")
    scan_flops = len(re.findall(r"^\s*SDF\w+\s", netlist, re.M))
    if scan_flops == 0 or not re.search(r"\bscan_in\b", netlist):
        raise ManifestError(f"{level}.v has no scan flops or no scan_in port")
    return scan_flops


def ir_log(path):
    text = read_text(path)
    figures = {}
    for key, pattern in (("percent", r"Percentage drop\s*:\s*([\d.eE+-]+)\s*%"),
                         ("volts", r"Worstcase IR drop\s*:\s*([\d.eE+-]+)\s*V")):
        match = re.search(pattern, text)
        if not match:
            raise ManifestError(f"{path} has no line matching '{pattern}'")
        figures[key] = float(match.group(1))
    return figures


def config(level):
    path = Path("signoff") / f"{level}.toml"
    with open(path, "rb") as stream:
        settings = tomllib.load(stream)
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        with open(include, "rb") as stream:
            limits = tomllib.load(stream)
        for key, value in limits.items():
            if isinstance(value, dict) and isinstance(settings.get(key), dict):
                settings[key] = {**value, **settings[key]}
            else:
                settings.setdefault(key, value)
    return settings


def figure(report, name):
    figures = report.get("figures", {})
    for key in (name, f"bench_{name}"):
        if key in figures:
            return figures[key]
    raise ManifestError(f"sign-off report of {report.get('name')} has no figure {name}")


# POWER AND IR DROP OF ONE LEVEL
def power_row(folder, level):
    report = json.loads(read_text(folder / "ir/report.json"))
    if report.get("name") != level:
        raise ManifestError(f"{folder}/ir/report.json is the report of {report.get('name')}")
    settings = config(level)
    power = settings.get("power", {})
    macro_mw = power.get("macro_mw", {})
    for key in ("workload", "from_ns", "to_ns"):
        if key not in power:
            raise ManifestError(f"signoff/{level}.toml sets no power.{key}")
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks:
            raise ManifestError(f"sign-off report of {level} holds no {check} check")

    # Each memory macro counts its Liberty power and the limits' adder, both estimates.
    macros = {}
    with open(folder / "ir/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] in macro_mw:
                count, watts = macros.get(row["cell"], (0, 0.0))
                macros[row["cell"]] = (count + 1, watts + float(row["total_w"]))
    if not macros:
        raise ManifestError(f"no instance of {', '.join(macro_mw) or 'a memory macro'} in {level}'s power report")
    macro_text = "; ".join(f"{count} x {cell}: {1e3 * watts + count * macro_mw[cell]:.1f}"
                           for cell, (count, watts) in sorted(macros.items()))

    drops = {}
    for rail in RAILS:
        log = ir_log(folder / f"ir/{rail}.log")
        item = next((item for item in checks["ir"].get("items", []) if item["name"] == f"drop/{rail}"), {})
        place = re.search(r"mV at (\S+ \([^)]*\))", item.get("text", ""))
        drops[rail] = f"{log['percent']:.2f}% ({1e3 * log['volts']:.1f} mV)" + (f" at {place.group(1)}" if place else "")

    total = next((item["text"] for item in checks["power"].get("items", []) if item["name"] == "total"), "")
    setting = re.search(r"mode (\w+), corner (\w+)", total)
    if not setting:
        raise ManifestError(f"sign-off report of {level} names no mode and corner of its power")

    return [
        level,
        f"``+{power['workload']}``",
        f"{setting.group(1)}, {setting.group(2)}",
        f"{figure(report, power['from_ns']):.1f} to {figure(report, power['to_ns']):.1f}",
        f"``{level}/ir/activity.tcl``",
        f"{figure(report, 'power_mw'):.1f}",
        f"{macro_text} (estimate)",
        drops["VDD"],
        drops["VSS"],
        report.get("verdict", "none"),
    ]


# SIGN-OFF INPUTS AGAINST THE HAND-OFF
# The top's sign-off must have read exactly the partition views handed off here, and each level's IR reports must be
# of the handed-off layout.
def check_inputs(handoff):
    sums = {}
    partition = config("lds_partition")
    top = config("lds_top")
    sums[partition["files"]["gds"]] = ("lds_partition", handoff / "lds_partition/lds_partition.gds")
    sums[top["files"]["gds"]] = ("lds_top", handoff / "lds_top/lds_top.gds")
    macro = next((macro for macro in top.get("macro", []) if macro["name"] == "lds_partition"), None)
    if not macro:
        raise ManifestError("signoff/lds_top.toml has no [[macro]] lds_partition")
    expected = {macro["gds"]: handoff / "lds_partition/lds_partition.gds",
                macro["lef"]: handoff / "lds_partition/lds_partition.lef"}
    for corner in CORNERS:
        expected[macro["lib"][corner]] = handoff / f"lds_partition/lds_partition_{corner}.lib"
    for level in ("lds_partition", "lds_top"):
        inputs = json.loads(read_text(handoff / level / "ir/report.json")).get("inputs", {})
        wanted = {name: path for name, (owner, path) in sums.items() if owner == level}
        if level == "lds_top":
            wanted.update(expected)
        for name, path in wanted.items():
            if name not in inputs:
                raise ManifestError(f"the sign-off run of {level} did not read {name}")
            if inputs[name] != digest(path):
                raise ManifestError(f"the sign-off run of {level} read another {name} than {path}")


def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--out", default="runs/views.rst")
    arguments = parser.parse_args()
    handoff = Path(arguments.handoff)

    try:
        sections = {}
        flops = {}
        for level in ("lds_partition", "lds_top"):
            sections[level] = level_files(handoff / level, level)
            flops[level] = check_content(handoff / level, level)
        check_inputs(handoff)
        power = [power_row(handoff / level, level) for level in ("lds_partition", "lds_top")]
    except (ManifestError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"VIEWS MANIFEST ERROR {error}")
        return 1

    lines = [
        "Hand-off views",
        "==============",
        "",
        f"Generated by ``scripts/views_manifest.py`` in ``make views`` from ``{handoff}``; the next run overwrites it.",
        "",
        "Malchin-LDS is handed off as ``lds_top`` with four copies of ``lds_partition``. Each level has a folder with its",
        "layout, abstract, timing models, netlist with scan, parasitics, the SDC of each mode and the IR reports of its",
        "sign-off run. The sign-off runs of both levels read exactly these layouts, and the top's read exactly these",
        "partition views.",
        "",
        "One SPEF serves the slow, fast and typical corners. The ASAP7 platform has a single RC rule set, so an",
        "extraction at each corner gives the same parasitics. The Liberty views carry no derate, because",
        "``write_timing_model`` sets the SDC's derates aside, and the user's SDC applies its own. The mode SDCs source",
        "``/opt/signoff/sdc.tcl`` for the mean clock arrival, and ``lds_top.bist.sdc`` sources",
        "``constraints/lds_top.func.sdc``, so both must be found at those paths.",
        "",
    ]
    for level in ("lds_partition", "lds_top"):
        lines += [level, "-" * len(level), "",
                  f"The netlist holds {flops[level]:,} scan flops.", ""]
        rows = [[view, f"``{name}``", stage, f"``{sha[:16]}``"] for view, name, stage, sha in sections[level]]
        lines += table([14, 26, 46, 14], ["View", "File", "Produced by", "SHA-256"], rows)

    lines += ["Power and IR drop", "-----------------", "",
              "Static drop per rail at the workload's power in its window. Memory macro power is an estimate, because",
              "the macros have typical-only views: each instance counts its Liberty power and the limits file's",
              "macro_mw. The top counts each partition with the power of the partition's own run.", ""]
    lines += table([10, 9, 8, 9, 12, 7, 13, 13, 13, 6],
                   ["Level", "Workload run", "Mode, corner", "Window (ns)", "Activity", "Power (mW)",
                    "Memory macros (mW)", "VDD drop", "VSS drop", "Sign-off"], power)

    Path(arguments.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"VIEWS MANIFEST {arguments.out}: {sum(len(rows) for rows in sections.values())} files of 2 levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
