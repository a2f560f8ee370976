# =============================================================================
# eco1_compare.py: register comparison of two synthesized netlists
# =============================================================================

import hashlib
import json
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfrbp|sg13g2_s?lgcp|sg13g2_dll|sg13g2_IOPad|RM_IHPSG13_)")
TIE_CELLS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
RARE = PATTERNS // 50
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def is_output(master, pin):
    if master.startswith("RM_IHPSG13_"):
        return pin.startswith("A_DOUT")
    return pin in OUTPUT_PINS


# =============================================================================
# Cell functions
# =============================================================================
# Each output's Liberty function becomes a Python expression on integers
# that hold one bit a pattern.
def cell_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b0\b", "0", text)
                text = re.sub(r"\b1\b", "MASK", text)
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"MASK"})
                functions[(cell, pin)] = (names, compile(text, f"{cell}/{pin}", "eval"))
    return functions


# =============================================================================
# Netlist
# =============================================================================
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        current = None
        with open(path) as lines:
            for line in lines:
                match = PORT.match(line)
                if match and current is None:
                    direction, high, low, name = match.groups()
                    name = net_name(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(int(low), int(high) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (match.group(1), net_name(match.group(2)))
                    self.cells[current[1]] = {"master": current[0], "pins": {}}
                    continue
                if current is None:
                    continue
                match = PIN.match(line)
                if match:
                    pin, net = match.group(1), net_name(match.group(2))
                    if net:
                        self.cells[current[1]]["pins"][pin] = net
                    continue
                if line.strip() == ");":
                    current = None

        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if is_output(cell["master"], pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}
        self.values = {}

    def combinational(self, name):
        master = self.cells[name]["master"]
        return not SEQUENTIAL.match(master) and master not in TIE_CELLS

    # A net's signature is a hash of its driving logic down to registers,
    # ports, macros and ties, whose names stand for themselves.
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                key = f"port {current}" if current in self.ports else f"open {current}"
            elif not self.combinational(driver[0]):
                master = self.cells[driver[0]]["master"]
                key = f"tie {master}" if master in TIE_CELLS else f"leaf {driver[0]} {driver[1]}"
            else:
                cell = self.cells[driver[0]]
                inputs = sorted((pin, source) for pin, source in cell["pins"].items()
                                if not is_output(cell["master"], pin))
                missing = [source for _, source in inputs if source not in self.signatures]
                if missing:
                    stack.extend(missing)
                    continue
                key = " ".join([cell["master"], driver[1]] +
                               [f"{pin}={self.signatures[source]}" for pin, source in inputs])
            self.signatures[current] = hashlib.sha1(key.encode()).hexdigest()[:20]
            stack.pop()
        return self.signatures[net]

    # Random patterns on registers, ports and macros, the same for a name in
    # both netlists, give each net a value that equal functions share.
    def simulate(self, net, functions):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                value = leaf_value(f"port {current}")
            elif not self.combinational(driver[0]):
                master = self.cells[driver[0]]["master"]
                if master == "sg13g2_tiehi":
                    value = MASK
                elif master == "sg13g2_tielo":
                    value = 0
                elif driver[1] == "Q_N":
                    value = ~leaf_value(f"leaf {driver[0]} Q") & MASK
                else:
                    value = leaf_value(f"leaf {driver[0]} {driver[1]}")
            else:
                cell = self.cells[driver[0]]
                names, code = functions[(cell["master"], driver[1])]
                missing = [cell["pins"][name] for name in names if cell["pins"][name] not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                scope = {name: self.values[cell["pins"][name]] for name in names}
                scope["MASK"] = MASK
                value = eval(code, {}, scope) & MASK
            self.values[current] = value
            stack.pop()
        return self.values[net]

    def sinks(self):
        for name, cell in self.cells.items():
            if self.combinational(name) or cell["master"] in TIE_CELLS:
                continue
            for pin, net in cell["pins"].items():
                if not is_output(cell["master"], pin):
                    yield name, pin, net


def leaf_value(name):
    return random.Random(name).getrandbits(PATTERNS)


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > PATTERNS - RARE


# =============================================================================
# Proof of matched pairs
# =============================================================================
# Nets that the patterns call equal are proved so: both cones go into one
# miter over shared register, port and macro inputs, which Yosys turns into
# an AIG and ABC reduces by SAT-proved merging (fraig). A pair whose miter
# output becomes constant 0 is proved equal, and any other counts as
# different.
def cone_text(netlist, net, prefix, names, lines, seen, leaves):
    pending = [net]
    while pending:
        current = pending.pop()
        if (prefix, current) in seen:
            continue
        seen.add((prefix, current))
        wire = names.setdefault((prefix, current), f"{prefix}{len(names)}")
        driver = netlist.driver.get(current)
        if driver is None or not netlist.combinational(driver[0]):
            if driver is not None and netlist.cells[driver[0]]["master"] in TIE_CELLS:
                value = "1'b1" if netlist.cells[driver[0]]["master"] == "sg13g2_tiehi" else "1'b0"
                lines.append(f"  assign {wire} = {value};")
                continue
            if driver is None:
                key = f"port {current}"
            elif driver[1] == "Q_N":
                key = f"leaf {driver[0]} Q"
            else:
                key = f"leaf {driver[0]} {driver[1]}"
            leaf = leaves.setdefault(key, f"leaf{len(leaves)}")
            invert = "~" if driver is not None and driver[1] == "Q_N" else ""
            lines.append(f"  assign {wire} = {invert}{leaf};")
            continue
        cell = netlist.cells[driver[0]]
        pins = []
        for pin, source in sorted(cell["pins"].items()):
            if pin == driver[1]:
                pins.append(f".{pin}({wire})")
            elif is_output(cell["master"], pin):
                continue
            else:
                pins.append(f".{pin}({names.setdefault((prefix, source), f'{prefix}{len(names)}')})")
                pending.append(source)
        lines.append(f"  {cell['master']} c{len(lines)} ({', '.join(pins)});")


def prove(start, new, pairs, work):
    prove.round += 1
    if not pairs:
        return set()
    folder = os.path.join(work, f"round{prove.round}")
    os.makedirs(folder, exist_ok=True)
    names = {}
    lines = []
    seen = set()
    leaves = {}
    outputs = []
    for index, (old_net, new_net) in enumerate(pairs):
        cone_text(start, old_net, "o", names, lines, seen, leaves)
        cone_text(new, new_net, "n", names, lines, seen, leaves)
        outputs.append(f"  assign d{index} = {names[('o', old_net)]} ^ {names[('n', new_net)]};")
    ports = sorted(leaves.values()) + [f"d{index}" for index in range(len(pairs))]
    with open(os.path.join(folder, "miter.v"), "w") as out:
        out.write(f"module miter({', '.join(ports)});\n")
        for leaf in sorted(leaves.values()):
            out.write(f"  input {leaf};\n")
        for index in range(len(pairs)):
            out.write(f"  output d{index};\n")
        for wire in sorted(set(names.values())):
            out.write(f"  wire {wire};\n")
        out.write("\n".join(lines + outputs) + "\nendmodule\n")
    with open(os.path.join(folder, "miter.ys"), "w") as out:
        out.write(f"read_liberty -ignore_miss_func {LIBERTY}\n")
        out.write("read_verilog miter.v\nhierarchy -top miter\nflatten\nopt -full\ntechmap\naigmap\n")
        out.write("opt_clean\nwrite_aiger -map miter.map miter.aig\n")
    with open(os.path.join(folder, "miter.log"), "w") as out:
        subprocess.run(["yosys", "-s", "miter.ys"], cwd=folder, stdout=out, stderr=subprocess.STDOUT, check=True)
        subprocess.run(["yosys-abc", "-c", "read_aiger miter.aig; strash; print_stats; fraig; print_stats; "
                        "write_aiger reduced.aig"], cwd=folder, stdout=out, stderr=subprocess.STDOUT, check=True)

    order = {}
    with open(os.path.join(folder, "miter.map")) as lines_in:
        for line in lines_in:
            fields = line.split()
            if fields[0] == "output":
                order[int(fields[1])] = fields[3]
    with open(os.path.join(folder, "reduced.aig"), "rb") as aig:
        text = aig.read().split(b"\n")
    header = text[0].split()
    latches, count = int(header[3]), int(header[4])
    # Write_aiger leaves constant outputs out of the map, so those pairs
    # stay unproved.
    if header[0] != b"aig" or latches != 0 or count != len(pairs):
        raise SystemExit(f"eco1_compare: unexpected AIG from ABC in {folder}")
    proved = set()
    for position in range(count):
        literal = int(text[1 + position].split()[0])
        name = order.get(position)
        if literal == 0 and name is not None:
            proved.add(pairs[int(name.lstrip("d"))])
    print(f"eco1_compare: round {prove.round}, {len(proved)} of {len(pairs)} pairs proved equal")
    return proved


prove.round = 0


# =============================================================================
# Comparison
# =============================================================================
# A sink pin (register, clock gate, macro or pad input) has changed when its
# signature differs from the start netlist's, or when its cell is new. The
# patch is the new netlist's cone behind every changed pin, cut where a net
# has a signature that the start netlist also has.
def compare(start_path, new_path, work):
    functions = cell_functions(LIBERTY)
    start = Netlist(start_path)
    new = Netlist(new_path)

    # A start net is reused for a new one of the same structure, or of the
    # same simulated value once Yosys has proved the two equal. Nearly
    # constant values are left out, since random patterns tell little there.
    start_nets = {}
    start_values = {}
    for net in list(start.driver) + list(start.ports):
        start_nets.setdefault(start.signature(net), net)
        value = start.simulate(net, functions)
        if not rare(value):
            start_values.setdefault(value, net)
    proved = set()
    refused = set()

    def candidate(net):
        signature = new.signature(net)
        if signature in start_nets:
            return start_nets[signature], True
        old = start_values.get(new.simulate(net, functions))
        if old is None or (old, net) in refused:
            return None, False
        return old, (old, net) in proved

    removed_cells = sorted(name for name in start.cells
                           if not start.combinational(name) and name not in new.cells
                           and start.cells[name]["master"] not in TIE_CELLS)
    new_cells = sorted(name for name in new.cells
                       if not new.combinational(name) and name not in start.cells
                       and new.cells[name]["master"] not in TIE_CELLS)

    # Sink pins first: a pin is unchanged when its net has the structure of
    # the start pin's net, or is proved equal to it.
    pins = []
    to_prove = []
    for name, pin, net in new.sinks():
        old_net = start.cells[name]["pins"].get(pin) if name in start.cells else None
        if old_net is not None and start.signature(old_net) == new.signature(net):
            continue
        if old_net is not None and new.simulate(net, functions) == start.simulate(old_net, functions):
            to_prove.append((old_net, net))
        pins.append((name, pin, net, old_net))
    proved |= prove(start, new, to_prove, work)
    changed = [(name, pin, net) for name, pin, net, old_net in pins if (old_net, net) not in proved]

    # Then the cone behind the changed pins, cut at start nets, in rounds
    # until every value match that it uses is proved.
    for _ in range(8):
        reused = {}
        cone = set()
        asked = []
        pending = [net for _, _, net in changed]
        while pending:
            net = pending.pop()
            if net in reused:
                continue
            driver = new.driver.get(net)
            old, sure = candidate(net)
            if old is not None and not sure:
                asked.append((old, net))
            if old is not None:
                reused[net] = {"net": old, "driver": list(start.driver[old]) if old in start.driver else None}
                continue
            if driver is None or not new.combinational(driver[0]):
                reused[net] = {"net": net, "driver": list(driver) if driver else None}
                continue
            if driver[0] in cone:
                continue
            cone.add(driver[0])
            cell = new.cells[driver[0]]
            pending.extend(source for pin, source in cell["pins"].items()
                           if not is_output(cell["master"], pin))
        if not asked:
            break
        good = prove(start, new, asked, work)
        proved |= good
        refused |= set(asked) - good
    else:
        raise SystemExit("eco1_compare: the cone did not settle in eight rounds")

    ties = {net: new.cells[driver[0]]["master"] for net, driver in new.driver.items()
            if new.cells[driver[0]]["master"] in TIE_CELLS}
    siblings = {}
    for name, cell in new.cells.items():
        if name in start.cells and not new.combinational(name):
            for pin in ("CLK", "RESET_B"):
                if pin in cell["pins"]:
                    siblings.setdefault(f"{pin} {cell['pins'][pin]}", []).append(name)
    wanted = {f"{pin} {net}" for name in new_cells for pin, net in new.cells[name]["pins"].items()}

    return {
        "ties": ties,
        "siblings": {key: names for key, names in siblings.items() if key in wanted},
        "changed_pins": [[name, pin, net] for name, pin, net in sorted(changed)],
        "new_sequential": {name: new.cells[name] for name in new_cells},
        "removed_sequential": removed_cells,
        "cone": {name: new.cells[name] for name in sorted(cone)},
        "reused_nets": reused,
        "proved_pairs": len(proved),
        "refused_pairs": len(refused),
        "start_cells": len(start.cells),
        "new_cells": len(new.cells),
    }


if __name__ == "__main__":
    os.makedirs(sys.argv[4], exist_ok=True)
    result = compare(sys.argv[1], sys.argv[2], sys.argv[4])
    with open(sys.argv[3], "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)
    registers = sorted({name for name, _, _ in result["changed_pins"]})
    print(f"eco1_compare: {len(result['new_sequential'])} new sequential cells, "
          f"{len(result['removed_sequential'])} removed")
    print(f"eco1_compare: {len(result['changed_pins'])} changed sink pins on {len(registers)} cells")
    print(f"eco1_compare: {result['proved_pairs']} pairs proved equal, {result['refused_pairs']} refused")
    print(f"eco1_compare: {len(result['cone'])} cone cells to copy, {len(result['reused_nets'])} start nets reused")
    for name in registers:
        print(f"  changed {name}")
