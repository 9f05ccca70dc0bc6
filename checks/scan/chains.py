# Scan chain tracer

import re
from dataclasses import dataclass, field

CELL_KINDS = [
    (re.compile(r"^SDF[HL]x"), "scan_flop"),
    (re.compile(r"^DFF"), "flop"),
    (re.compile(r"^D[HL]Lx"), "latch"),
    (re.compile(r"^ICGx"), "clock_gate"),
    (re.compile(r"^(BUF|HB)"), "buffer"),
    (re.compile(r"^(INV|CKINVDC)"), "inverter"),
]

STORAGE = ("scan_flop", "flop", "latch")


@dataclass
class Chain:
    index: int
    flops: int = 0
    latches: int = 0
    inverters: int = 0
    inverted: bool = False
    end: str = ""
    clocks: set = field(default_factory=set)
    errors: list = field(default_factory=list)


@dataclass
class Trace:
    module: str
    chains: list
    storage: int
    unchained: list
    errors: list
    clock_gates: int = 0
    gates_off_scan: list = field(default_factory=list)


def cell_kind(master, modules):
    if master in modules:
        return "module"
    for pattern, kind in CELL_KINDS:
        if pattern.match(master):
            return kind
    return "logic"


class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.alias = {}
        for target, source in module.assigns:
            for target_bit, source_bit in zip(target, source):
                self.alias[target_bit] = source_bit
        self.loads = {}
        self.drivers = {}
        self.kinds = []
        for number, instance in enumerate(module.instances):
            kind = cell_kind(instance.master, modules)
            self.kinds.append(kind)
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    net = self.net(bit)
                    if self.is_output(instance, kind, pin):
                        self.drivers[net] = (number, pin, position)
                    else:
                        self.loads.setdefault(net, []).append((number, pin, position))
        self.output_bits = {}
        self.input_bits = {}
        for port in module.ports.values():
            table = self.output_bits if port.direction == "output" else self.input_bits
            for position, bit in enumerate(port.bits):
                table[self.net(bit)] = (port.name, position, bit)

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit

    def is_output(self, instance, kind, pin):
        if kind == "module":
            port = self.modules[instance.master].ports.get(pin)
            return port is not None and port.direction == "output"
        return pin in ("QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN")

    def pin_net(self, number, pin, position=0):
        bits = self.module.instances[number].pins.get(pin)
        if not bits or position >= len(bits):
            return None
        return self.net(bits[position])

    def child_port_bit(self, number, pin, position):
        instance = self.module.instances[number]
        port = self.modules[instance.master].ports[pin]
        width = len(instance.pins[pin])
        if width != len(port.bits):
            return None
        return port.bits[position]


def port_bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


class Tracer:
    def __init__(self, modules, scan_in, scan_out, scan_enable, clocks):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.clocks = clocks
        self.traces = {}

    # Follow a net through buffers and inverters to every scan element it feeds
    def successors(self, wiring, net):
        found = []
        stack = [(net, False, 0)]
        visited = set()
        while stack:
            current, inverted, inverters = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in wiring.output_bits:
                name, position, bit = wiring.output_bits[current]
                if name == self.scan_out:
                    found.append(("port", bit, inverted, inverters))
            for number, pin, position in wiring.loads.get(current, []):
                kind = wiring.kinds[number]
                if kind == "scan_flop" and pin == "SI":
                    found.append(("flop", number, inverted, inverters))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", number, inverted, inverters))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = wiring.pin_net(number, "Y")
                    if output is not None:
                        is_inverter = kind == "inverter"
                        stack.append((output, inverted ^ is_inverter, inverters + is_inverter))
                elif kind == "module" and pin == self.scan_in:
                    found.append(("module", (number, position), inverted, inverters))
        return found

    # Find the port that drives a net through buffers, inverters and clock gates
    def source_port(self, wiring, net, through_gates, memo):
        path = []
        inverted = False
        result = None
        while result is None:
            if net in memo:
                port, was_inverted = memo[net]
                result = (port, was_inverted ^ inverted) if port is not None else (None, False)
                break
            path.append((net, inverted))
            if net in wiring.input_bits:
                result = (wiring.input_bits[net][0], inverted)
                break
            driver = wiring.drivers.get(net)
            if driver is None:
                result = (None, False)
                break
            number, pin, position = driver
            kind = wiring.kinds[number]
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = wiring.pin_net(number, "A")
            elif kind == "clock_gate" and through_gates:
                net = wiring.pin_net(number, "CLK")
            else:
                result = (None, False)
                break
            if net is None:
                result = (None, False)
                break
        port, total = result
        for step, step_inverted in path:
            memo[step] = (port, total ^ step_inverted) if port is not None else (None, False)
        return result

    def trace(self, name):
        if name in self.traces:
            return self.traces[name]
        module = self.modules[name]
        wiring = Connectivity(module, self.modules)
        errors = []
        clock_memo = {}
        enable_memo = {}

        # Scan ports of this level
        if self.scan_in not in module.ports or self.scan_out not in module.ports:
            errors.append(f"{name} has no {self.scan_in}/{self.scan_out} ports")
            trace = Trace(name, [], 0, [], errors)
            self.traces[name] = trace
            return trace
        inputs = module.ports[self.scan_in].bits

        # Lower levels first
        for number, kind in enumerate(wiring.kinds):
            if kind == "module":
                self.trace(module.instances[number].master)

        owner = {}
        chains = []
        for index, start in enumerate(inputs):
            chain = Chain(port_bit_index(start))
            chains.append(chain)
            net = wiring.net(start)
            where = start
            while True:
                found = self.successors(wiring, net)
                if not found:
                    chain.errors.append(f"broken after {where}: its output reaches no scan input")
                    break
                if len(found) > 1:
                    names = [self.describe(module, wiring, item) for item in found[:4]]
                    chain.errors.append(f"forks after {where} into {', '.join(names)}")
                    break
                kind, target, inverted, inverters = found[0]
                chain.inverted ^= inverted
                chain.inverters += inverters
                if kind == "port":
                    chain.end = target
                    if port_bit_index(target) != chain.index:
                        chain.errors.append(f"ends at {target}, not at {self.scan_out}[{chain.index}]")
                    break
                if target in owner:
                    other = owner[target]
                    text = f"chain {other}" if other != index else "itself"
                    chain.errors.append(f"merges into {text} at {self.describe(module, wiring, found[0])}")
                    break
                owner[target] = index
                if kind == "module":
                    number, position = target
                    instance = module.instances[number]
                    child = self.traces[instance.master]
                    child_bit = wiring.child_port_bit(number, self.scan_in, position)
                    inner = next((item for item in child.chains if item.index == port_bit_index(child_bit or "")), None)
                    if inner is None or inner.errors:
                        chain.errors.append(f"passes through {instance.name} {child_bit}, which is no working chain")
                        break
                    chain.flops += inner.flops
                    chain.latches += inner.latches
                    chain.inverters += inner.inverters
                    chain.inverted ^= inner.inverted
                    self.check_clock(wiring, number, self.clocks_pin(instance), clock_memo, chain)
                    self.check_enable(wiring, number, self.scan_enable, enable_memo, chain)
                    out_position = self.modules[instance.master].ports[self.scan_out].bits.index(inner.end)
                    net = wiring.pin_net(number, self.scan_out, out_position)
                    where = f"{instance.name}/{inner.end}"
                else:
                    instance = module.instances[target]
                    self.check_clock(wiring, target, "CLK", clock_memo, chain)
                    if kind == "flop":
                        chain.flops += 1
                        chain.inverted ^= True
                        self.check_enable(wiring, target, "SE", enable_memo, chain)
                        net = wiring.pin_net(target, "QN")
                    else:
                        chain.latches += 1
                        net = wiring.pin_net(target, "Q")
                    where = instance.name
                if net is None:
                    chain.errors.append(f"broken after {where}: its output is unconnected")
                    break

        # Storage elements and lower-level chains that no chain reaches
        unchained = []
        storage = 0
        for number, kind in enumerate(wiring.kinds):
            instance = module.instances[number]
            if kind in STORAGE:
                storage += 1
                if number not in owner:
                    unchained.append((instance.name, instance.master, 1))
            elif kind == "module":
                child = self.traces[instance.master]
                storage += child.storage
                for position, bit in enumerate(instance.pins.get(self.scan_in, [])):
                    if (number, position) in owner:
                        continue
                    child_bit = wiring.child_port_bit(number, self.scan_in, position)
                    inner = next((item for item in child.chains if item.index == port_bit_index(child_bit or "")), None)
                    count = inner.flops if inner is not None else 0
                    unchained.append((f"{instance.name}/{child_bit}", instance.master, count))

        # Clock gates must open in shift through their test enable
        gates = [number for number, kind in enumerate(wiring.kinds) if kind == "clock_gate"]
        off_scan = []
        for number in gates:
            port, inverted = self.source_port(wiring, wiring.pin_net(number, "SE"), False, enable_memo)
            if port != self.scan_enable or inverted:
                off_scan.append(module.instances[number].name)
        trace = Trace(name, chains, storage, unchained, errors, len(gates), off_scan)
        self.traces[name] = trace
        return trace

    def clocks_pin(self, instance):
        for clock in self.clocks:
            if clock in instance.pins:
                return clock
        return self.clocks[0]

    def check_clock(self, wiring, number, pin, memo, chain):
        instance = wiring.module.instances[number]
        port, inverted = self.source_port(wiring, wiring.pin_net(number, pin), True, memo)
        if port in self.clocks:
            chain.clocks.add(port)
        else:
            chain.errors.append(f"{instance.name} {pin} comes from {port or 'no port'}, not from a clock port")

    def check_enable(self, wiring, number, pin, memo, chain):
        instance = wiring.module.instances[number]
        port, inverted = self.source_port(wiring, wiring.pin_net(number, pin), False, memo)
        if port != self.scan_enable or inverted:
            text = f"{'inverted ' if inverted else ''}{port}" if port else "no port"
            chain.errors.append(f"{instance.name} {pin} comes from {text}, not from {self.scan_enable}")

    def describe(self, module, wiring, item):
        kind, target = item[0], item[1]
        if kind == "port":
            return target
        if kind == "module":
            number, position = target
            return f"{module.instances[number].name}/{wiring.child_port_bit(number, self.scan_in, position)}"
        return module.instances[target].name
