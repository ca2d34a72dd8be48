import re
from collections import defaultdict

# LIBERTY
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.buses = set()


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        stack = []
        pin = None
        with open(path) as file:
            for line in file:
                opened = line.count('{')
                closed = line.count('}')
                match = GROUP.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == 'cell':
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ('pin', 'bus') and cell is not None and len(stack) == 2:
                        pin = name
                        if kind == 'bus':
                            cell.buses.add(name)
                    elif kind in ('ff', 'latch', 'statetable') and cell is not None:
                        cell.sequential = True
                    stack.append(kind)
                    opened -= 1
                elif cell is not None and pin is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if key == 'direction':
                            if value.strip() == 'input':
                                cell.inputs.append(pin)
                            elif value.strip() in ('output', 'inout'):
                                cell.outputs.append(pin)
                        elif key == 'function':
                            cell.functions[pin] = value.strip()
                if cell is not None and 'clock_gating_integrated_cell' in line:
                    cell.sequential = True
                stack.extend(['{'] * opened)
                for _ in range(closed):
                    if stack:
                        kind = stack.pop()
                        if kind in ('pin', 'bus') and len(stack) == 2:
                            pin = None
                        if kind == 'cell':
                            cell = None
    return cells


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.=:]")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace('_', '')
    bits = {'b': 1, 'h': 4}.get(base)
    if bits:
        text = ''.join(format(int(d, 16), f'0{bits}b') if d not in 'xXzZ' else '0' * bits for d in digits)
    else:
        text = format(int(digits), 'b')
    text = text.rjust(int(width), '0')[-int(width):]
    return [f'<const{bit}>' for bit in text]


class Netlist:
    """A flat structural netlist: instances with bit-level pin nets, and nets merged by assigns."""

    def __init__(self, path):
        self.instances = {}
        self.masters = {}
        self.inputs = []
        self.outputs = []
        self.parent = {}
        self.parse(path)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and ports keep their names.
        if second.startswith('<const') or second in self.ports:
            first, second = second, first
        self.parent[second] = first

    def expression(self, items, at):
        bits = []
        if items[at] == '{':
            at += 1
            while items[at] != '}':
                part, at = self.expression(items, at)
                bits.extend(part)
                if items[at] == ',':
                    at += 1
            return bits, at + 1
        token = items[at]
        at += 1
        if "'" in token:
            return constant_bits(token), at
        name = token[1:] if token.startswith('\\') else token
        if at < len(items) and items[at] == '[':
            if items[at + 2] == ']':
                name = f'{name}[{items[at + 1]}]'
                at += 3
            else:
                high, low = int(items[at + 1]), int(items[at + 3])
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)], at + 5
        elif name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)], at
        return [name], at

    def parse(self, path):
        with open(path) as file:
            items = tokens(file.read())
        self.vectors = {}
        self.ports = set()
        at = items.index('module')
        at = items.index(';', at) + 1
        while at < len(items) and items[at] != 'endmodule':
            word = items[at]
            if word in ('input', 'output', 'inout', 'wire'):
                at += 1
                vector = None
                if items[at] == '[':
                    vector = (int(items[at + 1]), int(items[at + 3]))
                    at += 5
                names = []
                while items[at] != ';':
                    if items[at] != ',':
                        names.append(items[at][1:] if items[at].startswith('\\') else items[at])
                    at += 1
                at += 1
                for name in names:
                    if vector:
                        self.vectors[name] = vector
                    bits = self.expression([name], 0)[0] if vector else [name]
                    if word == 'input':
                        self.inputs.extend(bits)
                    elif word in ('output', 'inout'):
                        self.outputs.extend(bits)
                    if word != 'wire':
                        self.ports.update(bits)
            elif word == 'assign':
                left, at = self.expression(items, at + 1)
                right, at = self.expression(items, at + 1)
                for first, second in zip(left, right):
                    self.union(first, second)
                at += 1
            else:
                master = word
                name = items[at + 1]
                name = name[1:] if name.startswith('\\') else name
                at += 3
                pins = {}
                while items[at] != ')':
                    if items[at] == '.':
                        pin = items[at + 1]
                        at += 3
                        if items[at] == ')':
                            bits = []
                        else:
                            bits, at = self.expression(items, at)
                        pins[pin] = bits
                        at += 1
                    elif items[at] == ',':
                        at += 1
                    else:
                        raise ValueError(f'{path}: unexpected {items[at]} in {name}')
                at += 2
                self.instances[name] = pins
                self.masters[name] = master

    def resolve(self, cells):
        """Pin bit names and nets after merging, with drivers and loads by net."""
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.instances.items():
            cell = cells.get(self.masters[name])
            resolved = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and (cell is None or pin not in cell.buses):
                    keys = [pin]
                else:
                    keys = [f'{pin}[{index}]' for index in range(len(bits) - 1, -1, -1)]
                for key, bit in zip(keys, bits):
                    net = self.find(bit)
                    resolved[key] = net
                    output = cell is not None and pin in cell.outputs
                    if output:
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
            self.pins[name] = resolved


SUFFIX = re.compile(r'\$_[A-Z]+_[A-Z0-9]*_$')


def register_name(instance):
    return SUFFIX.sub('', instance)


def scope(instance):
    return instance.rsplit('/', 1)[0] if '/' in instance else ''
