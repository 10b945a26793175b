#!/usr/bin/env python3
import argparse
import re
import sys

# CELL ROLES
# Buffers, inverters and lockup latches pass a chain on within the same shift cycle.
PASS_CELLS = [
    (re.compile(r'^(BUF|HB)\w*_ASAP7_75t_\w+$'), 'A', 'Y', 0),
    (re.compile(r'^(INV|CKINV)\w*_ASAP7_75t_\w+$'), 'A', 'Y', 1),
    (re.compile(r'^DLL\w*_ASAP7_75t_\w+$'), 'D', 'Q', 0),
]
SCAN_FLOP = re.compile(r'^SDFHx\d_ASAP7_75t_\w+$')
FLOP = re.compile(r'^(DFF|SDF)\w*_ASAP7_75t_\w+$')

# CLOCK TRACE
# A clock net is followed back through these cells only. Any other driver stops the trace and fails it.
CLOCK_CELLS = [
    (re.compile(r'^(BUF|HB)\w*_ASAP7_75t_\w+$'), 'A', 'Y', 0),
    (re.compile(r'^(INV|CKINV)\w*_ASAP7_75t_\w+$'), 'A', 'Y', 1),
    (re.compile(r'^ICG\w*_ASAP7_75t_\w+$'), 'CLK', 'GCLK', 0),
]
DRIVER_PINS = {'Y', 'Q', 'QN', 'GCLK', 'H', 'L', 'CON', 'SN'}
CLOCK_PORTS = ('clk', 'reg_clk')

# First stages of tmem_sync (stage[0]) and tmem_reset_sync (sync_stage[0])
SYNC_FIRST_STAGE = re.compile(r'(_sync[/.]stage|(^|[/.])sync_stage)\[0\]')

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.assigns = []
        self.instances = []


def tokens_of(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith('\\') else token


def read_range(tokens, position):
    if tokens[position] != '[':
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def read_expression(tokens, position):
    # An expression is kept as a list of terms: (name, msb, lsb), (name, None, None) or ('const', bits).
    token = tokens[position]
    if token == '{':
        terms = []
        position += 1
        while tokens[position] != '}':
            inner, position = read_expression(tokens, position)
            terms.extend(inner)
            if tokens[position] == ',':
                position += 1
        return terms, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace('_', '')
        if base == 'b':
            bits = digits
        elif base == 'h':
            bits = ''.join(format(int(d, 16), '04b') if d not in 'xXzZ' else d * 4 for d in digits)
        else:
            bits = format(int(digits), 'b')
        width = int(width) if width else len(bits)
        bits = bits.rjust(width, '0')[-width:]
        return [('const', bits.lower())], position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == '[':
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ':':
            lsb = int(tokens[position + 3])
            return [(name, msb, lsb)], position + 5
        return [(name, msb, msb)], position + 3
    return [(name, None, None)], position


def skip_statement(tokens, position):
    while tokens[position] != ';':
        position += 1
    return position + 1


def parse_file(path, modules):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    position = 0
    found = 0
    while position < len(tokens):
        if tokens[position] != 'module':
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        position = skip_statement(tokens, position)
        while tokens[position] != 'endmodule':
            keyword = tokens[position]
            if keyword in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
                position += 1
                bits, position = read_range(tokens, position)
                while tokens[position] != ';':
                    if tokens[position] != ',':
                        module.ranges[name_of(tokens[position])] = bits
                        if keyword == 'input':
                            module.inputs.add(name_of(tokens[position]))
                    position += 1
                position += 1
            elif keyword == 'assign':
                left, position = read_expression(tokens, position + 1)
                right, position = read_expression(tokens, position + 1)
                if tokens[position] != ';':
                    raise NetlistError(f'{path}: {module.name} has an assign that is not a plain connection')
                module.assigns.append((left, right))
                position += 1
            elif keyword in ('parameter', 'localparam', 'specify', 'initial', 'always'):
                raise NetlistError(f'{path}: {module.name} is not a structural netlist ({keyword})')
            else:
                cell = name_of(keyword)
                position += 1
                if tokens[position] == '#':
                    depth = 0
                    position += 1
                    while True:
                        depth += {'(': 1, ')': -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                instance = name_of(tokens[position])
                position += 2
                pins = {}
                while tokens[position] != ')':
                    if tokens[position] == '.':
                        pin = name_of(tokens[position + 1])
                        position += 3
                        if tokens[position] == ')':
                            pins[pin] = []
                        else:
                            pins[pin], position = read_expression(tokens, position)
                        position += 1
                    else:
                        position += 1
                module.instances.append((cell, instance, pins))
                position = skip_statement(tokens, position)
        modules[module.name] = module
        found += 1
        position += 1
    if not found:
        raise NetlistError(f'{path} holds no module')


def parse(paths):
    modules = {}
    for path in paths:
        try:
            parse_file(path, modules)
        except (IndexError, ValueError) as error:
            raise NetlistError(f'{path} cannot be parsed ({type(error).__name__}: {error})')
    return modules


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        if top not in modules:
            raise NetlistError(f'no module {top} in the netlists')
        self.top = modules[top]
        self.elaborate(self.top, '')

    def find(self, node):
        root = node
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first[0] == 'const':
                first, second = second, first
            self.parent[first] = second

    def bits(self, module, prefix, terms):
        nodes = []
        for term in terms:
            if term[0] == 'const':
                nodes.extend(('const', bit) for bit in term[1])
                continue
            name, msb, lsb = term
            if msb is None:
                declared = module.ranges.get(name)
                if declared is None:
                    nodes.append(('net', prefix + name, None))
                    continue
                msb, lsb = declared
            step = -1 if msb >= lsb else 1
            nodes.extend(('net', prefix + name, index) for index in range(msb, lsb + step, step))
        return nodes

    def elaborate(self, module, prefix):
        for left, right in module.assigns:
            left_bits = self.bits(module, prefix, left)
            right_bits = self.bits(module, prefix, right)
            for first, second in zip(reversed(left_bits), reversed(right_bits)):
                self.union(first, second)
        for cell, instance, pins in module.instances:
            path = prefix + instance + '/'
            child = self.modules.get(cell)
            if child is None:
                connections = {}
                for pin, terms in pins.items():
                    nodes = self.bits(module, prefix, terms)
                    if len(nodes) == 1:
                        connections[pin] = nodes[0]
                self.cells.append((cell, prefix, instance, connections))
                continue
            for pin, terms in pins.items():
                # A hard block's bus pin may be written bit by bit, as an escaped name such as scan_in[0].
                bit = re.fullmatch(r'(.+)\[(\d+)\]', pin)
                if pin not in child.ranges and bit and child.ranges.get(bit.group(1)):
                    formal = self.bits(child, path, [(bit.group(1), int(bit.group(2)), int(bit.group(2)))])
                else:
                    formal = self.bits(child, path, [(pin, None, None)])
                actual = self.bits(module, prefix, terms)
                for first, second in zip(reversed(formal), reversed(actual)):
                    self.union(first, second)
            self.elaborate(child, path)

    def port_bit(self, name, index):
        declared = self.top.ranges.get(name)
        return self.find(('net', name, index if declared else None))


def trace(design, chains):
    loads = {}
    for cell, prefix, instance, connections in design.cells:
        for pin, node in connections.items():
            loads.setdefault(design.find(node), []).append((cell, prefix + instance, pin, connections))
    scan_out = {design.port_bit('scan_out', chain): chain for chain in range(chains)}

    def fanout(net):
        # Nets reached from net through buffers, inverters and lockup latches, with their parity.
        reached = {}
        frontier = [(net, 0)]
        while frontier:
            node, parity = frontier.pop()
            if node in reached:
                continue
            reached[node] = parity
            for cell, instance, pin, connections in loads.get(node, []):
                for pattern, input_pin, output_pin, inverting in PASS_CELLS:
                    if pattern.match(cell) and pin == input_pin and output_pin in connections:
                        frontier.append((design.find(connections[output_pin]), parity ^ inverting))
        return reached

    scan_enable = {node for node, parity in fanout(design.port_bit('scan_en', None)).items() if parity == 0}

    flops = {prefix + instance: connections for cell, prefix, instance, connections in design.cells
             if SCAN_FLOP.match(cell)}
    results = []
    placed = set()
    for chain in range(chains):
        net = design.port_bit('scan_in', chain)
        inversions = 0
        members = []
        while True:
            reached = []
            for node, parity in fanout(net).items():
                if node in scan_out:
                    reached.append(('port', scan_out[node], parity))
                for cell, instance, pin, connections in loads.get(node, []):
                    if SCAN_FLOP.match(cell) and pin == 'SI':
                        reached.append(('flop', instance, parity))
            where = f'after {members[-1]}' if members else 'at scan_in'
            if not reached:
                if not members:
                    raise NetlistError(f'no stitched netlist: scan_in[{chain}] reaches no scan flop')
                raise NetlistError(f'chain {chain} is broken {where}: its net reaches no scan input or scan_out')
            if len(reached) > 1:
                raise NetlistError(f'chain {chain} forks {where} into {len(reached)} scan inputs')
            kind, target, parity = reached[0]
            inversions += parity
            if kind == 'port':
                if target != chain:
                    raise NetlistError(f'chain {chain} ends on scan_out[{target}]')
                if not members:
                    raise NetlistError(f'chain {chain} holds no scan flop')
                break
            if target in placed:
                raise NetlistError(f'chain {chain} enters {target} a second time')
            if design.find(flops[target].get('SE', ('const', 'x'))) not in scan_enable:
                raise NetlistError(f'{target} on chain {chain} has SE off scan_en')
            placed.add(target)
            members.append(target)
            inversions += 1
            net = design.find(flops[target]['QN'])
        results.append((chain, len(members), inversions % 2, members))

    stray = sorted(set(flops) - placed)
    if stray:
        raise NetlistError(f'{len(stray)} scan flops are on no chain, the first is {stray[0]}')
    return results


def node_text(node):
    if node[0] == 'const':
        return f'constant {node[1]}'
    _, name, index = node
    return name if index is None else f'{name}[{index}]'


def listed(names, limit=4):
    text = ', '.join(names[:limit])
    return text + (f' and {len(names) - limit} more' if len(names) > limit else '')


def check_clocks(design, chains, synchronizers):
    drivers = {}
    for cell, prefix, instance, connections in design.cells:
        for pin, node in connections.items():
            if pin in DRIVER_PINS:
                drivers.setdefault(design.find(node), []).append((cell, prefix + instance, pin, connections))
    ports = {design.port_bit(name, None): name for name in CLOCK_PORTS if name in design.top.inputs}
    if not ports:
        raise NetlistError(f'{design.top.name} has no clock input ({" or ".join(CLOCK_PORTS)})')
    sources = {}

    def source(node):
        # Returns (port, inverted) or a reason why the trace stops.
        path = []
        inverted = 0
        while True:
            if node in sources:
                found = sources[node]
                break
            if node in ports:
                found = (ports[node], 0)
                break
            if node in (step for step, _ in path):
                found = f'the clock loops at {node_text(node)}'
                break
            path.append((node, inverted))
            if node[0] == 'const':
                found = f'its clock is tied to a {node_text(node)}'
                break
            driving = drivers.get(node, [])
            if not driving:
                found = f'its clock stops at {node_text(node)}, which has no driver and is not a clock port'
                break
            if len(driving) > 1:
                found = f'its clock net {node_text(node)} has {len(driving)} drivers'
                break
            cell, instance, pin, connections = driving[0]
            for pattern, input_pin, output_pin, inverting in CLOCK_CELLS:
                if pattern.match(cell) and pin == output_pin and input_pin in connections:
                    node = design.find(connections[input_pin])
                    inverted ^= inverting
                    break
            else:
                found = f'its clock stops at {instance} ({cell}), which is not a buffer, inverter or clock gate'
                break
        for step, parity in path:
            sources[step] = found if isinstance(found, str) else (found[0], found[1] ^ (inverted ^ parity))
        return sources[path[0][0]] if path else found

    flops = {prefix + instance: connections for cell, prefix, instance, connections in design.cells
             if FLOP.match(cell)}
    first_stages = sorted(name for name in flops if SYNC_FIRST_STAGE.search(name))
    faults = []
    if len(first_stages) != synchronizers:
        faults.append(f'{len(first_stages)} synchronizer first stages found instead of {synchronizers}: '
                      f'{listed(first_stages) or "none"}')

    clocks = {}
    for chain, length, polarity, members in chains:
        by_clock = {}
        for flop in members:
            if 'CLK' not in flops[flop]:
                found = 'its CLK pin is not connected'
            else:
                found = source(design.find(flops[flop]['CLK']))
            if isinstance(found, str):
                faults.append(f'chain {chain}: the clock of {flop} cannot be traced, {found}')
                continue
            port, inverted = found
            by_clock.setdefault(port + (' inverted' if inverted else ''), []).append(flop)
        if len(by_clock) > 1:
            counts = ', '.join(f'{len(names)} on {clock}' for clock, names in by_clock.items())
            fewest = min(by_clock.values(), key=len)
            faults.append(f'chain {chain} holds flops of more than one clock ({counts}), such as {listed(fewest)}')
        clocks[chain] = '/'.join(by_clock) or 'none'
        synchronized = [flop for flop in members if SYNC_FIRST_STAGE.search(flop)]
        if synchronized:
            faults.append(f'chain {chain} holds the synchronizer first stage {listed(synchronized)}')
    return clocks, first_stages, faults


def plant_stuck(path, instance, output):
    # The flop's SI is tied low in a copy, so that chain shifts zeros from that flop on.
    name = instance
    with open(path) as handle:
        text = handle.read()
    if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        name = '\\' + name + ' '
    found = re.search(r'\s' + re.escape(name) + r'\s*\(', text)
    if not found:
        raise NetlistError(f'{instance} not found in {path}')
    start = found.start()
    end = text.index(';', start)
    statement = text[start:end]
    changed = re.sub(r'\.SI\s*\([^()]*\)', ".SI(1'b0)", statement, count=1)
    if changed == statement:
        raise NetlistError(f'{instance} has no SI connection to replace')
    with open(output, 'w') as handle:
        handle.write(text[:start] + changed + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--synchronizers', type=int, required=True,
                        help='synchronizer first stages that the design must contain')
    parser.add_argument('--table', required=True, help='chain lengths and polarities for the shift bench')
    parser.add_argument('--report', required=True)
    parser.add_argument('--stuck', nargs=2, metavar=('NETLIST', 'COPY'),
                        help='also write a copy of NETLIST with one flop of chain 0 stuck at zero')
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()

    try:
        design = Design(parse(arguments.netlists), arguments.top)
        chains = trace(design, arguments.chains)
    except NetlistError as error:
        print(f'SCANSHIFT FAIL: {error}')
        return 1

    # The top's shift constraints keep the reg_clk/clk crossing bounds and drop their hold checks. That is safe
    # only while no chain changes clock and no synchronizer first stage is on a chain.
    try:
        clocks, first_stages, faults = check_clocks(design, chains, arguments.synchronizers)
    except NetlistError as error:
        faults = [str(error)]
    if faults:
        for fault in faults:
            print(f'SCAN CHAIN FAIL: {fault}')
        return 1

    try:
        if arguments.stuck:
            members = chains[0][3]
            plant_stuck(arguments.stuck[0], members[len(members) // 2], arguments.stuck[1])
    except NetlistError as error:
        print(f'SCANSHIFT FAIL: {error}')
        return 1

    with open(arguments.table, 'w') as table:
        for chain, length, polarity, members in chains:
            table.write(f'{length:08x} {polarity:08x}\n')
    with open(arguments.report, 'w') as report:
        report.write('chain  clock    flops  polarity  first flop  last flop\n')
        for chain, length, polarity, members in chains:
            sense = 'inverted' if polarity else 'true'
            report.write(f'{chain:5d}  {clocks[chain]:7s}  {length:5d}  {sense:8s}  {members[0]}  {members[-1]}\n')

        report.write('\nclock    chains  flops\n')
        for clock in sorted(set(clocks.values())):
            owned = [length for chain, length, polarity, members in chains if clocks[chain] == clock]
            report.write(f'{clock:7s}  {len(owned):6d}  {sum(owned):5d}\n')

        report.write(f'\nsynchronizer first stages, on no chain: {len(first_stages)}\n')
        for name in first_stages:
            report.write(f'  {name}\n')
        if arguments.stuck:
            members = chains[0][3]
            report.write(f'stuck at zero in the copy: SI of {members[len(members) // 2]}\n')
    print(open(arguments.report).read(), end='')
    return 0


if __name__ == '__main__':
    sys.exit(main())
