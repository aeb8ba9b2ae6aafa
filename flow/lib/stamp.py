#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "final"]

# settings that only set the resources of a run
RUN_ONLY = {"NUM_CORES"}


def digest(data):
    return hashlib.sha256(data).hexdigest()


def file_lines(paths):
    lines = []
    for path in dict.fromkeys(paths):
        try:
            lines.append(f"file {digest(Path(path).read_bytes())} {path}")
        except OSError as error:
            sys.exit(f"stamp: cannot read {path}: {error.strerror}")
    return lines


# ORFS hides a setting from every stage that variables.yaml does not list for it, and
# shows one that it lists for no stage to all of them
def first_stage(entry):
    stages = (entry or {}).get("stages", ["All stages"])
    if "All stages" in stages:
        return STAGES[0]
    return next((stage for stage in STAGES if stage in stages), None)


def setting_lines(stage, command_line):
    import yaml

    variables = yaml.safe_load(Path(os.environ["SCRIPTS_DIR"], "variables.yaml").read_text())
    config = Path(os.environ["DESIGN_CONFIG"]).read_text()
    names = set(re.findall(r"^\s*export\s+(\w+)", config, re.MULTILINE))
    names |= {name for name in command_line if name in variables}
    lines = []
    for name in sorted(names - RUN_ONLY):
        if first_stage(variables.get(name)) == stage:
            lines.append(f"setting {digest(os.environ.get(name, '').encode())} {name}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="write a stamp of the content of a step's inputs")
    parser.add_argument("--stage", choices=STAGES, help="also take the settings that this stage reads first")
    parser.add_argument("--command-line", default="", help="names of the variables on make's command line")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_args()

    lines = file_lines(args.inputs)
    if args.stage:
        lines += setting_lines(args.stage, args.command_line.split())
    text = "".join(line + "\n" for line in lines)

    stamp = Path(args.stamp)
    old = stamp.read_text() if stamp.exists() else None
    if text == old:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = stamp.with_name(f"{stamp.name}.{os.getpid()}")
    temporary.write_text(text)

    # A new stamp takes the date of its newest input file, so that results already in
    # build/ are judged by dates once, as before the stamps.
    if old is None:
        newest = max((os.stat(path).st_mtime for path in args.inputs), default=0)
        os.utime(temporary, (newest, newest))
        print(f"{stamp}: new")
    else:
        changed = sorted({line.split()[-1] for line in set(old.splitlines()) ^ set(lines)})
        print(f"{stamp}: {' '.join(changed)} changed")
    os.replace(temporary, stamp)


if __name__ == "__main__":
    main()
