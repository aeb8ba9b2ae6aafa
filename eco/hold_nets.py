import argparse
import re
import sys


class DefError(Exception):
    pass


def layer_widths(tech_lef):
    widths = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer:
            routing = words[1] == "ROUTING"
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def rule_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if match:
        for block in match.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            if name:
                rules[name.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
    return rules


def box_text(layer, left, bottom, right, top):
    return f"+ RECT {layer} ( {left} {bottom} ) ( {right} {top} )"


# A regular route as special shapes: each segment as a rectangle with the
# regular wire's end extensions, each via in its own path, and each patch as a rectangle.
def special_wiring(route, default_widths, rule):
    tokens = route.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    vias = []
    index = 0
    layer = None
    width = 0
    previous = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            index += 1
            token = tokens[index]
        if token in default_widths:
            layer = token
            width = rule.get(layer, default_widths[layer]) if rule else default_widths[layer]
            previous = None
            index += 1
            while tokens[index] in ("TAPER", "TAPERRULE", "MASK"):
                if tokens[index] == "TAPER":
                    width = default_widths[layer]
                    index += 1
                else:
                    index += 2
            continue
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, extension)
            if previous is not None:
                (x1, y1, e1), (x2, y2, e2) = sorted([previous, point])
                half = width // 2
                if y1 == y2:
                    shapes.append((layer, x1 - e1, y1 - half, x2 + e2, y1 + half))
                elif x1 == x2:
                    shapes.append((layer, x1 - half, y1 - e1, x1 + half, y2 + e2))
                else:
                    raise DefError(f"diagonal segment on {layer}")
            previous = point
            continue
        if token == "RECT":
            left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
            index += 7
            continue
        if token == "VIRTUAL":
            previous = None
            index += 1
            continue
        if token in ("STYLE",):
            raise DefError(f"cannot hold a route with {token}")
        vias.append((layer, point[0], point[1], token))
        index += 1
    return shapes, vias


def special_lines(shapes, vias):
    lines = [box_text(*shape) for shape in shapes]
    for position, (layer, x, y, via) in enumerate(vias):
        keyword = "+ ROUTED" if position == 0 else "  NEW"
        lines.append(f"{keyword} {layer} 0 ( {x} {y} ) {via}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="turn every routed net but the given ones into a special net")
    parser.add_argument("tech_lef")
    parser.add_argument("placed", help="DEF of the whole design")
    parser.add_argument("output")
    parser.add_argument("nets", nargs="+", help="files of the nets that stay regular, one a line")
    arguments = parser.parse_args()

    default_widths = layer_widths(arguments.tech_lef)
    text = open(arguments.placed).read()
    rules = rule_widths(text)
    keep = set()
    for path in arguments.nets:
        keep |= {line.strip() for line in open(path) if line.strip()}

    nets_match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    special_match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
    if not nets_match or not special_match:
        print("FAIL the DEF has no NETS or SPECIALNETS section")
        return 1

    regular = []
    held = []
    for entry in re.findall(r"^    - .*?;\n", nets_match.group(2), re.S | re.M):
        name = entry.split()[1]
        routed = entry.find("+ ROUTED")
        if name in keep or routed < 0:
            regular.append(entry)
            continue
        head = entry[:routed].rstrip()
        rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        try:
            shapes, vias = special_wiring(entry[routed + len("+ ROUTED"):entry.rindex(";")], default_widths,
                                          rules.get(rule_name.group(1)) if rule_name else None)
        except DefError as error:
            print(f"FAIL net {name}: {error}")
            return 1
        lines = special_lines(shapes, vias)
        held.append(head + "\n" + "".join(f"      {line}\n" for line in lines) + "    ;\n")

    missing = keep - {entry.split()[1] for entry in regular}
    if missing:
        print(f"FAIL {len(missing)} nets to keep are not in the DEF: {', '.join(sorted(missing)[:5])}")
        return 1

    special_count = int(special_match.group(1)) + len(held)
    special_text = f"SPECIALNETS {special_count} ;\n{special_match.group(2)}{''.join(held)}END SPECIALNETS\n"
    nets_text = f"NETS {len(regular)} ;\n{''.join(regular)}END NETS\n"
    start, end = sorted([nets_match.span(), special_match.span()])
    pieces = {nets_match.span(): nets_text, special_match.span(): special_text}
    output = text[:start[0]] + pieces[start] + text[start[1]:end[0]] + pieces[end] + text[end[1]:]
    open(arguments.output, "w").write(output)
    print(f"{len(held)} nets held as special wiring, {len(regular)} left regular")
    return 0


if __name__ == "__main__":
    sys.exit(main())
