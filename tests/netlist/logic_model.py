import os
import re

import netsim

ZERO, ONE, UNKNOWN = 0, 1, 2

NOT_TABLE = (1, 0, 2)
AND_TABLE = ((0, 0, 0), (0, 1, 2), (0, 2, 2))
OR_TABLE = ((0, 1, 2), (1, 1, 1), (2, 1, 2))
XOR_TABLE = ((0, 1, 2), (1, 0, 2), (2, 2, 2))

LIBERTY = [
    os.path.join(netsim.KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(netsim.KIT, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
]


class ModelError(Exception):
    pass


def _not(a):
    return NOT_TABLE[a]


def _and(a, b):
    return AND_TABLE[a][b]


def _or(a, b):
    return OR_TABLE[a][b]


def _xor(a, b):
    return XOR_TABLE[a][b]


OPERATORS = {"_not": _not, "_and": _and, "_or": _or, "_xor": _xor}


# LIBERTY EXPRESSIONS
# Boolean functions of the Liberty format become Python lambdas on the
# values 0, 1 and 2 (unknown). Adjacent operands mean AND.
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(\S))")


class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                break
            position = match.end()
            if match.group(1):
                self.tokens.append(("name", match.group(1)))
            elif match.group(2):
                self.tokens.append(("constant", match.group(2)))
            elif match.group(3):
                self.tokens.append(("symbol", match.group(3)))
        self.index = 0
        self.names = []
        source = self.parse_or()
        if self.index != len(self.tokens):
            raise ModelError("cannot parse Liberty function '%s'" % self.text)
        self.source = source
        self.function = eval("lambda %s: %s" % (", ".join(self.names), source), dict(OPERATORS))

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        left = self.parse_and()
        while self.peek() in (("symbol", "+"), ("symbol", "|")):
            self.take()
            left = "_or(%s, %s)" % (left, self.parse_and())
        return left

    def parse_and(self):
        left = self.parse_xor()
        while True:
            kind, value = self.peek()
            if kind == "symbol" and value in "*&":
                self.take()
            elif not (kind in ("name", "constant") or (kind == "symbol" and value in "(!")):
                return left
            left = "_and(%s, %s)" % (left, self.parse_xor())

    def parse_xor(self):
        left = self.parse_unary()
        while self.peek() == ("symbol", "^"):
            self.take()
            left = "_xor(%s, %s)" % (left, self.parse_unary())
        return left

    def parse_unary(self):
        if self.peek() == ("symbol", "!"):
            self.take()
            return "_not(%s)" % self.parse_unary()
        result = self.parse_primary()
        while self.peek() == ("symbol", "'"):
            self.take()
            result = "_not(%s)" % result
        return result

    def parse_primary(self):
        kind, value = self.take()
        if kind == "symbol" and value == "(":
            inner = self.parse_or()
            if self.take() != ("symbol", ")"):
                raise ModelError("unbalanced Liberty function '%s'" % self.text)
            return inner
        if kind == "constant":
            return value
        if kind == "name":
            if value not in self.names:
                self.names.append(value)
            return value
        raise ModelError("cannot parse Liberty function '%s'" % self.text)

    def evaluate(self, values):
        return self.function(*[values.get(name, UNKNOWN) for name in self.names])


# LIBERTY CELLS
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin to Expression
        self.flop = None           # ff group attributes
        self.gating = None
        self.latch = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ModelError("no Liberty file at %s" % path)
        stack = []
        pin = {}
        with open(path) as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, argument))
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(argument)
                        cells[argument] = cell
                    elif kind == "pin" and len(stack) == 3:
                        pin = {"name": argument}
                    elif kind == "ff" and len(stack) == 3:
                        cell.flop = {"state": [name.strip() for name in argument.split(",")]}
                    elif kind in ("latch", "statetable") and len(stack) == 3:
                        cell.latch = kind == "latch"
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        where = [kind for kind, _ in stack]
                        if where[1:] == ["cell"] and key == "clock_gating_integrated_cell":
                            cell.gating = value
                        elif where[1:] == ["cell", "pin"] and key in ("direction", "function", "state_function"):
                            pin[key] = value
                        elif where[1:] == ["cell", "ff"] and key in ("next_state", "clear", "preset", "clocked_on"):
                            cell.flop[key] = value
                for _ in range(line.count("{") - (1 if group else 0)):
                    stack.append(("other", ""))
                for _ in range(line.count("}")):
                    if not stack:
                        raise ModelError("unbalanced braces in %s" % path)
                    kind, _ = stack.pop()
                    if kind == "pin" and len(stack) == 2:
                        if pin.get("direction") == "input":
                            cell.inputs.append(pin["name"])
                        elif pin.get("direction") in ("output", "inout") and "function" in pin:
                            cell.outputs[pin["name"]] = pin["function"]
                        elif pin.get("direction") == "output" and "state_function" in pin:
                            cell.outputs[pin["name"]] = pin["state_function"]
    for cell in cells.values():
        cell.outputs = {name: Expression(text) for name, text in cell.outputs.items()}
        if cell.flop:
            cell.flop = {key: (Expression(value) if key != "state" else value)
                         for key, value in cell.flop.items()}
    return cells


# MACRO PINS
# Output pins and widths of each macro, from the kit's Verilog model.
def macro_outputs(cell):
    path = os.path.join(netsim.SRAM, cell + ".v")
    if not os.path.isfile(path):
        raise ModelError("no Verilog model for macro %s at %s" % (cell, path))
    with open(path) as handle:
        text = handle.read()
    outputs = {}
    for high, low, name in re.findall(r"\boutput\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text):
        outputs[name] = int(high or 0) - int(low or 0) + 1
    if not outputs:
        raise ModelError("no outputs found in %s" % path)
    return outputs


# NETLIST
CONSTANT = re.compile(r"^\d*'[bh]([01])$")


def connection_bits(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ModelError("unparsed connection %s" % text)
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    for part in parts:
        if not part or ":" in part or " " in part.strip():
            raise ModelError("unparsed connection %s" % text)
    return parts


class Flop:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins           # pin to net index
        self.outputs = {}          # net index to state polarity


class Netlist:
    def __init__(self, text, cells):
        self.cells = cells
        self.index = {}
        self.nets = []
        self.flops = {}
        self.macro_bits = []       # (instance, pin, bit, net)
        self.nodes = []            # (function, input nets, output net, instance)
        self.gates = []            # clock gates: (instance, clock, enables, output)
        drivers = {}
        macros = {}
        count = 0
        for cell_name, name, pins, match in netsim.instances(text, r"\w"):
            count += 1
            if cell_name.startswith("RM_"):
                if cell_name not in macros:
                    macros[cell_name] = macro_outputs(cell_name)
                for pin, width in macros[cell_name].items():
                    bits = connection_bits(pins.get(pin, ""))
                    if bits and len(bits) != width:
                        raise ModelError("%s pin %s has %d bits, the model %d" % (name, pin, len(bits), width))
                    for bit, net in enumerate(reversed(bits)):
                        self.drive(drivers, net, name)
                        self.macro_bits.append((name, pin, bit, self.net(net)))
                continue
            if cell_name == "bondpad_70x70" or not pins:
                continue
            if cell_name not in cells:
                raise ModelError("cell %s of %s is in no Liberty file" % (cell_name, name))
            cell = cells[cell_name]
            connected = {}
            for pin, value in pins.items():
                bits = connection_bits(value)
                if len(bits) > 1:
                    raise ModelError("bus on pin %s of %s" % (pin, name))
                if bits:
                    connected[pin] = bits[0]
            if cell.latch:
                # The scan and test input latches are open while clk is high,
                # and the capture test holds its inputs from the high phase
                # before the capture edge, so such a latch passes its D input
                # here. Any other latch output is unknown, and an unknown that
                # reaches a captured flop fails the run.
                data = connected.get("D")
                for pin, expression in cell.outputs.items():
                    if pin not in connected:
                        continue
                    self.drive(drivers, connected[pin], name)
                    if data is not None and expression.text in ("IQ", "IQN") and \
                       re.match(r"(scan|test)_in_latch_", name):
                        invert = expression.text == "IQN"
                        self.nodes.append(((lambda value: NOT_TABLE[value]) if invert else (lambda value: value),
                                           [self.net(data)], self.net(connected[pin]), name))
                    else:
                        self.nodes.append((lambda: UNKNOWN, [], self.net(connected[pin]), name))
                continue
            if cell.flop:
                flop = Flop(name, cell, {pin: self.net(net) for pin, net in connected.items()})
                for pin, expression in cell.outputs.items():
                    if pin in connected:
                        polarity = {cell.flop["state"][0]: 0, cell.flop["state"][1]: 1}.get(expression.text)
                        if polarity is None:
                            raise ModelError("flop output %s of %s is '%s'" % (pin, cell_name, expression.text))
                        self.drive(drivers, connected[pin], name)
                        flop.outputs[self.net(connected[pin])] = polarity
                self.flops[name] = flop
                continue
            if cell.gating:
                enables = [pin for pin in cell.inputs if pin != "CLK"]
                if cell.gating not in ("latch_posedge", "latch_posedge_precontrol") or "GCLK" not in connected:
                    raise ModelError("clock gate %s (%s, %s) is not modelled" % (name, cell_name, cell.gating))
                self.drive(drivers, connected["GCLK"], name)
                self.gates.append((name, self.net(connected.get("CLK", "1'b0")),
                                   [self.net(connected.get(pin, "1'b0")) for pin in enables],
                                   self.net(connected["GCLK"])))
                continue
            for pin, expression in cell.outputs.items():
                if pin not in connected or pin in cell.inputs or pin in expression.names:
                    continue
                inputs = []
                for input_pin in expression.names:
                    if input_pin not in connected:
                        raise ModelError("input %s of %s (%s) is unconnected" % (input_pin, name, cell_name))
                    inputs.append(self.net(connected[input_pin]))
                self.drive(drivers, connected[pin], name)
                self.nodes.append((expression.function, inputs, self.net(connected[pin]), name))
        if count == 0:
            raise ModelError("no instances found in the netlist")
        self.instance_count = count
        self.constants = [(net, int(CONSTANT.match(name).group(1)))
                          for name, net in self.index.items() if CONSTANT.match(name)]
        self.order = self.levelize()

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.nets)
            self.nets.append(name)
        return self.index[name]

    def drive(self, drivers, net, instance):
        if CONSTANT.match(net):
            raise ModelError("%s drives the constant %s" % (instance, net))
        if net in drivers:
            raise ModelError("net %s has two drivers, %s and %s" % (net, drivers[net], instance))
        drivers[net] = instance

    # Clock gates are evaluated in the same pass as logic, so they join the
    # ordering as nodes of their own.
    def levelize(self):
        entries = [("logic", node) for node in self.nodes] + [("gate", gate) for gate in self.gates]
        producer = {}
        for number, (kind, entry) in enumerate(entries):
            producer[entry[2] if kind == "logic" else entry[3]] = number
        users = [[] for _ in self.nets]
        pending = []
        for number, (kind, entry) in enumerate(entries):
            inputs = entry[1] if kind == "logic" else [entry[1]] + entry[2]
            waiting = 0
            for net in inputs:
                if net in producer:
                    users[net].append(number)
                    waiting += 1
            pending.append(waiting)
        ready = [number for number, waiting in enumerate(pending) if waiting == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(entries[number])
            kind, entry = entries[number]
            for user in users[entry[2] if kind == "logic" else entry[3]]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(entries):
            stuck = [entries[number][1][-1] for number, waiting in enumerate(pending) if waiting]
            raise ModelError("combinational loop through %d cells, first %s" % (len(stuck), stuck[0]))
        return order

    # SETTLING
    # One zero-delay evaluation of all logic. Clock gate latches are open
    # while CLK is low and hold the value of the low phase otherwise.
    def settle(self, ports, state, macro_values, latched):
        values = [UNKNOWN] * len(self.nets)
        for net, value in self.constants:
            values[net] = value
        for name, value in ports.items():
            if name in self.index:
                values[self.index[name]] = value
        for flop in self.flops.values():
            value = state.get(flop.name, UNKNOWN)
            for net, polarity in flop.outputs.items():
                values[net] = NOT_TABLE[value] if polarity else value
        for instance, pin, bit, net in self.macro_bits:
            values[net] = macro_values.get((instance, pin, bit), UNKNOWN)
        for kind, entry in self.order:
            if kind == "logic":
                function, inputs, output, _ = entry
                values[output] = function(*[values[net] for net in inputs])
            else:
                name, clock, enables, output = entry
                enable = ZERO
                for net in enables:
                    enable = OR_TABLE[enable][values[net]]
                if values[clock] != ONE:
                    latched[name] = enable if values[clock] == ZERO else UNKNOWN
                values[output] = AND_TABLE[values[clock]][latched.get(name, UNKNOWN)]
        return values

    def pin_values(self, flop, values):
        return {pin: values[net] for pin, net in flop.pins.items()}

    # ASYNCHRONOUS STATE
    # Clears and presets with the clock port held low, repeated until the
    # state settles, because a cleared flop can release or assert another
    # flop's reset.
    def asynchronous(self, ports, state, macro_values, clock="clk", limit=20):
        state = dict(state)
        for _ in range(limit):
            values = self.settle(dict(ports, **{clock: ZERO}), state, macro_values, {})
            changed = False
            for flop in self.flops.values():
                pins = self.pin_values(flop, values)
                clear = flop.cell.flop["clear"].evaluate(pins) if "clear" in flop.cell.flop else ZERO
                preset = flop.cell.flop["preset"].evaluate(pins) if "preset" in flop.cell.flop else ZERO
                value = state.get(flop.name, UNKNOWN)
                if clear == ONE and preset == ZERO:
                    value = ZERO
                elif preset == ONE and clear == ZERO:
                    value = ONE
                elif clear != ZERO or preset != ZERO:
                    value = UNKNOWN
                if value != state.get(flop.name, UNKNOWN):
                    state[flop.name] = value
                    changed = True
            if not changed:
                return {name: state.get(name, UNKNOWN) for name in self.flops}
        raise ModelError("clears and presets do not settle in %d passes" % limit)

    # CLOCK EDGE
    # The logic is settled with the clock port low, then high. A flop whose
    # CLK goes from 0 to 1 takes its next state from the low-phase values.
    def clock_edge(self, ports, state, macro_values, clock="clk"):
        latched = {}
        low = self.settle(dict(ports, **{clock: ZERO}), state, macro_values, latched)
        high = self.settle(dict(ports, **{clock: ONE}), state, macro_values, latched)
        result = {}
        for flop in self.flops.values():
            before = self.pin_values(flop, low)
            after = self.pin_values(flop, high)
            current = state.get(flop.name, UNKNOWN)
            clock_pin = flop.cell.flop["clocked_on"]
            if clock_pin.text != "CLK":
                raise ModelError("flop %s is clocked on '%s'" % (flop.name, clock_pin.text))
            edge = (before.get("CLK", UNKNOWN), after.get("CLK", UNKNOWN))
            clear = flop.cell.flop["clear"].evaluate(before) if "clear" in flop.cell.flop else ZERO
            preset = flop.cell.flop["preset"].evaluate(before) if "preset" in flop.cell.flop else ZERO
            notes = []
            if clear != ZERO or preset != ZERO:
                notes.append("clear %d preset %d" % (clear, preset))
            if edge == (ZERO, ONE):
                data_pins = flop.cell.flop["next_state"].names
                if any(before.get(pin, UNKNOWN) != after.get(pin, UNKNOWN) for pin in data_pins):
                    notes.append("data follows the clock")
                inputs = dict(before)
                inputs[flop.cell.flop["state"][0]] = current
                inputs[flop.cell.flop["state"][1]] = NOT_TABLE[current]
                value = flop.cell.flop["next_state"].evaluate(inputs)
            elif edge[0] == edge[1] and edge[0] != UNKNOWN:
                value = current
            else:
                notes.append("clock %s to %s" % ("01X"[edge[0]], "01X"[edge[1]]))
                value = UNKNOWN
            if clear == ONE and preset == ZERO:
                value = ZERO
            elif preset == ONE and clear == ZERO:
                value = ONE
            elif clear != ZERO or preset != ZERO:
                value = UNKNOWN
            result[flop.name] = (value, edge == (ZERO, ONE), notes)
        return result
