import re
import sys
from pathlib import Path

kind, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
text = source.read_text()
flop = re.search(r"^ (SDFH\w+) (\S+) +\(\.CLK\(([^)]+)\)", text, re.M)
if flop is None:
    sys.exit("no scan flop with a clock pin")

# the first scan flop loses its clock
if kind == "clock":
    start, end = flop.span(3)
    target.write_text(text[:start] + text[end:])
    print(f"disconnected {flop.group(2)}/CLK from {flop.group(3)} in {target}")

# the first scan flop names a cell that no library has
elif kind == "cell":
    start, end = flop.span(1)
    target.write_text(text[:start] + "SDFHx1_ASAP7_75t_UNKNOWN" + text[end:])
    print(f"{flop.group(2)} made a SDFHx1_ASAP7_75t_UNKNOWN in {target}")

else:
    sys.exit(f"unknown damage {kind}")
