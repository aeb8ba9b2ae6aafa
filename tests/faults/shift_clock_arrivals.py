import shutil
import sys
from pathlib import Path

source, target, level, shift = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], float(sys.argv[4])

# the register arrivals of one partition moved later, at both corners
for session in ("func_slow", "func_fast"):
    (target / session).mkdir(parents=True, exist_ok=True)
    shutil.copy(source / session / "facts.tsv", target / session / "facts.tsv")
    lines = (source / session / "clock_arrivals.tsv").read_text().splitlines()
    moved = [lines[0]]
    for line in lines[1:]:
        pin, owner, late, early = line.split("\t")
        if owner == level:
            late, early = f"{float(late) + shift:.3f}", f"{float(early) + shift:.3f}"
        moved.append("\t".join((pin, owner, late, early)))
    (target / session / "clock_arrivals.tsv").write_text("\n".join(moved) + "\n")
    print(f"{session}: {level} registers {shift:+.1f} ps in {target / session}")
