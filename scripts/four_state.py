import argparse
import json
import re
import sys
import time
from pathlib import Path

from scan_shift import CheckError, cell_model, read_liberty, run

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", re.M)


# iverilog cannot elaborate the RTL's variable part selects inside generate loops,
# so yosys writes the design out as plain verilog first, without its assertions
def convert(work, top, sources, blackboxes, timeout):
    script = work / "convert.ys"
    output = work / f"{top}.v"
    lines = [f"read_verilog -lib {path}" for path in blackboxes]
    lines += [
        f"read_slang {' '.join(str(path) for path in sources)} --top {top}",
        f"hierarchy -check -top {top}",
        "proc",
        "chformal -remove",
        "opt_clean",
        f"write_verilog -noattr {output}",
    ]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "convert.log", timeout)
    return output


def module_ports(path, top):
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(([^;]*)\);", text, re.M)
    if not start:
        raise CheckError(f"no module {top} in {path}")
    names = [name.strip() for name in start.group(1).split(",")]
    body = text[start.end():text.index("endmodule", start.end())]
    body = re.sub(r"^\s*function\b.*?^\s*endfunction\b", "", body, flags=re.M | re.S)
    declared = {}
    for direction, high, low, name in PORT.findall(body):
        declared.setdefault(name, (direction, abs(int(high) - int(low)) + 1 if high else 1))
    missing = [name for name in names if name not in declared]
    if missing:
        raise CheckError(f"no declaration of ports {', '.join(missing)} in {path}")
    return {name: declared[name] for name in names}


def bench(top, ports, clocks, resets, holds, cycles, work):
    lines = ["`timescale 1ps/1ps", "module four_state_bench;"]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] port_{name};")
    lines += [
        "  integer records;",
        "  integer samples;",
        "  integer cycle;",
        "  integer before;",
        "  reg checking;",
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{name}(port_{name})" for name in ports),
        "  );",
        "",
    ]
    for clock, period in clocks.items():
        lines += [
            "  initial begin",
            f"    port_{clock} = 0;",
            "    forever begin",
            f"      #{period // 2} port_{clock} = 1;",
            f"      #{period - period // 2} port_{clock} = 0;",
            "    end",
            "  end",
            "",
        ]
    main_clock = next(iter(clocks))
    lines += ["  initial begin", f'    records = $fopen("{work / "unknown.txt"}", "w");', "    samples = 0;",
              "    checking = 0;"]
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in clocks:
            lines.append(f"    port_{name} = {holds.get(name, 0)};")
    lines.append("    fork")
    for reset, (clock, edges) in resets.items():
        lines += [
            "      begin",
            f"        repeat ({edges}) @(posedge port_{clock});",
            f"        @(negedge port_{clock});",
            f"        port_{reset} = 1;",
            "      end",
        ]
    lines += [
        "    join",
        '    $fwrite(records, "released %0t\\n", $time);',
        "    checking = 1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1)",
        f"      @(posedge port_{main_clock});",
        f"    @(negedge port_{main_clock});",
        '    $fwrite(records, "samples %0d\\n", samples);',
        "    $fclose(records);",
        "    $finish;",
        "  end",
        "",
    ]
    # flops start unknown, so outputs must be unknown before the reset reaches them
    lines += ["  initial begin", f"    @(negedge port_{main_clock});", "    before = 0;"]
    for name, (direction, width) in ports.items():
        if direction == "output":
            lines.append(f"    if ((^port_{name}) === 1'bx) before = before + 1;")
    lines += ['    $fwrite(records, "before %0d\\n", before);', "  end", ""]

    # output checks on falling edges
    events = " or ".join(f"negedge port_{clock}" for clock in clocks)
    lines += [f"  always @({events}) begin", "    if (checking) begin", "      samples = samples + 1;"]
    for name, (direction, width) in ports.items():
        if direction == "output":
            lines.append(f"      if ((^port_{name}) === 1'bx)")
            lines.append(f'        $fwrite(records, "%0t {name} %b\\n", $time, port_{name});')
    lines += ["    end", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the RTL after reset with idle inputs")
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--source-root", default=".", help="directory that the file list is relative to")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="verilog model of a macro")
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_PS")
    parser.add_argument("--reset", action="append", required=True,
                        help="PORT:CLOCK:EDGES, active low, held for that many rising edges of its clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE instead of 0")
    parser.add_argument("--cycles", type=int, default=400, help="cycles of the first clock after reset")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    started = time.monotonic()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    design = json.loads(Path(arguments.design).read_text())
    root = Path(arguments.source_root)
    sources = [(root / name).resolve() for name in design["files"]]
    models = [Path(path).resolve() for path in arguments.model]
    for path in sources + models:
        if not path.is_file():
            raise CheckError(f"no file {path}")

    # standard cells in the RTL
    names = set()
    for path in sources:
        names |= set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", path.read_text()))
    library = read_liberty(arguments.liberty_dir, sorted(names)) if names else {}
    cells = work / "cells.v"
    cells.write_text("".join(cell_model(library[name]) for name in sorted(library)))

    converted = convert(work, arguments.top, sources, [cells] + models, arguments.timeout)
    initial = re.findall(r"^\s*initial\b.*", converted.read_text(), re.M)
    if initial:
        raise CheckError(f"the converted RTL gives {len(initial)} signals an initial value, first: {initial[0].strip()}")
    ports = module_ports(converted, arguments.top)

    # clocks and resets
    clocks = {}
    for item in arguments.clock:
        name, period = item.split("=")
        clocks[name] = int(period)
    resets = {}
    for item in arguments.reset:
        name, clock, edges = item.split(":")
        if clock not in clocks:
            raise CheckError(f"reset {name} names {clock}, which is not a clock")
        resets[name] = (clock, int(edges))
    holds = dict(item.split("=") for item in arguments.hold)
    for name in list(clocks) + list(resets) + list(holds):
        if ports.get(name, ("",))[0] != "input":
            raise CheckError(f"{arguments.top} has no input {name}")

    # simulation
    (work / "bench.v").write_text(bench(arguments.top, ports, clocks, resets, holds, arguments.cycles, work))
    simulation = work / "four_state.vvp"
    run(["iverilog", "-g2005", "-o", str(simulation), "-s", "four_state_bench", str(work / "bench.v"),
         str(converted), str(cells)] + [str(path) for path in models], work / "iverilog.log", arguments.timeout)
    run(["vvp", "-n", str(simulation)], work / "vvp.log", arguments.timeout)

    # unknown bits by port
    records = (work / "unknown.txt").read_text().splitlines()
    if len(records) < 3 or not records[-1].startswith("samples "):
        raise CheckError("the simulation ended before its last sample")
    marks = dict(line.split() for line in records if line.split()[0] in ("before", "released", "samples"))
    before = int(marks["before"])
    released = int(marks["released"])
    samples = int(marks["samples"])
    if samples < arguments.cycles:
        raise CheckError(f"only {samples} samples were taken")
    unknown = {}
    for line in records:
        if line.split()[0] in marks:
            continue
        moment, name, value = line.split()
        bits = {len(value) - 1 - index for index, bit in enumerate(value) if bit in "xXzZ"}
        first, seen, count = unknown.get(name, (int(moment), set(), 0))
        unknown[name] = (first, seen | bits, count + 1)

    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    main_clock = next(iter(clocks))
    print(f"four-state simulation of {arguments.top}: resets {', '.join(arguments.reset)}, released at "
          f"{released / 1000:.1f} ns, then {arguments.cycles} cycles of {main_clock}, {samples} samples of "
          f"{len(outputs)} outputs")
    for name in outputs:
        width = ports[name][1]
        if name in unknown:
            first, bits, count = unknown[name]
            listed = ",".join(str(bit) for bit in sorted(bits)[:8]) + (",..." if len(bits) > 8 else "")
            cycle = (first - released) // clocks[main_clock]
            print(f"FAIL {name} [{width}]: {len(bits)} bits unknown in {count} samples from cycle {cycle} "
                  f"after reset, bits {listed}")
        else:
            print(f"PASS {name} [{width}]")
    print(f"{before} of {len(outputs)} outputs unknown on the first falling edge of {main_clock}, "
          f"before the resets reach them")
    if before == 0:
        print("FAIL every output is known before reset, so the simulation does not start from unknown flops")
    verdict = "FAIL" if unknown or before == 0 else "PASS"
    print(f"FOUR-STATE {verdict} {arguments.top}: {len(outputs) - len(unknown)} of {len(outputs)} outputs known "
          f"after reset, {time.monotonic() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("FOUR-STATE FAIL")
        sys.exit(1)
