import argparse
import gzip
import json
import random
import re
import subprocess
import sys
import time
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


# liberty functions

def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"cannot read liberty function {text!r}")
    return tokens


def parse_function(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    # liberty also reads two operands side by side as an AND
    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def either():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = either()
    if position != len(tokens):
        raise CheckError(f"cannot read liberty function {text!r}")
    return tree


def verilog_of(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_of(tree[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_of(term) for term in tree[1]) + ")"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


# liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.pin_roles = {}
        self.storage = None
        self.gating = None
        self.statetable = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def scan_pins(self):
        scan_in = [pin for pin, role in self.pin_roles.items() if role == "test_scan_in"]
        scan_enable = [pin for pin, role in self.pin_roles.items() if role == "test_scan_enable"]
        if not scan_in and "SI" in self.pins and "SE" in self.pins:
            return "SI", "SE"
        if scan_in and scan_enable:
            return scan_in[0], scan_enable[0]
        return None

    def is_scan_flop(self):
        return self.storage is not None and self.storage["kind"] == "ff" and self.scan_pins() is not None

    # buffer or inverter input
    def passes_through(self):
        if self.storage or self.gating or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        tree = self.functions.get(self.outputs[0])
        if tree is None:
            return None
        pin = self.inputs[0]
        if variables(tree) != {pin}:
            return None
        low, high = evaluate(tree, {pin: 0}), evaluate(tree, {pin: 1})
        if (low, high) == (0, 1):
            return pin, 0
        if (low, high) == (1, 0):
            return pin, 1
        return None


def cell_sections(text):
    heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M))
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        yield head.group(1), text[head.end():end]


def read_cell(name, body):
    cell = Cell(name)
    depth = 1
    pin = None
    pin_depth = None
    group = None
    group_depth = None
    for line in body.splitlines():
        stripped = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if opened:
            kind, arguments = opened.group(1), opened.group(2).replace('"', "").strip()
            if depth == 1 and kind == "pin":
                pin, pin_depth = arguments, depth + 1
            elif depth == 1 and kind in ("ff", "latch"):
                group = {"kind": kind, "variables": [part.strip() for part in arguments.split(",")]}
                group_depth = depth + 1
            elif depth == 1 and kind == "statetable":
                cell.statetable = True
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
        if attribute and not opened:
            key, value = attribute.group(1), attribute.group(2).strip()
            if depth == 1 and key == "clock_gating_integrated_cell":
                cell.gating = value
            elif pin is not None and depth == pin_depth:
                if key == "direction":
                    cell.pins[pin] = value
                elif key in ("function", "state_function"):
                    cell.functions[pin] = parse_function(value)
                elif key == "signal_type":
                    cell.pin_roles[pin] = value
                elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                    cell.pin_roles[pin] = key
            elif group is not None and depth == group_depth:
                group[key] = value
        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
        if group is not None and depth < group_depth:
            cell.storage = group
            group = None
        if depth <= 0:
            break
    return cell


def liberty_files(liberty_dir, vt):
    found = sorted(Path(liberty_dir).glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
    return [path for path in found if "_ccs_" not in path.name]


def read_liberty(liberty_dir, names):
    wanted = {}
    for name in names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if not match or match.group(1) not in VT_OF_SUFFIX:
            raise CheckError(f"no netlist, model or ASAP7 standard cell for {name}")
        wanted.setdefault(VT_OF_SUFFIX[match.group(1)], set()).add(name)
    cells = {}
    for vt, members in sorted(wanted.items()):
        files = liberty_files(liberty_dir, vt)
        if not files:
            raise CheckError(f"no {vt} TT liberty files in {liberty_dir}")
        for path in files:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as stream:
                text = stream.read()
            for name, body in cell_sections(text):
                if name in members and name not in cells:
                    cells[name] = read_cell(name, body)
    missing = sorted(set(names) - set(cells))
    if missing:
        raise CheckError(f"no liberty cell for {', '.join(missing)}")
    return cells


# simulation models

def clock_gate_model(cell):
    roles = {role: pin for pin, role in cell.pin_roles.items()}
    clock = roles.get("clock_gate_clock_pin")
    enable = roles.get("clock_gate_enable_pin")
    test = roles.get("clock_gate_test_pin")
    gated = roles.get("clock_gate_out_pin")
    if cell.gating not in ("latch_posedge", "latch_posedge_precontrol") or not (clock and enable and gated):
        raise CheckError(f"{cell.name}: clock gate of kind {cell.gating} is not modelled")
    latched = f"{enable} | {test}" if test else enable
    return [
        "  reg enable_latched;",
        f"  always @({clock} or {enable}{' or ' + test if test else ''})",
        f"    if (!{clock}) enable_latched = {latched};",
        f"  assign {gated} = {clock} & enable_latched;",
    ]


def storage_model(cell):
    storage = cell.storage
    state, *complement = storage["variables"]
    if storage.get("clear") or storage.get("preset"):
        raise CheckError(f"{cell.name}: flops with clear or preset are not modelled")
    # flops update with nonblocking assignments, so every leaf of the zero-delay
    # clock tree rises before any flop output moves and no shift races through
    lines = [f"  reg {state};"]
    if complement and complement[0]:
        lines.append(f"  wire {complement[0]} = ~{state};")
    if storage["kind"] == "ff":
        clock = parse_function(storage["clocked_on"])
        edge = "posedge"
        if clock[0] == "not":
            edge, clock = "negedge", clock[1]
        if clock[0] != "var":
            raise CheckError(f"{cell.name}: clock {storage['clocked_on']} is not modelled")
        lines.append(f"  always @({edge} {clock[1]}) {state} <= {verilog_of(parse_function(storage['next_state']))};")
    else:
        enable = verilog_of(parse_function(storage["enable"]))
        data = verilog_of(parse_function(storage["data_in"]))
        lines.append(f"  always @* if ({enable}) {state} <= {data};")
    return lines


def cell_model(cell):
    ports = [pin for pin, direction in cell.pins.items() if direction != "internal"]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in ports:
        if cell.pins[pin] not in ("input", "output"):
            raise CheckError(f"{cell.name}: pin {pin} of direction {cell.pins[pin]} is not modelled")
        lines.append(f"  {cell.pins[pin]} {pin};")
    if cell.gating:
        lines += clock_gate_model(cell)
    elif cell.statetable:
        raise CheckError(f"{cell.name}: state table without a clock gate kind is not modelled")
    else:
        if cell.storage:
            lines += storage_model(cell)
        for pin in cell.outputs:
            if pin not in cell.functions:
                raise CheckError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_of(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# netlist

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.M)


# types in use, defined, and used only without pins
def instantiated_types(paths):
    types, defined, connected = set(), set(), set()
    for path in paths:
        text = Path(path).read_text()
        defined |= set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M))
        for match in INSTANCE.finditer(text):
            types.add(match.group(1))
            if not match.group(3):
                connected.add(match.group(1))
    types -= KEYWORDS
    return types, defined, types - connected - defined


# nets and instances share one name space in a module
def shared_names(paths):
    shared = []
    for path in paths:
        for body in re.split(r"^\s*module\s+", Path(path).read_text(), flags=re.M)[1:]:
            module = re.match(r"[\w$]+", body).group(0)
            nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", body, re.M))
            instances = {match.group(2) for match in INSTANCE.finditer(body)}
            shared += [f"{module}.{name}" for name in sorted(nets & instances)]
    return shared


def run(command, log, timeout):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran longer than {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def flatten(work, top, netlists, library, models, timeout):
    script = work / "flatten.ys"
    output = work / "flat.json"
    lines = [f"read_verilog -lib {library}"]
    lines += [f"read_verilog -lib {model}" for model in models]
    lines += [f"read_verilog {netlist}" for netlist in netlists]
    lines += [f"hierarchy -check -top {top}", "flatten", f"write_json {output}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "flatten.log", timeout)
    design = json.loads(output.read_text())
    return design["modules"][top]


class Netlist:
    def __init__(self, module, cells):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.library = cells
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, instance in self.cells.items():
            for pin, direction in instance.get("port_directions", {}).items():
                if direction == "output":
                    for bit in instance["connections"].get(pin, []):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin)

    def port_bit(self, text):
        match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", text)
        name, index = match.group(1), match.group(2)
        port = self.ports.get(name)
        if port is None:
            raise CheckError(f"no port {name}")
        offset = port.get("offset", 0)
        width = len(port["bits"])
        if index is None:
            if width != 1:
                raise CheckError(f"port {name} is {width} bits wide, name one bit")
            return name, 0, port["bits"][0]
        position = int(index) - offset
        if port.get("upto"):
            position = width - 1 - position
        if not 0 <= position < width:
            raise CheckError(f"no bit {index} in port {name}")
        return name, position, port["bits"][position]

    def bit_name(self, name, position):
        port = self.ports[name]
        if len(port["bits"]) == 1:
            return name
        offset = port.get("offset", 0)
        index = len(port["bits"]) - 1 - position + offset if port.get("upto") else position + offset
        return f"{name}[{index}]"

    def expand(self, text):
        scan_in, scan_out = text.split(":")
        if "[" in scan_in or len(self.ports.get(scan_in, {}).get("bits", [])) == 1:
            return [(scan_in, scan_out)]
        for name in (scan_in, scan_out):
            if name not in self.ports:
                raise CheckError(f"no port {name}")
        width_in, width_out = len(self.ports[scan_in]["bits"]), len(self.ports[scan_out]["bits"])
        if width_in != width_out:
            raise CheckError(f"{scan_in} has {width_in} bits and {scan_out} {width_out}")
        return [(self.bit_name(scan_in, position), self.bit_name(scan_out, position)) for position in range(width_in)]

    # every input pin and output port on each net
    def load_map(self):
        loads = {}
        for name, port in self.ports.items():
            if port["direction"] != "input":
                for index, bit in enumerate(port["bits"]):
                    loads.setdefault(bit, []).append(("port", name, index))
        for name, instance in self.cells.items():
            directions = instance.get("port_directions", {})
            for pin, connected in instance["connections"].items():
                if directions.get(pin) != "output":
                    for bit in connected:
                        loads.setdefault(bit, []).append(("cell", name, pin))
        return loads

    # loads of a scan input, walked forward through buffers and inverters
    def scan_input_loads(self, scan_in, loads):
        _, _, start = self.port_bit(scan_in)
        pending = [start]
        seen = set()
        flops = []
        others = []
        buffers = 0
        inverters = 0
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, name, pin in loads.get(bit, []):
                if kind == "port":
                    others.append(f"port {self.bit_name(name, pin)}")
                    continue
                instance = self.cells[name]
                cell = self.library.get(instance["type"])
                through = cell.passes_through() if cell else None
                if through and pin == through[0]:
                    buffers += 1 - through[1]
                    inverters += through[1]
                    pending += instance["connections"][cell.outputs[0]]
                elif cell and cell.is_scan_flop() and pin == cell.scan_pins()[0]:
                    flops.append(name)
                else:
                    others.append(f"{pin} of {instance['type']} {name}")
        return {"flops": flops, "others": others, "buffers": buffers, "inverters": inverters}

    # port behind a pin through buffers and inverters only, and the inversion on the way
    def buffered_source(self, bit, memo):
        trail = []
        while True:
            if bit in memo:
                root, inversion = memo[bit]
                break
            if not isinstance(bit, int):
                root, inversion = f"constant {bit}", 0
                break
            source = self.driver.get(bit)
            if source is None:
                root, inversion = "undriven net", 0
                break
            if source[0] == "port":
                root, inversion = self.bit_name(source[1], source[2]), 0
                break
            instance = self.cells[source[1]]
            cell = self.library.get(instance["type"])
            through = cell.passes_through() if cell else None
            if not through or any(bit == visited for visited, _ in trail):
                root, inversion = f"{instance['type']} {source[1]}", 0
                break
            trail.append((bit, through[1]))
            bit = instance["connections"][through[0]][0]
        for visited, inverting in reversed(trail):
            inversion ^= inverting
            memo[visited] = (root, inversion)
        return root, inversion

    # clock port behind a pin
    def clock_root(self, bit, memo):
        trail = []
        root = None
        while root is None:
            if bit in memo:
                root = memo[bit]
                break
            trail.append(bit)
            source = self.driver.get(bit)
            if source is None:
                root = "undriven"
            elif source[0] == "port":
                root = self.bit_name(source[1], source[2])
            else:
                instance = self.cells[source[1]]
                cell = self.library.get(instance["type"])
                through = cell.passes_through() if cell else None
                if through:
                    bit = instance["connections"][through[0]][0]
                elif cell and cell.gating:
                    clock = next(pin for pin, role in cell.pin_roles.items() if role == "clock_gate_clock_pin")
                    bit = instance["connections"][clock][0]
                else:
                    root = f"{instance['type']} {source[1]}"
            if len(trail) > 10000:
                root = "loop"
        for visited in trail:
            memo[visited] = root
        return root

    # a chain is walked back from its output, since every net has one driver
    # but may fan out to several scan inputs through hold buffers
    def trace(self, scan_in, scan_out, memo):
        _, _, bit = self.port_bit(scan_out)
        stages = []
        inversions = 0
        buffers = 0
        inverters = 0
        lockups = 0
        seen = set()
        while True:
            if not isinstance(bit, int):
                return {"error": f"tied to constant {bit}", "flops": stages[::-1]}
            source = self.driver.get(bit)
            if source is None:
                return {"error": "undriven net", "flops": stages[::-1]}
            if source[0] == "port":
                start = self.bit_name(source[1], source[2])
                if start != scan_in:
                    return {"error": f"starts at {start}", "flops": stages[::-1]}
                break
            name, pin = source[1], source[2]
            if name in seen:
                return {"error": f"loops at {name}", "flops": stages[::-1]}
            seen.add(name)
            instance = self.cells[name]
            cell = self.library.get(instance["type"])
            if cell is None:
                return {"error": f"passes through {instance['type']} {name}", "flops": stages[::-1]}
            through = cell.passes_through()
            if through:
                buffers += 1 - through[1]
                inverters += through[1]
                inversions += through[1]
                input_pin = through[0]
            elif cell.is_scan_flop() and pin in cell.outputs:
                input_pin, enable_pin = cell.scan_pins()
                inversions += flop_inversion(cell, pin, input_pin, enable_pin)
                stages.append(name)
            elif cell.storage and cell.storage["kind"] == "latch" and pin in cell.outputs:
                data = parse_function(cell.storage["data_in"])
                if len(variables(data)) != 1:
                    return {"error": f"passes through latch {name} with data {cell.storage['data_in']}", "flops": stages[::-1]}
                input_pin = variables(data).pop()
                inversions += output_inversion(cell, pin) ^ (1 - evaluate(data, {input_pin: 1}))
                lockups += 1
            else:
                return {"error": f"passes through {instance['type']} {name}", "flops": stages[::-1]}
            connected = instance["connections"].get(input_pin, [])
            if not connected:
                return {"error": f"{input_pin} of {name} is unconnected", "flops": stages[::-1]}
            bit = connected[0]
        flops = stages[::-1]
        clocks = set()
        for flop in flops:
            instance = self.cells[flop]
            connected = instance["connections"].get(clock_pin(self.library[instance["type"]]), [])
            clocks.add(self.clock_root(connected[0], memo) if connected else "unconnected")
        return {"error": None, "flops": flops, "inverting": inversions % 2, "buffers": buffers,
                "inverters": inverters, "lockups": lockups, "clocks": sorted(clocks)}


def clock_pin(cell):
    return variables(parse_function(cell.storage["clocked_on"])).pop()


def output_inversion(cell, pin):
    state, *complement = cell.storage["variables"]
    tree = cell.functions[pin]
    return 1 - evaluate(tree, {state: 1, **({complement[0]: 0} if complement else {})})


# inversion with scan enable high
def flop_inversion(cell, pin, scan_pin, enable_pin):
    next_state = parse_function(cell.storage["next_state"])
    others = sorted(variables(next_state) - {scan_pin, enable_pin})
    results = set()
    for pattern in range(2 ** len(others)):
        values = {name: (pattern >> index) & 1 for index, name in enumerate(others)}
        values[enable_pin] = 1
        low = evaluate(next_state, {**values, scan_pin: 0})
        high = evaluate(next_state, {**values, scan_pin: 1})
        results.add((low, high))
    if results == {(0, 1)}:
        stored = 0
    elif results == {(1, 0)}:
        stored = 1
    else:
        raise CheckError(f"{cell.name}: next state does not follow {scan_pin} with {enable_pin} high")
    return stored ^ output_inversion(cell, pin)


# SI reaches no output and no other storage input with SE low
def ignores_scan_input(cell):
    scan_pin, enable_pin = cell.scan_pins()
    storage = cell.storage
    controls = [parse_function(storage[key]) for key in ("clocked_on", "clear", "preset") if storage.get(key)]
    if any(scan_pin in variables(tree) for tree in controls + list(cell.functions.values())):
        return False
    next_state = parse_function(storage["next_state"])
    others = sorted(variables(next_state) - {scan_pin, enable_pin})
    for pattern in range(2 ** len(others)):
        values = {name: (pattern >> index) & 1 for index, name in enumerate(others)}
        values[enable_pin] = 0
        if evaluate(next_state, {**values, scan_pin: 0}) != evaluate(next_state, {**values, scan_pin: 1}):
            return False
    return True


def scan_input_isolation(netlist, top, scan_inputs, enable_port):
    netlist.port_bit(enable_port)
    scan_flops = [name for name, instance in netlist.cells.items()
                  if instance["type"] in netlist.library and netlist.library[instance["type"]].is_scan_flop()]
    if not scan_flops:
        raise CheckError(f"no scan flops in {top}")

    # scan enable of every scan flop
    memo = {}
    enable_faults = {}
    for name in scan_flops:
        instance = netlist.cells[name]
        enable_pin = netlist.library[instance["type"]].scan_pins()[1]
        connected = instance["connections"].get(enable_pin, [])
        if not connected:
            enable_faults[name] = f"{enable_pin} unconnected"
            continue
        root, inversion = netlist.buffered_source(connected[0], memo)
        if root != enable_port:
            enable_faults[name] = f"{enable_pin} from {root}"
        elif inversion:
            enable_faults[name] = f"{enable_pin} from {enable_port} inverted"

    # scan input with scan enable low
    print(f"isolation of the scan inputs of {top} with {enable_port} low")
    leaking_types = set()
    flop_types = sorted({netlist.cells[flop]["type"] for flop in scan_flops})
    for name in flop_types:
        cell = netlist.library[name]
        ignored = ignores_scan_input(cell)
        if not ignored:
            leaking_types.add(name)
        scan_pin, enable_pin = cell.scan_pins()
        print(f"isolation {name}: next state {cell.storage['next_state']} "
              f"{'ignores' if ignored else 'depends on'} {scan_pin} with {enable_pin} low, {'PASS' if ignored else 'FAIL'}")
    print(f"isolation scan enable of {len(scan_flops)} scan flops: {len(scan_flops) - len(enable_faults)} follow "
          f"{enable_port} through buffers and inverters without inversion, {'FAIL' if enable_faults else 'PASS'}")
    for name in sorted(enable_faults)[:5]:
        print(f"isolation {name}: {enable_faults[name]}")

    # loads of each scan input
    print(f"{'isolation':<22} {'SI pins':>7} {'buffers':>7} {'inverters':>9} result")
    loads = netlist.load_map()
    isolated = 0
    for scan_in in scan_inputs:
        reach = netlist.scan_input_loads(scan_in, loads)
        problems = [f"reaches {other}" for other in reach["others"]]
        if not reach["flops"]:
            problems.append("reaches no scan input of a scan flop")
        for flop in reach["flops"]:
            if flop in enable_faults:
                problems.append(f"reaches {flop} with {enable_faults[flop]}")
            if netlist.cells[flop]["type"] in leaking_types:
                problems.append(f"reaches {flop}, whose next state depends on its scan input")
        shown = "; ".join(problems[:3]) + (f"; and {len(problems) - 3} more" if len(problems) > 3 else "")
        print(f"isolation {scan_in:<12} {len(reach['flops']):>7} {reach['buffers']:>7} {reach['inverters']:>9} "
              f"{'FAIL ' + shown if problems else 'PASS'}")
        isolated += not problems

    verdict = "PASS" if isolated == len(scan_inputs) and not enable_faults and not leaking_types else "FAIL"
    summary = [f"{isolated} of {len(scan_inputs)} scan inputs reach only scan flops that ignore them with {enable_port} low"]
    if enable_faults:
        summary.append(f"{len(enable_faults)} of {len(scan_flops)} scan flops with a scan enable other than {enable_port}")
    if leaking_types:
        summary.append(f"{len(leaking_types)} of {len(flop_types)} scan flop types that read their scan input "
                       "with the scan enable low")
    print(f"ISOLATION {verdict} {top}: {', '.join(summary)}")
    return verdict == "PASS"


# simulation

def bench(top, ports, chains, clocks, holds, length, work):
    lines = ["module scan_shift_bench;"]
    for name, port in ports.items():
        width = len(port["bits"])
        kind = "reg" if port["direction"] == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] port_{name};")
    lines += [
        f"  reg [{len(chains) - 1}:0] pattern [0:{length - 1}];",
        "  integer cycle;",
        "  integer samples;",
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{name}(port_{name})" for name in ports),
        "  );",
        "",
        "  task apply(input integer index);",
        "    begin",
    ]
    for chain, item in enumerate(chains):
        name, position = item["in_port"]
        lines.append(f"      port_{name}[{position}] = pattern[index][{chain}];")
    lines += [
        "    end",
        "  endtask",
        "",
        "  initial begin",
        f'    $readmemb("{work / "pattern.mem"}", pattern);',
        f'    samples = $fopen("{work / "samples.txt"}", "w");',
    ]
    for name, port in ports.items():
        if port["direction"] == "input":
            value = holds.get(name, 0)
            lines.append(f"    port_{name} = {value};")
    lines.append("    apply(0);")
    lines.append(f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      port_{clock} = 1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      port_{clock} = 0;")
    sample = ", ".join(f"port_{item['out_port'][0]}[{item['out_port'][1]}]" for item in chains)
    lines += [
        f'      $fwrite(samples, "{"%b" * len(chains)}\\n", {sample});',
        f"      if (cycle + 1 < {length}) apply(cycle + 1);",
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# shortest repeating lag
def observed_length(outputs, pattern, limit):
    inverted = pattern.translate(str.maketrans("01", "10"))
    for lag in range(1, limit):
        tail = outputs[lag - 1:]
        for inversion, source in ((0, pattern), (1, inverted)):
            if tail == source[:len(tail)]:
                return lag, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", action="append", required=True,
                        help="IN:OUT port bits of one chain, or two buses whose bits pair up")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--model", action="append", default=[], help="verilog model of a macro")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--balanced", action="store_true", help="chain lengths may differ by one flop at most")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--isolated-scan-inputs", action="store_true",
                        help="prove that each scan input reaches only the scan inputs of scan flops, which ignore it "
                             "with the scan enable low")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--extra-cycles", type=int,
                        help="shift cycles beyond the longest chain, by default its length again and 16")
    arguments = parser.parse_args()

    started = time.monotonic()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    failed_chains = 0

    for path in arguments.netlist + arguments.model:
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    shared = shared_names(arguments.netlist)
    if shared:
        raise CheckError(f"{len(shared)} names stand for both a net and an instance, which Verilog does not allow: "
                         + ", ".join(shared[:5]))

    # cell models and flat netlist
    types, defined, physical = instantiated_types(arguments.netlist + arguments.model)
    library = read_liberty(arguments.liberty_dir, sorted(types - defined - physical))
    models = work / "cells.v"
    # tap and filler instances have no pins, so they get empty modules instead of liberty cells
    models.write_text("".join(cell_model(library[name]) for name in sorted(library))
                      + "".join(f"module {name};\nendmodule\n" for name in sorted(physical)))

    module = flatten(work, arguments.top, [Path(path).resolve() for path in arguments.netlist], models,
                     [Path(path).resolve() for path in arguments.model], arguments.timeout)
    netlist = Netlist(module, library)

    holds = {}
    for item in arguments.hold:
        name, value = item.split("=")
        netlist.port_bit(name)
        holds[name] = int(value, 0)
    for clock in arguments.clock:
        netlist.port_bit(clock)

    # chains by structure
    pairs = [pair for text in arguments.chain for pair in netlist.expand(text)]
    if arguments.isolated_scan_inputs:
        if not scan_input_isolation(netlist, arguments.top, [scan_in for scan_in, _ in pairs], arguments.scan_enable):
            failures.append("scan inputs not proved isolated")
    memo = {}
    chains = []
    for scan_in, scan_out in pairs:
        item = netlist.trace(scan_in, scan_out, memo)
        item["in_port"] = netlist.port_bit(scan_in)[:2]
        item["out_port"] = netlist.port_bit(scan_out)[:2]
        item["name"] = f"{scan_in} -> {scan_out}"
        chains.append(item)

    scan_flops = {name for name, instance in netlist.cells.items()
                  if instance["type"] in library and library[instance["type"]].is_scan_flop()}
    other_storage = sorted(name for name, instance in netlist.cells.items()
                           if instance["type"] in library and library[instance["type"]].storage
                           and name not in scan_flops)
    chained = [flop for item in chains for flop in item["flops"]]
    twice = len(chained) - len(set(chained))
    unchained = scan_flops - set(chained)

    # shift simulation
    lengths = [len(item["flops"]) for item in chains]
    longest = max(lengths)
    extra = longest + 16 if arguments.extra_cycles is None else arguments.extra_cycles
    if extra < 32:
        raise CheckError(f"{extra} shift cycles beyond the longest chain are too few to tell its length")
    cycles = longest + extra
    generator = random.Random(arguments.seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]
    with open(work / "pattern.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(patterns[chain][cycle] for chain in reversed(range(len(chains)))) + "\n")
    (work / "bench.v").write_text(bench(arguments.top, netlist.ports, chains, arguments.clock, holds, cycles, work))
    simulation = work / "scan_shift.vvp"
    sources = [str(work / "bench.v"), str(models)] + [str(Path(path).resolve()) for path in arguments.model + arguments.netlist]
    run(["iverilog", "-g2005", "-o", str(simulation), "-s", "scan_shift_bench"] + sources,
        work / "iverilog.log", arguments.timeout)
    run(["vvp", "-n", str(simulation)], work / "vvp.log", arguments.timeout)
    rows = (work / "samples.txt").read_text().split()
    if len(rows) != cycles:
        raise CheckError(f"simulation wrote {len(rows)} of {cycles} samples")

    # verdict by chain
    print(f"scan shift of {arguments.top}: {len(chains)} chains, {cycles} shift cycles, "
          f"clocks {', '.join(arguments.clock)}, held {', '.join(arguments.hold) or 'nothing'}")
    print(f"{'chain':<28} {'flops':>6} {'lockups':>7} {'buffers':>7} {'inverters':>9} {'output':>8} "
          f"{'clock':<10} {'observed':>8} result")
    for chain, item in enumerate(chains):
        outputs = "".join(row[chain] for row in rows)
        seen = observed_length(outputs, patterns[chain], cycles - 16)
        seen_text = str(seen[0]) if seen else "none"
        problems = []
        if item["error"]:
            problems.append(item["error"])
        else:
            length = len(item["flops"])
            expected = "".join(str(int(bit) ^ item["inverting"]) for bit in patterns[chain][:cycles - length + 1])
            if outputs[length - 1:] != expected:
                problems.append("outputs differ from the shifted pattern")
            if len(item["clocks"]) != 1:
                problems.append(f"clocked from {', '.join(item['clocks'])}")
        polarity = "-" if item["error"] else ("inverted" if item["inverting"] else "true")
        clocks = "-" if item["error"] else ",".join(item["clocks"])
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        print(f"{item['name']:<28} {len(item['flops']):>6} {item.get('lockups', 0):>7} {item.get('buffers', 0):>7} "
              f"{item.get('inverters', 0):>9} {polarity:>8} {clocks:<10} {seen_text:>8} {result}")
        if problems:
            failed_chains += 1

    # coverage and balance
    print(f"scan flops {len(scan_flops)}, on chains {len(set(chained))}, off chains {len(unchained)}, "
          f"on two chains {twice}, other flops and latches {len(other_storage)}")
    if unchained:
        failures.append("scan flops off every chain: " + ", ".join(sorted(unchained)[:5]))
    if twice:
        failures.append("scan flops on more than one chain")
    if arguments.balanced and max(lengths) - min(lengths) > 1:
        failures.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures or failed_chains else "PASS"
    print(f"SCAN {verdict} {arguments.top}: {len(chains) - failed_chains} of {len(chains)} chains pass, "
          f"{time.monotonic() - started:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("SCAN FAIL")
        sys.exit(1)
