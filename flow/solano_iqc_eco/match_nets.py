#!/usr/bin/env python3
# =============================================================================
# match_nets.py : base nets that equal the revision's logic
# =============================================================================

import argparse
import random
import re
import sys

# =============================================================================
# Liberty: pin directions and output functions
# =============================================================================


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match:
            cell = {'inputs': [], 'outputs': {}, 'sequential': False}
            cells[match.group(1)] = cell
            cell_depth = depth
        match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', text)
        if match and cell is not None:
            pin = match.group(1)
            pin_depth = depth
        if cell is not None and re.match(r'(ff|latch|statetable)\s*\(', text):
            cell['sequential'] = True
        if pin is not None:
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match:
                if match.group(1) == 'input':
                    cell['inputs'].append(pin)
                else:
                    cell['outputs'].setdefault(pin, None)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match:
                cell['outputs'][pin] = match.group(1)
        depth += text.count('{') - text.count('}')
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def compile_function(text):
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r"([A-Za-z_]\w*)'", r' ~\1', expression)
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    return compile(expression.strip(), text, 'eval')


# =============================================================================
# Structural Verilog
# =============================================================================

TOKEN = re.compile(r'\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+\'[bh][0-9a-fA-F]+)|([(){},;.])')


def tokens(path):
    text = re.sub(r'/\*.*?\*/', ' ', open(path).read(), flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, symbol = match.groups()
        if escaped is not None:
            # An escaped name may carry its bit select after the space
            yield ('name', escaped)
        elif name is not None:
            yield ('name', name)
        elif constant is not None:
            yield ('const', constant)
        else:
            yield ('sym', symbol)


def read_netlist(path):
    """Instances as (cell, name, {pin: [nets]}), and the port directions."""
    instances = []
    ports = {}
    stream = list(tokens(path))
    position = 0
    while position < len(stream):
        kind, value = stream[position]
        if kind == 'name' and value in ('input', 'output', 'inout', 'wire'):
            # Declarations: optional range, then names up to ';'
            direction = value
            position += 1
            while stream[position] != ('sym', ';'):
                kind, value = stream[position]
                if kind == 'name' and direction != 'wire':
                    ports[re.sub(r'\[.*', '', value)] = direction
                position += 1
            position += 1
            continue
        if kind == 'name' and value in ('module', 'endmodule'):
            while value != 'endmodule' and stream[position] != ('sym', ';'):
                position += 1
            position += 1
            continue
        if kind == 'name' and position + 2 < len(stream) and stream[position + 1][0] == 'name' \
                and stream[position + 2] == ('sym', '('):
            cell = value
            name = stream[position + 1][1]
            position += 3
            pins = {}
            while stream[position] != ('sym', ';'):
                if stream[position] == ('sym', '.'):
                    pin = stream[position + 1][1]
                    position += 3
                    nets = []
                    level = 1
                    while level > 0:
                        kind, value = stream[position]
                        if value == '(':
                            level += 1
                        elif value == ')':
                            level -= 1
                        elif kind in ('name', 'const'):
                            nets.append(value)
                        position += 1
                    pins[pin] = nets
                else:
                    position += 1
            instances.append((cell, name, pins))
        position += 1
    return instances, ports


# =============================================================================
# Signatures by random simulation
# =============================================================================

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


class Design:
    def __init__(self, path, cells, seed, aliases=None):
        self.aliases = aliases or {}
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.value = {}
        self.source = {}
        self.random = lambda key: random.Random(f'{seed}:{key}').getrandbits(WIDTH)

        # Sources: input ports, register and macro outputs, ties
        for cell, name, pins in self.instances:
            library = cells.get(cell)
            combinational = library is not None and not library['sequential'] and \
                all(function for function in library['outputs'].values())
            if library is None:
                raise SystemExit(f'{path}: no Liberty for {cell} ({name})')
            for pin, nets in pins.items():
                if pin not in library['outputs']:
                    continue
                for bit, net in enumerate(nets):
                    if net.startswith(("1'", "0'")):
                        continue
                    if combinational:
                        self.driver[net] = (cell, name, pins, pin)
                    elif cell.startswith('sg13g2_'):
                        key = self.aliases.get(name, self.register_key(name))
                        signature = self.random(key)
                        self.value[net] = (~signature & MASK) if pin == 'Q_N' else signature
                        self.source[net] = (key, pin == 'Q_N')
                    else:
                        key = f'{name}/{pin}[{bit}]'
                        self.value[net] = self.random(key)
                        self.source[net] = (key, False)
        for net in list(self.driver):
            if net in self.value:
                del self.driver[net]

    @staticmethod
    def register_key(name):
        # Synthesis and layout give the same register its name and a suffix
        return re.sub(r'\$_\w+$', '', name)

    def signature(self, net):
        if net in self.value:
            return self.value[net]
        if net.startswith("1'b0"):
            return 0
        if net.startswith("1'b1"):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                base = re.sub(r'\[\d+\]$', '', current)
                if base in self.ports:
                    self.value[current] = self.random(f'port:{current}')
                    self.source[current] = (f'port:{current}', False)
                else:
                    self.value[current] = 0
                stack.pop()
                continue
            cell, name, pins, pin = self.driver[current]
            pending = [nets[0] for input_pin, nets in pins.items()
                       if input_pin in self.cells[cell]['inputs'] and nets and nets[0] not in self.value
                       and not nets[0].startswith(("1'", "0'"))]
            if pending:
                stack.extend(pending)
                continue
            values = {input_pin: self.signature(nets[0]) if nets else 0
                      for input_pin, nets in pins.items() if input_pin in self.cells[cell]['inputs']}
            code = self.cells[cell].setdefault('code', {}).get(pin)
            if code is None:
                code = compile_function(self.cells[cell]['outputs'][pin])
                self.cells[cell]['code'][pin] = code
            self.value[current] = eval(code, {}, {'v': values}) & MASK
            stack.pop()
        return self.value[net]

    def support(self, net):
        keys = set()
        for current, level, driver in self.cone(net, 1 << 30):
            if driver is None:
                self.signature(current)
                if current in self.source:
                    keys.add(self.source[current][0])
        return keys

    def evaluate(self, net, patterns, mask, cache):
        """Truth table of a net over the given source patterns."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.signature(current)
                if current in self.source:
                    key, inverted = self.source[current]
                    cache[current] = (~patterns[key] & mask) if inverted else patterns[key]
                else:
                    cache[current] = mask if self.value.get(current) == MASK else 0
                stack.pop()
                continue
            cell, name, pins, pin = driver
            inputs = {input_pin: nets[0] for input_pin, nets in pins.items()
                      if input_pin in self.cells[cell]['inputs'] and nets}
            pending = [input_net for input_net in inputs.values() if input_net not in cache]
            if pending:
                stack.extend(pending)
                continue
            values = {input_pin: cache[input_net] for input_pin, input_net in inputs.items()}
            code = self.cells[cell].setdefault('code', {}).get(pin)
            if code is None:
                code = compile_function(self.cells[cell]['outputs'][pin])
                self.cells[cell]['code'][pin] = code
            cache[current] = eval(code, {}, {'v': values}) & mask
            stack.pop()
        return cache[net]

    def input_net(self, instance_name, pin):
        for cell, name, pins in self.instances:
            if name == instance_name:
                return pins[pin][0]
        raise KeyError(f'{instance_name}/{pin}')

    def cone(self, net, depth):
        """Nets of the fan-in cone up to a depth, with their drivers."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, level = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            found.append((current, level, driver))
            if driver is None or level >= depth:
                continue
            cell, name, pins, pin = driver
            for input_pin in self.cells[cell]['inputs']:
                if input_pin in pins and pins[input_pin]:
                    frontier.append((pins[input_pin][0], level + 1))
        return found


# =============================================================================
# Matching
# =============================================================================


def prove(first, first_net, second, second_net, limit=26):
    """Exhaustive comparison over the joint support: same, inverted, differs."""
    keys = sorted(first.support(first_net) | second.support(second_net))
    if len(keys) > limit:
        return f'undecided ({len(keys)} sources)'
    size = 1 << len(keys)
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(keys):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        pattern = unit
        width = 2 * block
        while width < size:
            pattern |= pattern << width
            width *= 2
        patterns[key] = pattern & mask
    a = first.evaluate(first_net, patterns, mask, {})
    b = second.evaluate(second_net, patterns, mask, {})
    if a == b:
        return f'proved equal over {len(keys)} sources'
    if a == (~b & mask):
        return f'proved inverted over {len(keys)} sources'
    return f'differs over {len(keys)} sources'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--base', required=True, help='layout netlist of the released top')
    parser.add_argument('--revision', required=True, help='synthesized netlist of the revision')
    parser.add_argument('--register', action='append', default=[], help='register whose D cone is matched')
    parser.add_argument('--depth', type=int, default=6)
    parser.add_argument('--scope', default=r'u_(core|axi)_regs\.',
                        help='registers of the base whose fan-in cones hold the candidate nets')
    parser.add_argument('--scope-depth', type=int, default=12)
    parser.add_argument('--pair', action='append', default=[], help='REVISION_NET=BASE_NET to compare exactly')
    parser.add_argument('--alias', action='append', default=[],
                        help='BASE_INSTANCE=REGISTER: a base flop that stands for a register of the revision')
    parser.add_argument('--compare', action='append', default=[],
                        help='register whose next state is compared between both netlists')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    aliases = dict(alias.split('=', 1) for alias in arguments.alias)
    base = Design(arguments.base, cells, 7, aliases)
    revision = Design(arguments.revision, cells, 7)

    # Candidate base nets: the fan-in cones of the registers in scope
    candidates = set()
    for cell, name, pins in base.instances:
        if re.match(arguments.scope, name) and 'D' in pins and cells[cell]['sequential']:
            candidates.update(net for net, level, driver in base.cone(pins['D'][0], arguments.scope_depth))
            for pin in ('Q', 'Q_N'):
                candidates.update(pins.get(pin, []))
    by_signature = {}
    for net in sorted(candidates):
        if net.startswith(("1'", "0'")):
            continue
        signature = base.signature(net)
        if signature in (0, MASK):
            continue
        by_signature.setdefault(signature, []).append(net)
    print(f'{len(candidates)} candidate nets in the base')
    for register in arguments.compare:
        nets = []
        for design in (revision, base):
            names = [name for cell, name, pins in design.instances
                     if design.aliases.get(name, Design.register_key(name)) == register]
            nets.append(design.input_net(names[0], 'D') if names else None)
        if None in nets:
            print(f'{register}: missing in one netlist')
            continue
        print(f'{register}: {prove(revision, nets[0], base, nets[1], limit=28)}; '
              f'signatures {"equal" if revision.signature(nets[0]) == base.signature(nets[1]) else "differ"}')
    for pair in arguments.pair:
        first, second = pair.split('=')
        print(f'{pair}: {prove(revision, first, base, second)}')

    for register in arguments.register:
        names = [name for cell, name, pins in revision.instances if Design.register_key(name) == register]
        if not names:
            print(f'{register}: not in the revision')
            continue
        d_net = revision.input_net(names[0], 'D')
        print(f'=== {register}: D = {d_net}')
        for net, level, driver in revision.cone(d_net, arguments.depth):
            signature = revision.signature(net)
            same = by_signature.get(signature, [])
            inverse = by_signature.get(~signature & MASK, [])
            gate = 'source'
            if driver:
                cell, name, pins, pin = driver
                inputs = ' '.join(f'{input_pin}={pins[input_pin][0]}' for input_pin in cells[cell]['inputs']
                                  if pins.get(input_pin))
                gate = f'{cell[7:]}({inputs})'
            print(f'  {"  " * level}{net} = {gate}  base: {same[:3]} inverted: {inverse[:3]}')
            if driver and (same or inverse):
                print(f'  {"  " * level}  {(same or inverse)[0]}: {prove(revision, net, base, (same or inverse)[0])}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
