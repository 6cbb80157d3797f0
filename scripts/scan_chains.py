import argparse
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position):
    """one connection expression as a list of bit names, most significant first"""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        base = token[token.index("'") + 1].lower()
        digits = token[token.index("'") + 2:].replace("_", "")
        width = int(token[:token.index("'")])
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return [("vector", name)], position


def parse_netlist(text, modules):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                if tokens[position] not in "(),":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in DECLARATIONS:
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if token in ("input", "output", "inout"):
                        module.direction[tokens[position]] = token
                    if span:
                        module.ranges[tokens[position]] = span
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1)
            right, position = parse_expression(tokens, position + 1)
            module.aliases.append((left, right))
            position += 1
        else:
            kind = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = tokens[position]
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = parse_expression(tokens, position)
                    position += 1
                else:
                    position += 1
            module.instances.append((kind, name, pins))
            position += 2
    return modules


def read_cells(path):
    """pin directions of the standard cells, from the models built from the Liberty"""
    outputs = defaultdict(set)
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").replace(",", " ").split()
            if not words:
                continue
            if words[0] == "module":
                current = words[1].split("(")[0]
            elif words[0] == "output" and current:
                outputs[current].update(word for word in words[1:] if not word.startswith("["))
    return outputs


class Design:
    def __init__(self, modules, top, outputs):
        self.modules = modules
        self.outputs = outputs
        self.cells = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.parent = {}
        self.flatten(modules[top], "", {})
        self.ports = modules[top]

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def flatten(self, module, prefix, port_nets):
        def net(bit):
            if isinstance(bit, tuple):
                bit = bit[1]
            if bit.startswith("1'b"):
                return bit
            return port_nets.get(bit, prefix + bit)

        def expand(module, bits):
            expanded = []
            for bit in bits:
                if isinstance(bit, tuple):
                    expanded.extend(module.bits(bit[1]))
                else:
                    expanded.append(bit)
            return expanded

        for left, right in module.aliases:
            for first, second in zip(expand(module, left), expand(module, right)):
                self.join(net(first), net(second))
        for kind, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            if kind in self.modules:
                child = self.modules[kind]
                mapping = {}
                for pin, bits in pins.items():
                    for child_bit, bit in zip(child.bits(pin), expand(module, bits)):
                        mapping[child_bit] = net(bit)
                self.flatten(child, path + "/", mapping)
                continue
            # macros keep no pins, since no chain or clock branch passes through them
            connections = {}
            if kind in self.outputs:
                connections = {pin: net(bits[0]) for pin, bits in pins.items() if len(bits) == 1}
            self.cells.append((path, kind, connections))

    def index(self):
        for number, (path, kind, connections) in enumerate(self.cells):
            for pin, net in connections.items():
                net = self.find(net)
                connections[pin] = net
                if pin in self.outputs.get(kind, ()):
                    self.driver[net] = (number, pin)
                else:
                    self.loads[net].append((number, pin))
        for port in self.ports.ports:
            for bit in self.ports.bits(port):
                net = self.find(bit)
                if self.ports.direction.get(port) == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))


def kind_of(cell_type):
    if cell_type.startswith("sg13g2_sdf"):
        return "flop"
    if re.match(r"sg13g2_dl[lh]", cell_type):
        return "latch"
    if re.match(r"sg13g2_(buf|dlygate)", cell_type):
        return "buffer"
    if cell_type.startswith("sg13g2_inv"):
        return "inverter"
    return "other"


def output_pin(design, number):
    path, cell_type, connections = design.cells[number]
    for pin in connections:
        if pin in design.outputs.get(cell_type, ()):
            return connections[pin]
    return None


def scan_loads(design, net, inversions=0, seen=None):
    """scan inputs reached from a net through buffers and inverters"""
    seen = seen if seen is not None else set()
    found = []
    if net in seen:
        return found
    seen.add(net)
    for load, pin in design.loads.get(net, []):
        if load == "port":
            if pin.startswith("scan_out["):
                found.append(("port", pin, inversions))
            continue
        kind = kind_of(design.cells[load][1])
        if kind in ("buffer", "inverter"):
            found.extend(scan_loads(design, output_pin(design, load), inversions + (kind == "inverter"), seen))
        elif (kind == "flop" and pin == "SCD") or (kind == "latch" and pin == "D"):
            found.append((load, pin, inversions))
    return found


def clock_branch(design, number):
    """the cell or port that heads a register's clock branch, and the inversions on the way"""
    path, cell_type, connections = design.cells[number]
    net = connections.get("CLK", connections.get("GATE_N", connections.get("GATE")))
    inversions = 0
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return ("undriven " + net, inversions)
        if driver[0] == "port":
            return (driver[1], inversions)
        kind = kind_of(design.cells[driver[0]][1])
        if kind not in ("buffer", "inverter"):
            return (design.cells[driver[0]][0], inversions)
        inversions += kind == "inverter"
        net = design.cells[driver[0]][2]["A"]


def level_of(path, partitions, own="top"):
    head = path.split("/")[0]
    return head if head in partitions else own


# two-input gates whose output the capture check predicts: function and output inversion
GATES = {"and2": ("and", 0), "nand2": ("and", 1), "or2": ("or", 0), "nor2": ("or", 1),
         "xor2": ("xor", 0), "xnor2": ("xor", 1)}
FUNCTIONS = {"buffer": 0, "and": 1, "or": 2, "xor": 3}


def gate_of(cell_type):
    found = re.match(r"sg13g2_([a-z0-9]+)_\d+$", cell_type)
    return GATES.get(found.group(1)) if found else None


def source_flop(design, net):
    """the cell that drives a net through buffers and inverters, and the inversions on the way"""
    inversions = 0
    while True:
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            return None, 0
        number, pin = driver
        kind = kind_of(design.cells[number][1])
        if kind == "flop" and pin == "Q":
            return number, inversions
        if kind not in ("buffer", "inverter"):
            return number, inversions
        inversions += kind == "inverter"
        net = design.cells[number][2]["A"]


def capture_cone(design, number):
    """the D input of a flop as a function of at most two scan flops, or None"""
    first, inversions = source_flop(design, design.cells[number][2].get("D"))
    if first is None:
        return None
    if kind_of(design.cells[first][1]) == "flop":
        return "buffer", [(first, inversions % 2)], 0
    path, cell_type, connections = design.cells[first]
    gate = gate_of(cell_type)
    if gate is None:
        return None
    inputs = []
    for pin in ("A", "B"):
        if pin not in connections:
            return None
        source, parity = source_flop(design, connections[pin])
        if source is None or kind_of(design.cells[source][1]) != "flop":
            return None
        inputs.append((source, parity % 2))
    return gate[0], inputs, (gate[1] + inversions) % 2


def place_of(path, partitions, places):
    if path in places:
        return places[path]
    head, _, rest = path.partition("/")
    if head not in partitions or rest not in places.get("partition", {}):
        return None
    x, y = places["partition"][rest]
    left, bottom, width, height, orientation = places["instances"][head]
    if orientation in ("MY", "R180"):
        x = width - x
    if orientation in ("MX", "R180"):
        y = height - y
    return left + x, bottom + y


def read_places(band_path, top_path):
    """cell centres in microns: the partition's relative to its die, the top's absolute"""
    places = {"partition": {}, "instances": {}}
    for line in open(band_path):
        words = line.split()
        if words[0] == "cell":
            places["partition"][words[1].replace("\\", "")] = (float(words[2]), float(words[3]))
    for line in open(top_path):
        words = line.split()
        if words[0] == "cell":
            places[words[1].replace("\\", "")] = (float(words[2]), float(words[3]))
        elif words[0] == "partition":
            places["instances"][words[1]] = tuple(float(word) for word in words[2:6]) + (words[6],)
    return places


def hop_length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def write_capture(design, entries, chains, levels, partitions, own, arguments, errors):
    """registers whose captured bit follows from the loaded state, a few per level"""
    where = {}
    for entry in entries:
        if entry[4] == "flop":
            where[chains[entry[0]][entry[1]]] = (entry[0], entry[2])
    types = {cell[0]: cell[1] for cell in design.cells}

    # rising-edge flops on clk or on the test clock mux; a clock gate's enable is unknown in capture
    candidates = defaultdict(list)
    for number in sorted(where, key=lambda member: design.cells[member][0]):
        head, inversions = clock_branch(design, number)
        if inversions % 2 or (head != "clk" and "mux" not in types.get(head, "")):
            continue
        cone = capture_cone(design, number)
        if cone is None or any(source not in where for source, parity in cone[1]):
            continue
        candidates[level_of(design.cells[number][0], partitions, own)].append((number,) + cone)

    # one of each function first, gates ahead of buffers
    with open(arguments.capture, "w") as handle:
        for level in levels:
            picked = []
            for function in ("xor", "and", "or", "buffer"):
                picked.extend([candidate for candidate in candidates[level] if candidate[1] == function][:1])
            picked.extend(candidate for candidate in candidates[level] if candidate not in picked)
            picked = picked[:arguments.per_level]
            if len(picked) < 2:
                errors.append(f"fewer than two registers with a known capture in {level}")
            for number, function, inputs, inversion in picked:
                sources = [(where[source][0], where[source][1], parity) for source, parity in inputs]
                if len(sources) == 1:
                    sources.append((-1, -1, 0))
                chain, flop = where[number]
                fields = [chain, flop, FUNCTIONS[function]] + [value for source in sources for value in source] + [inversion]
                handle.write(" ".join(str(field) for field in fields) + "\n")
                names = ", ".join(f"{'~' if parity else ''}{design.cells[source][0]} (chain {where[source][0]} flop "
                                  f"{where[source][1]})" for source, parity in inputs)
                print(f"capture: {design.cells[number][0]} (chain {chain} flop {flop}) takes "
                      f"{'~' if inversion else ''}{function}({names})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", default="bbr_band")
    parser.add_argument("--chains", type=int, default=20)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--members")
    parser.add_argument("--description")
    parser.add_argument("--summary")
    parser.add_argument("--places", nargs=2, metavar=("PARTITION", "TOP"))
    parser.add_argument("--expect")
    parser.add_argument("--capture")
    parser.add_argument("--per-level", type=int, default=4)
    parser.add_argument("--limits", action="store_true")
    parser.add_argument("--source")
    parser.add_argument("--balance-limit", type=float, default=3.0)
    parser.add_argument("--order-limit", type=float, default=0.25)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        with open(path) as handle:
            parse_netlist(handle.read(), modules)
    if arguments.top not in modules:
        sys.exit(f"error: no module {arguments.top} in {' '.join(arguments.netlists)}")
    design = Design(modules, arguments.top, read_cells(arguments.cells))
    design.index()

    alone = arguments.top == arguments.partition
    partitions = set()
    if not alone:
        partitions = {name.lstrip("\\") for kind, name, pins in modules[arguments.top].instances
                      if kind == arguments.partition}
    own = arguments.top if alone else "top"
    levels = sorted(partitions) + [own]

    errors = []
    on_chain = set()
    lengths = []
    rows = []
    listing = []
    chains = []
    for chain in range(arguments.chains):
        net = design.find(f"scan_in[{chain}]")
        members = []
        ended = False
        while True:
            sinks = scan_loads(design, net)
            if len(sinks) != 1:
                after = design.cells[members[-1]][0] if members else f"scan_in[{chain}]"
                if not sinks:
                    errors.append(f"chain {chain} breaks after {after}: no scan input follows it")
                else:
                    names = ", ".join(f"{sink[1]}" if sink[0] == "port" else design.cells[sink[0]][0]
                                      for sink in sinks)
                    errors.append(f"chain {chain} forks after {after} into {names}")
                break
            load, pin, inversions = sinks[0]
            if inversions % 2:
                errors.append(f"chain {chain} is inverted ahead of {pin if load == 'port' else design.cells[load][0]}")
            if load == "port":
                if pin != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends on {pin}")
                ended = True
                break
            if load in on_chain:
                errors.append(f"chain {chain} reaches {design.cells[load][0]} a second time")
                break
            on_chain.add(load)
            members.append(load)
            net = design.cells[load][2]["Q"]

        counts = {level: [0, 0] for level in levels}
        for previous, current in zip([None] + members, members + [None]):
            if current is not None:
                path, cell_type, connections = design.cells[current]
                counts[level_of(path, partitions, own)][kind_of(cell_type) == "latch"] += 1
            if previous is None or not ended:
                continue
            first_path, first_type, first = design.cells[previous]
            level = level_of(first_path, partitions, own)
            if alone:
                leaving = current is None
            else:
                leaving = level != own and (current is None or level_of(design.cells[current][0], partitions) != level)
            if leaving and kind_of(first_type) != "latch":
                errors.append(f"chain {chain} leaves its partition at {first_path}, which is not a lockup latch")
            if current is None:
                if not alone and kind_of(first_type) == "latch":
                    errors.append(f"chain {chain} ends on latch {first_path}, not on a flop")
                continue
            second_path, second_type, second = design.cells[current]
            if kind_of(first_type) == "flop" and clock_branch(design, previous) != clock_branch(design, current):
                if kind_of(second_type) == "latch":
                    errors.append(f"lockup latch {second_path} does not open on the clock of {first_path}")
                else:
                    errors.append(f"chain {chain} changes clock branch from {first_path} to {second_path} "
                                  "without a lockup latch")
            if kind_of(first_type) == "latch" and kind_of(second_type) == "latch":
                errors.append(f"chain {chain} has two latches in a row at {first_path}")
        listing.extend(f"{chain} {position} {kind_of(design.cells[member][1])} {design.cells[member][0]} "
                       f"{clock_branch(design, member)[0]}\n" for position, member in enumerate(members))
        chains.append(members)
        flops = sum(count[0] for count in counts.values())
        latches = sum(count[1] for count in counts.values())
        lengths.append(flops)
        rows.append([chain] + [counts[level][0] for level in levels] + [flops, latches])

    # scan flops off every chain must have their scan enable tied low
    stray = defaultdict(int)
    tied = defaultdict(int)
    for number, (path, cell_type, connections) in enumerate(design.cells):
        if kind_of(cell_type) != "flop" or number in on_chain:
            continue
        enable = connections.get("SCE")
        driver = design.driver.get(enable)
        if enable == "1'b0" or (driver and driver[0] != "port" and design.cells[driver[0]][1].startswith("sg13g2_tielo")):
            tied[level_of(path, partitions, own)] += 1
        else:
            stray[level_of(path, partitions, own)] += 1
            if sum(stray.values()) <= 10:
                errors.append(f"scan flop {path} is on no chain and its scan enable is not tied low")
    if sum(stray.values()) > 10:
        errors.append(f"{sum(stray.values())} scan flops in all are on no chain without a tied scan enable")

    header = ["chain"] + [f"{level} flops" for level in levels] + ["flops", "latches"]
    print("  ".join(f"{word:>12}" for word in header))
    for row in rows:
        print("  ".join(f"{word:>12}" for word in row))
    off = ", ".join(f"{level} {tied[level]}" for level in levels if tied[level])
    print(f"traced: {sum(lengths)} flops on {arguments.chains} chains, "
          f"{sum(row[-1] for row in rows)} lockup latches; off the chains with scan enable tied low: {off or 'none'}")

    # shift order, level, clock edge and branch of every chain cell
    entries = []
    for chain, members in enumerate(chains):
        index = 0
        for position, member in enumerate(members):
            path, cell_type, connections = design.cells[member]
            head, inversions = clock_branch(design, member)
            kind = kind_of(cell_type)
            if kind == "flop":
                edge = "fall" if inversions % 2 else "rise"
                flop = index
                index += 1
            else:
                edge = "open high" if inversions % 2 else "open low"
                flop = ""
            entries.append([chain, position, flop, level_of(path, partitions, own), kind, path, cell_type, edge, head])

    # placement order: hop length in shift order against random orders of the same cells in each level
    order_rows = []
    limit_errors = []
    if arguments.places:
        places = read_places(*arguments.places)
        located = {}
        missing = 0
        for entry in entries:
            point = place_of(entry[5], partitions, places)
            if point is None:
                missing += 1
            else:
                located[entry[5]] = point
        if missing:
            errors.append(f"{missing} chain cells have no placement")
        generator = random.Random(1)
        for chain in range(arguments.chains):
            segments = defaultdict(list)
            for entry in entries:
                if entry[0] == chain and entry[5] in located:
                    segments[entry[3]].append(located[entry[5]])
            ordered = sum(hop_length(points) for points in segments.values())
            shuffled = 0.0
            for trial in range(10):
                for points in segments.values():
                    copy = list(points)
                    generator.shuffle(copy)
                    shuffled += hop_length(copy) / 10
            ratio = ordered / shuffled if shuffled else 1.0
            order_rows.append((chain, ordered, shuffled, ratio))
            if ratio > arguments.order_limit:
                limit_errors.append(f"chain {chain} hop length {ordered:.0f} um is {ratio:.3f} of a random order's, "
                                    f"over {arguments.order_limit}")
        for entry in entries:
            point = located.get(entry[5])
            entry.extend([f"{point[0]:.2f}", f"{point[1]:.2f}"] if point else ["", ""])

    mean = sum(lengths) / len(lengths) if lengths else 0.0
    excess = 100.0 * (max(lengths) / mean - 1.0) if mean else 100.0
    balance = (f"chain length: mean {mean:.1f}, shortest {min(lengths, default=0)}, longest {max(lengths, default=0)}, "
               f"{excess:.2f}% over the mean (limit {arguments.balance_limit}%)")
    print(balance)
    if excess > arguments.balance_limit:
        limit_errors.append(f"longest chain {excess:.2f}% over the mean")
    if order_rows:
        worst = max(order_rows, key=lambda row: row[3])
        total = sum(row[1] for row in order_rows)
        shuffled = sum(row[2] for row in order_rows)
        order = (f"placement order: hop length {total / 1000:.1f} mm in shift order, {shuffled / 1000:.1f} mm in random "
                 f"orders of the same cells per level (ratio {total / shuffled:.3f}), worst chain {worst[0]} at "
                 f"{worst[3]:.3f} (limit {arguments.order_limit})")
        print(order)

    if arguments.expect:
        expected = []
        with open(arguments.expect) as handle:
            for line in handle:
                if line.startswith("#") or line.startswith("chain,"):
                    continue
                fields = line.rstrip("\n").split(",")
                expected.append((int(fields[0]), int(fields[1]), fields[5]))
        traced = [(entry[0], entry[1], entry[5]) for entry in entries]
        differences = [(first, second) for first, second in zip(expected, traced) if first != second]
        if len(expected) != len(traced):
            errors.append(f"{len(traced)} chain cells traced, {len(expected)} in {arguments.expect}")
        for first, second in differences[:10]:
            errors.append(f"chain {first[0]} position {first[1]}: {first[2]} in the description, "
                          f"chain {second[0]} position {second[1]}: {second[2]} in the netlist")
        if len(differences) > 10:
            errors.append(f"{len(differences)} positions differ from {arguments.expect} in all")
        print(f"description {arguments.expect}: {len(expected)} cells, {len(differences)} positions differ")

    source = arguments.source or " ".join(arguments.netlists)
    if arguments.description:
        title = ["chain", "position", "flop", "level", "kind", "instance", "cell", "clock edge", "clock branch"]
        if arguments.places:
            title += ["x um", "y um"]
        with open(arguments.description, "w") as handle:
            handle.write(f"# generated by scripts/scan_chains.py from {source}\n")
            handle.write(",".join(title) + "\n")
            for entry in entries:
                handle.write(",".join(str(field) for field in entry) + "\n")
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write(f"generated by scripts/scan_chains.py from {source}\n\n")
            handle.write("chain  scan_in       scan_out      flops  latches  first cell\n")
            for chain, members in enumerate(chains):
                first = design.cells[members[0]][0] if members else "none"
                handle.write(f"{chain:5}  scan_in[{chain}]{'':{4 - len(str(chain))}} scan_out[{chain}]{'':{4 - len(str(chain))}}"
                             f"{lengths[chain]:6}  {rows[chain][-1]:7}  {first}\n")
            handle.write(f"\n{balance}\n")
            if order_rows:
                handle.write(f"{order}\n\nchain  hop um  random um  ratio\n")
                for chain, ordered, shuffled, ratio in order_rows:
                    handle.write(f"{chain:5}  {ordered:6.0f}  {shuffled:9.0f}  {ratio:.3f}\n")
            handle.write("\nlockup latches\n")
            for entry in entries:
                if entry[4] == "latch":
                    handle.write(f"chain {entry[0]} position {entry[1]}: {entry[5]} ({entry[3]}, {entry[7]} on {entry[8]})\n")

    if arguments.capture:
        write_capture(design, entries, chains, levels, partitions, own, arguments, errors)

    with open(arguments.lengths, "w") as handle:
        handle.write("".join(f"{length:08x}\n" for length in lengths))
    if arguments.members:
        with open(arguments.members, "w") as handle:
            handle.write("".join(listing))
    for error in errors:
        print(f"error: {error}")
    for error in limit_errors:
        print(f"{'error' if arguments.limits else 'over limit'}: {error}")
    sys.exit(1 if errors or (arguments.limits and limit_errors) else 0)


if __name__ == "__main__":
    main()
