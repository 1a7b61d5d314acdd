#!/usr/bin/env python3
"""Release 1.1's logic patched into release 1.0's routed netlist."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
PASS_CELLS = ("BUF", "HB")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
BLOCK_OUTPUTS = {}


def is_output(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out") or pin in BLOCK_OUTPUTS.get(master, ())


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def is_sequential(master):
    return is_flop(master) or master.startswith(("ICG", "fakeram")) or master in BLOCK_OUTPUTS


def canonical(name):
    return name.lstrip("\\")


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.chunks = self.text.split(";")
        self.cells = {}
        self.order = []
        self.inputs = set()
        self.outputs = set()
        self.assigns = []
        for index, chunk in enumerate(self.chunks):
            body = re.sub(r"/\*.*?\*/", "", chunk, flags=re.S)
            body = re.sub(r"//[^\n]*", "", body).strip()
            if not body:
                continue
            word = body.split()[0]
            if word in ("input", "output"):
                self.declare(word, body)
                continue
            if word == "assign":
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", body)
                if match:
                    self.assigns.append((match.group(1), match.group(2), index))
                continue
            if word in ("module", "wire", "endmodule", "inout") or body.startswith("//"):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
            if not match:
                sys.exit(f"patch: cannot read '{body[:80]}' in {path}")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)", match.group(3), re.S):
                if value.startswith("{"):
                    pins[pin] = [net.strip() for net in value[1:-1].split(",")]
                else:
                    pins[pin] = value
            name = canonical(match.group(2))
            self.cells[name] = {"master": match.group(1), "pins": pins, "chunk": index}
            self.order.append(name)
        self.index_drivers()

    def declare(self, word, body):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", body, re.S)
        names = [name.strip() for name in match.group(5).split(",")]
        target = self.inputs if word == "input" else self.outputs
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def index_drivers(self):
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, value in cell["pins"].items():
                nets = value if isinstance(value, list) else [value]
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position if isinstance(value, list) else None
                    if is_output(cell["master"], pin):
                        self.drivers[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))

    def pin_net(self, name, pin, bit=None):
        value = self.cells[name]["pins"][pin]
        if bit is None:
            return value
        return value[len(value) - 1 - bit]


def input_pins(cell):
    for pin, value in cell["pins"].items():
        if is_output(cell["master"], pin):
            continue
        if isinstance(value, list):
            for position, net in enumerate(value):
                yield pin, len(value) - 1 - position, net
        else:
            yield pin, None, value


def read_functions(paths, masters):
    """Output functions of the cells in use, from their Liberty."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1) if match.group(1) in masters else None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                expression = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = expression
    return functions


class Simulator:
    """Random patterns through the logic between registers, blocks and ports."""

    WIDTH = 98304
    DENSITIES = (("and", 1), ("and", 3), ("or", 3), ("and", 5), ("or", 5), ("and", 1))

    def __init__(self, netlist, rename, functions, seeds, round_number=0):
        self.netlist = netlist
        self.rename = rename
        self.functions = functions
        self.seeds = seeds
        self.round_number = round_number
        self.values = {}
        self.mask = (1 << self.WIDTH) - 1

    def seed(self, key):
        """Random patterns of several densities, so that wide ANDs and ORs are exercised."""
        if key not in self.seeds:
            import random
            draw = random.Random(str((self.round_number, key))).getrandbits
            part = self.WIDTH // len(self.DENSITIES)
            value = 0
            for index, (kind, count) in enumerate(self.DENSITIES):
                bits = draw(part)
                for _ in range(count - 1):
                    bits = bits & draw(part) if kind == "and" else bits | draw(part)
                value |= bits << (index * part)
            self.seeds[key] = value
        return self.seeds[key]

    def signatures(self, digests, constants):
        """Add a digest of every net's value in this round, and note the constant nets."""
        import hashlib
        nets = set(self.netlist.drivers) | set(self.netlist.loads)
        for net in nets:
            value = self.value(net)
            digests.setdefault(net, []).append(hashlib.blake2b(value.to_bytes(self.WIDTH // 8, "little"),
                                                               digest_size=16).digest())
            if value in (0, self.mask):
                constants.add(net)
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                if current in ("1'b1", "1'h1"):
                    self.values[current] = self.mask
                elif current in ("1'b0", "1'h0"):
                    self.values[current] = 0
                else:
                    self.values[current] = self.seed(("port", current))
                stack.pop()
                continue
            name, pin, bit = driver
            cell = self.netlist.cells[name]
            master = cell["master"]
            if is_sequential(master):
                self.values[current] = self.seed(("leaf", self.rename.get(name, name), pin, bit))
                stack.pop()
                continue
            pending = [net for _, _, net in input_pins(cell) if net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                if master.startswith("TIEHI"):
                    result = self.mask
                elif master.startswith("TIELO"):
                    result = 0
                else:
                    sys.exit(f"patch: no function for {master} pin {pin}")
            else:
                scope = {p: self.values[n] for p, _, n in input_pins(cell)}
                result = eval(function, {}, scope) & self.mask
            self.values[current] = result
            stack.pop()
        return self.values[net]


class Hasher:
    """Structural keys of nets, with registers, blocks and ports as leaves."""

    def __init__(self, netlist, rename, table):
        self.netlist = netlist
        self.rename = rename
        self.table = table
        self.keys = {}

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                value = ("port", current) if current in self.netlist.inputs else ("const", current)
                self.keys[current] = self.intern(value)
                stack.pop()
                continue
            name, pin, bit = driver
            cell = self.netlist.cells[name]
            if is_sequential(cell["master"]):
                self.keys[current] = self.intern(("leaf", self.rename.get(name, name), pin, bit))
                stack.pop()
                continue
            pending = [net for _, _, net in input_pins(cell) if net not in self.keys]
            if pending:
                stack.extend(pending)
                continue
            master = cell["master"]
            function = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)
            value = (function, pin, tuple(sorted((p, b, self.keys[n]) for p, b, n in input_pins(cell))))
            self.keys[current] = self.intern(value)
            stack.pop()
        return self.keys[net]

    def intern(self, value):
        return self.table.setdefault(value, len(self.table))


def clock_root(netlist, name):
    net = netlist.cells[name]["pins"]["CLK"]
    while net in netlist.drivers:
        driver, _, _ = netlist.drivers[net]
        master = netlist.cells[driver]["master"]
        if master.startswith("ICG"):
            return driver
        if master.startswith(PASS_CELLS + ("CKINV", "INV")):
            net = netlist.cells[driver]["pins"]["A"]
        else:
            sys.exit(f"patch: the clock of {name} comes from {master} {driver}")
    return net


def clock_domain(netlist, name):
    """The clock port behind a register's gates."""
    root = clock_root(netlist, name)
    while root in netlist.cells:
        root = clock_root(netlist, root)
    return root


def scan_source(netlist, net):
    inverted = False
    while net in netlist.drivers:
        name, _, _ = netlist.drivers[net]
        master = netlist.cells[name]["master"]
        if is_flop(master):
            break
        if master.startswith("INV"):
            inverted = not inverted
        elif not master.startswith(PASS_CELLS):
            sys.exit(f"patch: a scan input is driven by {master} {name}")
        net = netlist.cells[name]["pins"]["A"]
    else:
        name = net
    if inverted:
        sys.exit(f"patch: a scan input from {name} is inverted")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of release 1.0")
    parser.add_argument("--new", required=True, help="synthesized netlist of release 1.1")
    parser.add_argument("--routed", required=True, help="routed netlist of release 1.0, renamed")
    parser.add_argument("--renames", default="/dev/null")
    parser.add_argument("--anchor", action="append", default=[], help="PREFIX=FLOP: new flops under PREFIX follow FLOP")
    parser.add_argument("--clock-like", action="append", default=[], help="NEW=OLD: a new clock gate takes OLD's clock")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--block", action="append", default=[], help="MASTER=PIN,PIN: a hardened block's outputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--changes", required=True)
    args = parser.parse_args()

    for block in args.block:
        master, pins = block.split("=", 1)
        BLOCK_OUTPUTS[master] = set(pins.split(","))
    renames = {}
    for line in open(args.renames):
        if line.strip() and not line.lstrip().startswith("#"):
            old, new = line.split()
            renames[old] = new
    twins = {new: old for old, new in renames.items()}

    base = Netlist(args.base)
    new = Netlist(args.new)
    routed = Netlist(args.routed)
    masters = {cell["master"] for netlist in (base, new, routed) for cell in netlist.cells.values()}
    functions = read_functions(args.liberty, masters)
    # Digest every net's value over several rounds of random patterns. A
    # difference can hide in a few patterns of a hundred thousand, so a net
    # counts as unchanged only if it matches in every round.
    routed_digests, new_digests = {}, {}
    constants = set()
    for round_number in range(args.rounds):
        seeds = {}
        Simulator(routed, {}, functions, seeds, round_number).signatures(routed_digests, constants)
        Simulator(new, {}, functions, seeds, round_number).signatures(new_digests, set())
        print(f"patch: round {round_number + 1} of {args.rounds} simulated")

    def same(routed_net, new_net):
        return routed_digests[routed_net] == new_digests[new_net]

    # Find the inputs of registers, blocks and ports whose logic in the routed
    # netlist differs from the new one's
    changed = []
    for name, cell in new.cells.items():
        if not is_sequential(cell["master"]):
            continue
        for pin, bit, net in input_pins(cell):
            if pin in CLOCK_PINS:
                continue
            if name in routed.cells and pin in routed.cells[name]["pins"]:
                if same(routed.pin_net(name, pin, bit), net):
                    continue
            changed.append((name, pin, bit))
    for port in sorted(new.outputs):
        if port.startswith("scan_out"):
            continue
        if port in routed.drivers and same(port, port):
            continue
        changed.append((None, port, None))

    # Index the routed netlist's gates by their values, to reuse what the layout holds
    reusable = {}
    for net, (name, pin, bit) in routed.drivers.items():
        if not is_sequential(routed.cells[name]["master"]) and net not in constants:
            reusable.setdefault(tuple(routed_digests[net]), (name, pin))

    added = {}
    added_nets = []
    net_map = {}

    def fresh_net():
        added_nets.append(f"eco_net_{len(added_nets)}")
        return added_nets[-1]

    def mapped(net):
        if net in net_map:
            return net_map[net]
        driver = new.drivers.get(net)
        if driver is None:
            if net not in new.inputs and not re.match(r"\d+'[bh]", net):
                sys.exit(f"patch: net {net} of the new netlist has no driver")
            net_map[net] = net
            return net
        name, pin, bit = driver
        cell = new.cells[name]
        if is_sequential(cell["master"]):
            if name in routed.cells:
                net_map[net] = routed.pin_net(name, pin, bit)
            else:
                net_map[net] = fresh_net()
            return net_map[net]
        reuse = reusable.get(tuple(new_digests[net]))
        if reuse:
            net_map[net] = routed.pin_net(*reuse)
            return net_map[net]
        output = fresh_net()
        net_map[net] = output
        copy = {"master": cell["master"], "pins": {}}
        added[f"eco_{len(added)}"] = copy
        for cell_pin, value in cell["pins"].items():
            if cell_pin in OUTPUT_PINS:
                copy["pins"][cell_pin] = output
            else:
                copy["pins"][cell_pin] = mapped(value)
        return output

    edits = {}
    for name, pin, bit in changed:
        if name is None:
            sys.exit(f"patch: the logic of output port {pin} changed, which the ECO does not handle")
        net = new.pin_net(name, pin, bit)
        edits[(name, pin, bit)] = mapped(net)

    # Bring in the new registers and clock gates, each with its clock
    clock_like = dict(item.split("=", 1) for item in args.clock_like)
    anchors = [item.split("=", 1) for item in args.anchor]
    new_cells = [name for name in new.order if is_sequential(new.cells[name]["master"]) and name not in routed.cells]
    for name in new_cells:
        cell = new.cells[name]
        master = cell["master"]
        if master.startswith("DFFHQN"):
            master = "SDFH" + master[len("DFFHQN"):]
        copy = {"master": master, "pins": {}, "name": name}
        for pin, value in cell["pins"].items():
            if pin in OUTPUT_PINS:
                copy["pins"][pin] = mapped(value)
        for pin, bit, net in input_pins(cell):
            if pin not in CLOCK_PINS:
                copy["pins"][pin] = edits.get((name, pin, bit), mapped(net))
        added[name] = copy

    def clock_net(name):
        """Release 1.0's clock net for a register of release 1.1."""
        root = clock_root(new, name)
        if name in routed.cells and clock_root(routed, name) == root:
            return None
        if root in added:
            return added[root]["pins"]["GCLK"]
        peers = [renames.get(name)] if name in renames else []
        peers += [flop for prefix, flop in anchors if name.startswith(prefix)]
        for peer in peers:
            if peer in routed.cells and clock_root(routed, peer) == root:
                return routed.cells[peer]["pins"]["CLK"]
        sys.exit(f"patch: no clock net of {root} near {name}")

    for name in new_cells:
        if new.cells[name]["master"].startswith("ICG"):
            like = clock_like.get(name)
            if not like or like not in routed.cells:
                sys.exit(f"patch: give the new clock gate {name} a --clock-like gate")
            added[name]["pins"]["CLK"] = routed.cells[like]["pins"]["CLK"]
    clock_edits = {}
    for name, cell in new.cells.items():
        if is_flop(cell["master"]):
            net = clock_net(name)
            if net is not None:
                if name in added:
                    added[name]["pins"]["CLK"] = net
                else:
                    clock_edits[name] = net

    # Splice the new flops into release 1.0's chains, each behind a flop of its clock
    successor = {}
    for name, cell in routed.cells.items() if new_cells else ():
        if cell["master"].startswith("SDF"):
            successor[scan_source(routed, cell["pins"]["SI"])] = name
    scan_edits = {}
    lengths = []
    for index in range(args.chain_count if new_cells else 0):
        node = successor.get(f"scan_in[{index}]")
        chain = []
        while node is not None:
            chain.append(node)
            node = successor.get(node)
        lengths.append(chain)
    new_flops = [name for name in new_cells if is_flop(new.cells[name]["master"])]
    groups = []
    for name in new_flops:
        if name in twins and False:
            pass
        if name in renames.values():
            continue
        twin = renames.get(name)
        if twin:
            groups.append((twin, [name]))
    taken = {member for _, members in groups for member in members}
    for prefix, flop in anchors:
        members = [name for name in new_flops if name.startswith(prefix) and name not in taken]
        if members:
            groups.append((flop, members))
            taken.update(members)
    stray = [name for name in new_flops if name not in taken]
    if stray:
        sys.exit(f"patch: no chain for {stray}")
    for anchor, members in groups:
        root = clock_domain(new, anchor)
        for member in members:
            if clock_domain(new, member) != root:
                sys.exit(f"patch: {member} would join a chain of another clock than its own")
        chain = next((chain for chain in lengths if anchor in chain), None)
        if chain is None:
            sys.exit(f"patch: {anchor} is on no chain")
        position = chain.index(anchor) + 1
        if position == len(chain):
            sys.exit(f"patch: {anchor} ends its chain")
        following = chain[position]
        previous = anchor
        for member in members:
            added[member]["pins"]["SI"] = routed.cells[previous]["pins"]["QN"] if previous in routed.cells \
                else added[previous]["pins"]["QN"]
            added[member]["pins"]["SE"] = routed.cells[anchor]["pins"]["SE"]
            previous = member
        scan_edits[following] = added[previous]["pins"]["QN"]
        chain[position:position] = members

    # Apply the edits to the routed netlist and sweep what no longer serves
    cells = {name: {"master": cell["master"], "pins": dict(cell["pins"])} for name, cell in routed.cells.items()}
    touched = set()
    for (name, pin, bit), net in edits.items():
        if name in cells:
            if bit is None:
                cells[name]["pins"][pin] = net
            else:
                value = list(cells[name]["pins"][pin])
                value[len(value) - 1 - bit] = net
                cells[name]["pins"][pin] = value
            touched.add(name)
    for name, net in clock_edits.items():
        cells[name]["pins"]["CLK"] = net
        touched.add(name)
    for name, net in scan_edits.items():
        cells[name]["pins"]["SI"] = net
        touched.add(name)
    for name, cell in added.items():
        cells[name] = {"master": cell["master"], "pins": cell["pins"]}
    removed = []
    while True:
        loaded = set(routed.outputs) | {net for port, net, _ in routed.assigns if port in routed.outputs}
        for cell in cells.values():
            for _, _, net in input_pins(cell):
                loaded.add(net)
        dead = [name for name, cell in cells.items()
                if not is_sequential(cell["master"]) and not cell["master"].startswith(PHYSICAL)
                and not any(net in loaded for pin, net in cell["pins"].items() if pin in OUTPUT_PINS)]
        if not dead:
            break
        for name in dead:
            del cells[name]
            removed.append(name)

    # Write the patched netlist: release 1.0's text where a cell stays as it was
    def escape(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "

    def instance(name, cell):
        connections = []
        for pin, value in cell["pins"].items():
            if isinstance(value, list):
                value = "{" + ", ".join(value) + "}"
            connections.append(f".{pin}({value})")
        return f"\n {cell['master']} {escape(name)} (" + ",\n    ".join(connections) + ")"

    chunks = list(routed.chunks)
    for name in removed:
        if name in routed.cells:
            chunks[routed.cells[name]["chunk"]] = None
    for name in touched:
        if name in cells and name in routed.cells:
            chunks[routed.cells[name]["chunk"]] = instance(name, cells[name])
    tail = chunks.pop()
    wires = [f"\n wire {net}" for net in added_nets]
    first_cell = min(cell["chunk"] for cell in routed.cells.values())
    chunks[first_cell:first_cell] = wires
    chunks += [instance(name, cell) for name, cell in added.items()]
    chunks.append(tail)
    open(args.out, "w").write(";".join(chunk for chunk in chunks if chunk is not None))

    with open(args.chains, "w") as out:
        for index, chain in enumerate(lengths):
            out.write(f"scan: chain {index} of {len(chain)} flops from {chain[0]} to {chain[-1]}\n")
    with open(args.changes, "w") as out:
        out.write(f"changed inputs: {len(changed)}\n")
        for name, pin, bit in changed:
            out.write(f"  {name} {pin}{'' if bit is None else f'[{bit}]'}\n")
        out.write(f"new registers and gates: {len(new_cells)}\n")
        for name in new_cells:
            out.write(f"  {name} {added[name]['master']}\n")
        out.write(f"new logic cells: {len(added) - len(new_cells)}\n")
        out.write(f"cells swept: {len(removed)}\n")
        for name in removed:
            out.write(f"  {name} {routed.cells[name]['master']}\n")
        out.write(f"clocks moved: {len(clock_edits)}\n")
        out.write(f"scan inputs moved: {len(scan_edits)}\n")
    print(f"patch: {len(changed)} changed inputs, {len(new_cells)} new registers and gates, "
          f"{len(added) - len(new_cells)} new logic cells, {len(removed)} cells swept, "
          f"{len(clock_edits)} clocks and {len(scan_edits)} scan inputs moved")


if __name__ == "__main__":
    main()
