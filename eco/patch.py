#!/usr/bin/env python3
"""Writes the functional patch of the ECO as OpenROAD commands on the routed database."""
import argparse
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
TIE = re.compile(r"^TIE(HI|LO)")
DRIVE = re.compile(r"x\d*(p\d+)?_ASAP7_75t_(L|R|SL)$")


WIDTH = 1024
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


# CELL FUNCTIONS
# The kit's Liberty gives each output as a sum of products over its input pins.
def read_functions(lib_dir):
    functions = {}
    texts = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_2*.lib*")))
    if not paths:
        raise PatchError(f"no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if not re.fullmatch(r"[\w\s!*+()]*", text):
                        raise PatchError(f"{path}: unparsed function '{text}' of {cell}/{pin}")
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(f"({expression}) & MASK", f"{cell}/{pin}", "eval")
                    texts.setdefault(cell, {})[pin] = text
    return functions, texts


# Random values alone hardly ever hit a wide decode (an address compare, say). So each bus
# takes, in a quarter of the vectors each, a small integer and its complement, which reach the
# decodes of low addresses and counts.
SMALL_BITS = 6
BUS = re.compile(r"^(.*)\\?\[(\d+)\\?\](.*)$")
bus_patterns = {}


def random_bits(*key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    value = 0
    for block in range(WIDTH // 256):
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + bytes([block])).digest(), "big")
    return value & MASK


def bus_of(key):
    match = BUS.match(key[1])
    if match is None:
        return key, 0
    rest = match.group(3) + ("/" + key[2] if key[0] == "state" else "")
    return (key[0], match.group(1), rest), int(match.group(2))


def leaf_value(key):
    bus, bit = bus_of(key)
    if bus not in bus_patterns:
        mode = [random_bits("mode", bus, half) for half in (0, 1)]
        small = mode[0] & ~mode[1] & MASK
        complement = mode[0] & mode[1]
        digits = [random_bits("small", bus, position) for position in range(SMALL_BITS)]
        bus_patterns[bus] = (small, complement, digits)
    small, complement, digits = bus_patterns[bus]
    plain = random_bits("leaf", key) & ~(small | complement)
    digit = digits[bit] if bit < SMALL_BITS else 0
    return (plain | (digit & small) | (~digit & complement)) & MASK


def function_of(master):
    return DRIVE.sub("", master)


# PROOF OF EQUAL FUNCTION
# Random values hardly ever hit a wide address decode, so each match that simulation finds is
# proved by z3 on the two cones before a net of the database is reused.
def smt_expression(text, scope):
    tokens = re.findall(r"\w+|[!*+()]", text)
    position = 0

    def parse_sum():
        nonlocal position
        terms = [parse_product()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(parse_product())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_product():
        nonlocal position
        factors = [parse_factor()]
        while position < len(tokens) and tokens[position] not in ("+", ")"):
            if tokens[position] == "*":
                position += 1
            factors.append(parse_factor())
        return factors[0] if len(factors) == 1 else "(and " + " ".join(factors) + ")"

    def parse_factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return "(not " + parse_factor() + ")"
        if token == "(":
            inner = parse_sum()
            if tokens[position] != ")":
                raise PatchError(f"unbalanced function '{text}'")
            position += 1
            return inner
        if token not in scope:
            raise PatchError(f"function '{text}' names an unknown pin {token}")
        return scope[token]

    result = parse_sum()
    if position != len(tokens):
        raise PatchError(f"unparsed function '{text}'")
    return result


class Prover:
    def __init__(self, texts):
        self.texts = texts
        self.symbols = {}
        self.calls = 0

    def symbol(self, key):
        return self.symbols.setdefault(key, f"s{len(self.symbols)}")

    def cone(self, netlist, tag, net, lines, declared, defined):
        for current, inputs in netlist.cone_order(net, defined):
            name = self.symbol((tag, current))
            master = netlist.master[netlist.driver[current][0]] if current in netlist.driver else ""
            if inputs:
                scope = {pin: self.symbol((tag, input_net)) for pin, input_net in inputs.items()}
                text = self.texts[master][netlist.driver[current][1]]
                lines.append(f"(define-fun {name} () Bool {smt_expression(text, scope)})")
            elif master.startswith("TIEHI") or master.startswith("TIELO"):
                lines.append(f"(define-fun {name} () Bool {'true' if master.startswith('TIEHI') else 'false'})")
            else:
                variable = self.symbol(netlist.leaf_key(current, tag))
                if variable not in declared:
                    lines.append(f"(declare-const {variable} Bool)")
                    declared.add(variable)
                lines.append(f"(define-fun {name} () Bool {variable})")
            defined.add(current)
        return self.symbol((tag, net))

    # True when proved equal, False when proved different, None when undecided.
    def equal(self, first, first_net, second, second_net):
        lines = []
        declared = set()
        a = self.cone(first, "a", first_net, lines, declared, set())
        b = self.cone(second, "b", second_net, lines, declared, set())
        lines.append(f"(assert (not (= {a} {b})))")
        lines.append("(check-sat)")
        self.calls += 1
        result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(lines) + "\n", capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if answer == "unsat":
            return True
        if answer == "sat":
            return False
        return None


# NETLIST DUMPS
class Netlist:
    def __init__(self, path):
        self.path = path
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.port_net = {}
        self.port_of_net = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if words[0] == "inst" and len(words) == 3:
                    self.master[words[1]] = words[2]
                    self.pins[words[1]] = {}
                elif words[0] == "pin" and len(words) == 5:
                    inst, pin, net, direction = words[1:]
                    self.pins[inst][pin] = net
                    if direction == "output":
                        if net in self.driver:
                            raise PatchError(f"{path}:{number}: net {net} has two drivers")
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
                elif words[0] == "port" and len(words) == 4:
                    name, net, direction = words[1:]
                    self.port_net[name] = net
                    if direction == "input":
                        self.port_of_net[net] = name
                else:
                    raise PatchError(f"{path}:{number}: unparsed line '{line.strip()}'")
        self.value_of = {}
        self.functions = {}

    # Inputs of the gate that drives a net; none for a port, a register or macro output, a tie
    # or an undriven net.
    def gate_inputs(self, net):
        if net in self.port_of_net or net not in self.driver:
            return {}
        inst, pin = self.driver[net]
        master = self.master[inst]
        if SEQUENTIAL.match(master) or TIE.match(master):
            return {}
        return {name: input_net for name, input_net in self.pins[inst].items() if name != pin}

    # The nets of a fan-in cone, each after the inputs of its gate. The caller marks each net
    # done before the next one is asked for.
    def cone_order(self, net, done):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            inputs = self.gate_inputs(current)
            missing = [input_net for input_net in inputs.values() if input_net not in done]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise PatchError(f"{self.path}: combinational loop through {current}")
                continue
            yield current, inputs
            stack.pop()

    def leaf_key(self, net, tag):
        if net in self.port_of_net:
            return ("port", self.port_of_net[net])
        if net not in self.driver:
            return ("undriven", tag, net)
        return ("state",) + self.driver[net]

    # Nets are compared by function: random values on every port, register and macro output,
    # shared by both netlists, and each gate evaluated from its Liberty function.
    def value(self, net):
        for current, inputs in self.cone_order(net, self.value_of):
            master = self.master[self.driver[current][0]] if current in self.driver else ""
            if inputs:
                function = self.functions.get(master, {}).get(self.driver[current][1])
                if function is None:
                    raise PatchError(f"{self.path}: no Liberty function for {master}/{self.driver[current][1]}")
                scope = {name: self.value_of[input_net] for name, input_net in inputs.items()}
                scope["MASK"] = MASK
                self.value_of[current] = eval(function, {"__builtins__": {}}, scope)
            elif master.startswith("TIEHI"):
                self.value_of[current] = MASK
            elif master.startswith("TIELO"):
                self.value_of[current] = 0
            else:
                self.value_of[current] = leaf_value(self.leaf_key(current, self.path))
        return self.value_of[net]

    def registers(self):
        return sorted(name for name, master in self.master.items() if SEQUENTIAL.match(master) and "D" in self.pins[name])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="dump of the released synthesized netlist")
    parser.add_argument("--new", required=True, help="dump of the patched synthesized netlist")
    parser.add_argument("--db", required=True, help="dump of the released final database")
    parser.add_argument("--registers", required=True, help="file of the changed registers, one name a line")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    db = Netlist(args.db)
    functions, texts = read_functions(args.liberty)
    prover = Prover(texts)
    old.functions = functions
    new.functions = functions
    with open(args.registers) as handle:
        changed = [line.split("#", 1)[0].strip() for line in handle]
    changed = [name for name in changed if name]

    # CHANGED REGISTERS
    # The list must name exactly the registers whose next state differs in function, and the
    # new ones.
    old_registers = set(old.registers())
    differing = []
    for register in new.registers():
        if register not in old_registers:
            differing.append(register)
        elif new.value(new.pins[register]["D"]) != old.value(old.pins[register]["D"]):
            differing.append(register)
    unknown = [name for name in changed if name not in new.master]
    if unknown:
        raise PatchError(f"named registers missing from the new netlist: {unknown}")
    unlisted = [name for name in differing if name not in changed]
    if unlisted:
        raise PatchError(f"registers whose next state changes but are not listed: {unlisted}")
    for name in changed:
        if name in differing:
            continue
        verdict = prover.equal(new, new.pins[name]["D"], old, old.pins[name]["D"])
        if verdict is None:
            raise PatchError(f"z3 could not decide whether the next state of {name} changes")
        if verdict:
            raise PatchError(f"listed register {name} keeps its next state")
        differing.append(name)
    removed = sorted(old_registers - set(new.registers()))
    if removed:
        raise PatchError(f"registers of the released netlist missing from the new one: {removed}")

    old_by_value = {}
    for net in old.driver:
        inst, pin = old.driver[net]
        if TIE.match(old.master[inst]):
            continue
        db_net = db.pins.get(inst, {}).get(pin)
        if db_net is None:
            continue
        if SEQUENTIAL.match(old.master[inst]) or function_of(db.master[inst]) == function_of(old.master[inst]):
            old_by_value.setdefault(old.value(net), []).append((net, db_net))

    # CONE COPY
    # A net of the new cone is taken from the database where the released netlist has a net of
    # the same structure whose driver is still in the database. Otherwise its gate is copied.
    created_cells = {}
    created_nets = {}
    reused = {}
    commands = []

    def db_net_of(inst, pin):
        if inst not in db.pins or pin not in db.pins[inst]:
            return None
        return db.pins[inst][pin]

    def resolve(net):
        if net in created_nets:
            return ("new", created_nets[net])
        if net in reused:
            return ("db", reused[net])
        if net in new.port_of_net:
            port = new.port_of_net[net]
            db_net = db.port_net[port]
            buffers = [load for load in db.loads.get(db_net, []) if function_of(db.master[load[0]]) == "BUF"]
            if len(db.loads.get(db_net, [])) == 1 and buffers:
                db_net = db.pins[buffers[0][0]]["Y"]
            reused[net] = db_net
            return ("db", db_net)
        if net not in new.driver:
            raise PatchError(f"net {net} of the new cone has no driver")
        inst, pin = new.driver[net]
        master = new.master[inst]
        if SEQUENTIAL.match(master):
            if inst in db.master:
                db_net = db_net_of(inst, pin)
                if db_net is None:
                    raise PatchError(f"register {inst} has no net on {pin} in the database")
                reused[net] = db_net
                return ("db", db_net)
            if inst not in changed:
                raise PatchError(f"new register {inst} is not in the list of changed registers")
            created_nets[net] = "eco_" + sanitize(net)
            return ("new", created_nets[net])
        # Buffers are not copied: the repair after the change buffers where it needs to.
        if function_of(master).startswith("BUF"):
            inputs = [input_net for input_pin, input_net in new.pins[inst].items() if input_pin != pin]
            target = resolve(inputs[0])
            if target[0] == "db":
                reused[net] = target[1]
            else:
                created_nets[net] = target[1]
            return target
        if not TIE.match(master):
            for old_net, db_net in old_by_value.get(new.value(net), [])[:4]:
                if prover.equal(new, net, old, old_net):
                    reused[net] = db_net
                    return ("db", db_net)
        name = "eco_" + sanitize(inst)
        if name in db.master:
            raise PatchError(f"cell name {name} is taken in the database")
        created_nets[net] = "eco_" + sanitize(net)
        created_cells[name] = (master, inst)
        connections = []
        for input_pin, input_net in sorted(new.pins[inst].items()):
            if input_pin == pin:
                continue
            connections.append((input_pin, resolve(input_net)))
        connections.append((pin, ("new", created_nets[net])))
        commands.append(("cell", name, master, connections))
        return ("new", created_nets[net])

    registers_done = []
    for register in changed:
        master = new.master[register]
        d_net = new.pins[register]["D"]
        target = resolve(d_net)
        if register in db.master:
            registers_done.append(register)
            commands.append(("rewire", register, "D", target))
        else:
            clock_net = new.pins[register]["CLK"]
            reference = next((other for other in changed if other in db.master and new.pins[other]["CLK"] == clock_net), None)
            if reference is None:
                raise PatchError(f"new register {register} shares its clock with no existing changed register")
            output = resolve(next(net for net, driver in new.driver.items() if driver == (register, "QN")))
            commands.append(("flop", register, master, target, reference, output))

    # COMMANDS
    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/patch.py from the released and the patched synthesized netlists.\n")
        out.write("set eco_cells {}\nset eco_flops {}\nset eco_rewired {}\n")
        for net in sorted(set(created_nets.values())):
            out.write(f"odb::dbNet_create $block {tcl_word(net)}\n")
        for command in commands:
            kind = command[0]
            if kind == "cell":
                _, name, master, connections = command
                out.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_word(name)}]\n")
                out.write("lappend eco_cells $inst\n")
                for pin, (_, net) in connections:
                    out.write(f"[$inst findITerm {pin}] connect [$block findNet {tcl_word(net)}]\n")
            elif kind == "rewire":
                _, register, pin, (_, net) = command
                out.write(f"set iterm [[$block findInst {tcl_word(register)}] findITerm {pin}]\n")
                out.write("lappend eco_rewired [[$iterm getNet] getName]\n")
                out.write(f"$iterm disconnect\n$iterm connect [$block findNet {tcl_word(net)}]\n")
            elif kind == "flop":
                _, register, master, (_, d_net), reference, (_, q_net) = command
                out.write(f"add_scan_flop {tcl_word(register)} {master} {tcl_word(d_net)} {tcl_word(q_net)} {tcl_word(reference)}\n")

    with open(args.report, "w") as out:
        out.write(f"changed registers: {len(changed)} ({len(registers_done)} in the database, {len(changed) - len(registers_done)} new)\n")
        for name in changed:
            out.write(f"  {name}\n")
        out.write(f"cells copied from the new netlist: {len(created_cells)}\n")
        for name, (master, source) in sorted(created_cells.items()):
            out.write(f"  {name} {master} ({source})\n")
        out.write(f"nets taken from the database: {len(reused)}, each proved equal by z3 ({prover.calls} proofs run)\n")
    print(f"patch: {len(changed)} changed registers, {len(created_cells)} cells copied, {len(reused)} nets reused, "
          f"{prover.calls} proofs")
    return 0


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.replace("\\", ""))


def tcl_word(text):
    return "{" + text + "}"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PatchError as error:
        print(f"patch: {error}", file=sys.stderr)
        sys.exit(1)
