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

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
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


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        position = 0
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
            position += 1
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
    parser.add_argument('--table', required=True, help='chain lengths and polarities for the shift bench')
    parser.add_argument('--report', required=True)
    parser.add_argument('--stuck', nargs=2, metavar=('NETLIST', 'COPY'),
                        help='also write a copy of NETLIST with one flop of chain 0 stuck at zero')
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()

    try:
        design = Design(parse(arguments.netlists), arguments.top)
        chains = trace(design, arguments.chains)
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
        report.write('chain  flops  polarity  first flop  last flop\n')
        for chain, length, polarity, members in chains:
            sense = 'inverted' if polarity else 'true'
            report.write(f'{chain:5d}  {length:5d}  {sense:8s}  {members[0]}  {members[-1]}\n')
        if arguments.stuck:
            members = chains[0][3]
            report.write(f'stuck at zero in the copy: SI of {members[len(members) // 2]}\n')
    print(open(arguments.report).read(), end='')
    return 0


if __name__ == '__main__':
    sys.exit(main())
