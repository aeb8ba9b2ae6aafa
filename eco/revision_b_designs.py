import json
import pathlib
import sys

copy = pathlib.Path(sys.argv[1])
root = pathlib.Path(sys.argv[2]) if len(sys.argv) > 2 else copy

RUNS = 12
FROZEN_CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# Signoff reads every path from the project root, so the sources that the copy holds
# are named through it and the rest (documents, flow, constraints) stay where they are.
def moved(path):
    return str(root / path) if (copy / path).exists() else path


for name in ("ebr_partition", "ebr_top"):
    source = copy / "designs" / f"{name}.json"
    design = json.loads(source.read_text())

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])

    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench takes twelve runs at most, so runs that only Revision B's generator
    # writes take the place of the last frozen ones. A level's list may leave out a
    # frozen run that the other level keeps, so the added runs are those with no
    # file in the frozen cases.
    frozen = [entry.removeprefix("+test=") for entry in bench["plusargs"]]
    written = sorted(path.name.removesuffix(".stim.hex") for path in (copy / "tests" / "cases").glob("*.stim.hex"))
    added = [test for test in written if not (FROZEN_CASES / f"{test}.stim.hex").exists()]
    tests = frozen[:RUNS - len(added)] + added
    for test in frozen[RUNS - len(added):]:
        print(f"{name}: run {test} left out for {', '.join(added)}")
    bench["plusargs"] = [f"+test={test} +cases={root}/tests/cases" for test in tests]

    source.write_text(json.dumps(design, indent=2) + "\n")
