import json
import os
import sys

from pyosys import libyosys as ys

job = json.load(open(os.environ["MUTANT_MODEL_JOB"]))
design = ys.Design()
serial = 0


def run(command):
    ys.run_pass(command, design)


def fail(message):
    print(f"model: {message}", file=sys.stderr)
    sys.exit(3)


def ident(name):
    return ys.IdString(name if name[0] in "\\$" else "\\" + name)


def fresh(prefix="formal"):
    global serial
    serial += 1
    return ys.IdString(f"${prefix}${serial}")


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def add_port(module, name, width, direction):
    wire = module.addWire(ident(name), width)
    if direction == "input":
        wire.port_input = True
    else:
        wire.port_output = True
    return wire


class Nets:
    """Bits joined by the module's plain connections, each set named by one representative."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.join(bit_key(a), bit_key(b))

    def find(self, key):
        path = []
        while self.parent.get(key, key) != key:
            path.append(key)
            key = self.parent[key]
        for item in path:
            self.parent[item] = key
        return key

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # constants stay representatives, so a tied net is seen as one
            if b[0] == "const":
                a, b = b, a
            self.parent[b] = a

    def of(self, bit):
        return self.find(bit_key(bit))


def and_all(module, bits):
    if not bits:
        return ys.SigSpec(ys.Const(1, 1))
    result = bits[0]
    for bit in bits[1:]:
        result = module.And(fresh(), result, bit)
    return result


# CUT NETS
# The driver of a cut net drives a new output NET, and every reader of the net, aliases included, reads a new
# input NET::i instead.
def cut_net(module, name):
    wire = module.wire(ident(name))
    if wire is None:
        fail(f"no net {name} in the flattened design")
    nets = Nets(module)
    keys = [nets.of(bit) for bit in ys.SigSpec(wire).bits()]
    if any(key[0] == "const" for key in keys):
        fail(f"net {name} is tied to a constant")
    position = {key: index for index, key in enumerate(keys)}
    driver = add_port(module, name + "::d", wire.width, "output")
    reader = add_port(module, name + "::i", wire.width, "input")
    driven = set()
    for cell in list(module.cells_.values()):
        for port, signal in cell.connections().items():
            bits = signal.bits()
            if not any(nets.of(bit) in position for bit in bits):
                continue
            output = cell.output(port)
            rebuilt = ys.SigSpec()
            for bit in bits:
                index = position.get(nets.of(bit))
                if index is None:
                    rebuilt.append(bit)
                    continue
                rebuilt.append(ys.SigSpec(driver if output else reader, index, 1))
                if output:
                    driven.add(index)
            cell.setPort(port, rebuilt)
    if len(driven) != wire.width:
        fail(f"net {name} is not driven by cells alone")
    for other in module.wires_.values():
        if other.port_input and any(nets.of(bit) in position for bit in ys.SigSpec(other).bits()):
            fail(f"net {name} is an input of the design")
    module.connect(ys.SigSpec(wire), ys.SigSpec(reader))
    module.rename(wire, ident(name + "::net"))
    module.rename(driver, ident(name))


# COPY
# One design, flattened, with every register on one global step. Clock gates become enables, registers of a
# secondary clock take its free tick as an enable, macros are cut at their pins, and every register can be
# loaded from a seed in the first step.
def build_copy():
    root = job["root"]
    for library in job.get("boxes", []):
        run(f"read_liberty -lib {library}")
    for library in job.get("cells", []):
        run(f"read_liberty {library}")
    options = " ".join([f"-I {root}/{path}" for path in job.get("includes", [])]
                       + [f"-D {key}={value}" for key, value in job.get("defines", {}).items()])
    sources = " ".join(f"{root}/{path}" for path in job["files"])
    run(f"read_slang --top {job['top']} --ignore-assertions --ignore-timing --timescale 1ns/1ps {options} {sources}")
    run(f"hierarchy -top {job['top']}")
    run("proc")
    run("flatten")
    run("memory")
    run("opt_clean")

    module = design.top_module()
    for net in job.get("points", []) + job.get("free", []):
        cut_net(module, net)
    module.fixup_ports()
    run("opt_clean")

    run("dffunmap")
    run("opt_clean")

    module = design.top_module()
    nets = Nets(module)
    gate_type = job["clock_gate"]["cell"]
    gate_pins = job["clock_gate"]

    # CLOCKS
    # Each clock net maps to its root port and the enables of the gates on its way.
    gated = {}
    gates = []
    for cell in list(module.cells_.values()):
        if cell.type.str() != "\\" + gate_type:
            continue
        clock = cell.getPort(ident(gate_pins["clock"])).bits()[0]
        output = cell.getPort(ident(gate_pins["output"])).bits()[0]
        enable = [cell.getPort(ident(pin)) for pin in gate_pins["enable"]]
        either = enable[0]
        for extra in enable[1:]:
            either = module.Or(fresh(), either, extra)
        gated[nets.of(output)] = (nets.of(clock), either)
        gates.append(cell)

    clocks = job["clocks"]
    ticks = {}
    for name, kind in clocks.items():
        if kind == "tick":
            ticks[name] = add_port(module, f"formal::tick::{name}", 1, "input")
    port_of = {nets.find(("\\" + name, 0)): name for name in clocks}

    def resolve(key, depth=0):
        if key in port_of:
            return port_of[key], []
        if key in gated and depth < 8:
            name, enables = resolve(gated[key][0], depth + 1)
            return name, enables + [gated[key][1]]
        return None, []

    def step_enable(key):
        name, enables = resolve(key)
        if name is None:
            return None
        if clocks[name] == "tick":
            enables = enables + [ys.SigSpec(ticks[name])]
        return and_all(module, enables)

    # REGISTERS
    # A register updates in a step when its clock gates are open and, on a secondary clock, when that clock
    # ticks. The enable goes in front of the register before its asynchronous controls become logic, so an
    # asynchronous clear still acts in a step without an edge.
    primary = [name for name, kind in clocks.items() if kind == "step"]
    if len(primary) != 1:
        fail("exactly one clock must run in every step")
    primary = ys.SigSpec(module.wire(ident(primary[0])))
    registers = [cell for cell in module.cells_.values() if cell.is_builtin_ff()]
    for cell in registers:
        if not cell.hasPort(ident("\\CLK")):
            fail(f"register {cell.name.str()} of type {cell.type.str()} is not modelled")
        if not cell.getParam(ident("\\CLK_POLARITY")).as_bool():
            fail(f"register {cell.name.str()} is on a falling edge")
        enable = step_enable(nets.of(cell.getPort(ident("\\CLK")).bits()[0]))
        if enable is None:
            fail(f"register {cell.name.str()} has a clock that is not a listed port")
        if not (enable.is_fully_const() and enable.as_bool()):
            cell.setPort(ident("\\D"), module.Mux(fresh(), cell.getPort(ident("\\Q")), cell.getPort(ident("\\D")),
                                                   enable))
        cell.setPort(ident("\\CLK"), primary)

    # MACROS
    # A cut macro is judged by its pins: its outputs become inputs shared by both designs and its inputs are
    # compared. A clock pin is replaced by whether the macro sees an edge in the step. On an SRAM each pin is
    # compared only where the macro acts on it: the enable on an edge, the write enable and address in an
    # operation, and the write data in a write. The SRAM's state and read data follow from exactly these.
    roles = job.get("sram_pins", {})
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind.startswith("$") or kind == "\\" + gate_type:
            continue
        box = design.module(cell.type)
        if box is None or not box.get_blackbox_attribute():
            fail(f"instance {cell.name.str()} of {kind} is neither a cell nor a box")
        name = cell.name.str().lstrip("\\")
        pins = {pin.str().lstrip("\\"): signal for pin, signal in cell.connections().items()}
        compared = {}
        for pin, signal in pins.items():
            if box.wire(ident(pin)).port_output:
                wire = add_port(module, f"cut::{name}.{pin}", signal.size(), "input")
                module.connect(signal, ys.SigSpec(wire))
                continue
            clock = step_enable(nets.of(signal.bits()[0])) if signal.size() == 1 else None
            compared[pin] = clock if clock is not None else signal
        if roles and set(roles.values()) == set(compared):
            edge = compared[roles["clock"]]
            operation = module.And(fresh(), edge, compared[roles["enable"]])
            write = module.And(fresh(), operation, compared[roles["write"]])
            compared[roles["enable"]] = operation
            compared[roles["write"]] = write
            for role, condition in (("address", operation), ("data", write)):
                signal = compared[roles[role]]
                zero = ys.SigSpec(ys.Const(0, signal.size()))
                compared[roles[role]] = module.Mux(fresh(), zero, signal, condition)
        for pin, signal in compared.items():
            wire = add_port(module, f"cut::{name}.{pin}", signal.size(), "output")
            module.connect(ys.SigSpec(wire), signal)
        module.remove(cell)

    for cell in gates:
        module.remove(cell)

    # The clock nets themselves must not be read as data.
    clock_nets = set(gated) | set(port_of)
    for cell in module.cells_.values():
        if cell.type.str() == "\\" + gate_type or cell.is_builtin_ff():
            continue
        for port, signal in cell.connections().items():
            if cell.input(port) and any(nets.of(bit) in clock_nets for bit in signal.bits()):
                fail(f"{cell.name.str()} reads a clock as data")

    run("async2sync")
    module = design.top_module()

    # SEEDS
    # Every register can be loaded from a seed in the first step. Seeds are named after the register, so both
    # designs start from one state.
    first = add_port(module, "formal::first", 1, "input")
    seeds = set()
    registers = [cell for cell in module.cells_.values() if cell.is_builtin_ff()]
    for cell in registers:
        if cell.type.str() != "$dff":
            fail(f"register {cell.name.str()} of type {cell.type.str()} is not modelled")
        state = cell.getPort(ident("\\Q"))
        key = "seed::" + ys.log_signal(state).replace(" ", "")
        while key in seeds:
            key += "'"
        seeds.add(key)
        seed = add_port(module, key, state.size(), "input")
        data = module.Mux(fresh(), cell.getPort(ident("\\D")), ys.SigSpec(seed), ys.SigSpec(first))
        module.remove(cell)
        module.addFf(fresh(), data, state)

    module.fixup_ports()
    run("opt_clean")
    run("check -assert")
    run(f"rename {job['top']} {job['name']}")
    run(f"hierarchy -top {job['name']}")
    run("delete =A:blackbox")
    run(f"write_rtlil {job['output']}")
    print(f"model: {len(registers)} registers, {len(gates)} clock gates, {len(seeds)} seeds")


# MITER
# Both designs start from one seeded state, are reset together, and are compared in every step after the
# reset window.
def build_miter():
    run(f"read_rtlil {job['gold']}")
    run(f"read_rtlil {job['gate']}")
    gold = design.module(ident("gold"))
    gate = design.module(ident("gate"))

    def ports(module, direction):
        return {wire.name.str().lstrip("\\"): wire.width for wire in module.wires_.values()
                if (wire.port_input if direction == "input" else wire.port_output)}

    inputs = ports(gold, "input")
    for name, width in ports(gate, "input").items():
        if inputs.setdefault(name, width) != width:
            fail(f"input {name} differs in width")
    outputs = ports(gold, "output")
    if outputs != ports(gate, "output"):
        fail("the two designs have different outputs: " + " ".join(sorted(set(outputs) ^ set(ports(gate, "output")))))

    miter = design.addModule(ident("miter"))
    window_cycles = job["reset_cycles"]

    # RESET WINDOW
    count = miter.addWire(ident("formal::count"), 5)
    count.attributes[ident("\\init")] = ys.Const(0, 5)
    window = miter.Lt(fresh(), ys.SigSpec(count), ys.SigSpec(ys.Const(window_cycles, 5)))
    after = miter.Not(fresh(), window)
    miter.addFf(fresh(), miter.Mux(fresh(), ys.SigSpec(count),
                                   miter.Add(fresh(), ys.SigSpec(count), ys.SigSpec(ys.Const(1, 5))), window),
                ys.SigSpec(count))
    started = miter.addWire(ident("formal::started"), 1)
    started.attributes[ident("\\init")] = ys.Const(0, 1)
    miter.addFf(fresh(), ys.SigSpec(ys.Const(1, 1)), ys.SigSpec(started))
    first = miter.Not(fresh(), ys.SigSpec(started))

    # INPUTS
    # A point is read in both designs from the golden copy, and a free net from one input that both share.
    points = job.get("points", [])
    free = job.get("free", [])
    for net in points + free:
        if net not in outputs or f"{net}::i" not in inputs:
            fail(f"net {net} was not cut in both designs")
    constants = job.get("constants", {})
    resets = job.get("resets", {})
    driven = {}
    for name, width in sorted(inputs.items()):
        if name == "formal::first":
            driven[name] = first
            continue
        if name.endswith("::i") and name[:-3] in points:
            continue
        if name in constants:
            driven[name] = ys.SigSpec(ys.Const(constants[name], width))
            continue
        label = f"free::{name[:-3]}" if name.endswith("::i") and name[:-3] in free else name
        signal = ys.SigSpec(add_port(miter, label, width, "input"))
        if name in resets:
            signal = miter.Mux(fresh(), signal, ys.SigSpec(ys.Const(resets[name], width)), window)
        elif name.startswith("formal::tick::"):
            signal = miter.Mux(fresh(), signal, ys.SigSpec(ys.Const(1, 1)), window)
        driven[name] = signal

    copies = {}
    for label, module in (("gold", gold), ("gate", gate)):
        cell = miter.addCell(ident(label), ident(label))
        copies[label] = {}
        for name, width in ports(module, "output").items():
            wire = miter.addWire(ident(f"{label}::{name}"), width)
            cell.setPort(ident(name), ys.SigSpec(wire))
            copies[label][name] = ys.SigSpec(wire)
        for name in ports(module, "input"):
            if name in driven:
                cell.setPort(ident(name), driven[name])
    for label in ("gold", "gate"):
        cell = miter.cell(ident(label))
        for net in points:
            cell.setPort(ident(f"{net}::i"), copies["gold"][net])

    # COMPARISON
    # Every output, cut macro pin and point is compared, and so is the driver of every free net. Equal drivers
    # show that the shared input stands for a value that both designs give the net.
    compared = sorted(outputs)
    differences = []
    for name in compared:
        difference = miter.addWire(ident(f"diff::{name}"), 1)
        difference.set_bool_attribute(ident("\\keep"), True)
        miter.connect(ys.SigSpec(difference), miter.Ne(fresh(), copies["gold"][name], copies["gate"][name]))
        differences.append(ys.SigSpec(difference))
    any_difference = differences[0]
    for difference in differences[1:]:
        any_difference = miter.Or(fresh(), any_difference, difference)
    trigger = add_port(miter, "trigger", 1, "output")
    miter.connect(ys.SigSpec(trigger), miter.And(fresh(), after, any_difference))
    miter.fixup_ports()

    run("hierarchy -top miter")
    run("flatten")
    run("setundef -undriven -anyseq")
    run("setundef -anyseq")
    run("setundef -zero -init")
    run("techmap")
    run("opt -fast -keepdc")
    run("aigmap")
    run("setundef -anyseq")
    run("opt_clean")
    run(f"write_rtlil {job['output_il']}")
    run("stat")
    run(f"write_aiger -zinit -map {job['output_map']} -ywmap {job['output_ywmap']} {job['output_aig']}")
    print(f"miter: {len(compared)} compared signals, {len(points)} points, {len(free)} free nets, "
          f"reset window {window_cycles} steps")


if job["stage"] == "copy":
    build_copy()
else:
    build_miter()
