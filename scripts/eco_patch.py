#!/usr/bin/env python3
"""Writes the edits that give a laid-out netlist the changed registers of a new synthesis."""
import argparse
import fnmatch
import gzip
import hashlib
import os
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
    return eval(f"lambda v, MASK: ({expression}) & MASK")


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
def leaf_value(key, patterns=PATTERNS, seed=""):
    digest = hashlib.shake_256((seed + key).encode()).digest(patterns // 8)
    return int.from_bytes(digest, "little")


class Values:
    """Bit-parallel values of every net over random register and port states."""

    def __init__(self, netlist, functions, overrides=None, patterns=PATTERNS, seed=""):
        self.netlist = netlist
        self.functions = functions
        self.overrides = overrides or {}
        self.patterns = patterns
        self.seed = seed
        self.mask = (1 << patterns) - 1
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
            return leaf_value("port " + net, self.patterns, self.seed)
        name, pin = driver
        master, pins = self.netlist.cells[name]
        if self.netlist.is_state(name) and not self.is_tie(name):
            return leaf_value(f"state {name} {pin}", self.patterns, self.seed)
        function = self.functions.get((master, pin))
        if function is None:
            raise SystemExit(f"eco_patch: no function for {master}/{pin}")
        return function({pin.split("[")[0]: self.overrides.get((name, pin), self.memo.get(pins[pin]))
                         for pin in self.netlist.input_pins(name)}, self.mask)


class Support(Values):
    """Registers, macros and ports in the fanin of every net, as bits of an integer."""

    def __init__(self, netlist, leaves):
        super().__init__(netlist, None)
        self.leaves = leaves

    def compute(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            key = "port " + net
        elif self.netlist.is_state(driver[0]) and not self.is_tie(driver[0]):
            key = f"state {driver[0]} {driver[1]}"
        else:
            found = 0
            for source in self.sources(net):
                found |= self.memo[source]
            return found
        return 1 << self.leaves.setdefault(key, len(self.leaves))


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


# MINIMAL PATCH
TREE_MASTER = re.compile(r"^(BUF|INV|CKINV)")
INVERTER = "INVx1_ASAP7_75t_R"
CONFIRM_SEED = "confirm "
CHECK_SEED = "check "


def clock_nets(netlist):
    """Nets of the clock tree: those at clock pins and every net through tree buffers and inverters on either side."""
    found = set()
    stack = [net for net, loads in netlist.loads.items() if any(pin in CLOCK_PINS for _, pin in loads)]
    stack += [port for port in netlist.inputs if port in CLOCK_PINS]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        driver = netlist.driver.get(net)
        if driver and TREE_MASTER.match(netlist.cells[driver[0]][0]):
            stack.extend(netlist.cells[driver[0]][1][pin] for pin in netlist.input_pins(driver[0]))
        for name, _ in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if TREE_MASTER.match(master):
                stack.extend(net for pin, net in pins.items() if netlist.direction(master, pin) == "output")
    return found


def weak(signature, mask, floor):
    """A signature that is one or zero on fewer than floor patterns says little about the net."""
    ones = bin(signature).count("1")
    return ones < floor or mask.bit_length() - ones < floor


def patched_netlist(layout, edits):
    """The layout netlist with an edit list applied, and the tie moves as constant inputs."""
    copy = Netlist.__new__(Netlist)
    copy.inputs = layout.inputs
    copy.outputs = layout.outputs
    copy.directions = layout.directions
    copy.cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
    ties = {}
    for line in edits:
        words = line.split()
        if words[0] == "cell":
            copy.cells[words[1]] = (words[2], {})
        elif words[0] in ("connect", "root"):
            copy.cells[words[1]][1][words[2]] = words[3]
        elif words[0] == "tie":
            ties[(words[1], words[2])] = int(words[3])
        elif words[0] not in ("net", "clock"):
            raise SystemExit(f"eco_patch: unknown edit {line}")
    copy.driver = {}
    copy.loads = defaultdict(list)
    for name, (master, pins) in copy.cells.items():
        for pin, net in pins.items():
            if copy.direction(master, pin) == "output":
                if net in copy.driver:
                    raise SystemExit(f"eco_patch: check: net {net} has two drivers after the edits")
                copy.driver[net] = (name, pin)
            else:
                copy.loads[net].append((name, pin))
    return copy, ties


def output_nets(netlist, name):
    master, pins = netlist.cells[name]
    return [net for pin, net in pins.items() if netlist.direction(master, pin) == "output"]


def unmatched_cells(netlist, values, other_signatures, clocks):
    count = 0
    for name in netlist.cells:
        nets = [net for net in output_nets(netlist, name) if net not in clocks]
        if any(values.of(net) not in other_signatures for net in nets):
            count += 1
    return count


def synthesis_difference(new, new_values, base, base_values):
    new_clocks = clock_nets(new)
    base_clocks = clock_nets(base)
    new_signatures = {new_values.of(net) for net in new.driver if net not in new_clocks}
    base_signatures = {base_values.of(net) for net in base.driver if net not in base_clocks}
    return (unmatched_cells(new, new_values, base_signatures, new_clocks),
            unmatched_cells(base, base_values, new_signatures, base_clocks))


def minimal_patch(args, layout, new, functions, changed, rewired, layout_values, new_values):
    mask = layout_values.mask
    floor = 16

    # LAYOUT NETS BY VALUE
    # Clock nets, spare cells and the spare clusters' tie nets are never
    # reused. A net that is constant or almost constant over the patterns is
    # matched only when a tie cell drives it in both netlists, because a rare
    # address decode looks constant and would pair with any tie or other rare
    # net.
    clocks = clock_nets(layout)
    index = defaultdict(list)
    for net, (name, _) in layout.driver.items():
        master = layout.cells[name][0]
        if net in clocks or name.startswith("spare_") or re.match(r"^spare_.*_tie0$", net):
            continue
        signature = layout_values.of(net)
        if signature in (0, mask):
            if not master.startswith("TIE") or "u_block_id" in name:
                continue
        elif weak(signature, mask, floor):
            continue
        index[signature].append(net)
    for port in layout.inputs:
        if port not in clocks and port not in layout.driver:
            index[layout_values.of(port)].append(port)
    for nets in index.values():
        nets.sort(key=lambda net: (len(layout.loads.get(net, [])), net))

    # New names carry the change's own prefix and go above every name of
    # that form in the layout, which holds those of release 1.1 as eco_*.
    name_form = re.compile(rf"^{re.escape(args.prefix)}_(cell|net)_(\d+)$")
    taken = [int(found.group(2)) for found in
             (name_form.match(name) for name in list(layout.cells) + list(layout.driver))
             if found]
    counter = [max(taken, default=0)]

    def fresh(prefix):
        counter[0] += 1
        return f"{args.prefix}_{prefix}_{counter[0]}"

    edits = [f"tie {cell} {pin} {value}" for cell, pin, value in rewired]
    new_cells = {}
    copies = {}
    resolved = {}
    reused = []

    def add_cell(master):
        cell = fresh("cell")
        edits.append(f"cell {cell} {master}")
        new_cells[cell] = master
        return cell

    def add_output(cell, pin):
        net = fresh("net")
        edits.append(f"net {net}")
        edits.append(f"connect {cell} {pin} {net}")
        return net

    def create_state(name):
        master, pins = new.cells[name]
        edits.append(f"cell {name} {scan_twin(master)}")
        new_cells[name] = master
        for pin in pins:
            if new.direction(master, pin) == "output":
                resolved[pins[pin]] = add_output(name, pin)

    # A candidate of the index must match again on a larger set of another
    # seed, and read the same registers, macros and ports, before it is
    # taken. The same support rejects the pairs that differ only in a rare
    # term of a removed or added input, which random values seldom reach.
    # The check below uses a third seed.
    wide = args.patterns * 4
    wide_mask = (1 << wide) - 1
    confirm_layout = Values(layout, functions, {(cell, pin): wide_mask if value else 0
                                                for cell, pin, value in rewired}, patterns=wide, seed=CONFIRM_SEED)
    confirm_new = Values(new, functions, patterns=wide, seed=CONFIRM_SEED)
    leaves = {}
    new_support = Support(new, leaves)
    layout_support = Support(layout, leaves)
    refuted = set()

    def confirmed(net, layout_net, inverted):
        if (new_support.of(net) == layout_support.of(layout_net)
                and confirm_new.of(net) == confirm_layout.of(layout_net) ^ (wide_mask if inverted else 0)):
            return True
        refuted.add((net, layout_net))
        return False

    def matches(net):
        signature = new_values.of(net)
        driver = new.driver.get(net)
        constant = driver is not None and new.cells[driver[0]][0].startswith("TIE")
        if weak(signature, mask, floor) and not constant:
            return [], []
        return ([other for other in index.get(signature, []) if confirmed(net, other, False)],
                [other for other in index.get(mask ^ signature, []) if confirmed(net, other, True)])

    def free(net):
        driver = new.driver.get(net)
        return net in resolved or driver is None or new.is_state(driver[0]) or bool(matches(net)[0])

    def resolve(net):
        if net in resolved:
            return resolved[net]
        driver = new.driver.get(net)
        if driver is not None and new.is_state(driver[0]):
            name, pin = driver
            if name not in layout.cells:
                create_state(name)
                return resolved[net]
            layout_net = layout.cells[name][1].get(pin)
            if layout_net is None:
                raise SystemExit(f"eco_patch: {name}/{pin} is open in the layout")
            resolved[net] = layout_net
            return layout_net
        equal, inverse = matches(net)
        if equal:
            # Among equal nets, one that fed the old cone of the same root
            # comes first, then the one with the fewest loads so far, so
            # that a buffered net such as a reset keeps its tree's fanout.
            near = [other for other in equal if other in context["cone"]]
            choice = min(near or equal, key=lambda other: (len(layout.loads.get(other, [])) + added_loads[other], other))
            reused.append((net, choice, False))
            if len(equal) == 1:
                resolved[net] = choice
            added_loads[choice] += 1
            return choice
        if driver is None:
            raise SystemExit(f"eco_patch: no laid-out net carries the port {net}")
        name, pin = driver
        master, pins = new.cells[name]

        # An inverter on the complement is taken only when copying the gate
        # would need more than the gate itself.
        if inverse and not all(free(pins[input_pin]) for input_pin in new.input_pins(name)):
            reused.append((net, inverse[0], True))
            cell = add_cell(INVERTER)
            resolved[net] = add_output(cell, "Y")
            edits.append(f"connect {cell} A {inverse[0]}")
            return resolved[net]

        if name in copies:
            resolved[net] = add_output(copies[name], pin)
            return resolved[net]
        cell = copies[name] = add_cell(master)
        resolved[net] = add_output(cell, pin)
        for input_pin in new.input_pins(name):
            edits.append(f"connect {cell} {input_pin} {resolve(pins[input_pin])}")
        return resolved[net]

    if INVERTER not in layout.directions or (INVERTER, "Y") not in functions:
        raise SystemExit(f"eco_patch: no views of {INVERTER}")
    sys.setrecursionlimit(100000)

    # CHANGED ROOTS
    # A listed root whose laid-out net already has the new value keeps it.
    def old_cone(net):
        found = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in found:
                continue
            found.add(top)
            driver = layout.driver.get(top)
            if driver is None or layout.is_state(driver[0]):
                continue
            _, pins = layout.cells[driver[0]]
            stack.extend(pins[input_pin] for input_pin in layout.input_pins(driver[0]))
        return found

    added_loads = defaultdict(int)
    context = {"cone": set()}
    root_count = 0
    for name, pin in changed:
        current_net = layout.cells[name][1].get(pin) if name in layout.cells else None
        context["cone"] = old_cone(current_net) if current_net is not None else set()
        if name == "port":
            raise SystemExit(f"eco_patch: output port {pin} changed; not supported")
        if name not in layout.cells and name not in new_cells:
            create_state(name)
        if pin in CLOCK_PINS:
            continue
        net = new.cells[name][1][pin]
        current = layout.cells[name][1].get(pin) if name in layout.cells else None
        if current is not None and current in matches(net)[0]:
            reused.append((net, current, False))
            continue
        target = resolve(net)
        if target == current:
            continue
        edits.append(f"root {name} {pin} {target}")
        root_count += 1
    edits.extend(clock_edits(layout, new, new_cells))

    # INDEPENDENT CHECK
    # The edits are applied to a copy of the layout netlist, which is compared
    # at every root with the new synthesis over patterns of another seed.
    # Every reused net must also match again on those patterns.
    patched, ties = patched_netlist(layout, edits)
    patched_values = Values(patched, functions, {key: wide_mask if value else 0 for key, value in ties.items()},
                            patterns=wide, seed=CHECK_SEED)
    check_values = Values(new, functions, patterns=wide, seed=CHECK_SEED)
    patched_roots = roots(patched)
    differing = []
    compared = 0
    for key, net in sorted(roots(new).items()):
        name, pin = key
        if pin in CLOCK_PINS or name == "port" and any(
                fnmatch.fnmatchcase(pin, literal_brackets(port)) for port in args.inserted):
            continue
        compared += 1
        if key not in patched_roots or patched_values.of(patched_roots[key]) != check_values.of(net):
            differing.append(f"{name}/{pin}")
    if differing:
        print("eco_patch: check: these roots of the patched layout differ from the new synthesis:", file=sys.stderr)
        for item in differing[:40]:
            print("  " + item, file=sys.stderr)
        raise SystemExit(f"eco_patch: check failed, {len(differing)} roots differ")
    unconfirmed = [(net, layout_net) for net, layout_net, inverted in reused
                   if check_values.of(net) != patched_values.of(layout_net) ^ (wide_mask if inverted else 0)]
    if unconfirmed:
        for net, layout_net in unconfirmed[:40]:
            print(f"  {net} on {layout_net}", file=sys.stderr)
        raise SystemExit(f"eco_patch: check failed, {len(unconfirmed)} reused nets do not match again")

    with open(args.out, "w") as stream:
        stream.write("\n".join(edits) + "\n")

    # FIGURES
    masters = defaultdict(int)
    for master in new_cells.values():
        masters[master] += 1
    lines = [
        f"patterns                   {args.patterns}, confirmed on {wide} ('{CONFIRM_SEED.strip()}'), "
        f"checked on {wide} ('{CHECK_SEED.strip()}')",
        f"matches refuted            {len(refuted)}",
        f"changed roots              {len(changed)}",
        f"roots reconnected          {root_count}",
        f"tie moves                  {len(rewired)}",
        f"roots compared             {compared}",
        f"nets reused                {len(reused)} ({len({net for _, net, _ in reused})} laid-out nets, "
        f"{sum(1 for *_, inverted in reused if inverted)} through an inverter)",
        f"cells added                {len(new_cells)} "
        f"({sum(1 for master in new_cells.values() if STATE_MASTER.match(master))} registers)",
    ]
    lines += [f"  {master:<24} {count}" for master, count in sorted(masters.items())]
    if args.base_synth:
        base = Netlist(args.base_synth, layout.directions)
        base_values = Values(base, functions, patterns=args.patterns)
        added, removed = synthesis_difference(new, new_values, base, base_values)
        lines.append(f"synthesis difference       {added} new cells without an equal net in the base, "
                     f"{removed} base cells without an equal net in the new")
    report = args.report or os.path.splitext(args.out)[0] + "_report.txt"
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        print("eco_patch: " + line)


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
    parser.add_argument("--minimal", action="store_true",
                        help="reuse every laid-out net that equals a net of the new cone, and copy only the rest")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns of the minimal patch")
    parser.add_argument("--report", help="figures of the minimal patch (default: beside --out)")
    parser.add_argument("--prefix", default="eco", help="first word of the minimal patch's cell and net names")
    args = parser.parse_args()
    if args.minimal and (args.patterns < 1024 or args.patterns % 64):
        raise SystemExit("eco_patch: --patterns must be a multiple of 64, at least 1024")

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

    width = args.patterns if args.minimal else PATTERNS
    layout_values = Values(layout, functions, patterns=width)
    new_values = Values(new, functions, patterns=width)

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
            # With more patterns the changed identification bit itself can show,
            # so the minimal patch compares tie roots after the rewiring only.
            if not same and not args.minimal:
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
        final_values = Values(layout, functions, {(cell, pin): layout_values.mask if value else 0
                                                  for cell, pin, value in rewired}, patterns=width)
        for key in compared:
            if key not in changed and final_values.of(layout_roots[key]) != new_values.of(new_roots[key]):
                raise SystemExit(f"eco_patch: after the tie rewiring {key[0]}/{key[1]} differs")
        layout_values = final_values

    if args.minimal:
        minimal_patch(args, layout, new, functions, changed, rewired, layout_values, new_values)
        return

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

    edits.extend(clock_edits(layout, new, new_cells))

    with open(args.out, "w") as stream:
        stream.write("\n".join(edits) + "\n")
    added = [cell for cell in new_cells]
    print(f"eco_patch: {len(changed)} changed roots, {root_count} reconnected, "
          f"{len(added)} cells added ({sum(1 for m in new_cells.values() if STATE_MASTER.match(m))} registers), "
          f"{len(new_nets)} nets added")


# CLOCKS OF NEW REGISTERS
def clock_edits(layout, new, new_cells):
    """A new register is named with one laid-out register of the same clock;
    the layout hangs it on the tree of that clock."""
    edits = []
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
    return edits


def scan_twin(master):
    found = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}" if found else master


if __name__ == "__main__":
    main()
