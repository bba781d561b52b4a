#!/usr/bin/env python3
# ============================================================================
# window_cones.py: changed register cones of a patched netlist
# ============================================================================
"""Compares two synthesized netlists of the top, the released and the
patched one, register by register, and writes the patched netlist's fan-in
cones of every changed or new sink for the ECO to build in the released
database.

A sink is an input pin of a register, clock gate, SRAM or tile, or an
output port. Its cone is the logic back to register outputs, macro outputs,
input ports and constants, compared by structure with the release's. Gate
and net names differ between the two syntheses, register names do not.

A cone stops early at a gate output whose function a gate of the released
database already computes (equal under the patterns and proved by z3): the
ECO then takes that gate's output instead of building the logic again.
"""

import argparse
import ast
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import threading

BOUNDARY_TYPES = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|p0f_tile)")
BUFFER_TYPES   = re.compile(r"^BUFx")


REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
UNNAMED         = re.compile(r"^_\d+_$")
WIDTH           = 16384
ALL_ONES        = (1 << WIDTH) - 1


# Boolean function of each output pin of the kit's cells, from Liberty
def cell_functions(libraries):
    functions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin, function in re.findall(
                    r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", body):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = (compile(expression, cell, "eval"),
                                                       ast.parse(expression, mode="eval").body)
    return functions


class Netlist:
    def __init__(self, data, top, functions):
        module = data["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.definitions = data["modules"]
        self.functions = functions
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin, index)
        self.keys = {}
        self.memo = {}
        self.shapes = {}
        self.defined = set()

    def is_boundary(self, name):
        return bool(BOUNDARY_TYPES.match(self.cells[name]["type"]))

    # Unnamed registers (a recoded state machine) in the order synthesis
    # wrote them
    def unnamed_registers(self):
        return [name for name in self.cells if self.is_boundary(name) and UNNAMED.match(name)]

    # The name under which a boundary cell is compared: its RTL bit name
    def key(self, name):
        return self.keys.get(name, REGISTER_SUFFIX.sub("", name))

    # The bit behind any buffers that synthesis put on it
    def source(self, bit):
        while isinstance(bit, int):
            driver = self.driver.get(bit)
            if driver is None or driver[0] != "cell":
                break
            cell = self.cells[driver[1]]
            if not BUFFER_TYPES.match(cell["type"]):
                break
            bit = cell["connections"]["A"][0]
        return bit

    # Bit name of a pin of a cell, as the database names it
    def pin_name(self, cell_type, pin, index):
        definition = self.definitions.get(cell_type)
        if definition is None or pin not in definition["ports"]:
            return pin
        return bit_name(pin, definition["ports"][pin], index)

    def port_bit(self, name, index):
        return bit_name(name, self.ports[name], index)

    # Value of a bit under random patterns, which are the same in both
    # netlists for the same register output, macro output and input port
    def value(self, bit):
        bit = self.source(bit)
        if isinstance(bit, str):
            return ALL_ONES if bit == "1" else 0
        if bit in self.memo:
            return self.memo[bit]
        driver = self.driver.get(bit)
        if driver is None:
            sys.exit(f"window cones: bit {bit} has no driver")
        if driver[0] == "port":
            result = pattern("P:" + self.port_bit(driver[1], driver[2]))
        else:
            _, name, pin, index = driver
            cell = self.cells[name]
            if self.is_boundary(name):
                result = pattern("R:" + self.key(name) + "/" + self.pin_name(cell["type"], pin, index))
            else:
                self.memo[bit] = None
                if pin not in self.functions.get(cell["type"], {}):
                    sys.exit(f"window cones: no function for {cell['type']} pin {pin}")
                function = self.functions[cell["type"]][pin][0]
                inputs = {}
                for input_pin, bits in cell["connections"].items():
                    if cell["port_directions"][input_pin] != "output":
                        inputs[input_pin] = self.value(bits[0])
                        if inputs[input_pin] is None:
                            sys.exit(f"window cones: combinational loop through {name}")
                result = eval(function, {}, inputs) & ALL_ONES
        self.memo[bit] = result
        return result

    # Leaf of a bit: a port, a boundary cell's output or a constant, or None
    # for a gate
    def leaf(self, bit):
        if isinstance(bit, str):
            return "C" + bit
        driver = self.driver[bit]
        if driver[0] == "port":
            return "P:" + self.port_bit(driver[1], driver[2])
        _, name, pin, index = driver
        if self.is_boundary(name):
            return "R:" + self.key(name) + "/" + self.pin_name(self.cells[name]["type"], pin, index)
        return None

    # Structure of the logic behind a bit, as a digest
    def structure(self, bit):
        bit = self.source(bit)
        if bit in self.shapes:
            return self.shapes[bit]
        text = self.leaf(bit)
        if text is None:
            _, name, pin, _ = self.driver[bit]
            cell = self.cells[name]
            inputs = [input_pin + "=" + self.structure(bits[0])
                      for input_pin, bits in sorted(cell["connections"].items())
                      if cell["port_directions"][input_pin] != "output"]
            text = hashlib.sha1(f"{cell['type']}/{pin}({','.join(inputs)})".encode()).hexdigest()
        self.shapes[bit] = text
        return text

    # SMT-LIB terms for the logic behind a bit, each gate defined once
    def smt(self, bit, prefix, leaves, lines):
        bit = self.source(bit)
        if isinstance(bit, str):
            return "true" if bit == "1" else "false"
        name = f"{prefix}{bit}"
        if name in self.defined:
            return name
        text = self.leaf(bit)
        if text is not None:
            if text not in leaves:
                leaves[text] = f"l{len(leaves)}"
                lines.append(f"(declare-const {leaves[text]} Bool)")
            self.defined.add(name)
            lines.append(f"(define-fun {name} () Bool {leaves[text]})")
            return name
        _, cell_name, pin, _ = self.driver[bit]
        cell = self.cells[cell_name]
        inputs = {input_pin: self.smt(bits[0], prefix, leaves, lines)
                  for input_pin, bits in cell["connections"].items()
                  if cell["port_directions"][input_pin] != "output"}
        self.defined.add(name)
        lines.append(f"(define-fun {name} () Bool {smt_term(self.functions[cell['type']][pin][1], inputs)})")
        return name

    # Every sink as (key, pin, bit): an input pin of a boundary cell, or an
    # output port with an empty key
    def sinks(self):
        result = []
        for name, cell in self.cells.items():
            if not self.is_boundary(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    continue
                for index, bit in enumerate(bits):
                    result.append((self.key(name), self.pin_name(cell["type"], pin, index), bit))
        for name, port in self.ports.items():
            if port["direction"] != "output":
                continue
            for index, bit in enumerate(port["bits"]):
                result.append(("", self.port_bit(name, index), bit))
        return result


# Name of one bit of a port of the netlist or of a cell
def bit_name(name, port, index):
    if len(port["bits"]) == 1:
        return name
    offset = port.get("offset", 0)
    if port.get("upto", 0):
        return f"{name}[{offset + len(port['bits']) - 1 - index}]"
    return f"{name}[{offset + index}]"


def smt_term(node, inputs):
    if isinstance(node, ast.Name):
        return inputs[node.id]
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt_term(node.operand, inputs)})"
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt_term(node.left, inputs)} {smt_term(node.right, inputs)})"
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    sys.exit(f"window cones: cannot read a cell function ({ast.dump(node)})")


# Sinks that simulation could not tell apart but whose structure differs
# are proved by z3, one query each. Returns the keys that differ.
def prove(released, patched, pairs, work):
    leaves = {}
    lines = []
    queries = []
    for key, old_bit, new_bit in pairs:
        old = released.smt(old_bit, "o", leaves, lines)
        new = patched.smt(new_bit, "p", leaves, lines)
        queries.append(key)
        lines.append(f"(push 1)(assert (not (= {old} {new})))(check-sat)(pop 1)")
    path = os.path.join(work, "proof.smt2")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(queries) \
            or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"window cones: the proof of {len(queries)} sinks did not finish\n"
                 f"{result.stdout[-1000:]}{result.stderr[-1000:]}")
    return [key for key, answer in zip(queries, answers) if answer == "sat"]


def pattern(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


def read_netlist(path, libraries, functions, top, work):
    script = os.path.join(work, os.path.basename(path) + ".ys")
    output = os.path.join(work, os.path.basename(path) + ".json")
    with open(script, "w") as file:
        for library in libraries:
            file.write(f"read_liberty -lib {library}\n")
        file.write(f"read_verilog {path}\n")
        file.write(f"hierarchy -top {top}\n")
        file.write("opt_clean\n")
        file.write(f"write_json {output}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"window cones: yosys cannot read {path}\n{result.stderr[-2000:]}")
    with open(output) as file:
        return Netlist(json.load(file), top, functions)


# Register renames of the release: escaped names of the synthesized netlist
# and of its copy with RTL names, in the same order
def release_renames(synth, named):
    pattern = re.compile(r"\\(\S+)")
    with open(synth) as file:
        old = pattern.findall(file.read())
    with open(named) as file:
        new = pattern.findall(file.read())
    if len(old) != len(new):
        sys.exit("window cones: the release's named netlist does not follow its synthesized one")
    renames = {}
    for before, after in zip(old, new):
        if before != after:
            renames[before] = after
    return renames


# Instance names of a netlist written by OpenROAD
def final_instances(path):
    names = set()
    instance = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(\s*(\.|$)")
    with open(path) as file:
        for line in file:
            match = instance.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    if not names:
        sys.exit(f"window cones: no instance in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--released-named", required=True, help="its copy with RTL register names")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--released-final", required=True,
                        help="netlist of the released database, for the gates that it still has")
    parser.add_argument("--top", default="p0f_top")
    parser.add_argument("--libraries", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--cones", required=True, help="output: cones for the ECO (JSON)")
    parser.add_argument("--named", required=True, help="output: patched netlist with RTL names")
    parser.add_argument("--report", required=True, help="output: summary")
    arguments = parser.parse_args()

    libraries = arguments.libraries.split()
    functions = cell_functions(libraries)
    with tempfile.TemporaryDirectory() as work:
        released = read_netlist(arguments.released, libraries, functions, arguments.top, work)
        patched = read_netlist(arguments.patched, libraries, functions, arguments.top, work)
    renames = release_renames(arguments.released, arguments.released_named)

    # Unnamed registers pair up in order, where both netlists have as many
    released_unnamed = released.unnamed_registers()
    patched_unnamed = patched.unnamed_registers()
    if len(released_unnamed) == len(patched_unnamed):
        for old, new in zip(released_unnamed, patched_unnamed):
            patched.keys[new] = old

    # Database name of each register key of the release
    released_names = {}
    for name in released.cells:
        if released.is_boundary(name):
            released_names[released.key(name)] = renames.get(name, name)

    def database_name(name):
        return released_names.get(patched.key(name), name)

    # Changed and new sinks: told apart by simulation, else equal in
    # structure, else proved
    released_bits = {(key, pin): bit for key, pin, bit in released.sinks()}
    patched_sinks = patched.sinks()
    changed = []
    unsettled = []
    for key, pin, bit in patched_sinks:
        if (key, pin) not in released_bits:
            changed.append(((key, pin), bit))
            continue
        old_bit = released_bits[(key, pin)]
        if released.value(old_bit) != patched.value(bit):
            changed.append(((key, pin), bit))
        elif released.structure(old_bit) != patched.structure(bit):
            unsettled.append(((key, pin), old_bit, bit))
    with tempfile.TemporaryDirectory() as work:
        differing = set(prove(released, patched, unsettled, work)) if unsettled else set()
    changed.extend((key, bit) for key, _, bit in unsettled if key in differing)
    released_sinks = released_bits
    patched_keys = {(key, pin) for key, pin, _ in patched_sinks}
    dropped = sorted(key for key in released_sinks if key not in patched_keys)
    released_keys = {released.key(name) for name in released.cells if released.is_boundary(name)}
    patched_registers = {patched.key(name): name for name in patched.cells if patched.is_boundary(name)}
    new_registers = sorted(name for key, name in patched_registers.items() if key not in released_keys)
    removed_registers = sorted(released_names[key] for key in released_keys
                               if key not in patched_registers)
    new_keys = {patched.key(name) for name in new_registers}

    # Released gate outputs by their values under the patterns, from gates
    # that the released database still has (buffers aside, since the
    # physical flow removes and adds those)
    present = final_instances(arguments.released_final)
    released_outputs = {}
    for name, cell in released.cells.items():
        if released.is_boundary(name) or BUFFER_TYPES.match(cell["type"]) \
                or renames.get(name, name) not in present:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output" and isinstance(bits[0], int):
                released_outputs.setdefault(released.value(bits[0]), (name, pin, bits[0]))

    # Cone cells, from the changed sinks back to the boundary, or to a gate
    # output that a released gate computes. A candidate that z3 does not
    # prove equal is built, and the cones are walked again.
    roots = {patched.source(bit) for _, bit in changed}
    refused = set()
    proved = {}
    while True:
        cone = set()
        reused = {}
        stack = [bit for _, bit in changed]
        while stack:
            bit = patched.source(stack.pop())
            driver = patched.driver.get(bit) if isinstance(bit, int) else None
            if driver is None or driver[0] != "cell" or patched.is_boundary(driver[1]):
                continue
            if driver[1] in cone or bit in reused:
                continue
            if bit not in roots and bit not in refused:
                match = released_outputs.get(patched.value(bit))
                if match is not None:
                    reused[bit] = match
                    continue
            cone.add(driver[1])
            cell = patched.cells[driver[1]]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    stack.extend(bits)
        pairs = [(bit, match[2], bit) for bit, match in reused.items() if bit not in proved]
        if not pairs:
            break
        released.defined.clear()
        patched.defined.clear()
        with tempfile.TemporaryDirectory() as work:
            unequal = set(prove(released, patched, pairs, work))
        for bit, _, _ in pairs:
            if bit in unequal:
                refused.add(bit)
            else:
                proved[bit] = True

    # A bit as the ECO finds it: a new net, a pin of a cell that stays, a
    # port or a constant
    def reference(bit):
        bit = patched.source(bit)
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                sys.exit(f"window cones: undriven constant '{bit}' in a cone")
            return {"const": int(bit)}
        driver = patched.driver.get(bit)
        if driver is None:
            sys.exit(f"window cones: bit {bit} has no driver")
        if driver[0] == "port":
            return {"port": patched.port_bit(driver[1], driver[2])}
        _, name, pin, index = driver
        if name in cone:
            return {"net": f"n{bit}"}
        if bit in reused:
            gate, gate_pin, _ = reused[bit]
            return {"inst": renames.get(gate, gate), "pin": gate_pin}
        cell = patched.cells[name]
        return {"inst": database_name(name), "pin": patched.pin_name(cell["type"], pin, index)}

    cells = []
    for name in sorted(cone):
        cell = patched.cells[name]
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                sys.exit(f"window cones: {name} has a bus pin {pin}")
            if cell["port_directions"][pin] == "output":
                pins[pin] = {"net": f"n{bits[0]}"} if isinstance(bits[0], int) else None
            else:
                pins[pin] = reference(bits[0])
        cells.append({"name": name, "type": cell["type"], "pins": pins})

    registers = []
    for name in new_registers:
        cell = patched.cells[name]
        pins = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                pins[pin] = {"output": True}
            else:
                pins[pin] = reference(bits[0])
        registers.append({"name": name, "type": cell["type"], "pins": pins})

    sinks = []
    for (key, pin), bit in changed:
        if key in new_keys:
            continue
        sinks.append({"inst": released_names[key], "pin": pin, "ref": reference(bit)}
                     if key else {"port": pin, "ref": reference(bit)})

    with open(arguments.cones, "w") as file:
        json.dump({"cells": cells, "registers": registers, "sinks": sinks,
                   "removed_registers": removed_registers,
                   "dropped_sinks": [list(key) for key in dropped]}, file, indent=1)

    # Patched netlist with the release's register names
    with open(arguments.patched) as file:
        text = file.read()
    text = re.sub(r"\\(\S+)", lambda match: "\\" + renames.get(match.group(1), match.group(1)), text)
    with open(arguments.named, "w") as file:
        file.write(text)

    types = {}
    for cell in cells:
        types[cell["type"]] = types.get(cell["type"], 0) + 1
    lines = ["Patched cones against the release", ""]
    lines.append(f"{'sinks proved unchanged by z3':40s} {len(unsettled) - len(differing):8d}")
    lines.append(f"{'sinks changed':40s} {len(sinks):8d}")
    lines.append(f"{'registers added':40s} {len(registers):8d}")
    lines.append(f"{'registers removed':40s} {len(removed_registers):8d}")
    lines.append(f"{'sinks dropped':40s} {len(dropped):8d}")
    lines.append(f"{'released gate outputs used':40s} {len(reused):8d}")
    lines.append(f"{'candidates that z3 refused':40s} {len(refused):8d}")
    lines.append(f"{'cone cells':40s} {len(cells):8d}")
    lines.append(f"{'patch cells (cone and registers)':40s} {len(cells) + len(registers):8d}")
    lines.append("")
    lines.append("Changed sinks")
    for sink in sinks:
        lines.append("  " + (sink.get("inst", "") + "/" + sink["pin"] if "inst" in sink
                             else sink["port"]))
    lines.append("")
    lines.append("Added registers")
    lines.extend("  " + register["name"] for register in registers)
    lines.append("")
    lines.append("Cone cells by type")
    for cell_type in sorted(types):
        lines.append(f"  {cell_type:38s} {types[cell_type]:8d}")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:11]))


# Cones are walked by recursion, deeper than the default stack allows
if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    thread = threading.Thread(target=main)
    thread.start()
    thread.join()
