import argparse
import sys


def read_instances(path):
    instances = {}
    with open(path) as stream:
        for line in stream:
            name, master, kind, status, x, y, orient = line.rstrip("\n").split("\t")
            instances[name] = {"master": master, "kind": kind, "status": status,
                               "place": (int(x), int(y), orient)}
    return instances


def read_nets(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            name, kind, steps, checksum = line.rstrip("\n").split("\t")
            nets[name] = (kind, int(steps), int(checksum))
    return nets


def main():
    parser = argparse.ArgumentParser(description="compare two partition databases instance by instance")
    parser.add_argument("before", help="instances of the start database")
    parser.add_argument("after", help="instances of the changed database")
    parser.add_argument("--limit", type=int, default=300, help="most cells added or moved")
    parser.add_argument("--list", help="file for the changed instances, one a line")
    parser.add_argument("--nets", nargs=2, metavar=("BEFORE", "AFTER"), help="wiring of both databases' nets")
    parser.add_argument("--rerouted", nargs="+", help="the nets that the change routes again or removes, one a line")
    arguments = parser.parse_args()

    before = read_instances(arguments.before)
    after = read_instances(arguments.after)
    if not before or not after:
        print("FAIL an instance list is empty")
        return 1

    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name in sorted(after.keys() - before.keys()):
        changes["added"].append((name, after[name]))
    for name in sorted(before.keys() - after.keys()):
        changes["removed"].append((name, before[name]))
    for name in sorted(before.keys() & after.keys()):
        old, new = before[name], after[name]
        if old["master"] != new["master"]:
            changes["resized"].append((name, new))
        if old["place"] != new["place"]:
            changes["moved"].append((name, new))

    # fill takes whatever sites the new cells leave, so it is counted apart
    counts = {}
    print(f"{'change':<10} {'cells':>7} {'fill':>7} {'macros':>7}")
    for change, items in changes.items():
        cells = sum(1 for _, item in items if item["kind"] not in ("physical", "block"))
        fill = sum(1 for _, item in items if item["kind"] == "physical")
        macros = sum(1 for _, item in items if item["kind"] == "block")
        counts[change] = (cells, fill, macros)
        print(f"{change:<10} {cells:>7} {fill:>7} {macros:>7}")

    if arguments.list:
        with open(arguments.list, "w") as stream:
            for change, items in changes.items():
                for name, item in items:
                    if item["kind"] != "physical":
                        stream.write(f"{change}\t{name}\t{item['master']}\t{item['place'][0]}\t{item['place'][1]}\n")

    disturbed = counts["added"][0] + counts["moved"][0]
    failures = []

    # wiring: nets whose wires differ, and those among them that the change did not name
    if arguments.nets:
        nets_before = read_nets(arguments.nets[0])
        nets_after = read_nets(arguments.nets[1])
        changed = sorted(name for name in nets_before.keys() | nets_after.keys()
                         if nets_before.get(name) != nets_after.get(name))
        allowed = set()
        for path in arguments.rerouted or []:
            allowed |= {line.strip() for line in open(path) if line.strip()}
        stray = [name for name in changed if name not in allowed]
        print(f"nets with other wiring: {len(changed)}, of them not rerouted by the change: {len(stray)}")
        for name in stray[:10]:
            print(f"  {name}")
        if arguments.rerouted and stray:
            failures.append(f"{len(stray)} nets have other wiring than the change routes")
    if disturbed > arguments.limit:
        failures.append(f"{disturbed} cells added or moved, more than {arguments.limit}")
    if any(count[2] for count in counts.values()):
        failures.append("a macro was added, removed, resized or moved")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"DISTURBANCE {'FAIL' if failures else 'PASS'}: {disturbed} cells added or moved "
          f"({counts['added'][0]} added, {counts['moved'][0]} moved, {counts['removed'][0]} removed, "
          f"{counts['resized'][0]} resized), limit {arguments.limit}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
