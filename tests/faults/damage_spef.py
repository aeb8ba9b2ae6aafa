import re
import sys
from pathlib import Path

kind, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
text = source.read_text()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M))

# one net that drives a load inside the block, dropped whole
if kind == "remove":
    for section in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        connections = re.search(r"^\*CONN\n(.*?)^\*(CAP|RES|END)", section.group(0), re.M | re.S).group(1)
        if re.search(r"^\*I \S+ I ", connections, re.M) and re.search(r"^\*I \S+ O ", connections, re.M):
            net = section.group(1)
            target.write_text(text[:section.start()] + text[section.end():])
            print(f"removed net {names.get(net.lstrip('*'), net)} from {target}")
            break
    else:
        sys.exit("no net with a driver and a load inside the block")

# the file cut off halfway through a net
elif kind == "truncate":
    middle = text.index("*D_NET", len(text) // 2)
    cut = text.index("*RES", middle) + 5
    target.write_text(text[:cut])
    print(f"cut {target} at byte {cut} of {len(text)}")

else:
    sys.exit(f"unknown damage {kind}")
