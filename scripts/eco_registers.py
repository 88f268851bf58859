#!/usr/bin/env python3
# ==============================================================================
# eco_registers.py : registers whose next state an ECO changes
# ==============================================================================
"""Compares two synthesized netlists register by register.

Each netlist is cut at its registers, clock gates and macros: a register's
state becomes an input, its next state (with the enables of the clock gates
in front of it) an output, and each macro's outputs and inputs become ports.
Yosys then proves every output of the released netlist's cut equal to the
same output of the patched one. A register is changed when its next state,
its clock root or its cell kind differs, new when only the patched netlist
has it, and removed when only the released netlist has it."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist  # noqa: E402


def escaped(name):
    return "\\" + name + " "


def bit_text(bit):
    if bit in ("0", "1"):
        return "1'b" + bit
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    if match:
        return escaped(match.group(1)) + "[" + match.group(2) + "]"
    return escaped(bit)


def expression(bits):
    if len(bits) == 1:
        return bit_text(bits[0])
    return "{" + ", ".join(bit_text(bit) for bit in bits) + "}"


def cut(netlist, module, registers_wanted, macros_wanted):
    """The netlist as combinational logic between register and macro ports."""
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin in netlist.output_pins(master, pins):
            for bit in pins.get(pin, []):
                drivers[bit] = (name, pin)

    # Clock root and enable of each register, through gates and buffers
    def clock_path(bit):
        enables = []
        seen = 0
        while bit in drivers and seen < 64:
            seen += 1
            name, pin = drivers[bit]
            master, pins = netlist.instances[name]
            if netlist.is_clock_gate(master):
                terms = [expression(pins["ENA"])]
                if pins.get("SE"):
                    terms.append(expression(pins["SE"]))
                enables.append("(" + " | ".join(terms) + ")")
                bit = pins["CLK"][0]
            elif re.match(r"(BUF|INV|HB)", master):
                if master.startswith("INV"):
                    return "inverted " + bit, enables
                bit = pins["A"][0]
            else:
                break
        return bit, enables

    lines = []
    ports = list(netlist.ports)
    declarations = []
    for name in netlist.ports:
        width = netlist.ranges.get(name)
        prefix = f"[{width[0]}:{width[1]}] " if width else ""
        declarations.append(f"  {netlist.direction[name]} {prefix}{escaped(name)};")
    body = []
    roots = {}
    kinds = {}
    wires = set()
    for name, (master, pins) in netlist.instances.items():
        for bits in pins.values():
            for bit in bits:
                if bit not in ("0", "1"):
                    wires.add(re.sub(r"\[\d+\]$", "", bit))
    for wire in sorted(wires - set(netlist.ports)):
        width = netlist.ranges.get(wire)
        prefix = f"[{width[0]}:{width[1]}] " if width else ""
        declarations.append(f"  wire {prefix}{escaped(wire)};")

    for name, (master, pins) in netlist.instances.items():
        if netlist.is_register(master):
            state = "q:" + name
            kinds[name] = "negative" if "DFFL" in master or "SDFL" in master else "positive"
            root, enables = clock_path(pins["CLK"][0])
            roots[name] = root
            enable = " & ".join(enables) if enables else "1'b1"
            for pin in ("Q", "QN"):
                if pins.get(pin):
                    value = escaped(state) if pin == "Q" else "~" + escaped(state)
                    body.append(f"  assign {expression(pins[pin])} = {value};")
            body.append(f"  assign {escaped('d:' + name)} = ({enable}) ? {expression(pins['D'])} : "
                        f"{escaped(state)};")
        elif netlist.is_macro(master):
            for pin, bits in sorted(pins.items()):
                if not bits or pin.endswith("clk"):
                    continue
                port = ("mo:" if pin in netlist.output_pins(master, pins) else "mi:") + name + ":" + pin
                if port.startswith("mo:"):
                    body.append(f"  assign {expression(bits)} = {escaped(port)};")
                else:
                    body.append(f"  assign {escaped(port)} = {expression(bits)};")
        elif netlist.is_sequential(master):
            continue
        else:
            connections = ", ".join(f".{pin}({expression(bits)})" for pin, bits in pins.items() if bits)
            body.append(f"  {master} {escaped('cell:' + name)} ({connections});")

    # The same register and macro ports on both sides
    for name, width in registers_wanted:
        ports += ["q:" + name, "d:" + name]
        declarations.append(f"  input {escaped('q:' + name)};")
        declarations.append(f"  output {escaped('d:' + name)};")
        if name not in kinds:
            body.append(f"  assign {escaped('d:' + name)} = 1'b0;")
    for port, width in macros_wanted:
        ports.append(port)
        direction = "input" if port.startswith("mo:") else "output"
        declarations.append(f"  {direction} [{width - 1}:0] {escaped(port)};")

    text = [f"module {module}(" + ", ".join(escaped(port) for port in ports) + ");"]
    text += declarations + body + ["endmodule", ""]
    return "\n".join(text), roots, kinds


def macro_ports(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_macro(master):
            for pin, bits in pins.items():
                if bits and not pin.endswith("clk"):
                    prefix = "mo:" if pin in netlist.output_pins(master, pins) else "mi:"
                    found[prefix + name + ":" + pin] = len(bits)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--cells", required=True, help="Verilog models of the combinational cells")
    parser.add_argument("--build", required=True)
    parser.add_argument("--list", required=True, help="the register list written")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)
    registers = {}
    for netlist in (released, patched):
        for name, (master, pins) in netlist.instances.items():
            if netlist.is_register(master):
                registers[name] = 1
    macros = macro_ports(released)
    macros_patched = macro_ports(patched)
    if macros != macros_patched:
        print("eco_registers: FAIL the macros or their connections differ between the netlists")
        return 1

    wanted = sorted(registers.items())
    texts = {}
    roots = {}
    kinds = {}
    for side, netlist in (("gold", released), ("gate", patched)):
        texts[side], roots[side], kinds[side] = cut(netlist, side, wanted, sorted(macros.items()))
        with open(os.path.join(arguments.build, side + ".v"), "w") as handle:
            handle.write(texts[side])

    # One miter with an output for each compared port, reduced by SAT sweeping:
    # an output that stays non-zero is a point that differs.
    compared = [port for port in released.ports if released.direction[port] == "output"]
    compared += ["d:" + name for name, width in wanted]
    compared += [port for port, width in sorted(macros.items()) if port.startswith("mi:")]
    inputs = [port for port in released.ports if released.direction[port] == "input"]
    inputs += ["q:" + name for name, width in wanted]
    inputs += [port for port, width in sorted(macros.items()) if port.startswith("mo:")]
    widths = {port: width for port, width in macros.items()}
    for port in released.ports:
        if port in released.ranges:
            msb, lsb = released.ranges[port]
            widths[port] = abs(msb - lsb) + 1
    miter = ["module miter(" + ", ".join(escaped(p) for p in inputs) + ", "
             + ", ".join(escaped("x:" + p) for p in compared) + ");"]
    for port in inputs:
        width = widths.get(port, 1)
        miter.append(f"  input [{width - 1}:0] {escaped(port)};")
    for port in compared:
        width = widths.get(port, 1)
        miter.append(f"  output [{width - 1}:0] {escaped('x:' + port)};")
        miter.append(f"  wire [{width - 1}:0] {escaped('g:' + port)};")
        miter.append(f"  wire [{width - 1}:0] {escaped('t:' + port)};")
        miter.append(f"  assign {escaped('x:' + port)} = {escaped('g:' + port)} ^ {escaped('t:' + port)};")
    for side, prefix in (("gold", "g:"), ("gate", "t:")):
        connections = [f".{escaped(p)}({escaped(p)})" for p in inputs]
        connections += [f".{escaped(p)}({escaped(prefix + p)})" for p in compared]
        miter.append(f"  {side} {escaped('u_' + side)} (" + ", ".join(connections) + ");")
    miter.append("endmodule")
    with open(os.path.join(arguments.build, "miter.v"), "w") as handle:
        handle.write("\n".join(miter) + "\n")

    script = os.path.join(arguments.build, "compare.ys")
    aiger = os.path.join(arguments.build, "miter.aig")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {arguments.cells}\n")
        handle.write(f"read_verilog {arguments.build}/gold.v {arguments.build}/gate.v {arguments.build}/miter.v\n")
        handle.write("hierarchy -check -top miter\n")
        handle.write("flatten\n")
        handle.write("setundef -undriven -zero\n")
        handle.write("opt_clean\n")
        handle.write("aigmap\n")
        handle.write(f"write_aiger -map {aiger}.map {aiger}\n")
    log = os.path.join(arguments.build, "compare.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(f"eco_registers: FAIL Yosys did not write the miter, see {log}")
        return 1
    swept = os.path.join(arguments.build, "swept.aig")
    with open(log, "a") as handle:
        result = subprocess.run(["yosys-abc", "-c", f"read {aiger}; strash; fraig -C 100000; print_stats; "
                                 f"write_aiger {swept}"], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(swept):
        print(f"eco_registers: FAIL the SAT sweep did not finish, see {log}")
        return 1

    # Outputs of the swept miter in order, and their names from the map
    with open(swept, "rb") as handle:
        header = handle.readline().split()
        outputs_count = int(header[4])
        for _ in range(int(header[3])):
            handle.readline()
        literals = [int(handle.readline().split()[0]) for _ in range(outputs_count)]
    names = {}
    for line in open(aiger + ".map"):
        fields = line.split()
        if fields[0] == "output":
            names[int(fields[1])] = (fields[3], int(fields[2]))
    if len(names) != outputs_count:
        print(f"eco_registers: FAIL the miter has {outputs_count} outputs, its map {len(names)}")
        return 1
    differing = set()
    for index, literal in enumerate(literals):
        if literal != 0:
            name = names[index][0]
            if name.startswith("\\"):
                name = name[1:]
            differing.add(name[2:] if name.startswith("x:") else name)
    summary_points = outputs_count
    proven_points = sum(1 for literal in literals if literal == 0)

    changed = []
    new = []
    removed = []
    outputs = []
    for name in sorted(registers):
        in_released = name in kinds["gold"]
        in_patched = name in kinds["gate"]
        if not in_released:
            new.append((name, "new"))
        elif not in_patched:
            removed.append((name, "removed"))
        elif "d:" + name in differing:
            changed.append((name, "changed"))
        elif roots["gold"][name] != roots["gate"][name] or kinds["gold"][name] != kinds["gate"][name]:
            changed.append((name, "clock"))
    for port in sorted(differing):
        if not port.startswith(("d:", "q:")):
            outputs.append((port, "output"))

    with open(arguments.list, "w") as handle:
        handle.write(f"# registers that the patched netlist changes, by {script}\n")
        for name, why in changed + new + removed + outputs:
            handle.write(f"{why:12s} {name}\n")
    print(f"eco_registers: {summary_points} compared bits, {proven_points} proven equal; {len(changed)} registers changed, "
          f"{len(new)} new, {len(removed)} removed, {len(outputs)} other points differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
