"""Scan chains traced from scan_in[k] to scan_out[k], down through the levels of a netlist."""

import re

from liberty import evaluate, parse_function, variables
from netlist import NetlistError

SCAN_INPUT = "SI"
SCAN_ENABLE = "SE"


class ChainBroken(Exception):
    pass


def port_base(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def readable(path):
    return "/".join(name[1:] if name.startswith("\\") else name for name in path)


class Element:
    def __init__(self, kind, path, inverting):
        self.kind = kind            # flop or latch
        self.path = path            # instance names from the top down
        self.inverting = inverting

    @property
    def name(self):
        return readable(self.path)

    def prefixed(self, prefix):
        return Element(self.kind, prefix + self.path, self.inverting)


class Chain:
    def __init__(self, index, scan_in):
        self.index = index
        self.scan_in = scan_in
        self.elements = []
        self.buffers = 0
        self.inverting = False
        self.fault = None
        self.hops = 0
        self.lockup_faults = []

    @property
    def flops(self):
        return [element for element in self.elements if element.kind == "flop"]

    @property
    def latches(self):
        return [element for element in self.elements if element.kind == "latch"]

    def segments(self, top):
        """Flop count by hierarchical instance, in chain order."""
        counts = []
        for element in self.flops:
            owner = readable(element.path[:-1]) or top
            if counts and counts[-1][0] == owner:
                counts[-1][1] += 1
            else:
                counts.append([owner, 1])
        return counts


def storage_parity(cell, data_pin, fixed):
    """Whether the cell's output inverts its data pin when the pins in fixed hold their values."""
    kind, attributes, _ = cell.storage
    tree = parse_function(attributes["next_state" if kind == "ff" else "data_in"])
    others = sorted(variables(tree) - {data_pin} - set(fixed))
    results = set()
    for other in (0, 1):
        for value in (0, 1):
            values = dict(fixed, **{name: other for name in others}, **{data_pin: value})
            results.add((value, evaluate(tree, values)))
    if results not in ({(0, 0), (1, 1)}, {(0, 1), (1, 0)}):
        raise ChainBroken(f"{cell.name}: state does not follow {data_pin} in shift mode")
    state_inverts = (1, 0) in results
    pin, output_inverts = cell.storage_output()
    return pin, state_inverts != output_inverts


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.loads = {}
        self.memo = {}
        self.chained = {name: set() for name in modules}
        self.drivers = {}
        self.roots = {}
        self.by_name = {name: {instance[1]: index for index, instance in enumerate(module.instances)}
                        for name, module in modules.items()}

    def module_loads(self, module):
        """Input pins on each net: (instance index, pin bit), plus output port bits."""
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for index, (master, name, pins) in enumerate(module.instances):
            if master in self.cells:
                cell = self.cells[master]
                for pin, bits in pins.items():
                    if pin in cell.inputs and bits:
                        loads.setdefault(module.net(bits[0]), []).append((index, pin))
            elif master in self.modules:
                child = self.modules[master]
                for pin, bits in pins.items():
                    if not bits:
                        continue
                    try:
                        port_bits = child.port_bits(pin)
                    except NetlistError as error:
                        raise ChainBroken(f"{name}: {error}")
                    if len(port_bits) != len(bits):
                        raise ChainBroken(f"{name}: pin {pin} has {len(bits)} bits, port has {len(port_bits)}")
                    direction = next(direction for port, direction, _ in child.ports if port == pin)
                    if direction == "input":
                        for port_bit, bit in zip(port_bits, bits):
                            loads.setdefault(module.net(bit), []).append((index, port_bit))
        for port, direction, bits in module.ports:
            if direction == "output" and port == "scan_out":
                for bit in bits:
                    loads.setdefault(module.net(bit), []).append((None, bit))
        self.loads[module.name] = loads
        return loads

    def targets(self, module, net):
        """Scan elements, lower-level scan inputs and scan outputs that a net reaches through
        buffers and inverters: (kind, instance index or port bit, pin, inverting, buffers)."""
        loads = self.module_loads(module)
        found = []
        stack = [(net, False, 0)]
        seen = set()
        while stack:
            net, inverting, buffers = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in loads.get(net, []):
                if index is None:
                    found.append(("end", pin, pin, inverting, buffers))
                    continue
                master, _, pins = module.instances[index]
                if master in self.modules:
                    if port_base(pin) == "scan_in":
                        found.append(("child", index, pin, inverting, buffers))
                    continue
                cell = self.cells[master]
                if cell.flop and pin == SCAN_INPUT:
                    found.append(("flop", index, pin, inverting, buffers))
                elif cell.latch and pin in variables(parse_function(cell.storage[1]["data_in"])):
                    found.append(("latch", index, pin, inverting, buffers))
                else:
                    single = cell.single_input()
                    if single and single[0] == pin and pins.get(single[1]):
                        stack.append((module.net(pins[single[1]][0]), inverting != single[2], buffers + 1))
        return found

    def walk(self, module, net, prefix=()):
        """Elements from net to a scan_out bit of module: (elements, buffers, inverting, scan_out bit)."""
        elements = []
        buffers = 0
        inverting = False
        visited = set()
        while True:
            found = self.targets(module, net)
            where = readable(prefix + (net,))
            if not found:
                last = elements[-1].name if elements else "none"
                raise ChainBroken(f"net {where} reaches no scan element and no scan_out (last element {last})")
            if len(found) > 1:
                names = [readable(prefix + (target[1] if target[0] == "end" else module.instances[target[1]][1],))
                         for target in found]
                raise ChainBroken(f"net {where} forks to {', '.join(names[:4])}")
            kind, index, pin, flips, count = found[0]
            buffers += count
            inverting ^= flips
            if kind == "end":
                return elements, buffers, inverting, index
            if (index, pin) in visited:
                raise ChainBroken(f"chain loops at {readable(prefix + (module.instances[index][1],))}")
            visited.add((index, pin))
            master, name, pins = module.instances[index]
            here = readable(prefix + (name,))

            if kind == "child":
                child = self.modules[master]
                key = (master, pin)
                if key not in self.memo:
                    try:
                        self.memo[key] = self.walk(child, child.net(pin))
                    except ChainBroken as fault:
                        self.memo[key] = fault
                if isinstance(self.memo[key], ChainBroken):
                    raise ChainBroken(f"in {here}: {self.memo[key]}")
                inner, inner_buffers, inner_inverting, end = self.memo[key]
                elements += [element.prefixed(prefix + (name,)) for element in inner]
                buffers += inner_buffers
                inverting ^= inner_inverting
                bits = dict(zip(child.port_bits(port_base(end)), pins.get(port_base(end), [])))
                if end not in bits:
                    raise ChainBroken(f"{here}: {end} is not connected")
                net = module.net(bits[end])
                continue

            cell = self.cells[master]
            if kind == "flop":
                if cell.storage[1].get("clocked_on", "").strip() != "CLK":
                    raise ChainBroken(f"{here}: {master} is not clocked on the rising edge of CLK")
                output, flips = storage_parity(cell, SCAN_INPUT, {SCAN_ENABLE: 1})
            else:
                if re.sub(r"[\s()]", "", cell.storage[1].get("enable", "")) != "!CLK":
                    raise ChainBroken(f"{here}: {master} is not open while CLK is low")
                output, flips = storage_parity(cell, pin, {})
            elements.append(Element(kind, prefix + (name,), flips))
            self.chained[module.name].add(name)
            inverting ^= flips
            if not pins.get(output):
                raise ChainBroken(f"{here}: output {output} is not connected")
            net = module.net(pins[output][0])

    def module_drivers(self, module):
        """Output pin driving each net: (instance index, pin)."""
        if module.name not in self.drivers:
            drivers = {}
            for index, (master, _, pins) in enumerate(module.instances):
                cell = self.cells.get(master)
                for pin, bits in pins.items():
                    if cell and pin in cell.outputs and bits:
                        drivers[module.net(bits[0])] = (index, pin)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def clock_root(self, path, net):
        """Where the clock on a net starts, followed back through buffers, inverters, clock gates and
        level ports: (hierarchical net name, inverted)."""
        key = (path, net)
        if key in self.roots:
            return self.roots[key]
        contexts = [self.modules[self.top]]
        for name in path:
            master = contexts[-1].instances[self.by_name[contexts[-1].name][name]][0]
            contexts.append(self.modules[master])
        inverted = False
        seen = set()
        while (path, net) not in seen:
            seen.add((path, net))
            module = contexts[-1]
            driver = self.module_drivers(module).get(net)
            port_bits = {bit for port, direction, bits in module.ports if direction == "input" for bit in bits}
            if driver is None and net in port_bits and path:
                # Up to the net on the instance pin in the level above
                contexts.pop()
                parent = contexts[-1]
                pins = parent.instances[self.by_name[parent.name][path[-1]]][2]
                bits = dict(zip(module.port_bits(port_base(net)), pins.get(port_base(net), [])))
                if net not in bits:
                    break
                net = parent.net(bits[net])
                path = path[:-1]
                continue
            if driver is None:
                break
            index, pin = driver
            cell = self.cells[module.instances[index][0]]
            single = cell.single_input()
            if single:
                inverted ^= single[2]
                net = module.net(module.instances[index][2][single[0]][0])
            elif cell.gating:
                clock = sorted(variables(cell.outputs[pin]) & set(cell.inputs))
                if len(clock) != 1 or not module.instances[index][2].get(clock[0]):
                    break
                net = module.net(module.instances[index][2][clock[0]][0])
            else:
                break
        self.roots[key] = (readable(path + (net,)), inverted)
        return self.roots[key]

    def element_clock(self, element):
        module = self.modules[self.top]
        for name in element.path[:-1]:
            module = self.modules[module.instances[self.by_name[module.name][name]][0]]
        master, _, pins = module.instances[self.by_name[module.name][element.path[-1]]]
        attributes = self.cells[master].storage[1]
        pin, = variables(parse_function(attributes["clocked_on" if element.kind == "flop" else "enable"]))
        if not pins.get(pin):
            return None
        return self.clock_root(element.path[:-1], module.net(pins[pin][0]))

    def check_lockups(self, chain):
        """Every change of level or clock tree between two flops needs a lockup latch, and every
        latch must be clocked by the tree of the flop before it."""
        previous = None
        latched = False
        for element in chain.elements:
            level = element.path[:-1]
            clock = self.element_clock(element)
            if clock is None:
                chain.lockup_faults.append(f"{element.name} has no clock")
                continue
            if element.kind == "latch":
                if previous and clock != previous[1]:
                    chain.lockup_faults.append(f"lockup {element.name} is on {clock[0]}, not on the tree of "
                                               f"{previous[2]} ({previous[1][0]})")
                latched = True
                continue
            if previous and (level, clock) != previous[:2]:
                chain.hops += 1
                if not latched:
                    chain.lockup_faults.append(f"no lockup latch from {previous[2]} to {element.name}")
            previous = (level, clock, element.name)
            latched = False

    def trace(self, index):
        module = self.modules[self.top]
        chain = Chain(index, f"scan_in[{index}]")
        try:
            bits = module.port_bits("scan_in")
            if chain.scan_in not in bits:
                raise ChainBroken(f"{self.top} has no port {chain.scan_in}")
            elements, buffers, inverting, end = self.walk(module, module.net(chain.scan_in))
            chain.elements, chain.buffers, chain.inverting = elements, buffers, inverting
            if end != f"scan_out[{index}]":
                raise ChainBroken(f"chain ends at {end}")
            self.check_lockups(chain)
        except ChainBroken as fault:
            chain.fault = str(fault)
        return chain

    def unchained(self):
        """Scan flops in no chain, by module, for the modules that the chains pass through."""
        left = {}
        for name, module in self.modules.items():
            if name != self.top and not self.chained[name]:
                continue
            for master, instance, _ in module.instances:
                cell = self.cells.get(master)
                if cell and cell.flop and SCAN_INPUT in cell.inputs and instance not in self.chained[name]:
                    left.setdefault(name, []).append(instance)
        return left
