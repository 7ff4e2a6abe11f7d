"""Cases of checks/short_edges.drc: $PYTHON_EXE tests/cases/short_edges_cases.py write|check FOLDER"""

import collections
import json
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

TOP = "short_edges_cases"
PITCH_UM = 5.0
PIN = 251

# GDS layer, routing direction, minimum width and pitch in nm (technology LEF)
LAYERS = {
    "M1": (19, "vertical", 18, 36),
    "M2": (20, "horizontal", 18, 36),
    "M3": (30, "vertical", 18, 36),
    "M4": (40, "horizontal", 24, 48),
    "M5": (50, "vertical", 24, 48),
    "M6": (60, "horizontal", 32, 64),
    "M7": (70, "vertical", 32, 64),
    "M8": (80, "horizontal", 40, 80),
    "M9": (90, "vertical", 40, 80),
}

# Straps take the next width of the LEF's width table
STRAP = {"M4": 120, "M5": 120, "M6": 160, "M7": 160}

# Cut layer above each metal
CUT_ABOVE = {"M4": 45, "M5": 55, "M6": 65, "M7": 75}


def rect(metal, along_low, along_high, across_low, across_high, datatype=0):
    number, direction, _, _ = LAYERS[metal]
    if direction == "horizontal":
        return (number, datatype), (along_low, across_low, along_high, across_high)
    return (number, datatype), (across_low, along_low, across_high, along_high)


def wire(metal, start, end, track, width=None, centre=None, datatype=0):
    _, _, minimum, pitch = LAYERS[metal]
    width = width or minimum
    middle = track * pitch if centre is None else centre
    return rect(metal, start, end, middle - width / 2, middle + width / 2, datatype)


# Cut onto the metal above, with a 58 nm pad of that metal along its own direction
def via_up(metal, along, track):
    upper = f"M{int(metal[1]) + 1}"
    _, (x1, y1, x2, y2) = wire(metal, along, along, track)
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    _, direction, width, _ = LAYERS[upper]
    half = width / 2
    pad = (x - half, y - 29, x + half, y + 29) if direction == "vertical" else (x - 29, y - half, x + 29, y + half)
    cut = (x - half, y - half, x + half, y + half)
    return [((CUT_ABOVE[metal], 0), cut), ((LAYERS[upper][0], 0), pad)]


# Lengths in nm: edges up to 36 nm are tips, and 30 nm wires have tips between 24 and 36 nm
def low_cases(metal):
    bar = 54
    return [
        ("tip_side_20", "S.2", [wire(metal, 0, 500, 0), rect(metal, 520, 520 + bar, -200, 200)]),
        ("tips_wide_26", "S.3", [wire(metal, 0, 500, 0, 30), wire(metal, 526, 1000, 0, 30)]),
        ("tips_28", "S.4", [wire(metal, 0, 500, 0), wire(metal, 528, 1000, 0)]),
        ("tips_mixed_29", "S.5", [wire(metal, 0, 500, 0, 30), wire(metal, 529, 1000, 0)]),
        ("tip_side_25", None, [wire(metal, 0, 500, 0), rect(metal, 525, 525 + bar, -200, 200)]),
        ("tips_wide_27", None, [wire(metal, 0, 500, 0, 30), wire(metal, 527, 1000, 0, 30)]),
        ("tips_31", None, [wire(metal, 0, 500, 0), wire(metal, 531, 1000, 0)]),
        ("tips_mixed_31", None, [wire(metal, 0, 500, 0, 30), wire(metal, 531, 1000, 0)]),
        ("corners_20", None, [wire(metal, 0, 500, 0), wire(metal, 512, 1000, 0, centre=34)]),
        ("adjacent_tracks", None, [wire(metal, 0, 500, 0), wire(metal, 0, 500, 1), wire(metal, 0, 800, 2)]),
        ("strap_ends_20", None, [wire(metal, 0, 500, 0, bar), wire(metal, 520, 1000, 0, bar)]),
        ("wire_with_via_pads", None, [wire(metal, 0, 1000, 0), rect(metal, 300, 328, -9, 9),
                                      rect(metal, 990, 1023, -9, 9), wire(metal, 1054, 1500, 0)]),
        ("kit_corners_17", None, [wire(metal, 0, 500, 0), wire(metal, 512, 1000, 0, centre=30)]),
    ]


def middle_cases(metal):
    _, _, width, pitch = LAYERS[metal]
    strap = STRAP[metal]
    beside = strap / 2 + width + width / 2
    return [
        ("tips_30", "S.3", [wire(metal, 0, 1000, 0), wire(metal, 1030, 2000, 1)]),
        ("tips_in_line", "S.3", [wire(metal, 0, 1000, 0), wire(metal, 1000, 2000, 1)]),
        ("pin_tips_30", "S.3", [wire(metal, 0, 1000, 0), wire(metal, 1030, 1430, 1, datatype=PIN)]),
        ("ends_24", "S.4", [wire(metal, 0, 1000, 0), wire(metal, 0, 1024, 1)]),
        ("starts_24", "S.4", [wire(metal, 0, 1000, 0), wire(metal, 24, 1000, 1)]),
        ("bend", "AUX.3", [wire(metal, 0, 1000, 0), rect(metal, 1000 - width, 1000, -width / 2, 300)]),
        ("tips_48", None, [wire(metal, 0, 1000, 0), wire(metal, 1048, 2000, 1)]),
        ("tips_40", None, [wire(metal, 0, 1000, 0), wire(metal, 1040, 2000, 1)]),
        ("one_track_40", None, [wire(metal, 0, 1000, 0), wire(metal, 1040, 2000, 0)]),
        ("tips_two_tracks_20", None, [wire(metal, 0, 1000, 0), wire(metal, 1020, 2000, 2)]),
        ("ends_in_line", None, [wire(metal, 0, 1000, 0), wire(metal, 0, 1000, 1)]),
        ("ends_40", None, [wire(metal, 0, 1000, 0), wire(metal, 0, 1040, 1)]),
        ("ends_48", None, [wire(metal, 0, 1000, 0), wire(metal, 0, 1048, 1)]),
        ("strap", None, [wire(metal, 0, 1000, 0, strap), wire(metal, 0, 1000, 0, centre=beside),
                         wire(metal, 1048, 2000, 0, centre=-beside)]),
        ("wire_with_vias", None, [wire(metal, 0, 2000, 0), rect(metal, 471, 529, -width / 2, width / 2),
                                  rect(metal, 1971, 2029, -width / 2, width / 2), wire(metal, 0, 2029, 1),
                                  *via_up(metal, 500, 0), *via_up(metal, 2000, 0), *via_up(metal, 1000, 1)]),
        ("kit_one_track_30", None, [wire(metal, 0, 1000, 0), wire(metal, 1030, 2000, 0)]),
    ]


def top_cases(metal):
    return [
        ("tip_side_40", "S.2", [wire(metal, 0, 300, 0), rect(metal, 340, 1940, -1000, 1000)]),
        ("tips_44", "S.3", [wire(metal, 0, 300, 0), wire(metal, 344, 644, 0)]),
        ("tip_side_43", None, [wire(metal, 0, 300, 0), rect(metal, 343, 1943, -1000, 1000)]),
        ("tips_46", None, [wire(metal, 0, 300, 0), wire(metal, 346, 646, 0)]),
        ("tips_wide_60", None, [wire(metal, 0, 600, 0, 60), wire(metal, 660, 1260, 0, 60)]),
        ("wire_beside_strap", None, [wire(metal, 0, 300, 0), rect(metal, -200, 1400, 60, 1660)]),
        ("kit_tips_wide_50", None, [wire(metal, 0, 600, 0, 60), wire(metal, 650, 1250, 0, 60)]),
    ]


# A case without a rule must not be flagged. Those named kit_ break only rules that the kit's
# deck measures (corner to corner, one track, M8.S.4), which this deck leaves to it.
def cases():
    for metal in LAYERS:
        level = int(metal[1])
        table = low_cases if level <= 3 else middle_cases if level <= 7 else top_cases
        for name, rule, shapes in table(metal):
            yield f"{metal}_{name}", f"{metal}.{rule}" if rule else None, shapes


def write(folder):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(TOP)
    manifest = []
    for index, (name, rule, shapes) in enumerate(cases()):
        cell = layout.create_cell(name)
        for (number, datatype), (x1, y1, x2, y2) in shapes:
            cell.shapes(layout.layer(number, datatype)).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
        origin = db.DVector((index % 12) * PITCH_UM, (index // 12) * PITCH_UM)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(origin)))
        box = cell.dbbox().moved(origin).enlarged(0.5, 0.5)
        manifest.append({"name": name, "rule": rule, "box": [box.left, box.bottom, box.right, box.top]})
    folder.mkdir(parents=True, exist_ok=True)
    layout.write(str(folder / f"{TOP}.gds"))
    (folder / f"{TOP}.json").write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"short edges: {len(manifest)} cases in {folder / TOP}.gds")


def case_of(manifest, cell, points):
    if cell in manifest:
        return cell
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    inside = [name for name, case in manifest.items() if case["box"][0] <= x <= case["box"][2] and case["box"][1] <= y <= case["box"][3]]
    return inside[0] if inside else None


def check(folder):
    manifest = {case["name"]: case for case in json.loads((folder / f"{TOP}.json").read_text())}
    report = rdb.ReportDatabase("")
    report.load(str(folder / "short_edges.lyrdb"))
    if report.top_cell_name != TOP:
        return [f"the report is on {report.top_cell_name!r}, not on {TOP}"], manifest
    rules = {category.rdb_id(): category.name() for category in report.each_category()}
    cells = {cell.rdb_id(): cell.name() for cell in report.each_cell()}
    flagged, faults = collections.defaultdict(set), []

    # Markers by case
    for item in report.each_item():
        rule = rules[item.category_id()]
        for value in item.each_value():
            points = [tuple(map(float, pair)) for pair in re.findall(r"(-?[\d.]+),(-?[\d.]+)", value.to_s())]
            name = case_of(manifest, cells.get(item.cell_id(), TOP), points) if points else None
            if name:
                flagged[name].add(rule)
            else:
                faults.append(f"{rule} marker outside every case: {value.to_s()}")

    # Each bad case by its rule alone, no good case
    for name, case in manifest.items():
        wanted = {case["rule"]} if case["rule"] else set()
        if flagged[name] != wanted:
            faults.append(f"{name}: expected {sorted(wanted) or 'no marker'}, found {sorted(flagged[name]) or 'no marker'}")

    # Every rule of the deck has a bad case, and every bad case a rule
    tested = {case["rule"] for case in manifest.values() if case["rule"]}
    faults += [f"the deck's rule {rule} has no bad case" for rule in sorted(set(rules.values()) - tested)]
    faults += [f"the deck has no rule {rule}" for rule in sorted(tested - set(rules.values()))]
    return faults, manifest


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    folder = Path(sys.argv[2])
    if sys.argv[1] == "write":
        write(folder)
        return
    try:
        faults, manifest = check(folder)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        faults, manifest = [f"no readable cases or report in {folder}: {error}"], {}
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"SHORT EDGES CASES FAIL: {len(faults)} faults")
        sys.exit(1)
    bad = sum(1 for case in manifest.values() if case["rule"])
    print(f"SHORT EDGES CASES PASS: {bad} bad cases flagged by their rules alone, {len(manifest) - bad} other cases unflagged")


if __name__ == "__main__":
    main()
