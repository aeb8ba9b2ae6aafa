import sys
from collections import defaultdict
from pathlib import Path


def read_session(folder):
    facts = folder / "facts.tsv"
    if not facts.is_file():
        return None
    rows = [line.split("\t") for line in facts.read_text().splitlines()]
    if not rows or rows[-1][0] != "end":
        return None
    return rows


def main():
    folder = Path(sys.argv[1])
    sessions = sys.argv[2:]
    failures = []
    table = []
    crossings = {}
    worst = {}
    kind = set()

    for name in sessions:
        rows = read_session(folder / name)
        mode, corner = name.split("_")
        if rows is None:
            failures.append(f"FAIL {mode}/{corner}/session: no finished facts in {folder / name}, see its session.log")
            continue
        kind.add(rows[0][3])
        slack = {row[1]: (float(row[2]), float(row[3]), int(row[4])) for row in rows if row[0] == "slack"}
        table.append((mode, corner, slack.get("setup"), slack.get("hold")))
        for row in rows:
            if row[0] == "check" and row[1] == "FAIL":
                failures.append(f"FAIL {mode}/{corner}/{row[2]}: {row[3]}")
            if row[0] == "path" and row[2] == "worst":
                worst[(mode, corner, row[1])] = row[3:]
        directions = defaultdict(list)
        for row in rows:
            if row[0] == "path" and row[2] == "crossing":
                direction = "into" if row[6] == "top" else "out of" if row[7] == "top" else "between"
                directions[(row[1], direction)].append(row[3:8])
        crossings[(mode, corner)] = directions

    inputs = {"final": "final netlists and parasitics", "placed_top": "placed top without parasitics, a development run"}
    print(f"flat timing of ebr_top and its four partitions: {', '.join(inputs[name] for name in sorted(kind)) or 'no session finished'}")
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'fails':>6} {'hold WNS':>10} {'hold TNS':>12} {'fails':>6}")
    for mode, corner, setup, hold in table:
        cells = []
        for figures in (setup, hold):
            cells += [f"{figures[0]:10.1f}", f"{figures[1]:12.1f}", f"{figures[2]:6d}"] if figures else ["-" * 10, "-" * 12, "-" * 6]
        print(f"{mode:6} {corner:6} {' '.join(cells)}")
    print("slack in ps; fails are violating endpoints")

    for (mode, corner, check), (slack, start, end, *_) in sorted(worst.items()):
        print(f"worst {check} path, {mode} {corner}: {float(slack):.1f} ps from {start} to {end}")

    print("worst paths into, out of and between the partitions")
    for (mode, corner), directions in crossings.items():
        for (check, direction), paths in sorted(directions.items()):
            slack, start, end, start_level, end_level = min(paths, key=lambda path: float(path[0]))
            print(f"  {mode:5} {corner:4} {check:5} {direction:7} {float(slack):9.1f} ps of {len(paths):4d} paths, "
                  f"{start_level} to {end_level}, {start} to {end}")

    print(f"paths in full: {folder}/MODE_CORNER/worst_setup.rpt, worst_hold.rpt, boundary_setup.rpt and boundary_hold.rpt")
    for line in failures:
        print(line)
    print("FLAT TIMING FAIL" if failures else "FLAT TIMING PASS")
    sys.exit(1 if failures else 0)


try:
    main()
except Exception as error:
    print(f"FAIL summary: {type(error).__name__}: {error}")
    print("FLAT TIMING FAIL")
    sys.exit(1)
