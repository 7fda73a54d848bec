#!/usr/bin/env python3
# =============================================================================
# plan_patch.py : bank-select patch of the routed netlist
# =============================================================================

import argparse
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict

# Patterns come in blocks, each with its own chance of a one for every
# input, so that wide AND and OR terms switch too.
BLOCK_BITS = 256
BLOCKS = 64
PATTERN_BITS = BLOCK_BITS * BLOCKS
MASK = (1 << PATTERN_BITS) - 1


def random_pattern():
    pattern = 0
    for block in range(BLOCKS):
        chance = random.randint(1, 15) if block else 8
        bits = 0
        for position in range(4):
            word = random.getrandbits(BLOCK_BITS)
            bits = (bits | word) if (chance >> position) & 1 else (bits & word)
        pattern |= bits << (block * BLOCK_BITS)
    return pattern

# =============================================================================
# Liberty
# =============================================================================


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clock_gate = False


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with open_text(path) as stream:
            for line in stream:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    direction = None
                    continue
                if line.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output" and pin not in cell.outputs:
                        cell.outputs[pin] = None
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None and direction == "output":
                    cell.outputs[pin] = match.group(1)
                    continue
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell.next_state = match.group(1)
    for cell in cells.values():
        cell.compiled = {}
        for pin, function in cell.outputs.items():
            if function is None or cell.next_state is not None or cell.clock_gate:
                continue
            if re.fullmatch(r"\s*[01]\s*", function):
                constant = MASK if function.strip() == "1" else 0
                cell.compiled[pin] = (lambda value: lambda v: value)(constant)
            else:
                cell.compiled[pin] = eval("lambda v: (" + python_expression(function) + ") & MASK")
        if cell.next_state is not None:
            cell.compiled_state = eval("lambda v: (" + python_expression(cell.next_state) + ") & MASK")
    return cells


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"\\(\S+)|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\(\*.*?\*\))|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, attribute, symbol = match.groups()
        if attribute:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("const", constant)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.aliases = []
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        self.parse(list(tokens(text)))

    def bits(self, stream, position):
        kind, value = stream[position]
        if kind == "symbol" and value == "{":
            result = []
            position += 1
            while True:
                part, position = self.bits(stream, position)
                result.extend(part)
                kind, value = stream[position]
                position += 1
                if value == "}":
                    return result, position
        if kind == "const":
            size, digits = value.split("'")
            bits = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0]])
            return ["1'b%d" % ((bits >> index) & 1) for index in reversed(range(int(size)))], position + 1
        position += 1
        if position < len(stream) and stream[position] == ("symbol", "["):
            index = stream[position + 1][1]
            if stream[position + 2] == ("symbol", ":"):
                high, low = int(index), int(stream[position + 3][1])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)], position + 5
            return ["%s[%s]" % (value, index)], position + 3
        if value in self.widths:
            high, low = self.widths[value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)], position
        return [value], position

    def parse(self, stream):
        position = 0
        while stream[position] != ("name", "module"):
            position += 1
        while stream[position] != ("symbol", ";"):
            position += 1
        position += 1
        while position < len(stream):
            kind, value = stream[position]
            if value == "endmodule":
                break
            if value in ("input", "output", "wire", "inout"):
                width = None
                position += 1
                if stream[position] == ("symbol", "["):
                    width = (int(stream[position + 1][1]), int(stream[position + 3][1]))
                    position += 5
                names = []
                while stream[position] != ("symbol", ";"):
                    if stream[position][0] == "name":
                        names.append(stream[position][1])
                    position += 1
                position += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                        high, low = width
                        step = -1 if high >= low else 1
                        expanded = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                    else:
                        expanded = [name]
                    if value == "input":
                        self.inputs.extend(expanded)
                    elif value == "output":
                        self.outputs.extend(expanded)
                continue
            if value == "assign":
                left, position = self.bits(stream, position + 1)
                right, position = self.bits(stream, position + 1)
                self.aliases.extend(zip(left, right))
                position += 1
                continue
            master = value
            name = stream[position + 1][1]
            position += 3
            pins = {}
            while stream[position] != ("symbol", ")"):
                if stream[position] == ("symbol", "."):
                    pin = stream[position + 1][1]
                    position += 3
                    if stream[position] == ("symbol", ")"):
                        position += 1
                        continue
                    connected, position = self.bits(stream, position)
                    position += 1
                    if len(connected) == 1:
                        pins[pin] = connected[0]
                    else:
                        for index, net in enumerate(connected):
                            pins["%s[%d]" % (pin, len(connected) - 1 - index)] = net
                else:
                    position += 1
            position += 2
            self.instances[name] = (master, pins)

        # An assigned net is the same signal as its source.
        alias = dict(self.aliases)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                while net in alias:
                    net = alias[net]
                pins[pin] = net
        self.alias = alias


# =============================================================================
# Simulation
# =============================================================================


def bare_pin(pin):
    return pin.split("[")[0]


# Each register's state, each input port and each macro output is a random
# pattern shared by all netlists under its name, and scan_en is held low.
class Model:

    def __init__(self, netlist, cells, free):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.endpoints = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if bare_pin(pin) in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.free = free
        self.values = {}

    def source(self, name, pin):
        master, _ = self.netlist.instances[name]
        cell = self.cells[master]
        if cell.next_state is not None:
            return "state:" + name
        if cell.clock_gate:
            return "clock:" + name
        if pin not in cell.compiled:
            return "pin:%s/%s" % (name, pin)
        return None

    def variable(self, key):
        if key not in self.free:
            self.free[key] = random_pattern()
        return self.free[key]

    def evaluate(self, overrides=None):
        overrides = overrides or {}
        values = {"1'b0": 0, "1'b1": MASK, "1'bx": 0, "1'bz": 0}
        for port in self.netlist.inputs:
            values[port] = 0 if port == "scan_en" else self.variable("port:" + port)
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if bare_pin(pin) in cell.outputs:
                    key = self.source(name, pin)
                    if key is not None:
                        values[net] = self.variable(key)
        order = []
        pending = {}
        waiting = defaultdict(list)
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or not cell.compiled or cell.next_state is not None or cell.clock_gate:
                continue
            inputs = [pins[pin] for pin in cell.inputs if pin in pins]
            for net in inputs:
                if net not in self.driver and net not in values:
                    sys.exit("plan_patch: %s in %s has no driver" % (net, self.netlist.path))
            count = 0
            for net in inputs:
                if net not in values:
                    waiting[net].append(name)
                    count += 1
            if count:
                pending[name] = count
            else:
                order.append(name)
        index = 0
        while index < len(order):
            name = order[index]
            index += 1
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            v = {}
            for pin in cell.inputs:
                net = pins.get(pin)
                value = values.get(net, 0)
                if (name, pin) in overrides:
                    value = overrides[(name, pin)](values)
                v[pin] = value
            for pin, function in cell.compiled.items():
                net = pins.get(pin)
                if net is None:
                    continue
                values[net] = function(v)
                for follower in waiting.pop(net, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        order.append(follower)
        if pending and max(pending.values()) > 0:
            stuck = sorted(name for name, count in pending.items() if count > 0)
            sys.exit("plan_patch: combinational loop through %s in %s" % (stuck[0], self.netlist.path))
        for left in self.netlist.alias:
            source = left
            while source in self.netlist.alias:
                source = self.netlist.alias[source]
            values[left] = values.get(source, 0)
        self.values = values
        self.endpoints = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            if cell.next_state is not None:
                v = {}
                for pin in cell.inputs:
                    v[pin] = values.get(pins.get(pin), 0)
                    if (name, pin) in overrides:
                        v[pin] = overrides[(name, pin)](values)
                self.endpoints["state:" + name] = cell.compiled_state(v)
            elif not cell.compiled or cell.clock_gate:
                for pin, net in pins.items():
                    if bare_pin(pin) in cell.outputs or pin.startswith("clk") or pin == "CLK":
                        continue
                    value = values.get(net, 0)
                    if (name, pin) in overrides:
                        value = overrides[(name, pin)](values)
                    self.endpoints["pin:%s/%s" % (name, pin)] = value
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                self.endpoints["port:" + port] = values.get(port, 0)
        return self.endpoints


def differences(first, second):
    return sorted(key for key in first if key in second and first[key] != second[key])


# =============================================================================
# Patch
# =============================================================================


def canonical(value):
    return (value ^ MASK, 0) if value & 1 else (value, 1)


def reach(model, net, memo):
    """Endpoints that a net reaches through combinational cells."""
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo and not expanded:
            continue
        followers = []
        found = set()
        for name, pin in model.loads.get(current, []):
            master, pins = model.netlist.instances[name]
            cell = model.cells[master]
            if cell.next_state is not None:
                if pin not in ("CLK", "SI", "SE"):
                    found.add("state:" + name)
            elif cell.clock_gate or not cell.compiled:
                found.add("pin:%s/%s" % (name, pin))
            else:
                followers.extend(pins[output] for output in cell.compiled if output in pins)
        if not expanded:
            memo[current] = None
            stack.append((current, True))
            stack.extend((follower, False) for follower in followers if follower not in memo)
            continue
        for follower in followers:
            found |= memo.get(follower) or set()
        if current in model.netlist.outputs:
            found.add("port:" + current)
        memo[current] = found
    return memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--frozen", required=True, help="frozen synthesis netlist")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--word", nargs="+", default=[],
                        help="PORT=NET, the word bus of a port as the frozen netlist names it")
    parser.add_argument("--bank-bits", type=int, default=3)
    parser.add_argument("--store", default="u_memory.u_store", help="instance of the local store")
    parser.add_argument("--plan", help="Tcl plan for the routed database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", action="store_true", help="compare the layout with the patched netlist only")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    report = open(arguments.report, "w")

    def say(text=""):
        print(text)
        report.write(text + "\n")

    free = {}
    frozen = Model(Netlist(arguments.frozen), cells, free)
    patched = Model(Netlist(arguments.patched), cells, free)
    layout = Model(Netlist(arguments.layout), cells, free)
    frozen_ends = dict(frozen.evaluate())
    patched_ends = dict(patched.evaluate())

    # Registers that synthesis left unnamed pair up by their next state,
    # one round for each level of such registers in a row.
    while True:
        first = {}
        for key in set(frozen_ends) - set(patched_ends):
            first.setdefault(frozen_ends[key], []).append(key)
        pairs = []
        for key in set(patched_ends) - set(frozen_ends):
            candidates = first.get(patched_ends[key], [])
            if key.startswith("state:") and len(candidates) == 1 and candidates[0].startswith("state:"):
                pairs.append((key[6:], candidates[0][6:]))
        if not pairs:
            break
        # The frozen name can belong to another cell of the patched netlist,
        # since unnamed cells are numbered in one sequence. That cell moves to
        # a free name first, as gate names carry no meaning here.
        instances = patched.netlist.instances
        for old, new in pairs:
            if new in instances:
                spare = new + "_patched"
                while spare in instances:
                    spare += "_"
                instances[spare] = instances.pop(new)
            instances[new] = instances.pop(old)
            say("paired unnamed register %s with %s" % (old, new))
        patched = Model(patched.netlist, cells, free)
        patched_ends = dict(patched.evaluate())
    layout_ends = dict(layout.evaluate())

    # ==========================================================================
    # Compare
    # ==========================================================================

    changed = set(differences(frozen_ends, patched_ends))
    only_frozen = sorted(set(frozen_ends) - set(patched_ends))
    only_patched = sorted(set(patched_ends) - set(frozen_ends))
    say("endpoints: %d frozen, %d patched, %d layout" % (len(frozen_ends), len(patched_ends), len(layout_ends)))
    say("endpoints only in the frozen netlist: %d" % len(only_frozen))
    say("endpoints only in the patched netlist: %d" % len(only_patched))
    for key in only_frozen[:20] + only_patched[:20]:
        say("  unmatched %s" % key)
    say("endpoints whose function changed: %d" % len(changed))
    groups = defaultdict(int)
    for key in changed:
        groups[re.sub(r"u_bank\d", "u_bank*", re.sub(r"\[\d+\]", "[*]", key.split("$")[0]))] += 1
    for key in sorted(groups):
        say("  changed %-70s %d" % (key, groups[key]))

    if arguments.check:
        missing = sorted(set(patched_ends) - set(layout_ends))
        wrong = differences(layout_ends, patched_ends)
        say("layout against patched netlist: %d endpoints differ, %d missing" % (len(wrong), len(missing)))
        for key in wrong[:40] + missing[:40]:
            say("  differs %s" % key)
        report.close()
        sys.exit(1 if wrong or missing else 0)

    stale = differences(layout_ends, frozen_ends)
    say("layout against frozen netlist: %d endpoints differ" % len(stale))
    for key in stale[:20]:
        say("  differs %s" % key)
    if stale:
        sys.exit("plan_patch: the layout does not implement the frozen netlist")

    # ==========================================================================
    # Word bits and their nets in the layout
    # ==========================================================================

    classes = defaultdict(list)
    for net, value in layout.values.items():
        if not net.startswith("1'b"):
            key, polarity = canonical(value)
            classes[key].append((net, polarity))

    # Each net of a function, in either polarity; 1 marks the true one.
    def word_nets(value):
        key, polarity = canonical(value)
        return {net: int(pol == polarity) for net, pol in classes.get(key, [])}

    def is_repeater(master):
        return re.match(r"(BUF|INV|HB)", master) is not None

    # The bank bit of a port is its word bit XOR the word bit three places
    # up. A port's word can be a mux of several sources, and the XOR then
    # goes on each source register, ahead of the mux and its select logic,
    # so that the late select is not followed by a gate. The source registers
    # of a bit are those that feed that word bit and no other bank bit, and
    # each one's partner is the register of the same name three bits up.
    def support(model, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = model.driver.get(current)
            if driver is None:
                continue
            master, pins = model.netlist.instances[driver[0]]
            cell = cells[master]
            if cell.next_state is not None:
                found.add(driver[0])
            elif cell.compiled:
                stack.extend(pins[pin] for pin in cell.inputs if pin in pins)
        return found

    def partner_name(register, offset):
        match = re.match(r"^(.*)\[(\d+)\](.*)$", register)
        if not match:
            return None
        return "%s[%d]%s" % (match.group(1), int(match.group(2)) + offset, match.group(3))

    bits = arguments.bank_bits
    entries = {}
    for entry in arguments.word:
        side, bus = entry.split("=")
        supports = []
        for bit in range(bits):
            name = "%s[%d]" % (bus, bit)
            if name not in frozen.values:
                sys.exit("plan_patch: %s is not named in the frozen netlist" % name)
            supports.append(support(frozen, name))
        for bit in range(bits):
            others = set().union(*[supports[other] for other in range(bits) if other != bit])
            sources = sorted(supports[bit] - others)
            if not sources:
                sys.exit("plan_patch: %s[%d] has no register of its own" % (bus, bit))
            for register in sources:
                partner = partner_name(register, bits)
                if partner not in frozen.netlist.instances or partner in set().union(*supports):
                    sys.exit("plan_patch: %s of %s[%d] has no partner register" % (register, bus, bit))

                # Both are taken in the polarity of the register's QN.
                old = frozen.free["state:" + register]
                partner_value = frozen.free["state:" + partner] ^ MASK
                nets = word_nets(old)
                partners = word_nets(partner_value)
                say("%s bit %d: %s, %d nets; partner %s, %d nets (%d true)"
                    % (side, bit, register, len(nets), partner, len(partners), sum(partners.values())))
                if not partners:
                    sys.exit("plan_patch: %s is no net of the layout" % partner)
                entries[(side, bit, register)] = {
                    "id": len(entries), "side": side, "bit": bit, "register": register, "old": old,
                    "partner": partner_value, "nets": nets, "partners": partners}

    # Loads of each word net: scan inputs, repeaters of the same bit, and
    # leaves, whose new input is chosen below.
    for entry in entries.values():
        entry["loads"] = {}
        entry["parent"] = {}
        for net in entry["nets"]:
            loads = {"scan": [], "child": [], "leaf": []}
            for name, pin in layout.loads.get(net, []):
                master, pins = layout.netlist.instances[name]
                cell = cells[master]
                outputs = [pins[p] for p in cell.compiled if p in pins]
                if cell.next_state is not None and pin in ("SI", "SE"):
                    loads["scan"].append((name, pin))
                elif is_repeater(master) and outputs and outputs[0] in entry["nets"]:
                    loads["child"].append((name, pin))
                    entry["parent"][outputs[0]] = net
                else:
                    loads["leaf"].append((name, pin))
            entry["loads"][net] = loads

    # A leaf on the way to the local store takes the new bit, and one that
    # only reaches other logic (a register index, an address increment)
    # keeps the old one.
    memo = {}
    store = re.compile(r"(state|pin):%s\." % re.escape(arguments.store))

    def gate_ends(name, pin):
        master, pins = layout.netlist.instances[name]
        outputs = [pins[p] for p in cells[master].compiled if p in pins]
        if not outputs:
            return {"state:" + name, "pin:%s/%s" % (name, pin)}
        return set().union(*[reach(layout, output, memo) for output in outputs])

    choice = {}
    needs = {}
    for entry in entries.values():
        for net, polarity in entry["nets"].items():
            needs[net] = []
            for load in entry["loads"][net]["leaf"]:
                choice[load] = any(store.match(end) for end in gate_ends(*load))
                needs[net].append((load, choice[load]))

    def overrides_of(choice):
        overrides = {}
        for entry in entries.values():
            for net, polarity in entry["nets"].items():
                target = entry["old"] ^ entry["partner"]
                for load in entry["loads"][net]["leaf"]:
                    if choice[load]:
                        overrides[load] = (lambda value: lambda values: value)(target if polarity else target ^ MASK)
        return overrides

    # Wrong endpoints, and the wrong pattern bits over all of them, which
    # fall with each bit of a compare that is mended.
    def mismatches(choice):
        layout.evaluate(overrides_of(choice))
        wrong = set(differences(layout.endpoints, patched_ends))
        weight = sum((layout.endpoints[key] ^ patched_ends[key]).bit_count() for key in wrong)
        return wrong, weight

    # The port conflict compare lies beyond the store, so its leaves start
    # on the old bit. The leaves on the way to wrong endpoints then try the
    # other choice, all together, then those of one source together, then
    # one by one, and a change stays when fewer pattern bits are wrong.
    leaf_entry = {load: entry for entry in entries.values()
                  for net in entry["nets"] for load in entry["loads"][net]["leaf"]}
    wrong, weight = mismatches(choice)
    say("leaves on the way to the store moved: %d endpoints differ from the patched netlist" % len(wrong))
    for size in ("all", "source", "leaf"):
        improved = True
        while wrong and improved:
            improved = False
            members = [load for load in sorted(choice) if gate_ends(*load) & wrong]
            if size == "all":
                groups = [members] if members else []
            elif size == "source":
                groups = [[load for load in members if leaf_entry[load] is entry] for entry in entries.values()]
                groups = [group for group in groups if group]
            else:
                groups = [[load] for load in members]
            for group in groups:
                for value in (True, False):
                    trial = {**choice, **{load: value for load in group}}
                    if trial == choice:
                        continue
                    result = mismatches(trial)
                    if result[1] < weight:
                        choice = trial
                        wrong, weight = result
                        improved = True
                        say("  %d leaves %s: %d endpoints differ" % (len(group), "move" if value else "stay", len(wrong)))
                        break
                if not wrong:
                    break
    for entry in entries.values():
        for net in entry["nets"]:
            needs[net] = [(load, choice[load]) for load in entry["loads"][net]["leaf"]]
    overrides = overrides_of(choice)

    # ==========================================================================
    # Restored cones
    # ==========================================================================

    # Synthesis shares gates between the bank and other uses of a source
    # bit, such as the register index of a request that also feeds the DMA
    # mux. Wherever a changed net drives loads that lead only to endpoints
    # that came out wrong, those loads take a copy of the net's old logic,
    # built from the word nets, which still carry the old bits.
    layout.evaluate()
    old_values = dict(layout.values)
    copies = []
    copied = {}
    drives = []

    def restore(net):
        if net in copied:
            return ("copy", copied[net])
        name, output_pin = layout.driver[net]
        master, pins = layout.netlist.instances[name]
        inputs = []
        driven = {drive["pin"]: drive["copy"] for drive in drives}
        for pin in cells[master].inputs:
            if pin not in pins:
                continue
            source = pins[pin]
            # A pin that an earlier round gave a copy of old logic takes that
            # copy, since its net may be changed; a leaf that takes the new
            # bit reads a word net, which still carries the old one.
            if (name, pin) in driven:
                inputs.append((pin, ("copy", driven[(name, pin)])))
            elif (name, pin) in overrides or source in contaminated:
                inputs.append((pin, ("net", source) if (name, pin) in overrides else restore(source)))
            else:
                inputs.append((pin, ("net", source)))
        copies.append({"master": master, "inputs": inputs, "output": output_pin, "value": old_values[net]})
        copied[net] = len(copies) - 1
        return ("copy", copied[net])

    # The loads are taken level by level from the leaves, so that the old
    # logic splits off where the uses part.
    for round_index in range(32):
        layout.evaluate(overrides)
        wrong = set(differences(layout.endpoints, patched_ends))
        if not wrong:
            break
        contaminated = {net for net, value in layout.values.items()
                        if net in layout.driver and old_values.get(net) != value}
        depth = {}
        frontier = [pins[output] for name, pin in overrides
                    if name in layout.netlist.instances
                    for master, pins in [layout.netlist.instances[name]]
                    for output in cells[master].compiled if output in pins and pins[output] in contaminated]
        level = 0
        while frontier:
            next_frontier = []
            for net in frontier:
                if net in depth:
                    continue
                depth[net] = level
                for name, pin in layout.loads.get(net, []):
                    master, pins = layout.netlist.instances[name]
                    next_frontier.extend(pins[output] for output in cells[master].compiled
                                         if output in pins and pins[output] in contaminated)
            frontier = next_frontier
            level += 1
        candidates = []
        for net in sorted(depth, key=lambda net: depth[net]):
            driver = layout.driver.get(net)
            if driver is None or cells[layout.netlist.instances[driver[0]][0]].next_state is not None:
                continue
            for load in layout.loads.get(net, []):
                if load in overrides:
                    continue
                ends = gate_ends(*load)
                if ends and ends <= wrong:
                    candidates.append((depth[net], net, load))
        if not candidates:
            break
        first = min(candidate[0] for candidate in candidates)
        fixes = 0
        for level, net, load in candidates:
            if level == first:
                drives.append({"pin": load, "copy": restore(net)[1], "endpoint": "old " + net})
                overrides[load] = (lambda value: lambda values: value)(old_values[net])
                fixes += 1
        say("restore round %d: %d endpoints differ, %d loads at level %d take old logic"
            % (round_index, len(wrong), fixes, first))

    # ==========================================================================
    # Fewest gates
    # ==========================================================================

    # Each tree of a source bit is walked from where it starts. An XOR with
    # the partner on a net turns the old bit into the new one, or back, and
    # each leaf and each repeater below takes whichever it needs. The fewest
    # gates for the whole tree are kept.
    gates = []
    for entry in entries.values():
        loads = entry["loads"]
        memo_tree = {}

        def children_of(net):
            return [(load, layout.netlist.instances[load[0]][1].get("Y")) for load in loads[net]["child"]]

        def solve(net, arriving):
            if (net, arriving) not in memo_tree:
                flip = any(need != arriving for load, need in needs[net])
                best = None
                for gate in ((True,) if flip else (False, True)):
                    states = (arriving, not arriving) if gate else (arriving,)
                    total = int(gate)
                    below = []
                    for load, child in children_of(net):
                        cost, state = min((solve(child, state)[0], state) for state in states)
                        total += cost
                        below.append((load, child, state))
                    if best is None or total < best[0]:
                        best = (total, gate, below)
                memo_tree[(net, arriving)] = best
            return memo_tree[(net, arriving)]

        def emit(net, arriving):
            total, gate, below = solve(net, arriving)
            if gate:
                moved = [load for load, need in needs[net] if need != arriving]
                moved += [load for load, child, state in below if state != arriving]
                value = layout.values[net] ^ (entry["partner"] if arriving else 0)
                gates.append({"source": net, "entry": entry, "moved": moved, "polarity": entry["nets"][net],
                              "value": value ^ entry["partner"]})
            for load, child, state in below:
                emit(child, state)

        for net in sorted(entry["nets"]):
            if net not in entry["parent"]:
                emit(net, False)

    # ==========================================================================
    # Copied cones
    # ==========================================================================

    # An endpoint still wrong takes the patched netlist's cone, copied down
    # to nets that the patched layout already carries.
    layout.evaluate(overrides)
    wrong = sorted(differences(layout.endpoints, patched_ends))
    available = {}
    for index, gate in enumerate(gates):
        available.setdefault(gate["value"], ("gate", index))
    for net, value in layout.values.items():
        if net in layout.driver or net in layout.netlist.inputs:
            available.setdefault(value, ("net", net))
    patched_copied = {}

    def copy_cone(net):
        value = patched.values.get(net, 0)
        if value in available:
            return available[value]
        if net in patched_copied:
            return ("copy", patched_copied[net])
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit("plan_patch: %s of the patched netlist has no counterpart in the layout" % net)
        name, pin = driver
        master, pins = patched.netlist.instances[name]
        cell = cells[master]
        if not cell.compiled:
            sys.exit("plan_patch: %s of the patched netlist has no counterpart in the layout" % net)
        inputs = [(input_pin, copy_cone(pins[input_pin])) for input_pin in cell.inputs if input_pin in pins]
        copies.append({"master": master, "inputs": inputs, "output": pin, "value": value})
        patched_copied[net] = len(copies) - 1
        return ("copy", patched_copied[net])

    for key in wrong:
        kind, name = key.split(":", 1)
        if kind == "state":
            target = patched.netlist.instances[name][1]["D"]
            pin = (name, "D")
        elif kind == "pin":
            instance, pin_name = name.rsplit("/", 1)
            target = patched.netlist.instances[instance][1][pin_name]
            pin = (instance, pin_name)
        else:
            sys.exit("plan_patch: port %s differs and takes no copied cone" % name)
        source = copy_cone(target)
        if source[0] != "copy":
            sys.exit("plan_patch: %s differs although its function is in the layout" % key)

        # The cone enters ahead of any hold buffers in front of the pin.
        while True:
            net = layout.netlist.instances[pin[0]][1][pin[1]]
            driver = layout.driver.get(net)
            if driver is None or not re.match(r"(BUF|HB)", layout.netlist.instances[driver[0]][0]):
                break
            if len(layout.loads[net]) != 1:
                break
            pin = (driver[0], "A")
        drives.append({"pin": pin, "copy": source[1], "endpoint": key})
        overrides[pin] = (lambda value: lambda values: value)(copies[source[1]]["value"])
    for drive in drives:
        say("copy %d drives %s/%s (%s)" % (drive["copy"], drive["pin"][0], drive["pin"][1], drive["endpoint"]))

    layout.evaluate(overrides)
    wrong = sorted(differences(layout.endpoints, patched_ends))
    missing = sorted(set(patched_ends) - set(layout.endpoints))

    # The simulation above takes each copied cell at the value it was made
    # for. Each copy is now evaluated from the inputs it is wired to, so that
    # a copy wired to a changed net fails here, not after the routing.
    built = {}

    def built_value(index):
        if index not in built:
            copy = copies[index]
            v = {}
            for pin, (kind, ref) in copy["inputs"]:
                if kind == "net":
                    v[pin] = layout.values.get(ref, 0)
                elif kind == "gate":
                    v[pin] = gates[ref]["value"]
                else:
                    v[pin] = built_value(ref)
            built[index] = cells[copy["master"]].compiled[copy["output"]](v)
        return built[index]

    unlike = [index for index in range(len(copies)) if built_value(index) != copies[index]["value"]]
    say("copied cells against the values they stand for: %d of %d differ" % (len(unlike), len(copies)))
    for index in unlike:
        say("  copy %d (%s) differs as wired" % (index, copies[index]["master"]))
    if unlike:
        sys.exit("plan_patch: a copied cell is wired to a changed net")
    say("patched layout against patched netlist: %d endpoints differ, %d missing" % (len(wrong), len(missing)))
    for key in wrong[:40] + missing[:40]:
        say("  differs %s" % key)

    for index, gate in enumerate(gates):
        entry = gate["entry"]
        say("gate %d: %s ^ %s partner of %s bit %d, %d loads move (%s)"
            % (index, gate["source"], entry["register"], entry["side"], entry["bit"], len(gate["moved"]),
               "true" if gate["polarity"] else "inverted"))
    say("%d gates, %d copied cells" % (len(gates), len(copies)))
    report.close()
    if wrong or missing:
        sys.exit("plan_patch: the patch does not reproduce the patched netlist")

    if arguments.plan:
        with open(arguments.plan, "w") as stream:
            stream.write("# generated by eco/plan_patch.py\n\n")
            stream.write("# source {partner nets, 1 for the polarity of the partner's Q}\n")
            stream.write("set patch_partners {\n")
            for entry in entries.values():
                stream.write("  {%d {%s}}\n" % (entry["id"], " ".join(
                    "{%s %d}" % (tcl_word(net), polarity) for net, polarity in sorted(entry["partners"].items()))))
            stream.write("}\n\n")
            stream.write("# word net, source, {loads moved to the gate output}\n")
            stream.write("set patch_gates {\n")
            for gate in gates:
                stream.write("  {%s %d {%s}}\n" % (
                    tcl_word(gate["source"]), gate["entry"]["id"],
                    " ".join("{%s %s}" % (tcl_word(name), pin) for name, pin in gate["moved"])))
            stream.write("}\n\n")
            stream.write("# copied cells: master {input-pin net, gate:N or copy:N} output-pin\n")
            stream.write("set patch_copies {\n")
            for copy in copies:
                stream.write("  {%s {%s} %s}\n" % (copy["master"], " ".join(
                    "{%s %s}" % (pin, tcl_word(ref) if kind == "net" else "%s:%d" % (kind, ref))
                    for pin, (kind, ref) in copy["inputs"]), copy["output"]))
            stream.write("}\n\n")
            stream.write("# pins that take a copied cell's output\n")
            stream.write("set patch_drives {\n")
            for drive in drives:
                stream.write("  {%s %s copy:%d}\n" % (tcl_word(drive["pin"][0]), drive["pin"][1], drive["copy"]))
            stream.write("}\n")


def tcl_word(name):
    return "{%s}" % re.sub(r"([\[\]])", r"\\\1", name)


if __name__ == "__main__":
    main()
