"""Scan chain tracing through a structural netlist."""

import re
from dataclasses import dataclass, field

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+|CKBUF\w*)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINV\w+)_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(R|L|SL)$")


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    latches: list = field(default_factory=list)
    inversions: int = 0
    partitions: list = field(default_factory=list)
    error: str = ""

    @property
    def length(self):
        return len(self.flops)

    @property
    def inverting(self):
        return self.inversions % 2 == 1


def scan_flops(design):
    return [i for i in design.module.instances if SCAN_FLOP.match(i.cell)]


def trace(design, index, partition_chains=None):
    """Follow chain `index` back from its scan_out bit to its scan_in bit.

    partition_chains maps a partition cell name to its own traced chains, so a
    top chain takes over the length and inversions of the partition chain it
    passes through.
    """
    chain = Chain(index)
    out_bits = design.module.port_bits("scan_out") if "scan_out" in design.module.directions else []
    in_bits = design.module.port_bits("scan_in") if "scan_in" in design.module.directions else []
    out_bit = ("scan_out", index)
    target = ("scan_in", index)
    if out_bit not in out_bits or target not in in_bits:
        chain.error = f"no port bit scan_out[{index}] or scan_in[{index}]"
        return chain
    bit = out_bit
    seen = set()
    while True:
        if bit in seen:
            chain.error = f"loop at net {format_bit(bit)}"
            return chain
        seen.add(bit)
        driver = design.drivers.get(bit)
        if driver is None:
            chain.error = f"net {format_bit(bit)} has no driver"
            return chain
        if driver[0] == "assign":
            bit = driver[1]
            if bit[0] == "const":
                chain.error = f"tied to constant {bit[1]}"
                return chain
            continue
        if driver[0] == "port":
            if bit == target:
                chain.flops.reverse()
                chain.latches.reverse()
                chain.partitions.reverse()
                return chain
            chain.error = f"reaches input port {format_bit(bit)} instead of scan_in[{index}]"
            return chain
        _, instance, pin, pin_index = driver
        cell = instance.cell
        if SCAN_FLOP.match(cell):
            if pin != "QN":
                chain.error = f"{instance.name} drives the chain from pin {pin}"
                return chain
            chain.flops.append(instance.name)
            chain.inversions += 1
            next_pin = "SI"
        elif LATCH.match(cell):
            chain.latches.append(instance.name)
            next_pin = "D"
        elif BUFFER.match(cell):
            next_pin = "A"
        elif INVERTER.match(cell):
            chain.inversions += 1
            next_pin = "A"
        elif partition_chains is not None and cell in partition_chains and pin == "scan_out":
            inner = partition_chains[cell].get(pin_index)
            if inner is None or inner.error:
                chain.error = f"passes {instance.name} scan_out[{pin_index}], which is not a good chain"
                return chain
            chain.flops.extend(f"{instance.name}/{name}" for name in reversed(inner.flops))
            chain.latches.extend(f"{instance.name}/{name}" for name in reversed(inner.latches))
            chain.inversions += inner.inversions
            chain.partitions.append((instance.name, pin_index))
            bit = design.pin_bit(instance, "scan_in", pin_index)
            if bit is None:
                chain.error = f"{instance.name} scan_in[{pin_index}] is unconnected"
                return chain
            if bit[0] == "const":
                chain.error = f"{instance.name} scan_in[{pin_index}] is tied to {bit[1]}"
                return chain
            continue
        elif TIE.match(cell):
            chain.error = f"tied {'high' if 'HI' in cell else 'low'} by {instance.name}"
            return chain
        elif PLAIN_FLOP.match(cell):
            chain.error = f"passes {instance.name}, a flop without scan ({cell})"
            return chain
        else:
            chain.error = f"passes {instance.name} ({cell}, pin {pin}), which cannot carry a chain"
            return chain
        bit = design.pin_bit(instance, next_pin)
        if bit is None:
            chain.error = f"{instance.name} pin {next_pin} is unconnected"
            return chain
        if bit[0] == "const":
            chain.error = f"{instance.name} pin {next_pin} is tied to {bit[1]}"
            return chain


def format_bit(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"
