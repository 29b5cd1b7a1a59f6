#!/usr/bin/env python3
# Figures summed over the levels

import json
import os
import re
import subprocess
import sys

UTILIZATION_TARGET_PCT = 52.0
UTILIZATION_MAX_PCT = 56.0
SLVT_MAX_PCT = 28.0
DROP_MAX_PCT = 3.0


class CannotRun(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    print(f"Reading {path}")
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path} can't be read ({error})")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise CannotRun(f"the report.json of {report.get('name')} has no figure {name}")
    return value


def drops(report):
    """The static drop of each supply net, in percent of the supply, from the items drop/NET of the check ir."""
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise CannotRun(f"the drop of {net} in {report.get('name')} can't be read: {item.get('text')!r}")
        found[net] = float(match.group(1))
    if not found:
        raise CannotRun(f"the report.json of {report.get('name')} has no static drop; run its check ir")
    return found


def database_figures(database):
    """Cell counts by threshold voltage and macro areas, which report.json doesn't give."""
    print(f"Reading {database}")
    if not os.path.isfile(database):
        raise CannotRun(f"{database} is missing")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "level_cells.tcl")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=os.environ | {"DATABASE": database}, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"openroad could not count the cells of {database} ({error})")
    found = {name: float(value) for name, value in re.findall(r"^figure (\w+) (\S+)$", result.stdout, re.M)}
    if result.returncode or len(found) != 4:
        raise CannotRun(f"openroad could not count the cells of {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return found


def main():
    top_report = read_report(os.environ.get("TOP_SIGNOFF", "build/signoff/murau_vqm"))
    lane_report = read_report(os.environ.get("LANE_SIGNOFF", "build/signoff/vqm_lane"))
    top = database_figures(os.environ.get("TOP_DATABASE", "build/flow/murau_vqm/final.odb"))
    lane = database_figures(os.environ.get("LANE_DATABASE", "build/flow/vqm_lane/final.odb"))

    # Check that each report.json and its database describe the same layout
    for name, report, counted in (("top", top_report, top), ("lane", lane_report, lane)):
        if figure(report, "placed_cells") != counted["cells"]:
            raise CannotRun(f"the {name}'s report.json counts {figure(report, 'placed_cells')} cells and its database "
                            f"{counted['cells']:.0f}, so they come from different layouts")
    copies = top["lane_copies"]
    print(f"The top holds {copies:.0f} lane copies")
    failures = []

    # Fill the top's core with the cells of both levels and every memory
    cell_area = figure(top_report, "cell_area_um2") + copies * figure(lane_report, "cell_area_um2")
    memory_area = top["memory_area_um2"] + copies * lane["memory_area_um2"]
    core_area = figure(top_report, "core_area_um2")
    utilization = 100 * (cell_area + memory_area) / core_area
    width, height = figure(top_report, "core_width_um"), figure(top_report, "core_height_um")
    print(f"Cells {cell_area:.0f} um2, memories {memory_area:.0f} um2, core {width:.1f} x {height:.1f} um "
          f"({width / height:.2f}:1), die {figure(top_report, 'die_width_um'):.1f} x {figure(top_report, 'die_height_um'):.1f} um")
    print(f"Utilization {utilization:.1f}% (target {UTILIZATION_TARGET_PCT:.0f}%, at most {UTILIZATION_MAX_PCT:.0f}%)")
    if utilization > UTILIZATION_MAX_PCT:
        failures.append(f"utilization {utilization:.1f}% over {UTILIZATION_MAX_PCT:.0f}%")

    # Count the SLVT share, each lane copy included
    cells = top["cells"] + copies * lane["cells"]
    slvt = top["slvt_cells"] + copies * lane["slvt_cells"]
    slvt_pct = 100 * slvt / cells
    print(f"SLVT {slvt:.0f} of {cells:.0f} cells, {slvt_pct:.1f}% (at most {SLVT_MAX_PCT:.0f}%)")
    if slvt_pct > SLVT_MAX_PCT:
        failures.append(f"SLVT {slvt_pct:.1f}% over {SLVT_MAX_PCT:.0f}%")

    # Add the static drop of the levels on each rail
    top_drops, lane_drops = drops(top_report), drops(lane_report)
    if set(top_drops) != set(lane_drops):
        raise CannotRun(f"the levels' drops are on different nets: top {sorted(top_drops)}, lane {sorted(lane_drops)}")
    worst_drop = 0.0
    for net in sorted(top_drops):
        total = top_drops[net] + lane_drops[net]
        worst_drop = max(worst_drop, total)
        print(f"Drop on {net}: top {top_drops[net]:.3g}% + lane {lane_drops[net]:.3g}% = {total:.3g}% (at most {DROP_MAX_PCT:.0f}%)")
        if total > DROP_MAX_PCT:
            failures.append(f"drop on {net} {total:.3g}% over {DROP_MAX_PCT:.0f}%")

    if failures:
        print(f"FAIL levels_figures: {', '.join(failures)}")
        return 1
    print(f"PASS levels_figures utilization {utilization:.1f}% of {width:.1f} x {height:.1f} um, SLVT {slvt_pct:.1f}%, "
          f"drop {worst_drop:.3g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL levels_figures: {error}")
        sys.exit(1)
