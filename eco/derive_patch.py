#!/usr/bin/env python3
"""Functional ECO patch: reads the netlist of the start database (--reference: the base synthesized netlist, or the
final netlist of the revision before), the netlist synthesized from the changed RTL (--revised) and the kit's
Liberty; writes the patch that eco/eco_stage.tcl applies (--patch, JSON) and a summary (--summary).
Exit 1 when no patch can be derived (an unproved cut, a register without a clock), 2 when the job cannot run."""
import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SIGNATURE_BITS = 1024
CANDIDATES_PER_NET = 4
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
# pins of a register or macro that carry no data: the clock, and scan, which is off in functional mode
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_PINS = {"SCD", "SCE"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
SYMMETRIC = re.compile(r"^sg13g2_(n?and|n?or|xn?or)\d$")
YOSYS_SUFFIX = re.compile(r"\$_\w+_$")
REGISTER_CLASS = re.compile(r"^sg13g2_s?(dfrbpq?)_\d+$")
# drivers that are no cell: a port, or a module boundary that both netlists keep
OUTSIDE = ("port", "boundary")


class DeriveError(Exception):
    pass


# Liberty functions

class Expression:
    """A Liberty function as a tree: ('var', name), ('const', 0 or 1), ('not', e), ('and'|'or'|'xor', [e...])."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise DeriveError(f"liberty: cannot read function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise DeriveError(f"liberty: unbalanced function '{self.text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise DeriveError(f"liberty: unexpected '{token}' in '{self.text}'")
        return ("var", token)


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    results = [evaluate(node, values, mask) for node in tree[1]]
    value = results[0]
    for other in results[1:]:
        if kind == "and":
            value &= other
        elif kind == "or":
            value |= other
        else:
            value ^= other
    return value


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(node, names) for node in tree[1])})"


def read_liberty(path):
    """{cell: {'outputs': {pin: tree}, 'inputs': [pins], 'sequential': bool}} of a Liberty file's cells."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        end = start
        while depth:
            brace = re.compile(r"[{}]").search(text, end)
            depth += 1 if brace.group(0) == "{" else -1
            end = brace.end()
        body = text[start:end]
        sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
        outputs = {}
        inputs = []
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 400]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk)
            if direction and direction.group(1) == "output":
                outputs[pin.group(1)] = Expression(function.group(1)).tree if function else None
            elif direction:
                inputs.append(pin.group(1))
        if any(tree is None or "IQ" in json.dumps(tree) for tree in outputs.values()):
            sequential = True
        cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    return cells


# netlists

def flat_json(verilog, liberty_files, work):
    """Yosys reads a netlist and flattens it with '/' between levels, as OpenROAD names a flat design; also gives
    the ports of every module instance that the netlist keeps, as (instance path, port, direction, width)."""
    stem = Path(work) / (Path(verilog).stem + f"_{len(list(Path(work).iterdir()))}")
    reads = "; ".join(f"read_liberty -lib {lib}" for lib in liberty_files)
    script = (f"{reads}; read_verilog -defer {verilog}; hierarchy -top senna_doa; write_json {stem}_hier.json; "
              f"setattr -mod -unset keep_hierarchy; flatten -noscopeinfo -separator /; write_json {stem}.json")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise DeriveError(f"yosys could not read {verilog}: {run.stderr.strip()[-800:]}")
    modules = json.loads(Path(f"{stem}_hier.json").read_text())["modules"]
    boundaries = []
    pending = [("", "senna_doa")]
    while pending:
        path, module = pending.pop()
        for name, cell in modules[module]["cells"].items():
            child = modules.get(cell["type"])
            if child is None or child.get("attributes", {}).get("blackbox"):
                continue
            instance = f"{path}/{name}" if path else name
            for port, entry in child["ports"].items():
                boundaries.append((instance, port, entry["direction"], len(entry["bits"])))
            pending.append((instance, cell["type"]))
    return json.loads(Path(f"{stem}.json").read_text()), boundaries


def register_key(name):
    return YOSYS_SUFFIX.sub("", name)


class Netlist:
    """A flat netlist: cells, bit drivers and loads, sources (cut points) and sinks (compared points)."""

    def __init__(self, design, library, label, boundaries=()):
        self.label = label
        module = design["modules"]["senna_doa"]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.sinks = {}
        self.names = {}
        self.alias = {}
        for name, entry in module["netnames"].items():
            for bit in entry["bits"]:
                if isinstance(bit, int) and (bit not in self.names or name.count("/") < self.names[bit].count("/")):
                    self.names[bit] = name
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label_bit = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.sources[f"port:{label_bit}"] = bit
                    self.driver[bit] = ("port", label_bit)
                else:
                    self.sinks[f"out:{label_bit}"] = bit
        for name, cell in module["cells"].items():
            kind = cell["type"]
            info = library.get(kind)
            pins = {}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pins[pin if len(bits) == 1 else f"{pin}[{index}]"] = bit
            blackbox = info is None or info["sequential"]
            self.cells[name] = {"type": kind, "pins": pins, "blackbox": blackbox, "info": info}
            outputs = set(info["outputs"]) if info else {p for p, d in cell.get("port_directions", {}).items()
                                                         if d == "output"}
            for pin, bit in pins.items():
                if not isinstance(bit, int):
                    continue
                if pin.split("[")[0] in outputs:
                    self.driver[bit] = (name, pin)
                    if blackbox:
                        self.sources[f"q:{register_key(name)}:{pin}"] = bit
                else:
                    self.loads.setdefault(bit, []).append((name, pin))
                    if blackbox and pin not in CLOCK_PINS and pin not in SCAN_PINS:
                        self.sinks[f"d:{register_key(name)}:{pin}"] = bit
        self.through = {}
        self.port_bits = {}
        self.cut_boundaries(module, boundaries)
        self.order = self.topological()
        self.copies = {}

    def find_copies(self, known):
        """Registers that the other netlist lacks (not in known) whose master class, next state, clock and reset
        are the same bits (past buffers) as those of another register: such a copy, which layout adds to split a
        register's loads, always holds the other's value, so its output is taken as the other's."""
        first = {}
        copies = {}
        for name in sorted(self.cells, key=lambda name: (register_key(name) not in known, name)):
            cell = self.cells[name]
            kind = REGISTER_CLASS.match(cell["type"])
            pins = cell["pins"]
            if not kind or not all(isinstance(pins.get(pin), int) for pin in ("D", "CLK", "RESET_B", "Q")):
                continue
            key = (kind.group(1),) + tuple(self.unbuffered(pins[pin]) for pin in ("D", "CLK", "RESET_B"))
            if key not in first:
                first[key] = name
                continue
            if register_key(name) in known:
                continue
            original = first[key]
            copies[name] = original
            self.alias[pins["Q"]] = self.cells[original]["pins"]["Q"]
        self.copies = copies

    def source_key(self, key):
        """The source key that a copy register's output shares with its original."""
        if key.startswith("q:"):
            for name, original in self.copies.items():
                if key == f"q:{register_key(name)}:Q":
                    return f"q:{register_key(original)}:Q"
        return key

    def cut_boundaries(self, module, boundaries):
        """Each kept module port becomes a source for the cells on its far side and a sink for its near side, so
        that a module whose own logic is unchanged matches cell for cell even where its inputs changed. Outputs are
        cut first, from the innermost level out, then inputs from the outermost level in, so that each cut finds
        on its near side the bit that the cuts before it left there."""
        wires = module["netnames"]
        cuts = []
        for instance, port, direction, width in boundaries:
            wire = wires.get(f"{instance}/{port}")
            if wire is None or len(wire["bits"]) != width:
                continue
            for index, bit in enumerate(wire["bits"]):
                label_bit = f"{instance}/{port}" + (f"[{index}]" if width > 1 else "")
                # a port bit that synthesis tied to a constant or to another bit of the port gets no cut of its own
                self.port_bits[f"{'hin' if direction == 'input' else 'hout'}:{label_bit}"] = bit
                if not isinstance(bit, int):
                    continue
                inside = [(cell, pin) for cell, pin in self.loads.get(bit, []) if cell.startswith(instance + "/")]
                outside = [(cell, pin) for cell, pin in self.loads.get(bit, [])
                           if not cell.startswith(instance + "/")]
                far = inside if direction == "input" else outside
                depth = instance.count("/")
                if far:
                    order = (1, depth) if direction == "input" else (0, -depth)
                    cuts.append((order, direction, label_bit, far))
        next_bit = max([bit for bit in self.driver if isinstance(bit, int)] + [0]) + 1
        for order, direction, label_bit, far in sorted(cuts, key=lambda cut: cut[0]):
            near = self.cells[far[0][0]]["pins"][far[0][1]]
            key = f"{'hin' if direction == 'input' else 'hout'}:{label_bit}"
            if key in self.sources or not isinstance(near, int):
                continue
            bit = next_bit
            next_bit += 1
            for cell, pin in far:
                if self.cells[cell]["pins"][pin] == near:
                    self.cells[cell]["pins"][pin] = bit
                    self.loads[near].remove((cell, pin))
                    self.loads.setdefault(bit, []).append((cell, pin))
            self.driver[bit] = ("boundary", key)
            self.sources[key] = bit
            self.sinks[key] = near
            self.through[bit] = near
            self.names[bit] = self.names.get(near, label_bit)

    def is_tie(self, name):
        cell = self.cells[name]
        return not cell["blackbox"] and not [p for p in cell["info"]["inputs"] if p in cell["pins"]]

    def constant(self, bit):
        """0 or 1 for a constant bit or a tie cell's output, else None."""
        if bit in ("0", "1"):
            return int(bit)
        if bit in ("x", "z"):
            return 0
        source = self.driver.get(bit)
        if source and source[0] not in OUTSIDE and not self.cells[source[0]]["blackbox"] and self.is_tie(source[0]):
            tree = self.cells[source[0]]["info"]["outputs"][source[1]]
            return tree[1] if tree[0] == "const" else None
        return None

    def canonical(self, bit):
        """The bit behind any chain of buffers, or the first of structurally equal bits."""
        bit = self.unbuffered(bit)
        return self.alias.get(bit, bit)

    def unbuffered(self, bit):
        while isinstance(bit, int):
            source = self.driver.get(bit)
            if not source or source[0] in OUTSIDE:
                return bit
            cell = self.cells[source[0]]
            if cell["blackbox"] or not BUFFER.match(cell["type"]):
                return bit
            bit = cell["pins"].get("A", bit)
            if bit == cell["pins"][source[1]]:
                return bit
        return bit

    def topological(self):
        pending = {}
        users = {}
        for name, cell in self.cells.items():
            if cell["blackbox"]:
                continue
            count = 0
            for pin in cell["info"]["inputs"]:
                bit = cell["pins"].get(pin)
                source = self.driver.get(bit)
                if isinstance(bit, int) and source and source[0] not in OUTSIDE and not self.cells[source[0]]["blackbox"]:
                    users.setdefault(source[0], []).append(name)
                    count += 1
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise DeriveError(f"{self.label}: combinational loop through {len(pending) - len(order)} cells")
        return order


# simulation signatures
# Internal signals are paired by simulation signatures and each pair is then proved by SAT, after "To Detect,
# Locate, and Mask Hardware Trojans in Digital Circuits by Reverse Engineering and Functional ECO", section III.B.
# The patch is the revised cone of each changed point down to proved pairs (section III.C).

def signatures(netlist, patterns, mask):
    values = {}
    for key, bit in netlist.sources.items():
        values[bit] = patterns.setdefault(netlist.source_key(key), random.getrandbits(SIGNATURE_BITS))
    for name in netlist.order:
        cell = netlist.cells[name]
        inputs = {}
        for pin in cell["info"]["inputs"]:
            bit = cell["pins"].get(pin, "x")
            constant = bit if not isinstance(bit, int) else None
            if constant is not None:
                inputs[pin] = mask if constant == "1" else 0
            else:
                inputs[pin] = values.get(bit, 0)
        for pin, tree in cell["info"]["outputs"].items():
            bit = cell["pins"].get(pin)
            if isinstance(bit, int):
                values[bit] = evaluate(tree, inputs, mask)
    return values


def value_of(values, bit, mask):
    if isinstance(bit, int):
        return values.get(bit, 0)
    return mask if bit == "1" else 0


# structural matching

def normal_type(kind):
    return re.sub(r"_\d+$", "", kind)


def structure_key(netlist, name, image):
    """The cell's function class and its inputs as reference bits, or None while an input has no image."""
    cell = netlist.cells[name]
    inputs = []
    for pin in cell["info"]["inputs"]:
        bit = cell["pins"].get(pin, "x")
        constant = netlist.constant(bit)
        if constant is not None:
            bit = f"const{constant}"
        elif isinstance(bit, int):
            bit = netlist.canonical(bit)
            if bit not in image:
                return None
            bit = image[bit]
        inputs.append((pin, bit))
    kind = normal_type(cell["type"])
    if SYMMETRIC.match(kind):
        inputs = sorted(str(bit) for pin, bit in inputs)
    return (kind, tuple(inputs))


def match_structure(reference, revised):
    """Revised bits mapped to reference bits: equal sources, then cells of one class on mapped inputs."""
    table = {}
    driven = {bit: bit for bit in reference.driver}
    for name in reference.order:
        if BUFFER.match(reference.cells[name]["type"]) or reference.is_tie(name):
            continue
        key = structure_key(reference, name, driven)
        for pin in reference.cells[name]["info"]["outputs"]:
            bit = reference.cells[name]["pins"].get(pin)
            if isinstance(bit, int) and key is not None:
                first = table.setdefault((key, pin), bit)
                if first != bit:
                    reference.alias[bit] = first
    image = {}
    for key, bit in revised.sources.items():
        if key in reference.sources:
            image[bit] = reference.canonical(reference.sources[key])
        elif revised.source_key(key) in reference.sources:
            image[bit] = reference.canonical(reference.sources[revised.source_key(key)])
    for name in revised.order:
        cell = revised.cells[name]
        if BUFFER.match(cell["type"]) or revised.is_tie(name):
            continue
        key = structure_key(revised, name, image)
        if key is None:
            continue
        for pin in cell["info"]["outputs"]:
            bit = cell["pins"].get(pin)
            found = table.get((key, pin))
            if isinstance(bit, int) and found is not None:
                image[bit] = reference.canonical(found)
    return image


# proofs

class Prover:
    """Proves a revised bit equal to a reference bit with z3, both cones cut where bits are already matched."""

    def __init__(self, reference, revised, image, work, timeout):
        self.reference = reference
        self.timeout_ms = int(timeout * 1000)
        self.revised = revised
        self.image = image
        self.work = Path(work)
        self.matched = set(image.values())
        self.calls = 0
        self.proved = 0

    def cone(self, netlist, bit, prefix, stop, lines, names, free):
        stack = [bit]
        while stack:
            bit = stack[-1]
            if not isinstance(bit, int):
                names[bit] = "true" if bit == "1" else "false"
                stack.pop()
                continue
            if bit in names:
                stack.pop()
                continue
            cut = stop(bit)
            source = netlist.driver.get(bit)
            if cut is not None or not source or source[0] in OUTSIDE or netlist.cells[source[0]]["blackbox"]:
                variable = cut if cut is not None else f"{prefix}{netlist.alias.get(bit, bit)}"
                names[bit] = variable
                free.add(variable)
                stack.pop()
                continue
            cell = netlist.cells[source[0]]
            missing = [cell["pins"].get(pin, "0") for pin in cell["info"]["inputs"]
                       if cell["pins"].get(pin, "0") not in names]
            if missing:
                stack.extend(missing)
                continue
            pin_names = {pin: names[cell["pins"].get(pin, "0")] for pin in cell["info"]["inputs"]}
            for pin, tree in cell["info"]["outputs"].items():
                out = cell["pins"].get(pin)
                if isinstance(out, int):
                    names[out] = f"{prefix}n{out}"
                    lines.append(f"(define-fun {prefix}n{out} () Bool {smt(tree, pin_names)})")
            stack.pop()

    def equal(self, revised_bit, reference_bit, deep=False, through=()):
        """With through (keys of changed cuts), each of those cuts carries its revised near side in both cones, as
        it will once the patch rewires the cut's far side: the reference's own cells beyond it are then compared."""
        self.calls += 1
        lines = []
        free = set()
        reference_names = {}
        revised_names = {}
        target = self.reference.canonical(reference_bit)

        def revised_stop(bit):
            mapped = self.image.get(self.revised.canonical(bit))
            if mapped is not None and (not deep or self.reference_is_source(mapped)):
                return f"r{mapped}"
            return None

        carried = {}
        if through:
            merged = [key for key in self.reference.sources if key.startswith(("hin:", "hout:"))
                      and key not in self.revised.sinks and key in self.revised.port_bits]
            for key in list(through) + merged:
                near = self.revised.sinks.get(key, self.revised.port_bits.get(key))
                # a port bit that shares its net with another bit of the port finds that bit's cut on its near side
                while isinstance(near, int) and self.revised.driver.get(near, ("",))[0] == "boundary":
                    near = self.revised.through[near]
                if not isinstance(near, int):
                    carried[key] = "true" if near == "1" else "false"
                    continue
                self.cone(self.revised, near, "v", revised_stop, lines, revised_names, free)
                carried[key] = revised_names[near]
        near_free = set(free)

        def cut_key(netlist, bit):
            source = netlist.driver.get(bit)
            return source[1] if source and source[0] == "boundary" and source[1] in carried else None

        def reference_stop(bit):
            bit = self.reference.canonical(bit)
            if cut_key(self.reference, bit):
                return carried[cut_key(self.reference, bit)]
            if not deep and bit in self.matched and bit != target:
                return f"r{bit}"
            return None

        def through_stop(bit):
            if cut_key(self.revised, self.revised.canonical(bit)):
                return carried[cut_key(self.revised, self.revised.canonical(bit))]
            return revised_stop(bit)

        self.cone(self.reference, reference_bit, "r", reference_stop, lines, reference_names, free)
        self.cone(self.revised, revised_bit, "v", through_stop if carried else revised_stop, lines, revised_names,
                  free)
        free -= set(carried.values()) - near_free
        declarations = [f"(declare-const {name} Bool)" for name in sorted(free)]
        query = "\n".join([f"(set-option :timeout {self.timeout_ms})", *declarations, *lines,
                           f"(assert (distinct {reference_names[reference_bit]} {revised_names[revised_bit]}))",
                           "(check-sat)", "(exit)"])
        run = subprocess.run(["z3", "-in"], input=query, capture_output=True, text=True)
        verdict = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "error"
        if verdict == "unsat":
            self.proved += 1
            return True
        if verdict == "sat" and not deep:
            return self.equal(revised_bit, reference_bit, deep=True, through=through)
        return False

    def reference_is_source(self, bit):
        source = self.reference.driver.get(bit)
        return not source or source[0] in OUTSIDE or self.reference.cells[source[0]]["blackbox"]


# patch

def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def reference_net(reference, bit):
    """Ways to find a reference bit in the database: its driver, then the drivers behind its buffers."""
    ways = []
    while isinstance(bit, int) and bit in reference.through:
        bit = reference.through[bit]
    while isinstance(bit, int):
        source = reference.driver.get(bit)
        if not source:
            break
        if source[0] == "boundary":
            bit = reference.through[bit]
            continue
        if source[0] in OUTSIDE:
            ways.append({"port": source[1]})
            break
        ways.append({"inst": odb_name(source[0]), "pin": source[1]})
        cell = reference.cells[source[0]]
        if cell["blackbox"] or not BUFFER.match(cell["type"]):
            break
        bit = cell["pins"].get("A")
    return {"ref": ways, "name": odb_name(reference.names.get(bit, ""))}


class Patch:
    def __init__(self, prefix, reference, revised, image, prover, values, reference_values, mask):
        self.prefix = prefix
        self.reference = reference
        self.revised = revised
        self.image = image
        self.prover = prover
        self.values = values
        self.reference_values = reference_values
        self.mask = mask
        self.by_signature = {}
        for bit, value in reference_values.items():
            if reference.canonical(bit) == bit:
                self.by_signature.setdefault(value, []).append(bit)
        self.nets = {}
        self.cells = {}
        self.registers = {}
        self.unproved = 0
        self.changed_keys = set()

    def net(self, bit):
        """The descriptor of a revised bit, adding the cells that drive it where no reference bit equals it."""
        constant = self.revised.constant(bit)
        if constant is not None:
            return {"const": constant}
        bit = self.revised.canonical(bit)
        source = self.revised.driver.get(bit)
        # a cut whose near side changed carries the revised value: the patch reads that value, not the reference's
        if source and source[0] == "boundary" and source[1] in self.changed_keys:
            return self.net(self.revised.through[bit])
        if bit in self.image:
            return reference_net(self.reference, self.image[bit])
        if source and source[0] in OUTSIDE:
            raise DeriveError(f"input port {source[1]} is not in the reference")
        if bit not in self.nets:
            for candidate in self.by_signature.get(self.values.get(bit), [])[:CANDIDATES_PER_NET]:
                if self.prover.equal(bit, candidate):
                    self.image[bit] = candidate
                    self.prover.matched.add(candidate)
                    return reference_net(self.reference, candidate)
                self.unproved += 1
            self.nets[bit] = f"{self.prefix}_n{len(self.nets)}"
            self.add_driver(bit, source)
        return {"patch": self.nets[bit]}

    def add_driver(self, bit, source):
        name, pin = source
        cell = self.revised.cells[name]
        if cell["blackbox"]:
            self.add_register(name)
            return
        if name in self.cells:
            return
        cell_name = f"{self.prefix}_c{len(self.cells)}"
        self.cells[name] = None
        pins = {}
        for input_pin in cell["info"]["inputs"]:
            if input_pin in cell["pins"]:
                pins[input_pin] = self.net(cell["pins"][input_pin])
        for output_pin in cell["info"]["outputs"]:
            out = cell["pins"].get(output_pin)
            if isinstance(out, int) and self.revised.canonical(out) == out:
                if out not in self.nets:
                    self.nets[out] = f"{self.prefix}_n{len(self.nets)}"
                pins[output_pin] = {"patch": self.nets[out]}
        self.cells[name] = {"name": cell_name, "type": cell["type"],
                            "revised": name, "pins": pins}

    def add_register(self, name):
        if name in self.registers:
            return
        cell = self.revised.cells[name]
        if cell["type"] not in SCAN_TWIN:
            raise DeriveError(f"new cell {name} ({cell['type']}) is no register with a scan twin")
        self.registers[name] = None
        pins = {}
        for pin, bit in cell["pins"].items():
            if pin in cell["info"]["outputs"]:
                if isinstance(bit, int):
                    if bit not in self.nets:
                        self.nets[bit] = f"{self.prefix}_n{len(self.nets)}"
                    pins[pin] = {"patch": self.nets[bit]}
            elif pin in CLOCK_PINS:
                clock = self.revised.canonical(bit)
                if clock not in self.image:
                    raise DeriveError(f"the clock of new register {name} has no equal in the reference")
                pins[pin] = reference_net(self.reference, self.image[clock])
            else:
                pins[pin] = self.net(bit)
        self.registers[name] = {"name": odb_name(name), "type": cell["type"], "scan_type": SCAN_TWIN[cell["type"]],
                                "pins": pins}


def unbuffered_loads(netlist, bit):
    """The loads of a bit past any buffers, which the floorplan's buffer removal may have taken out."""
    loads = []
    pending = [bit]
    while pending:
        for name, pin in netlist.loads.get(pending.pop(), []):
            cell = netlist.cells[name]
            if not cell["blackbox"] and BUFFER.match(cell["type"]):
                pending.append(cell["pins"].get("X"))
            else:
                loads.append((name, pin))
    return loads


def compare_sinks(reference, revised, image, prover, values, reference_values, mask, unchecked):
    """Points of the reference whose function differs in the revised netlist. A register that only the revised
    netlist has is no such point: it joins the patch where a changed cone reads it, and is dead logic otherwise."""
    changed = []
    proved = 0
    carried = 0
    cuts = []
    # Module cuts come first. A point beyond a changed cut that differs may still be the reference's own logic fed
    # by the cut's revised value, where synthesis of the revision has merely built it otherwise (run P28: the
    # estimate adders' upper bits, whose clamped step inputs share their sign bits); such a point is not patched.
    order = sorted(revised.sinks.items(), key=lambda item: (not item[0].startswith(("hin:", "hout:")), item[0]))
    for key, bit in order:
        if key not in reference.sinks or any(re.fullmatch(pattern, key) for pattern in unchecked):
            continue
        reference_bit = reference.sinks[key]
        if revised.constant(bit) is not None and revised.constant(bit) == reference.constant(reference_bit):
            continue
        if image.get(revised.canonical(bit)) == reference.canonical(reference_bit):
            continue
        cut = key.startswith(("hin:", "hout:"))
        if value_of(values, bit, mask) != value_of(reference_values, reference_bit, mask):
            why = "differs"
        elif isinstance(bit, int) and isinstance(reference_bit, int) and prover.equal(bit, reference_bit):
            image[revised.canonical(bit)] = reference.canonical(reference_bit)
            proved += 1
            continue
        else:
            why = "unproved"
        if (not cut and cuts and isinstance(bit, int) and isinstance(reference_bit, int)
                and prover.equal(bit, reference_bit, through=cuts)):
            carried += 1
            continue
        changed.append((key, why))
        if cut:
            cuts.append(key)
    return changed, proved, carried


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's cells and nets (eco1, eco2)")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=20.0, help="seconds for each z3 query")
    parser.add_argument("--unchecked", nargs="*", default=["scan_out*"],
                        help="output ports that scan rewires after synthesis, not compared (glob)")
    args = parser.parse_args()
    for tool in ("yosys", "z3"):
        if shutil.which(tool) is None:
            raise DeriveError(f"{tool} is not installed")
    random.seed(args.seed)
    library = {}
    for path in args.liberty:
        if "stdcell" in Path(path).name:
            library.update(read_liberty(path))
    if not library:
        raise DeriveError("no standard-cell Liberty among --liberty")

    with tempfile.TemporaryDirectory() as work:
        reference_design, reference_boundaries = flat_json(args.reference, args.liberty, work)
        revised_design, revised_boundaries = flat_json(args.revised, args.liberty, work)
        kept = set(reference_boundaries) & set(revised_boundaries)
        reference = Netlist(reference_design, library, "reference", sorted(kept))
        revised = Netlist(revised_design, library, "revised", sorted(kept))
        reference.find_copies({register_key(name) for name, cell in revised.cells.items() if cell["blackbox"]})
        mask = (1 << SIGNATURE_BITS) - 1
        patterns = {}
        reference_values = signatures(reference, patterns, mask)
        values = signatures(revised, patterns, mask)
        image = match_structure(reference, revised)
        prover = Prover(reference, revised, image, work, args.timeout)
        unchecked = [r"out:" + pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*")
                     for pattern in args.unchecked]
        changed, proved_sinks, carried_sinks = compare_sinks(reference, revised, image, prover, values,
                                                             reference_values, mask, unchecked)

        patch = Patch(args.prefix, reference, revised, image, prover, values, reference_values, mask)
        patch.changed_keys = {key for key, why in changed}
        rewires = []
        ports = []
        for key, why in changed:
            bit = revised.sinks[key]
            kind, rest = key.split(":", 1)
            if kind == "out":
                ports.append({"port": rest, "net": patch.net(bit), "why": why})
                continue
            if kind in ("hin", "hout"):
                net = patch.net(bit)
                for name, pin in unbuffered_loads(reference, reference.sources[key]):
                    rewires.append({"inst": odb_name(name), "pin": pin, "net": net, "why": f"{why} at {rest}"})
                continue
            cell_key, pin = rest.rsplit(":", 1)
            owner = reference.loads[reference.sinks[key]] if isinstance(reference.sinks[key], int) else []
            target = [name for name, load_pin in owner if register_key(name) == cell_key and load_pin == pin]
            if not target:
                target = [name for name in reference.cells if register_key(name) == cell_key]
            rewires.append({"inst": odb_name(target[0]), "pin": pin, "net": patch.net(bit), "why": why})
        for name in list(patch.registers):
            if patch.registers[name] is None:
                raise DeriveError(f"register {name} was left half-built")

    copied = {register_key(name) for name in reference.copies}
    removed = sorted(key for key in reference.sinks if key.startswith("d:") and key not in revised.sinks
                     and key.split(":")[1] not in copied)
    unread = sorted({register_key(name) for name, cell in revised.cells.items() if cell["blackbox"]} -
                    {register_key(name) for name, cell in reference.cells.items() if cell["blackbox"]} -
                    {register_key(name) for name in patch.registers})
    result = {"prefix": args.prefix, "reference": args.reference, "revised": args.revised,
              "cells": [cell for cell in patch.cells.values()],
              "registers": [register for register in patch.registers.values()],
              "rewires": rewires, "ports": ports}
    Path(args.patch).write_text(json.dumps(result, indent=1) + "\n")
    reference_registers = {register_key(n) for n, c in reference.cells.items() if c["blackbox"]}
    summary = [
        f"derive_patch: reference {args.reference}: {len(reference.cells)} cells, "
        f"{len(reference_registers)} registers and macros",
        f"derive_patch: revised {args.revised}: {len(revised.cells)} cells",
        f"derive_patch: {len(image)} revised bits matched to the reference, {prover.proved} of them by proof "
        f"in {prover.calls} z3 calls, {patch.unproved} signature candidates not proved",
        f"derive_patch: {len(changed)} compared points changed, {proved_sinks} proved equal beyond structure, "
        f"{carried_sinks} proved equal through the changed module cuts",
    ]
    summary += [f"  copy {name} of {original} (same next state, clock and reset)"
                for name, original in sorted(reference.copies.items())]
    summary += [f"  changed {key} ({why})" for key, why in changed]
    summary += [f"  removed {key}" for key in removed]
    summary += [f"  left out, read by no changed point: {name}" for name in unread]
    summary.append(f"derive_patch: patch {args.prefix}: {len(result['cells'])} cells, "
                   f"{len(result['registers'])} registers, {len(rewires)} rewired pins, {len(ports)} ports")
    for register in result["registers"]:
        summary.append(f"  new register {register['name']} ({register['scan_type']})")
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except DeriveError as error:
        print(f"derive_patch: {error}", file=sys.stderr)
        sys.exit(1)
    except (OSError, subprocess.SubprocessError, json.JSONDecodeError) as error:
        print(f"derive_patch: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
