#!/usr/bin/env python3
"""Register cones that a functional change touches, taken from two synthesized netlists for the ECO script."""
import argparse
import gzip
import random
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($')
CONNECTION = re.compile(r'^\s*\.(\w+)\((.*)\),?$')
LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
LIB_PIN = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
LIB_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
LIB_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')
EXHAUSTIVE_INPUTS = 16
VECTORS = 1 << EXHAUSTIVE_INPUTS


def read_cells(liberty_list):
    """Output pins of every cell and the Boolean function of each, from the Liberty files that synthesis read."""
    outputs = {}
    functions = {}
    with open(liberty_list) as listing:
        paths = listing.read().split()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as lib:
            for line in lib:
                match = LIB_CELL.match(line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIB_DIRECTION.match(line)
                if match and cell and pin and match.group(1) == 'output':
                    outputs[cell].add(pin)
                    continue
                match = LIB_FUNCTION.match(line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
    return outputs, functions


def read_netlist(path):
    """Instances of a flat netlist as name -> (master, {pin: net})."""
    instances = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
                    current = match.group(2).lstrip('\\')
                    instances[current] = (match.group(1), {})
                continue
            match = CONNECTION.match(line)
            if match:
                instances[current][1][match.group(1)] = match.group(2).strip()
            elif line.strip().startswith(');'):
                current = None
    return instances


def register_name(name):
    """The RTL register behind a flop instance, without the cell kind that synthesis appends."""
    return name.split('$')[0]


class Netlist:
    def __init__(self, path, outputs, functions):
        self.instances = read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_gate(self, name):
        master = self.instances[name][0]
        return master in self.outputs and not master.startswith(('DFF', 'SDF', 'ICG', 'fake'))

    def source(self, net):
        """Where the logic behind a net starts: a register, macro or port, named alike in both netlists."""
        if net not in self.driver:
            return ('port', net)
        name, pin = self.driver[net]
        if self.is_gate(name):
            return None
        return ('register', register_name(name), pin)

    def cone(self, net, gates, sources):
        """Collects the gates and the sources behind a net."""
        if self.source(net) is not None:
            sources.add(self.source(net))
            return
        name, _ = self.driver[net]
        if name in gates:
            return
        gates.add(name)
        master, pins = self.instances[name]
        for pin, input_net in pins.items():
            if pin not in self.outputs[master]:
                self.cone(input_net, gates, sources)

    def evaluate(self, net, values, cache):
        """Value of a net over all test vectors at once, one bit a vector."""
        if net in cache:
            return cache[net]
        source = self.source(net)
        if source is not None:
            result = values[source]
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            inputs = {input_pin: self.evaluate(input_net, values, cache) for input_pin, input_net in pins.items()
                      if input_pin not in self.outputs[master]}
            result = eval(self.functions[(master, pin)], {}, inputs) & ((1 << VECTORS) - 1)
        cache[net] = result
        return result


def vectors(sources):
    """Every combination of up to 16 sources, or as many random ones."""
    values = {}
    ordered = sorted(sources)
    generator = random.Random(1)
    for index, source in enumerate(ordered):
        if len(ordered) > EXHAUSTIVE_INPUTS:
            values[source] = generator.getrandbits(VECTORS)
            continue
        width = 1 << index
        pattern = ((1 << width) - 1) << width
        width *= 2
        while width < VECTORS:
            pattern |= pattern << width
            width *= 2
        values[source] = pattern
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the frozen synthesis')
    parser.add_argument('--new', required=True, help='netlist of the patched synthesis')
    parser.add_argument('--liberty', required=True, help='list of the Liberty files that synthesis read')
    parser.add_argument('--scope', required=True, help='instance prefix that the change is confined to')
    parser.add_argument('--out', required=True, help='Tcl file for the ECO script')
    args = parser.parse_args()

    outputs, functions = read_cells(args.liberty)
    old = Netlist(args.old, outputs, functions)
    new = Netlist(args.new, outputs, functions)
    old_registers = {register_name(name): name for name in old.instances
                     if name.startswith(args.scope) and not old.is_gate(name)}
    new_registers = {register_name(name): name for name in new.instances
                     if name.startswith(args.scope) and not new.is_gate(name)}

    # Registers whose inputs changed, and new ones
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        sys.exit(f'eco_cones: registers removed by the change, which this ECO does not handle: {removed}')
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    for register in sorted(set(old_registers) & set(new_registers)):
        old_master, old_pins = old.instances[old_registers[register]]
        new_master, new_pins = new.instances[new_registers[register]]
        if old_master != new_master or set(old_pins) != set(new_pins):
            changed.append(register)
            continue
        for pin in old_pins:
            if pin in outputs[old_master]:
                continue
            sources = set()
            old.cone(old_pins[pin], set(), sources)
            new.cone(new_pins[pin], set(), sources)
            values = vectors(sources)
            if old.evaluate(old_pins[pin], values, {}) != new.evaluate(new_pins[pin], values, {}):
                changed.append(register)
                break

    # Gates of the new cones
    gates = set()
    roots = []
    for register in changed + added:
        name = new_registers[register]
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin == 'CLK':
                continue
            new.cone(net, gates, set())
            roots.append((register, pin, net))

    # Synthesis buffered the reset nets for their whole fanout, so buffers are left out and inverters take the
    # smallest drive: in the ECO they serve only the copied gates, and timing repair sizes them.
    def is_buffer(name):
        master, pins = new.instances[name]
        return functions.get((master, 'Y')) == 'A'

    def through_buffers(net):
        while net in new.driver and new.driver[net][0] in cone_gates and is_buffer(new.driver[net][0]):
            net = new.instances[new.driver[net][0]][1]['A']
        return net

    cone_gates = set(gates)
    gates = {name for name in cone_gates if not is_buffer(name)}
    masters = {}
    for name in gates:
        master = new.instances[name][0]
        masters[name] = re.sub(r'^INVx\d+', 'INVx1', master)

    # Every load of a new register's output must lie in the copied logic.
    copied = gates | {new_registers[register] for register in changed + added}
    for register in added:
        master, pins = new.instances[new_registers[register]]
        for pin, net in pins.items():
            strays = [load for load, _ in new.loads.get(net, []) if load not in copied]
            if pin in outputs[master] and strays:
                sys.exit(f'eco_cones: {register}/{pin} also feeds {strays[:4]}, outside the changed cones')

    # A net driven by a copied gate or a new register is new, and any other is the database's net at the pin
    # of the register or macro that drives it, under its frozen name.
    def reference(net):
        net = through_buffers(net)
        driver, pin = new.driver.get(net, (None, None))
        if driver in gates or (driver and register_name(driver) in added):
            return f'new {net}'
        source = new.source(net)
        if source is None or source[0] == 'port':
            sys.exit(f'eco_cones: net {net} comes from a port or a constant, which the ECO does not take')
        frozen_name = old_registers.get(source[1], driver)
        if frozen_name not in old.instances:
            sys.exit(f'eco_cones: {driver} drives {net} but is not in the frozen netlist')
        return f'pin {{{frozen_name}}} {pin}'

    with open(args.out, 'w') as tcl:
        tcl.write(f'# Written by scripts/eco_cones.py from {args.new}, against {args.old}\n')
        tcl.write('set eco_changed_registers {\n')
        for register in changed:
            tcl.write(f'  {{{old_registers[register]}}}\n')
        tcl.write('}\n')
        # Each new register takes the clock net of one of the registers of the scope on the same clock.
        tcl.write('# New registers with their master and the registers on their clock, and new gates\n')
        tcl.write('set eco_new_registers {\n')
        for name in [new_registers[register] for register in added]:
            master, pins = new.instances[name]
            sharing = sorted(other for other in old_registers.values()
                             if old.instances[other][1].get('CLK') == pins['CLK'])
            if not sharing:
                sys.exit(f'eco_cones: no register of {args.scope} in the frozen netlist is clocked by {pins["CLK"]}')
            tcl.write(f'  {{{name}}} {master} {{{" ".join("{" + other + "}" for other in sharing)}}}\n')
        tcl.write('}\n')
        tcl.write('set eco_new_gates {\n')
        for name in sorted(gates):
            tcl.write(f'  {{{name}}} {masters[name]}\n')
        tcl.write('}\n')
        tcl.write('# Instance, pin, and its net: a new one, or the net at a pin of the database\n')
        tcl.write('set eco_connections {\n')
        for name in [new_registers[register] for register in added] + sorted(gates):
            master, pins = new.instances[name]
            for pin, net in sorted(pins.items()):
                if pin != 'CLK':
                    tcl.write(f'  {{{name}}} {pin} {{{reference(net)}}}\n')
        for register, pin, net in roots:
            if register in changed:
                tcl.write(f'  {{{old_registers[register]}}} {pin} {{{reference(net)}}}\n')
        tcl.write('}\n')
    print(f'eco_cones: {len(changed)} registers changed ({", ".join(changed)}), {len(added)} added '
          f'({", ".join(added)}), {len(gates)} gates in their cones')


if __name__ == '__main__':
    main()
