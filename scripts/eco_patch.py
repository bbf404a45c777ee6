#!/usr/bin/env python3
"""Writes the edits that give a laid-out netlist the changed registers of a new synthesis."""
import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-FxzXZ]+)|(\d+)|([(){},;.:\[\]])")
STATE_MASTER = re.compile(r"^(DFF|SDF|ICG|fakeram|fakeregfile)")
GENERATED = re.compile(r"^_\d+_$")
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# LIBRARY VIEWS
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "PIN" and master:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
    return directions


def read_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        with open_text(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if found and cell and pin:
                    functions[(cell, pin)] = compile_function(found.group(1))
    return functions


def compile_function(text):
    if re.search(r"[\^'|&]", text):
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# NETLISTS
def database_name(token, escaped):
    # The database keeps the brackets of escaped names escaped, and those of
    # bus bits plain.
    return token.replace("[", "\\[").replace("]", "\\]") if escaped else token


class Netlist:
    def __init__(self, path, directions):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.directions = directions
        text = open(path).read()
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            self.parse(statement)

    def tokens(self, statement):
        for match in TOKEN.finditer(statement):
            escaped, plain, constant, number, mark = match.groups()
            if escaped is not None:
                yield database_name(escaped, True)
            else:
                yield next(group for group in (plain, constant, number, mark) if group is not None)

    def parse(self, statement):
        tokens = list(self.tokens(statement))
        if not tokens or tokens[0] == "wire":
            return
        if tokens[0] == "assign":
            raise SystemExit(f"eco_patch: assign statements are not read: {statement.strip()[:80]}")
        if tokens[0] in ("input", "output"):
            names = tokens[1:]
            width = 1
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width = high - low + 1
                names = names[5:]
            for name in (name for name in names if name != ","):
                bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
                (self.inputs if tokens[0] == "input" else self.outputs).extend(bits)
            return
        master, name = tokens[0], tokens[1]
        if master not in self.directions:
            raise SystemExit(f"eco_patch: no LEF view of {master}")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        nets.append(tokens[position])
                    position += 1
                position += 1
            elif tokens[position] != ")":
                nets.append(tokens[position])
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if "'" in net:
                raise SystemExit(f"eco_patch: constant on {name}/{pin}")
            if self.direction(master, pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def direction(self, master, pin):
        direction = self.directions[master].get(pin.split("[")[0])
        if direction is None:
            raise SystemExit(f"eco_patch: {master} has no pin {pin}")
        return direction

    def is_state(self, name):
        master = self.cells[name][0]
        return bool(STATE_MASTER.match(master)) or (master.startswith("TIE") and not GENERATED.match(name))

    def input_pins(self, name):
        master, pins = self.cells[name]
        return [pin for pin in pins if self.direction(master, pin) != "output"]


# SIMULATION
def leaf_value(key):
    digest = hashlib.shake_256(key.encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


class Values:
    """Bit-parallel values of every net over random register and port states."""

    def __init__(self, netlist, functions, overrides=None):
        self.netlist = netlist
        self.functions = functions
        self.overrides = overrides or {}
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            waiting = [source for source in self.sources(top) if source not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            self.memo[top] = self.compute(top)
        return self.memo[net]

    def sources(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or self.netlist.is_state(driver[0]) and not self.is_tie(driver[0]):
            return []
        _, pins = self.netlist.cells[driver[0]]
        return [pins[pin] for pin in self.netlist.input_pins(driver[0])]

    def is_tie(self, name):
        return self.netlist.cells[name][0].startswith("TIE")

    def compute(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net not in self.netlist.inputs:
                raise SystemExit(f"eco_patch: net {net} has no driver")
            return leaf_value("port " + net)
        name, pin = driver
        master, pins = self.netlist.cells[name]
        if self.netlist.is_state(name) and not self.is_tie(name):
            return leaf_value(f"state {name} {pin}")
        function = self.functions.get((master, pin))
        if function is None:
            raise SystemExit(f"eco_patch: no function for {master}/{pin}")
        return function({pin.split("[")[0]: self.overrides.get((name, pin), self.memo.get(pins[pin]))
                         for pin in self.netlist.input_pins(name)})


# ROOTS
def roots(netlist):
    """Inputs of registers, clock gates and macros, and output ports."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_state(name):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "output" or pin in ("SI", "SE"):
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def tie_inputs(netlist, root):
    """Gate inputs in the combinational cone of a net that a tie cell drives, with the tie's value and name."""
    found = []
    seen = set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_state(driver[0]):
            continue
        _, pins = netlist.cells[driver[0]]
        for pin in netlist.input_pins(driver[0]):
            source = netlist.driver.get(pins[pin])
            master = netlist.cells[source[0]][0] if source else ""
            if master.startswith("TIEHI") or master.startswith("TIELO"):
                found.append((driver[0], pin, 1 if master.startswith("TIEHI") else 0, source[0]))
            else:
                stack.append(pins[pin])
    return sorted(found)


def tie_key(name):
    return re.sub(r"\.g_(one|zero)\.", ".", name)


def named_ties(netlist):
    """Value branch of each named tie cell, by its name without the branch."""
    return {tie_key(name): "one" in name.rsplit(".", 2)[-2]
            for name, (master, _) in netlist.cells.items()
            if master.startswith("TIE") and not GENERATED.match(name)}


def literal_brackets(pattern):
    return "".join({"[": "[[]", "]": "[]]"}.get(char, char) for char in pattern)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--registers", required=True, help="file of name patterns of the changed registers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout rewires (scan)")
    parser.add_argument("--base-synth", help="synthesis of the base release, for ties registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    layout = Netlist(args.layout, directions)
    new = Netlist(args.new, directions)
    # A plain pattern takes the register's new cone. "ties PATTERN" names
    # registers whose change is made by moving gate inputs between tie cells.
    patterns = []
    tie_patterns = []
    for line in open(args.registers):
        words = line.split("#")[0].split()
        if len(words) == 1:
            patterns.append(words[0])
        elif len(words) == 2 and words[0] == "ties":
            tie_patterns.append(words[1])
        elif words:
            raise SystemExit(f"eco_patch: unreadable register line: {line.strip()}")

    layout_values = Values(layout, functions)
    new_values = Values(new, functions)

    # CHANGED ROOTS
    # A listed register takes its new cone. Any other root must already have
    # its new function in the layout, or the list is incomplete.
    layout_roots = roots(layout)
    new_roots = roots(new)
    changed = []
    tie_roots = []
    compared = []
    unlisted = []
    used_patterns = set()
    for key in sorted(new_roots):
        name, pin = key
        if name == "port" and any(fnmatch.fnmatchcase(pin, literal_brackets(port)) for port in args.inserted):
            continue
        plain = name.replace("\\", "")
        listed = [pattern for pattern in patterns if fnmatch.fnmatchcase(plain, literal_brackets(pattern))]
        tied = [pattern for pattern in tie_patterns if fnmatch.fnmatchcase(plain, literal_brackets(pattern))]
        used_patterns.update(listed + tied)
        if name != "port" and name not in layout.cells:
            if not listed:
                unlisted.append(f"{name}/{pin} (new)")
            changed.append(key)
            continue
        if pin in CLOCK_PINS:
            continue
        if key not in layout_roots:
            raise SystemExit(f"eco_patch: the layout has no {name}/{pin}")
        same = new_values.of(new_roots[key]) == layout_values.of(layout_roots[key])
        compared.append(key)
        if listed:
            changed.append(key)
        elif tied:
            tie_roots.append(key)
            if not same:
                unlisted.append(f"{name}/{pin} (differs beyond its ties)")
        elif not same:
            unlisted.append(f"{name}/{pin}")
    for pattern in patterns + tie_patterns:
        if pattern not in used_patterns:
            raise SystemExit(f"eco_patch: the pattern {pattern} matches no register")
    if unlisted:
        print("eco_patch: these roots differ but are not listed as changed:", file=sys.stderr)
        for item in unlisted[:40]:
            print("  " + item, file=sys.stderr)
        raise SystemExit(f"eco_patch: {len(unlisted)} unlisted roots differ")

    # TIE REWIRING
    # The identification wrapper gives each bit its own tie cell, named by
    # bit and by value branch (g_one or g_zero). A bit whose branch differs
    # from the base synthesis has changed value. Random values can't show
    # that change, since the bit is read at one address only, so the root
    # of such a bit is rewired by rule: the new cone must hold that tie and
    # no other, and then every tie-driven gate input in the layout's cone
    # stems from it and moves to the other value. The proof is left to the
    # equivalence check of the final netlist.
    rewired = []
    if tie_roots:
        if args.base_synth is None:
            raise SystemExit("eco_patch: a ties register needs --base-synth")
        base = Netlist(args.base_synth, directions)
        old_branch = named_ties(base)
        new_branch = named_ties(new)
        for key in tie_roots:
            ties = {tie for _, _, _, tie in tie_inputs(new, new_roots[key])}
            flipped = [tie for tie in ties
                       if tie_key(tie) in old_branch and old_branch[tie_key(tie)] != new_branch[tie_key(tie)]]
            if not flipped:
                continue
            if len(ties) != 1:
                raise SystemExit(f"eco_patch: the cone of {key[0]}/{key[1]} holds more than the changed tie")
            inputs = tie_inputs(layout, layout_roots[key])
            if not inputs:
                raise SystemExit(f"eco_patch: the layout's cone of {key[0]}/{key[1]} has no tie input")
            for cell, pin, value, _ in inputs:
                rewired.append((cell, pin, 1 - value))
                print(f"eco_patch: {key[0]}/{key[1]} from tie {flipped[0]}: {cell}/{pin} to {1 - value}")
        final_values = Values(layout, functions, {(cell, pin): MASK if value else 0 for cell, pin, value in rewired})
        for key in compared:
            if key not in changed and final_values.of(layout_roots[key]) != new_values.of(new_roots[key]):
                raise SystemExit(f"eco_patch: after the tie rewiring {key[0]}/{key[1]} differs")

    # A new cone is copied whole, down to registers, macros and ports, so
    # that the patch holds exactly the logic of the new synthesis. Simulation
    # only tells which roots changed; matching inner nets by their values
    # was seen to pair a net with one that differs only on a rare address.
    edits = [f"tie {cell} {pin} {value}" for cell, pin, value in rewired]
    new_cells = {}
    new_nets = {}
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"eco_{prefix}_{counter[0]}"

    def port_net(port):
        """The net behind the layout's input buffers of a port."""
        net = port
        while len(layout.loads[net]) == 1:
            name, _ = layout.loads[net][0]
            master, pins = layout.cells[name]
            if not master.startswith("BUF"):
                break
            net = next(pins[pin] for pin in pins if layout.direction(master, pin) == "output")
        return net

    def create_state(name):
        master, pins = new.cells[name]
        edits.append(f"cell {name} {scan_twin(master)}")
        new_cells[name] = master
        for pin in pins:
            if new.direction(master, pin) == "output":
                net = fresh("net")
                new_nets[(name, pin)] = net
                edits.append(f"net {net}")
                edits.append(f"connect {name} {pin} {net}")

    def resolve(net):
        """The layout net that carries the new netlist's net."""
        driver = new.driver.get(net)
        if driver in new_nets:
            return new_nets[driver]
        if driver is not None and new.is_state(driver[0]):
            name, pin = driver
            if name not in layout.cells:
                create_state(name)
                return new_nets[driver]
            layout_net = layout.cells[name][1].get(pin)
            if layout_net is None:
                raise SystemExit(f"eco_patch: {name}/{pin} is open in the layout")
            return layout_net
        if driver is None:
            return port_net(net)
        name, pin = driver
        master, pins = new.cells[name]
        cell = fresh("cell")
        edits.append(f"cell {cell} {master}")
        new_cells[cell] = master
        output = fresh("net")
        new_nets[driver] = output
        edits.append(f"net {output}")
        edits.append(f"connect {cell} {pin} {output}")
        for input_pin in new.input_pins(name):
            edits.append(f"connect {cell} {input_pin} {resolve(pins[input_pin])}")
        return output

    sys.setrecursionlimit(100000)
    root_count = 0
    for name, pin in changed:
        if name == "port":
            raise SystemExit(f"eco_patch: output port {pin} changed; not supported")
        if name not in layout.cells and name not in new_cells:
            create_state(name)
        if pin in CLOCK_PINS:
            continue
        target = resolve(new_roots[(name, pin)])
        if name in layout.cells and layout.cells[name][1].get(pin) == target:
            continue
        edits.append(f"root {name} {pin} {target}")
        root_count += 1

    # CLOCKS OF NEW REGISTERS
    # A new register is named with one laid-out register of the same clock;
    # the layout hangs it on the tree of that clock.
    for name, master in sorted(new_cells.items()):
        if not STATE_MASTER.match(master) or "CLK" not in new.cells[name][1]:
            continue
        clock = new.cells[name][1]["CLK"]
        module = name.rsplit(".", 1)[0]
        partners = sorted(other for other, (_, pins) in new.cells.items()
                          if other in layout.cells and pins.get("CLK") == clock
                          and layout.cells[other][0].startswith("SDF"))
        if not partners:
            raise SystemExit(f"eco_patch: no laid-out register on the clock of {name}")
        near = [other for other in partners if other.startswith(module + ".")]
        edits.append(f"clock {name} {(near or partners)[0]}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(edits) + "\n")
    added = [cell for cell in new_cells]
    print(f"eco_patch: {len(changed)} changed roots, {root_count} reconnected, "
          f"{len(added)} cells added ({sum(1 for m in new_cells.values() if STATE_MASTER.match(m))} registers), "
          f"{len(new_nets)} nets added")


def scan_twin(master):
    found = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}" if found else master


if __name__ == "__main__":
    main()
