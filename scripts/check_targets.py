import argparse
import ast
import re
import sys
import tomllib
import types
from pathlib import Path

import odb

LIMITS = Path("scripts/target_limits.toml")
FLOORPLAN_TARGETS = Path("flow/floorplan_targets.toml")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_SL$")

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# check_floorplan.py runs its checks when it is loaded, so only its definitions are taken here
source = Path(__file__).with_name("check_floorplan.py")
tree = ast.parse(source.read_text())
tree.body = [node for node in tree.body if not isinstance(node, ast.Try)]
rules = types.ModuleType("check_floorplan")
exec(compile(tree, str(source), "exec"), rules.__dict__)


def read_block(level, path):
    if not Path(path).is_file():
        report(f"{level}/database", False, f"{path} missing")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def cell_counts(block):
    counts = {"cells": 0, "slvt": 0, "area": 0.0, "slvt_area": 0.0}
    scale = block.getDbUnitsPerMicron() ** 2
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / scale
        counts["cells"] += 1
        counts["area"] += area
        if SLVT.search(master.getName()):
            counts["slvt"] += 1
            counts["slvt_area"] += area
    return counts


def share(name, counts, limit):
    cells = 100.0 * counts["slvt"] / counts["cells"] if counts["cells"] else 100.0
    area = 100.0 * counts["slvt_area"] / counts["area"] if counts["area"] else 100.0
    report(f"slvt/{name}", counts["cells"] > 0 and cells <= limit,
           f"{cells:.2f}% of cells ({counts['slvt']} of {counts['cells']}), {area:.2f}% of cell area, at most {limit}% of cells")


def check_strips(target, boxes):
    for strip in target.get("strip", []):
        box = boxes.get(strip["instance"])
        if box is None:
            report(f"ebr_top/strip/{strip['name']}", False, f"instance {strip['instance']} not found")
            continue
        edge = {"left": box[0], "bottom": box[1], "right": box[2], "top": box[3]}[strip["side"]]
        width = abs(strip["to_um"] - edge)
        ok = strip["min_um"] - 0.005 <= width <= strip["max_um"] + 0.005
        report(f"ebr_top/strip/{strip['name']}", ok,
               f"{width:.3f} um from {strip['instance']} {strip['side']} edge to {strip['to_um']}, "
               f"planned {strip['min_um']} to {strip['max_um']} um")


def check_level(block, level, target):
    rules.report = lambda name, ok, detail: report(f"{level}/{name}", ok, detail)
    outline = rules.microns(block, block.getDieArea())
    core = rules.microns(block, block.getCoreArea())
    print(f"{level}: {block.getName()}, die {outline}, core {core}")
    rules.check_utilization(block, target, core)
    return outline


def read_arrivals(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines()]
    if not rows or rows[0] != ["pin", "level", "late_ps", "early_ps"]:
        raise ValueError(f"{path} has no arrival header")
    return {row[0]: (row[1], float(row[2]), float(row[3])) for row in rows[1:]}


def crossing_pairs(facts, check):
    rows = [line.split("\t") for line in Path(facts).read_text().splitlines()]
    if not rows or rows[-1][0] != "end":
        raise ValueError(f"{facts} is not a finished flat timing session")
    return [(row[4], row[5]) for row in rows if row[0] == "path" and row[1] == check and row[2] == "crossing"]


def statistics(values):
    return min(values), max(values), sum(values) / len(values)


def check_clock(arrivals, pairs, corner, side, limit):
    column = 1 if side == "late" else 2
    groups = {}
    for pin, row in arrivals.items():
        groups.setdefault(row[0], []).append(row[column])
    if "top" not in groups or len(groups) != 5:
        report(f"clock/{corner}/registers", False, f"register arrivals found for {sorted(groups)}, wanted top and four partitions")
        return
    groups["partitions"] = [value for level, values in groups.items() if level.startswith("u_part") for value in values]
    groups["both levels"] = [row[column] for row in arrivals.values()]
    for level, values in groups.items():
        low, high, mean = statistics(values)
        print(f"INFO clock/{corner}/{level}: {len(values)} registers, insertion min {low:.1f} max {high:.1f} "
              f"mean {mean:.1f} ps, skew {high - low:.1f} ps ({side})")
    top_mean = statistics(groups["top"])[2]
    for level in sorted(level for level in groups if level.startswith("u_part")):
        offset = statistics(groups[level])[2] - top_mean
        print(f"INFO clock/{corner}/{level}/offset: mean insertion {offset:+.1f} ps from the top's registers")

    registers = {pin.rsplit("/", 1)[0]: row[column] for pin, row in arrivals.items()}
    skews = []
    for start, end in pairs:
        launch = registers.get(start.rsplit("/", 1)[0])
        capture = registers.get(end.rsplit("/", 1)[0])
        if launch is not None and capture is not None:
            skews.append((capture - launch, start, end))
    if not skews:
        report(f"clock/{corner}/boundary", False, "no register pair across a partition boundary")
        return
    skew, start, end = max(skews, key=lambda item: abs(item[0]))
    report(f"clock/{corner}/boundary", abs(skew) <= limit,
           f"{abs(skew):.1f} ps between {start} and {end}, over {len(skews)} register pairs across the boundaries, "
           f"at most {limit} ps ({side})")


def check_clock_slew(constraints):
    limited = [f"{path}:{number}" for path in sorted(Path(constraints).glob("*.sdc"))
               for number, line in enumerate(path.read_text().splitlines(), 1)
               if re.match(r"\s*set_max_transition\b.*-clock_path", line)]
    if not limited:
        print(f"INFO clock/slew: no SDC in {constraints} limits clock-path slew (set_max_transition -clock_path), so none is checked")
        return
    report("clock/slew", False, f"clock-path slew is limited at {', '.join(limited)}, and this script does not measure it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    arguments = parser.parse_args()

    limits = tomllib.loads(LIMITS.read_text())
    floorplan = tomllib.loads(FLOORPLAN_TARGETS.read_text())
    top_target = floorplan["ebr_top"] | limits["ebr_top"]

    partition = read_block("ebr_partition", arguments.partition)
    if partition is not None:
        check_level(partition, "ebr_partition", floorplan["ebr_partition"])

    top = read_block("ebr_top", arguments.top)
    if top is not None:
        outline = check_level(top, "ebr_top", top_target)
        boxes = {inst.getName(): rules.microns(top, inst.getBBox()) for inst in top.getInsts() if inst.getMaster().isBlock()}
        rules.check_channels(top_target, boxes)
        check_strips(top_target, boxes)
        rules.check_pins(top, top_target, outline)

    # SLVT share by cell count, with the area share beside it
    limit = limits["slvt"]["max_share_pct"]
    counts = {}
    if partition is not None:
        counts["ebr_partition"] = cell_counts(partition)
        share("ebr_partition", counts["ebr_partition"], limit)
    if top is not None:
        copies = sum(1 for inst in top.getInsts() if inst.getMaster().getName() == "ebr_partition")
        report("ebr_top/partitions", copies == 4, f"{copies} instances of ebr_partition, 4 planned")
        counts["ebr_top"] = cell_counts(top)
        share("ebr_top", counts["ebr_top"], limit)
    if len(counts) == 2:
        share("total", {key: counts["ebr_top"][key] + copies * counts["ebr_partition"][key] for key in counts["ebr_top"]}, limit)
    else:
        report("slvt/total", False, "the databases of both levels are needed")

    # setup paths pair the registers at SS, hold paths at FF
    limit = limits["clock"]["boundary_skew_ps"]
    for session, check, corner, side in (("func_slow", "setup", "ss", "late"), ("func_fast", "hold", "ff", "early")):
        folder = Path(arguments.flat) / session
        try:
            arrivals = read_arrivals(folder / "clock_arrivals.tsv")
            pairs = crossing_pairs(folder / "facts.tsv", check)
        except (OSError, ValueError) as error:
            report(f"clock/{corner}/arrivals", False, f"no flat timing arrivals: {error}")
            continue
        check_clock(arrivals, pairs, corner, side, limit)
    check_clock_slew("constraints")

    print("TARGETS FAIL" if failures else "TARGETS PASS")
    sys.exit(1 if failures else 0)


try:
    main()
except Exception as error:
    print(f"FAIL check: {type(error).__name__}: {error}")
    print("TARGETS FAIL")
    sys.exit(1)
