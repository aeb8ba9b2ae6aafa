"""Holds a placed level and its flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE
The targets are in flow/floorplan_targets.toml. Every check prints PASS or FAIL; the last line is
FLOORPLAN PASS or FLOORPLAN FAIL, and the exit status is 1 on any failure or on an unreadable input.
"""

import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import odb

TARGETS = Path("flow/floorplan_targets.toml")
FILL = re.compile(r"^(FILLER|DECAP)")
SIDES = ("left", "right", "bottom", "top")

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(one, two):
    return area((max(one[0], two[0]), max(one[1], two[1]), min(one[2], two[2]), min(one[3], two[3])))


def flow_setting(config, name):
    found = re.findall(rf"^\s*export\s+{name}\s*[?:]?=\s*(.+?)\s*$", config.read_text(), re.M)
    return found[-1] if found else None


def side_of(box, outline, edges, tolerance=0.05):
    """The named edge that the pin box touches: the die's own edges or the inner edges in edges."""
    x0, y0, x1, y1 = outline
    candidates = {"left": box[0] - x0, "right": x1 - box[2], "bottom": box[1] - y0, "top": y1 - box[3]}
    touching = [name for name, distance in candidates.items() if distance <= tolerance]
    for name, (orientation, position, low, high) in edges.items():
        if orientation == "vertical" and (abs(box[0] - position) <= tolerance or abs(box[2] - position) <= tolerance):
            if low - tolerance <= box[1] and box[3] <= high + tolerance:
                touching.append(name)
        if orientation == "horizontal" and (abs(box[1] - position) <= tolerance or abs(box[3] - position) <= tolerance):
            if low - tolerance <= box[0] and box[2] <= high + tolerance:
                touching.append(name)
    return touching


def check_pins(block, target, outline):
    edges = {name: tuple(value) for name, value in target.get("inner_edges", {}).items()}
    rules = target["pins"]
    unmatched, misplaced = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for side, patterns in rules.items() for pattern in patterns if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            unmatched.append(name)
            continue
        pins = list(bterm.getBPins())
        if not pins:
            misplaced.append(f"{name} (no pin)")
            continue
        for pin in pins:
            touching = side_of(microns(block, pin.getBBox()), outline, edges)
            if wanted not in touching:
                misplaced.append(f"{name} on {touching or 'no edge'}, wanted {wanted}")
    report("pins/named", not unmatched, f"{len(unmatched)} ports match no side rule {unmatched[:5]}")
    report("pins/sides", not misplaced, f"{len(misplaced)} ports off their side {misplaced[:5]}")
    top_layer = target["max_routing_layer"]
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    too_high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                for pin in bterm.getBPins() for shape in pin.getBoxes()
                if layers.index(shape.getTechLayer().getName()) > layers.index(top_layer)]
    report("pins/layers", not too_high, f"{len(too_high)} signal pins above {top_layer} {too_high[:5]}")


def check_macros(block, target, core):
    macros = {inst.getName().replace("\\", ""): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    for rule in target.get("macro", []):
        matched = [name for name in macros if fnmatch.fnmatchcase(name, rule["name"])]
        report(f"macros/{rule['name']}/count", len(matched) == rule["count"], f"{len(matched)} found, {rule['count']} planned")
        for name in matched:
            inst = macros[name]
            box = microns(block, inst.getBBox())
            placed = inst.getPlacementStatus() in ("PLACED", "LOCKED", "FIRM", "COVER")
            report(f"macros/{name}/placed", placed, inst.getPlacementStatus())
            if "orient" in rule:
                report(f"macros/{name}/orientation", inst.getOrient() == rule["orient"], f"{inst.getOrient()}, planned {rule['orient']}")
            if rule.get("flush_top"):
                report(f"macros/{name}/flush", abs(box[3] - core[3]) <= 0.2, f"top edge at {box[3]:.3f}, core top at {core[3]:.3f}")
            if "origin" in rule:
                wanted = rule["origin"]
                report(f"macros/{name}/origin", abs(box[0] - wanted[0]) <= 0.5 and abs(box[1] - wanted[1]) <= 0.5,
                       f"at ({box[0]:.2f}, {box[1]:.2f}), planned ({wanted[0]}, {wanted[1]})")
    halo = target.get("halo_um", 0.0)
    boxes = {name: microns(block, inst.getBBox()) for name, inst in macros.items()}
    grown = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in boxes.items()}
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = microns(block, inst.getBBox())
        for name, zone in grown.items():
            if overlap(box, zone) > 1e-6:
                intruders.append(f"{inst.getName()} in {name}")
                break
    report("macros/keepout", not intruders, f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")
    crossings = [f"{one} and {two}" for one in boxes for two in boxes if one < two and overlap(boxes[one], boxes[two]) > 1e-6]
    report("macros/overlap", not crossings, f"{len(crossings)} overlapping pairs {crossings[:3]}")
    return boxes


def check_channels(target, boxes):
    for rule in target.get("channel", []):
        one, two = boxes.get(rule["between"][0]), boxes.get(rule["between"][1])
        if one is None or two is None:
            report(f"channel/{rule['name']}", False, f"instances {rule['between']} not found")
            continue
        gap_x = max(two[0] - one[2], one[0] - two[2])
        gap_y = max(two[1] - one[3], one[1] - two[3])
        gap = gap_x if gap_x > 0 else gap_y
        ok = rule.get("min_um", 0.0) - 0.01 <= gap <= rule["max_um"] + 0.01
        report(f"channel/{rule['name']}", ok, f"{gap:.3f} um, allowed {rule.get('min_um', 0.0)} to {rule['max_um']} um")


def check_utilization(block, target, core):
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or FILL.match(master.getName()):
            continue
        cells += master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
    notch = target.get("notch")
    core_area = area(core) - (area(tuple(notch)) if notch else 0.0)
    percent = 100.0 * cells / core_area
    low, high = target["utilization_pct"]
    report("utilization", low <= percent <= high, f"{percent:.1f}% of {core_area:.0f} um2, planned {low} to {high}%")
    if notch:
        inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlap(microns(block, inst.getBBox()), tuple(notch)) > 1e-6]
        report("notch/cells", not inside, f"{len(inside)} instances in the notch {inside[:3]}")
        layers = {blockage.getBBox().getTechLayer().getName() for blockage in block.getObstructions()
                  if overlap(microns(block, blockage.getBBox()), tuple(notch)) >= 0.99 * area(tuple(notch))}
        wanted = set(target["notch_layers"])
        report("notch/routing", wanted <= layers, f"obstructions over the whole notch on {sorted(layers)}, needed {sorted(wanted)}")


def check_settings(target, level):
    config = Path(f"flow/{level}/config.mk")
    setting = flow_setting(config, "MAX_ROUTING_LAYER")
    report("settings/max_routing_layer", setting == target["max_routing_layer"], f"MAX_ROUTING_LAYER = {setting}")
    chains = target.get("scan_chains")
    if chains is not None:
        setting = flow_setting(config, "SCAN_CHAINS")
        report("settings/scan_chains", setting == str(chains), f"SCAN_CHAINS = {setting}, planned {chains}")


def main():
    level, database = sys.argv[1], sys.argv[2]
    target = tomllib.loads(TARGETS.read_text())[level]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    outline = microns(block, block.getDieArea())
    core = microns(block, block.getCoreArea())
    print(f"level {level}, die {outline}, core {core}")
    check_settings(target, level)
    check_utilization(block, target, core)
    boxes = check_macros(block, target, core)
    check_channels(target, boxes)
    check_pins(block, target, outline)
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    sys.exit(1 if failures else 0)


try:
    main()
except Exception as error:
    print(f"FAIL check: {type(error).__name__}: {error}")
    print("FLOORPLAN FAIL")
    sys.exit(1)
