#!/usr/bin/env python3
# usage: noise_nets.py [--output REPORT] FINAL.def [BLOCK.lef ...]
# With no LEF given the level is read as one without hardened blocks.

import argparse
import fnmatch
import re
import sys

STANDARD_CELL = "*_ASAP7_75t_*"
KEPT_ORIENTATIONS = {"N", "FN", "S", "FS"}
SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
    "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS", "SLOTS", "SCANCHAINS",
    "STYLES", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT",
}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LAYER_NAME = r"[A-Za-z_][\w\-\[\]\.$]*"
WIRING_WORDS = {"TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK", "RECT", "VIRTUAL", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"}

# pins that put a net in a kind, as (master pattern, pin name without its bus index)
STATE_KINDS = [
    ("asynchronous resets", [(STANDARD_CELL, "SETN"), (STANDARD_CELL, "RESETN"), ("gemm_tile", "rst_n")]),
    ("scan enables", [("SDF*", "SE"), ("ICGx*", "SE"), ("gemm_tile", "scan_en")]),
    ("clock-gate enables", [("ICGx*", "ENA")]),
    ("SRAM controls", [("fakeram*", "ce_in"), ("fakeram*", "we_in"), ("fakeram*", "addr_in")]),
]
DATA_KINDS = [
    ("SRAM write data", [("fakeram*", "wd_in")]),
]


class InputError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.line_number = 0
        self.stream = self.read(path)
        self.ahead = []

    def read(self, path):
        with open(path) as lines:
            for line in lines:
                self.line_number += 1
                if "#" in line:
                    line = line.split("#", 1)[0]
                if '"' in line:
                    yield from quoted_split(line)
                    continue
                for token in line.split():
                    if len(token) > 1 and token.endswith(";"):
                        yield token[:-1]
                        yield ";"
                    else:
                        yield token

    def next(self, context):
        if self.ahead:
            return self.ahead.pop()
        token = next(self.stream, None)
        if token is None:
            raise InputError(f"{self.path}: the file ends inside {context}")
        return token

    def peek(self, context):
        token = self.next(context)
        self.ahead.append(token)
        return token

    def more(self):
        if self.ahead:
            return True
        token = next(self.stream, None)
        if token is None:
            return False
        self.ahead.append(token)
        return True

    def until(self, end, context):
        taken = []
        while True:
            token = self.next(context)
            if token == end:
                return taken
            taken.append(token)

    def where(self):
        return f"{self.path} line {self.line_number}"


def integer(word, tokens, context):
    try:
        return int(word)
    except ValueError:
        raise InputError(f"{tokens.where()}: {context} has {word} where a number must stand") from None


def quoted_split(line):
    for index, part in enumerate(line.split('"')):
        if index % 2:
            yield f'"{part}"'
        else:
            yield from part.split()


def read_lef(path, macros):
    tokens = Tokens(path)
    names = []
    while tokens.more():
        token = tokens.next("the LEF")
        if token == "PROPERTYDEFINITIONS":
            while not (tokens.next("PROPERTYDEFINITIONS") == "END" and tokens.peek("PROPERTYDEFINITIONS") == "PROPERTYDEFINITIONS"):
                pass
            tokens.next("PROPERTYDEFINITIONS")
        elif token == "MACRO":
            name = tokens.next("MACRO")
            macros[name] = read_macro(tokens, name)
            names.append(name)
        elif token == "END":
            if tokens.next("the LEF") == "LIBRARY":
                break
        elif token in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            name = tokens.next(token)
            while not (tokens.next(f"{token} {name}") == "END" and tokens.peek(f"{token} {name}") == name):
                pass
            tokens.next(token)
        else:
            tokens.until(";", f"LEF statement {token}")
    if not names:
        raise InputError(f"{path}: no MACRO")
    return names


def read_macro(tokens, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    context = f"MACRO {name}"
    while True:
        token = tokens.next(context)
        if token == "END":
            if tokens.next(context) != name:
                raise InputError(f"{tokens.where()}: MACRO {name} ends out of order")
            return macro
        if token == "SIZE":
            width, by, height, end = [tokens.next(context) for _ in range(4)]
            if by != "BY" or end != ";":
                raise InputError(f"{tokens.where()}: SIZE of {name} cannot be read")
            macro["size"] = (float(width), float(height))
        elif token == "ORIGIN":
            words = tokens.until(";", context)
            macro["origin"] = (float(words[0]), float(words[1]))
        elif token == "PIN":
            pin = tokens.next(context)
            macro["pins"][pin] = read_pin(tokens, name, pin)
        elif token == "OBS":
            while tokens.next(context) != "END":
                pass
        else:
            tokens.until(";", context)


def read_pin(tokens, macro, pin):
    direction = None
    use = "SIGNAL"
    shapes = []
    context = f"PIN {pin} of {macro}"
    while True:
        token = tokens.next(context)
        if token == "END":
            if tokens.peek(context) == pin:
                tokens.next(context)
                return {"direction": direction, "use": use, "shapes": shapes}
        elif token == "PORT":
            shapes += read_port(tokens, context)
        elif token == "DIRECTION":
            direction = tokens.next(context)
            tokens.until(";", context)
        elif token == "USE":
            use = tokens.next(context)
            tokens.until(";", context)
        else:
            tokens.until(";", context)


def read_port(tokens, context):
    shapes = []
    while True:
        token = tokens.next(context)
        if token == "END":
            return shapes
        words = tokens.until(";", context)
        if words[:1] == ["MASK"]:
            words = words[2:]
        if token in ("RECT", "POLYGON"):
            xs = [float(word) for word in words[0::2]]
            ys = [float(word) for word in words[1::2]]
            shapes.append((min(xs), min(ys), max(xs), max(ys)))
        elif token == "ITERATE" or (token == "VIA" and "ITERATE" in words):
            raise InputError(f"{tokens.where()}: {context} has an ITERATE shape")


def pin_band(name, macro):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    band = 0.0
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for low_x, low_y, high_x, high_y in pin["shapes"]:
            low_x, high_x = low_x + origin_x, high_x + origin_x
            low_y, high_y = low_y + origin_y, high_y + origin_y
            band = max(band, min(high_x, width - low_x, high_y, height - low_y))
    # Signal pins away from the edge would widen the band over real wiring.
    if band > 1.0:
        raise InputError(f"{name} has signal pins {band:.3f} um inside its outline, where pin access cannot be told from wiring over it")
    return band


def read_def(path, macros):
    tokens = Tokens(path)
    design = {"units": None, "components": {}, "nets": None, "blocks": [], "vias": set(), "vias_used": set()}
    while tokens.more():
        token = tokens.next("the DEF")
        if token == "END":
            if tokens.next("the DEF") == "DESIGN":
                break
            raise InputError(f"{tokens.where()}: END outside a section")
        if token == "UNITS":
            words = tokens.until(";", "UNITS")
            if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                raise InputError(f"{tokens.where()}: UNITS line cannot be read")
            design["units"] = integer(words[2], tokens, "UNITS")
        elif token == "COMPONENTS":
            read_components(tokens, design, macros)
        elif token == "VIAS":
            while not (tokens.next(token) == "END" and tokens.peek(token) == token):
                if tokens.peek(token) == "-":
                    tokens.next(token)
                    design["vias"].add(tokens.next(token))
            tokens.next(token)
        elif token == "NETS":
            if design["units"] is None:
                raise InputError(f"{path}: NETS comes before the UNITS line")
            design["nets"] = read_nets(tokens, design)
        elif token in SECTIONS:
            while not (tokens.next(token) == "END" and tokens.peek(token) == token):
                pass
            tokens.next(token)
        else:
            tokens.until(";", f"statement {token}")
    else:
        raise InputError(f"{path}: the file ends before END DESIGN")
    if design["nets"] is None:
        raise InputError(f"{path}: no NETS section")
    return design


def read_components(tokens, design, macros):
    declared = integer(tokens.until(";", "COMPONENTS")[0], tokens, "COMPONENTS")
    count = 0
    while True:
        token = tokens.next("COMPONENTS")
        if token == "END":
            if tokens.next("COMPONENTS") != "COMPONENTS":
                raise InputError(f"{tokens.where()}: COMPONENTS ends out of order")
            break
        if token != "-":
            raise InputError(f"{tokens.where()}: unexpected {token} in COMPONENTS")
        words = tokens.until(";", "COMPONENTS")
        if len(words) < 2:
            raise InputError(f"{tokens.where()}: a component without a master")
        name, master = words[0], words[1]
        count += 1
        design["components"][name] = master
        if fnmatch.fnmatchcase(master, STANDARD_CELL):
            continue
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            raise InputError(f"{tokens.where()}: component {name} has master {master}, whose size no given LEF holds")
        design["blocks"].append(block_outline(tokens, name, master, macro, words, design["units"]))
    if count != declared:
        raise InputError(f"{tokens.where()}: COMPONENTS declares {declared} and holds {count}")


def block_outline(tokens, name, master, macro, words, units):
    if units is None:
        raise InputError(f"{tokens.where()}: COMPONENTS comes before the UNITS line")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            place = words[index + 1:index + 6]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise InputError(f"{tokens.where()}: the placement of block {name} cannot be read")
            x, y = (integer(word, tokens, f"block {name}") for word in place[1:3])
            orientation = place[4]
            break
    else:
        raise InputError(f"{tokens.where()}: block {name} is not placed")
    if orientation not in KEPT_ORIENTATIONS:
        raise InputError(f"{tokens.where()}: block {name} has orientation {orientation}, which turns its outline")
    width, height = (round(side * units) for side in macro["size"])
    band = round(macro["band"] * units)
    return {
        "name": name,
        "master": master,
        "box": (x, y, x + width, y + height),
        "interior": (x + band, y + band, x + width - band, y + height - band),
    }


def read_nets(tokens, design):
    declared = integer(tokens.until(";", "NETS")[0], tokens, "NETS")
    nets = []
    while True:
        token = tokens.next("NETS")
        if token == "END":
            if tokens.next("NETS") != "NETS":
                raise InputError(f"{tokens.where()}: NETS ends out of order")
            break
        if token != "-":
            raise InputError(f"{tokens.where()}: unexpected {token} in NETS")
        nets.append(read_net(tokens, design))
    if len(nets) != declared:
        raise InputError(f"{tokens.where()}: NETS declares {declared} and holds {len(nets)}")
    return nets


def read_net(tokens, design):
    net = {"name": tokens.next("NETS"), "use": "SIGNAL", "pins": [], "length": 0, "over": 0, "over_blocks": set(), "routed": False}
    context = f"net {net['name']}"
    token = tokens.next(context)
    while token == "(":
        component = tokens.next(context)
        pin = tokens.next(context).replace("\\", "")
        token = tokens.next(context)
        if token == "+":
            if tokens.next(context) != "SYNTHESIZED":
                raise InputError(f"{tokens.where()}: {context} has an unknown connection option")
            token = tokens.next(context)
        if token != ")":
            raise InputError(f"{tokens.where()}: {context} has a connection that cannot be read")
        if component == "*":
            raise InputError(f"{tokens.where()}: {context} connects to every component ( * {pin} ), which is not expanded")
        if component != "PIN":
            net["pins"].append((component, pin))
        token = tokens.next(context)
    while token != ";":
        if token != "+":
            raise InputError(f"{tokens.where()}: {context} has {token} where an option must start")
        option = tokens.next(context)
        if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            net["routed"] = True
            token = read_wiring(tokens, design, net, context)
            continue
        if option == "USE":
            net["use"] = tokens.next(context)
        elif option in ("SOURCE", "NONDEFAULTRULE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "XTALK", "SHIELDNET"):
            tokens.next(context)
        elif option == "FIXEDBUMP":
            pass
        elif option == "PROPERTY":
            while tokens.peek(context) not in ("+", ";"):
                tokens.next(context)
        else:
            raise InputError(f"{tokens.where()}: {context} has option + {option}, which this script cannot read")
        token = tokens.next(context)
    return net


def read_wiring(tokens, design, net, context):
    blocks = design["blocks"]
    while True:
        layer = tokens.next(context)
        if not re.fullmatch(LAYER_NAME, layer):
            raise InputError(f"{tokens.where()}: {context} has {layer} where a layer must stand")
        token = tokens.next(context)
        if token == "TAPER":
            token = tokens.next(context)
        elif token == "TAPERRULE":
            tokens.next(context)
            token = tokens.next(context)
        if token == "STYLE":
            tokens.next(context)
            token = tokens.next(context)
        point = None
        while token not in ("NEW", "+", ";"):
            if token == "MASK":
                tokens.next(context)
            elif token in ("(", "VIRTUAL"):
                if token == "VIRTUAL" and tokens.next(context) != "(":
                    raise InputError(f"{tokens.where()}: {context} has a VIRTUAL point that cannot be read")
                words = tokens.until(")", context)
                if len(words) not in (2, 3):
                    raise InputError(f"{tokens.where()}: {context} has a point ( {' '.join(words)} )")
                if point is None and "*" in words[:2]:
                    raise InputError(f"{tokens.where()}: {context} starts a wire with a * coordinate")
                x = point[0] if words[0] == "*" else integer(words[0], tokens, context)
                y = point[1] if words[1] == "*" else integer(words[1], tokens, context)
                if point is not None and token == "(":
                    add_segment(net, blocks, point, (x, y), context, tokens)
                point = (x, y)
                if token == "(":
                    add_patch(net, blocks, (x, y, x, y))
            elif token == "RECT":
                words = tokens.until(")", context)
                if point is None or len(words) != 5 or words[0] != "(":
                    raise InputError(f"{tokens.where()}: {context} has a RECT that cannot be read")
                dx1, dy1, dx2, dy2 = (integer(word, tokens, context) for word in words[1:])
                add_patch(net, blocks, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            elif re.fullmatch(LAYER_NAME, token) and token not in WIRING_WORDS:
                if point is None:
                    raise InputError(f"{tokens.where()}: {context} places via {token} before any point")
                design["vias_used"].add(token)
                if tokens.peek(context) in ORIENTATIONS:
                    tokens.next(context)
            else:
                raise InputError(f"{tokens.where()}: {context} has {token} in its wiring")
            token = tokens.next(context)
        if token != "NEW":
            return token


def add_segment(net, blocks, start, end, context, tokens):
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        raise InputError(f"{tokens.where()}: {context} has a diagonal wire")
    net["length"] += abs(x2 - x1) + abs(y2 - y1)
    low_x, high_x = sorted((x1, x2))
    low_y, high_y = sorted((y1, y2))
    for block in blocks:
        left, bottom, right, top = block["interior"]
        if y1 == y2 and bottom < y1 < top:
            inside = min(high_x, right) - max(low_x, left)
        elif x1 == x2 and left < x1 < right:
            inside = min(high_y, top) - max(low_y, bottom)
        else:
            continue
        if inside > 0:
            net["over"] += inside
            net["over_blocks"].add(block["name"])


def add_patch(net, blocks, rectangle):
    low_x, low_y, high_x, high_y = rectangle
    for block in blocks:
        left, bottom, right, top = block["interior"]
        if low_x < right and high_x > left and low_y < top and high_y > bottom:
            net["over_blocks"].add(block["name"])


def kinds_present(design, macros, kinds):
    masters = set(design["components"].values())
    present = {}
    for kind, rules in kinds:
        present[kind] = False
        for master_pattern, pin in rules:
            for master in fnmatch.filter(masters, master_pattern):
                if master in macros and not any(bus_base(name) == pin for name in macros[master]["pins"]):
                    raise InputError(f"the LEF of {master} has no pin {pin}")
                present[kind] = True
    return present


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def classify(design, macros, kinds):
    components = design["components"]
    block_names = {block["name"] for block in design["blocks"]}
    members = {kind: [] for kind, _ in kinds}
    members["inputs of blocks"] = []
    members["wires over blocks"] = []
    members["clock nets"] = []
    for net in design["nets"]:
        net["block_input"] = False
        for component, pin in net["pins"]:
            if component not in components:
                raise InputError(f"net {net['name']} connects to {component}, which is not in COMPONENTS")
            if component not in block_names:
                continue
            master = components[component]
            if pin not in macros[master]["pins"]:
                raise InputError(f"net {net['name']} connects to pin {pin} of {component}, which the LEF of {master} does not have")
            if macros[master]["pins"][pin]["direction"] == "INPUT":
                net["block_input"] = True
        if net["use"] == "CLOCK":
            members["clock nets"].append(net)
            continue
        for kind, rules in kinds:
            if any(matches(components[component], pin, rules) for component, pin in net["pins"]):
                members[kind].append(net)
        if net["block_input"]:
            members["inputs of blocks"].append(net)
        if net["over_blocks"]:
            members["wires over blocks"].append(net)
    return members


def matches(master, pin, rules):
    base = bus_base(pin)
    return any(base == rule_pin and fnmatch.fnmatchcase(master, rule_master) for rule_master, rule_pin in rules)


def report(path, design, members, present, units):
    blocks = design["blocks"]
    nets = design["nets"]
    signals = [net for net in nets if net["use"] != "CLOCK"]
    unrouted = [net for net in signals if not net["routed"]]
    lines = [f"nets exposed to glitch noise with the layout tool's noise cures off, from {path}", ""]
    if blocks:
        counts = {}
        for block in blocks:
            counts[block["master"]] = counts.get(block["master"], 0) + 1
        lines.append("hardened blocks: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    else:
        lines.append("hardened blocks: none in this level")
    connected = sum(len(net["pins"]) > 1 for net in unrouted)
    if connected:
        lines.append(f"signal nets: {len(signals)} ({len(unrouted)} without wiring, {connected} of them with two or more component pins)")
    else:
        lines.append(f"signal nets: {len(signals)} ({len(unrouted)} without wiring, none with more than one component pin)")
    lines.append(f"clock nets (USE CLOCK): {len(members['clock nets'])}")
    technology_vias = sorted(design["vias_used"] - design["vias"])
    lines.append("vias not defined in the DEF, read as the technology's: " + (" ".join(technology_vias) or "none"))
    lines.append("")

    header = ("kind", "nets", "routed um", "over blocks um", "also block inputs", "also over blocks")
    rows = [header]
    for kind in members:
        if not present.get(kind, True) or (kind in ("inputs of blocks", "wires over blocks") and not blocks):
            rows.append((kind, "none in this level", "", "", "", ""))
            continue
        group = members[kind]
        length = sum(net["length"] for net in group) / units
        over = sum(net["over"] for net in group) / units
        if blocks:
            inputs = str(sum(net["block_input"] for net in group))
            crossing = str(sum(bool(net["over_blocks"]) for net in group))
            over_text = f"{over:.1f}"
        else:
            inputs = crossing = over_text = "-"
        rows.append((kind, str(len(group)), f"{length:.1f}", over_text, inputs, crossing))
    widths = [max(len(row[column]) for row in rows if row[2] or column == 0) for column in range(len(header))]
    for row in rows:
        if not row[2] and row is not header:
            lines.append(f"{row[0]:<{widths[0]}}  {row[1]}")
            continue
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append("")
    lines.append("The kinds overlap: a net counts in every kind whose pins or wiring it has, so the rows do not add up.")
    lines.append("Clock nets count in their own row only.")
    if blocks:
        lines.append("The last two columns give how many of a kind's nets also reach an input pin of a block,")
        lines.append("and how many also have wiring over a block.")
        lines.append("Wiring over a block is wiring inside its outline less the band at its edge that its signal pins")
        lines.append("occupy, so a wire that only lands on a pin of a block does not count as running over it.")
        lines.append("Pin bands: " + ", ".join(f"{master} {band:.3f} um" for master, band in sorted(design["bands"].items())) + ".")
        either = sum(net["block_input"] or bool(net["over_blocks"]) for net in nets if net["use"] != "CLOCK")
        lines.append(f"Signal nets that are inputs of blocks or run over blocks, or both: {either}.")
    for kind in present:
        if present[kind] and not members[kind]:
            lines.append(f"No net in this level is among the {kind}, since none of their pins is connected.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition", help="routed DEF of the level")
    parser.add_argument("lefs", nargs="*", help="LEF files of the hardened blocks placed in the level")
    parser.add_argument("--output", help="report file, written only when the whole DEF has been read")
    arguments = parser.parse_args()

    macros = {}
    files = {}
    for path in arguments.lefs:
        files[path] = read_lef(path, macros)
    for name, macro in macros.items():
        if macro["size"] is not None:
            macro["band"] = pin_band(name, macro)
    design = read_def(arguments.definition, macros)

    # every block LEF given must be used
    placed = {block["master"] for block in design["blocks"]}
    for path, names in files.items():
        if not placed & set(names):
            raise InputError(f"{arguments.definition}: no component of the masters in {path} ({', '.join(names)})")
    design["bands"] = {master: macros[master]["band"] for master in placed}

    kinds = STATE_KINDS + DATA_KINDS
    present = kinds_present(design, macros, kinds)
    members = classify(design, macros, kinds)
    text = report(arguments.definition, design, members, present, design["units"])
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text + "\n")
    else:
        print(text)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"noise_nets: {error}")
