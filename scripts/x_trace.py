#!/usr/bin/env python3
import argparse
import bisect
import itertools
import re
import sys
from array import array

INTERNAL = re.compile(r"^(notifier|delayed_|int_|xcr_)")
STORAGE = re.compile(r"^(sg13g2_(df|dl|sdf|slgcp)|RM_IHPSG13)")
POWER = {"iovdd", "iovss", "vdd", "vss"}
CLOCKS = ("CLK", "A_CLK", "A_BIST_CLK")
RESETS = ("RESET_B", "SET_B")


def fail(message):
    print(f"x_trace: {message}", file=sys.stderr)
    sys.exit(1)


def open_input(path):
    try:
        return open(path, errors="replace")
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")


def read_outputs(paths):
    outputs = {}
    inouts = {}
    module = None
    for path in paths:
        with open_input(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["module"] and len(words) > 1:
                    module = re.split(r"[\s(#;]", words[1])[0]
                    outputs[module] = set()
                    inouts[module] = set()
                elif module and words[:1] in (["output"], ["inout"]):
                    names = re.sub(r"\b(wire|reg|output|inout)\b|\[[^]]*\]", " ", line)
                    names = {name for name in re.split(r"[\s,;]+", names) if name}
                    (outputs if words[0] == "output" else inouts)[module].update(names)
    # an output pad drives its pad pin, which the models declare inout
    for module, names in inouts.items():
        if not outputs[module]:
            outputs[module] = names - POWER
    return outputs


def read_functions(path):
    functions = {}
    cell = pin = None
    with open_input(path) as text:
        for line in text:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def read_netlist(path):
    types = {}
    bus_pins = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    bus = re.compile(r"\.(\w+)\(\{([^}]*)\}\)")
    name = None
    with open_input(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign", "inout"):
                name = match.group(2).lstrip("\\")
                types[name] = match.group(1)
                continue
            for pin, nets in bus.findall(line):
                for net in nets.split(","):
                    bus_pins[net.strip().lstrip("\\")] = (name, pin)
    return types, bus_pins


def read_vcd(path, scope, stop):
    cells = {}
    nets = {}
    stack = []
    with open_input(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                here = ".".join(stack)
                if here == scope:
                    nets[words[4]] = words[3]
                elif stack and ".".join(stack[:-1]) == scope and not INTERNAL.match(words[4]):
                    cells.setdefault(stack[-1], {})[words[4]] = words[3]
            elif words[0] == "$timescale" and words[1:3] != ["1", "ps"]:
                fail(f"{path}: the times are read in ps, the dump has {' '.join(words[1:3])}")
            elif words[0] == "$enddefinitions":
                break
        wanted = {code for pins in cells.values() for code in pins.values()} | set(nets.values())
        times = {code: array("q") for code in wanted}
        values = {code: [] for code in wanted}
        time = 0
        for line in vcd:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if time > stop:
                    break
                continue
            if first in "01xzXZ":
                value, code = first, line[1:].rstrip("\n")
            elif first in "bB":
                value, _, code = line[1:].rstrip("\n").partition(" ")
            else:
                continue
            if code not in times:
                continue
            value = "x" if any(bit in "xzXZ" for bit in value) else ("1" if "1" in value else "0")
            if values[code] and values[code][-1] == value:
                continue
            if times[code] and times[code][-1] == time:
                values[code][-1] = value
            else:
                times[code].append(time)
                values[code].append(value)
    return cells, nets, times, values


class Trace:
    def __init__(self, cells, types, bus_pins, nets, times, values, outputs, functions):
        self.cells = cells
        self.types = types
        self.times = times
        self.values = values
        self.outputs = outputs
        self.functions = functions
        self.driver = {}
        for name, pins in cells.items():
            for pin, code in pins.items():
                if pin in outputs.get(types.get(name, ""), ()):
                    self.driver.setdefault(code, (name, pin))
        # a bit of a macro's bus output
        for net, code in nets.items():
            name, pin = bus_pins.get(net, (None, None))
            if code not in self.driver and pin in outputs.get(types.get(name, ""), ()):
                self.driver[code] = (name, pin)

    def value(self, code, time):
        index = bisect.bisect_right(self.times.get(code, ()), time) - 1
        return self.values[code][index] if index >= 0 else "x"

    # start of the unknown interval that holds time
    def onset(self, code, time):
        index = bisect.bisect_right(self.times.get(code, ()), time) - 1
        if index < 0:
            return 0
        if self.values[code][index] != "x":
            return None
        return self.times[code][index]

    def ever_known(self, code, time):
        stamps = self.times.get(code, ())
        index = bisect.bisect_right(stamps, time)
        return any(value != "x" for value in self.values[code][:index])

    def inputs(self, name):
        kind = self.types.get(name, "")
        return {pin: code for pin, code in self.cells[name].items() if pin not in self.outputs.get(kind, ())}

    # X inputs whose own value decides the output, given the known ones
    def deciding(self, name, pin, inputs, time):
        function = self.functions.get((self.types.get(name, ""), pin))
        now = {input_pin: self.value(code, time) for input_pin, code in inputs.items()}
        unknown = [input_pin for input_pin, value in now.items() if value == "x"]
        if function is None or len(unknown) > 10:
            return unknown

        def known_with(fixed):
            results = set()
            free = [input_pin for input_pin in unknown if input_pin not in fixed]
            for bits in itertools.product((0, 1), repeat=len(free)):
                scope = {input_pin: int(value) for input_pin, value in now.items() if value != "x"}
                scope.update(fixed)
                scope.update(zip(free, bits))
                results.add(eval(function, {}, scope) & 1)
            return len(results) == 1

        deciding = [input_pin for input_pin in unknown
                    if known_with({input_pin: 0}) and known_with({input_pin: 1})]
        return deciding or unknown

    def last_edge(self, code, time):
        stamps = self.times.get(code, ())
        index = bisect.bisect_right(stamps, time) - 1
        while index > 0:
            if self.values[code][index] != "0" and self.values[code][index - 1] == "0":
                return stamps[index]
            index -= 1
        return None

    def follow(self, code, time, limit):
        steps = []
        visited = set()
        for _ in range(limit):
            start = self.onset(code, time)
            if start is None:
                steps.append(("known", None, None, time))
                return steps
            if code not in self.driver:
                steps.append(("undriven", None, code, start))
                return steps
            name, pin = self.driver[code]
            code = self.cells[name][pin]
            kind = self.types.get(name, "")
            inputs = self.inputs(name)
            if STORAGE.match(kind):
                # a register unknown since the start passes on an input unknown since the start
                if not self.ever_known(code, time):
                    steps.append(("never known", name, pin, start))
                    unknown = [inputs[input_pin] for input_pin in sorted(inputs)
                               if not self.ever_known(inputs[input_pin], time)]
                    if not unknown:
                        return steps
                    code = unknown[0]
                    continue
                # the capture behind the value at time, or its onset when a held value leads
                # back to the same register
                clock = next((inputs[clock_pin] for clock_pin in CLOCKS if clock_pin in inputs), None)
                edge = self.last_edge(clock, time) if clock else None
                held = (name, start) in visited
                if edge is None or edge < start or held:
                    edge = start
                visited.add((name, start))
                steps.append(("held, taken at" if held else kind, name, pin, edge))
                cause = None
                order = sorted(inputs, key=lambda input_pin: (input_pin not in RESETS, input_pin not in CLOCKS, input_pin))
                for input_pin in order:
                    if input_pin in RESETS + CLOCKS and self.value(inputs[input_pin], edge) == "x":
                        cause = (inputs[input_pin], edge)
                        break
                    if self.value(inputs[input_pin], edge - 1) == "x":
                        cause = (inputs[input_pin], edge - 1)
                        break
                if cause is None:
                    steps.append(("unknown content", name, pin, edge))
                    return steps
                code, time = cause
            else:
                steps.append((kind, name, pin, start))
                candidates = self.deciding(name, pin, inputs, time)
                if not candidates:
                    steps.append(("no unknown input", name, pin, start))
                    return steps
                # the most recent unknown among the deciding inputs
                code = max((inputs[input_pin] for input_pin in candidates),
                           key=lambda input_code: self.onset(input_code, time) or 0)
        steps.append(("step limit", None, code, time))
        return steps


def main():
    parser = argparse.ArgumentParser(description="trace an unknown value back through a netlist's value dump")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models, for their output pins")
    parser.add_argument("--liberty", required=True, help="the cells' functions")
    parser.add_argument("--scope", required=True, help="the netlist's instance in the dump")
    parser.add_argument("--net", required=True, help="top-level net or INSTANCE/PIN")
    parser.add_argument("--time", type=int, required=True, help="a time in the dump's unit at which the net is unknown")
    parser.add_argument("--steps", type=int, default=5000)
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.cells)
    functions = read_functions(arguments.liberty)
    types, bus_pins = read_netlist(arguments.netlist)
    cells, nets, times, values = read_vcd(arguments.vcd, arguments.scope, arguments.time)
    if not cells:
        fail(f"no cell of {arguments.scope} in {arguments.vcd}")
    trace = Trace(cells, types, bus_pins, nets, times, values, outputs, functions)
    if "/" in arguments.net:
        name, pin = arguments.net.rsplit("/", 1)
        code = cells.get(name, {}).get(pin)
    else:
        code = nets.get(arguments.net)
    if code is None:
        fail(f"{arguments.net} is not in the dump")

    steps = trace.follow(code, arguments.time, arguments.steps)
    for what, name, pin, time in steps:
        where = f"{name}/{pin}" if name else str(pin)
        print(f"{time:>14} ps  {what:<22} {where}")
    if steps[-1][0] not in ("never known", "unknown content", "undriven"):
        fail(f"the trace ended without a source ({steps[-1][0]})")


if __name__ == "__main__":
    main()
