import argparse
import hashlib
import shutil
import sys
from pathlib import Path

LIBERTY_CORNERS = ("slow", "fast", "typical")
EXTRACTION_CORNERS = ("ss", "ff", "tt")
MODES = {"func": "", "shift": "_shift"}

# files that must differ between the revisions, since Revision B changes the partition
REVISED = (("ebr_partition", ".gds"), ("ebr_partition", ".v"), ("ebr_partition", "_ss.spef"),
           ("ebr_partition", "_slow.lib"), ("ebr_top", ".gds"), ("ebr_top", "_slow.lib"))


def level_files(level, results, revision):
    name = f"{level}_rev{revision}"
    files = {
        f"{name}.odb": results / "6_final.odb",
        f"{name}.gds": results / "6_final.gds",
        f"{name}.v": results / "6_final.v",
        f"{name}.lef": results / f"{level}.lef",
    }
    for corner in LIBERTY_CORNERS:
        files[f"{name}_{corner}.lib"] = results / f"{level}_{corner}.lib"
        # clock insertion at the registers behind each port bus, written with the Liberty view
        files[f"{name}_{corner}_insertion.txt"] = results / f"{level}_{corner}_insertion.txt"
    # the kit has one extraction model, so every corner gets the flow's one SPEF
    for corner in EXTRACTION_CORNERS:
        files[f"{name}_{corner}.spef"] = results / "6_final.spef"
    for mode, suffix in MODES.items():
        files[f"{name}_{mode}.sdc"] = Path("constraints") / f"{level}{suffix}.sdc"
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--readme", type=Path, required=True)
    parser.add_argument("--revision", nargs=3, action="append", required=True,
                        metavar=("LETTER", "PARTITION_RESULTS", "TOP_RESULTS"))
    arguments = parser.parse_args()

    plan = {}
    failures = []
    for letter, partition, top in arguments.revision:
        folder = Path(f"revision_{letter}")
        partition, top = Path(partition), Path(top)
        for level, results in (("ebr_partition", partition), ("ebr_top", top)):
            for name, source in level_files(level, results, letter).items():
                plan[folder / level / name] = source
        # the top's GDS holds the partition's layout, so it must be merged after the partition's last write
        partition_gds, top_gds = partition / "6_final.gds", top / "6_final.gds"
        if partition_gds.is_file() and top_gds.is_file() and partition_gds.stat().st_mtime > top_gds.stat().st_mtime:
            failures.append(f"FAIL revision {letter}: {top_gds} is older than the partition GDS {partition_gds} "
                            "that it must contain; merge it again")

    for target, source in sorted(plan.items()):
        if not source.is_file():
            failures.append(f"FAIL {target}: {source} missing")
    if not failures:
        sums = {source: digest(source) for source in set(plan.values())}
        letters = [letter for letter, _, _ in arguments.revision]
        for first, second in zip(letters, letters[1:]):
            for level, suffix in REVISED:
                names = [Path(f"revision_{letter}") / level / f"{level}_rev{letter}{suffix}" for letter in (first, second)]
                if sums[plan[names[0]]] == sums[plan[names[1]]]:
                    failures.append(f"FAIL revisions {first} and {second}: {names[0].name} and {names[1].name} are the same file")
    if failures:
        print("\n".join(failures))
        print("HANDOFF FAIL: nothing was written")
        sys.exit(1)

    staging = arguments.out.with_name(arguments.out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    for target, source in plan.items():
        (staging / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, staging / target)
    shutil.copyfile(arguments.readme, staging / "README.md")

    lines = []
    for path in sorted(staging.rglob("*")):
        if path.is_file():
            relative = path.relative_to(staging)
            known = plan.get(relative)
            lines.append(f"{sums[known] if known else digest(path)}  {relative}")
    (staging / "manifest.sha256").write_text("\n".join(lines) + "\n")

    shutil.rmtree(arguments.out, ignore_errors=True)
    staging.rename(arguments.out)
    print(f"{len(lines)} files under {arguments.out}, sha256 of each in {arguments.out / 'manifest.sha256'}")
    print("HANDOFF PASS")


main()
