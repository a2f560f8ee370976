# =============================================================================
# spares_wires.py: net wiring read from DEF and written into OpenDB
# =============================================================================

import re


def def_nets(path, section="NETS"):
    """Each net of a DEF section as its whole text, tokens joined by one
    space, so that wiring written by the same writer compares exactly."""
    nets = {}
    inside = False
    name = None
    tokens = []
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith(f"{section} ")
                continue
            if line.startswith(f"END {section}"):
                break
            for token in line.split():
                if name is None:
                    if token != "-":
                        raise RuntimeError(f"{path}: {section} entry does not begin with '-': {line.strip()}")
                    name = ""
                    continue
                if name == "":
                    name = token
                    continue
                if token == ";":
                    nets[name] = " ".join(tokens)
                    name = None
                    tokens = []
                    continue
                tokens.append(token)
    if not inside:
        raise RuntimeError(f"{path}: no {section} section")
    return nets


def routing_paths(text):
    """The paths of a net's '+ ROUTED' wiring: each a layer and a list of
    steps (point, point with extension, via, rect)."""
    tokens = text.split()
    if "ROUTED" not in tokens:
        return []
    tokens = tokens[tokens.index("ROUTED") + 1:]
    paths = []
    index = 0
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            break
        if token == "NEW":
            index += 1
            continue
        if not paths or tokens[index - 1] in ("ROUTED", "NEW"):
            paths.append((token, []))
            index += 1
            continue
        steps = paths[-1][1]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            steps.append(("point", x, y) + tuple(int(value) for value in values[2:]))
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            steps.append(("rect",) + tuple(int(value) for value in values))
            index += 7
        elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
            raise RuntimeError(f"wiring keyword {token} is not written by this script")
        else:
            steps.append(("via", token))
            index += 1
    return paths


def write_wire(net, paths):
    """Writes the paths as the net's wire, as the DEF reader would."""
    import odb

    block = net.getBlock()
    tech = block.getTech()
    if net.getWire() is not None:
        raise RuntimeError(f"net {net.getName()} already has a wire")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer_name, steps in paths:
        layer = tech.findLayer(layer_name)
        if layer is None:
            raise RuntimeError(f"net {net.getName()}: layer {layer_name} is not in the technology")
        encoder.newPath(layer, "ROUTED")
        for step in steps:
            if step[0] == "point":
                encoder.addPoint(*step[1:])
            elif step[0] == "rect":
                encoder.addRect(*step[1:])
            elif tech.findVia(step[1]) is not None:
                encoder.addTechVia(tech.findVia(step[1]))
            elif block.findVia(step[1]) is not None:
                encoder.addVia(block.findVia(step[1]))
            else:
                raise RuntimeError(f"net {net.getName()}: via {step[1]} is not known")
    encoder.end()


def routing_text(text):
    """The wiring part of a net's DEF text."""
    found = re.search(r"\+ ROUTED .*", text)
    return found.group(0) if found else ""
