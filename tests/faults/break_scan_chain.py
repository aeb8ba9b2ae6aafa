import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ *(SDFH\w+) +(\S+) +\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="copy of a routed netlist with one scan chain broken")
    parser.add_argument("fault", choices=["drop", "enable", "leak"],
                        help="drop: one scan input left open; enable: one scan enable tied low; "
                             "leak: scan_in[0] also drives the data input of one flop")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        sys.exit(f"no netlist {arguments.netlist}")
    text = Path(arguments.netlist).read_text()
    flops = list(INSTANCE.finditer(text))
    if not flops:
        sys.exit(f"no SDFH scan flops in {arguments.netlist}")

    flop = flops[len(flops) // 2]
    if arguments.fault == "drop":
        pin, replacement = "SI", ""
    elif arguments.fault == "enable":
        pin, replacement = "SE", "1'b0"
    else:
        # the leak sits behind the first buffer of scan_in[0], so the check has to follow buffers to find it
        buffer = re.search(r"\(\.A\(scan_in\[0\]\),\s*\.Y\(([^()]+)\)\);", text)
        if not buffer:
            sys.exit(f"scan_in[0] drives no buffer in {arguments.netlist}")
        pin, replacement = "D", buffer.group(1).strip()

    connections, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({replacement})", flop.group(3))
    if count != 1:
        sys.exit(f"{flop.group(2)} has {count} {pin} connections")

    damaged = text[:flop.start(3)] + connections + text[flop.end(3):]
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(damaged)
    action = {"drop": "left open", "enable": "tied low", "leak": f"moved to {replacement} behind scan_in[0]"}[arguments.fault]
    print(f"{pin} of {flop.group(2)} {action} in {arguments.output}")


if __name__ == "__main__":
    main()
