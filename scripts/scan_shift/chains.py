"""Scan chains traced backward through a gate netlist, from each scan_out bit to its scan_in bit."""

import re

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
STEP_LIMIT = 1_000_000


class Chain:
    def __init__(self, output):
        self.output = output
        self.input = None
        self.flops = []
        self.parts = []
        self.length = 0
        self.inverted = False
        self.domains = set()
        self.error = None

    def describe_domain(self):
        return ",".join(sorted(self.domains)) if self.domains else "none"


class Level:
    """One module of the netlist with the drivers of its nets."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.modules = modules
        self.directions = directions
        self.driver = {}
        self.errors = []
        self.build()

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return self.directions.get(cell, {}).get(pin)

    def pin_bits(self, cell, pin, width):
        if cell in self.modules:
            bits = self.modules[cell].bits(pin)
        else:
            bits = [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        if len(bits) != width:
            raise ValueError(f"pin {pin} of {cell} takes {len(bits)} bits, {width} connected")
        return bits

    def build(self):
        module = self.module
        for bit in module.port_bits("input"):
            self.driver[bit] = ("port", bit)
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.cell, pin) != "output":
                    continue
                for pin_bit, net in zip(self.pin_bits(instance.cell, pin, len(bits)), bits):
                    if net.startswith("1'b"):
                        continue
                    self.set_driver(net, ("cell", instance, pin_bit))
        for left, right in module.assigns:
            if len(left) != len(right):
                self.errors.append(f"assignment of {len(right)} bits to {len(left)} bits")
                continue
            for net, source in zip(left, right):
                self.set_driver(net, ("assign", source))

    def set_driver(self, net, driver):
        if net in self.driver:
            self.errors.append(f"net {net} has more than one driver")
        self.driver[net] = driver

    def connection(self, instance, pin_bit):
        """The net on one bit of an instance pin."""
        pin = pin_bit.split("[")[0]
        bits = instance.pins.get(pin)
        if not bits:
            return None
        names = self.pin_bits(instance.cell, pin, len(bits))
        return bits[names.index(pin_bit)] if pin_bit in names else None

    def clock_source(self, net):
        """The port that clocks a net, through buffers, inverters and clock gates."""
        inverted = False
        for _ in range(256):
            if net is None or net.startswith("1'b"):
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return ("~" if inverted else "") + driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            if CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                net = self.connection(instance, "CLK")
            elif BUFFER.match(instance.cell):
                net = self.connection(instance, "A")
            elif INVERTER.match(instance.cell):
                inverted = not inverted
                net = self.connection(instance, "A")
            else:
                return None
        return None


def is_scan_flop(cell):
    return bool(SCAN_FLOP.match(cell))


def trace(level, output, partitions, chain_of):
    """Follows one scan_out bit back to a scan_in bit. chain_of(cell, pin_bit) gives a partition's chain."""
    chain = Chain(output)
    net = output
    seen = set()
    for _ in range(STEP_LIMIT):
        if net is None:
            chain.error = "chain is open (an unconnected pin)"
            return chain
        if net.startswith("1'b"):
            chain.error = f"chain is tied to {net} after {chain.length} flops"
            return chain
        driver = level.driver.get(net)
        if driver is None:
            chain.error = f"net {net} has no driver, after {chain.length} flops"
            return chain
        if driver[0] == "port":
            chain.input = driver[1]
            return chain
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver[1], driver[2]
        cell = instance.cell
        if is_scan_flop(cell):
            if instance.name in seen:
                chain.error = f"chain loops at flop {instance.name}"
                return chain
            seen.add(instance.name)
            if pin == "QN":
                chain.inverted = not chain.inverted
            elif pin != "Q":
                chain.error = f"flop {instance.name} feeds the chain from pin {pin}"
                return chain
            chain.flops.append(instance.name)
            chain.length += 1
            domain = level.clock_source(level.connection(instance, "CLK"))
            chain.domains.add(domain or f"unknown clock of {instance.name}")
            net = level.connection(instance, "SI")
        elif BUFFER.match(cell):
            net = level.connection(instance, "A")
        elif INVERTER.match(cell):
            chain.inverted = not chain.inverted
            net = level.connection(instance, "A")
        elif cell.startswith("TIE"):
            chain.error = f"chain is tied off by {cell} {instance.name} after {chain.length} flops"
            return chain
        elif cell in partitions:
            inner = chain_of(cell, pin)
            if inner is None or inner.error or inner.input is None:
                chain.error = f"partition chain {instance.name}/{pin} is broken"
                return chain
            key = (instance.name, pin)
            if key in seen:
                chain.error = f"chain loops through {instance.name}/{pin}"
                return chain
            seen.add(key)
            chain.parts.append((instance.name, pin, inner))
            chain.length += inner.length
            chain.inverted ^= inner.inverted
            for domain in inner.domains:
                inverted = domain.startswith("~")
                source = level.clock_source(level.connection(instance, domain.lstrip("~")))
                if source and inverted:
                    source = source[1:] if source.startswith("~") else "~" + source
                chain.domains.add(source or f"unknown clock of {instance.name}/{domain}")
            net = level.connection(instance, inner.input)
        else:
            chain.error = f"chain passes through {cell} {instance.name} pin {pin}"
            return chain
    chain.error = "chain is longer than the tracer follows"
    return chain
