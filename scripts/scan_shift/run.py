#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

PREAMBLE = 8
REPEATS = 16
SHIFT_PERIOD_PS = 5000
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  // verilator lint_off LATCH
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  // verilator lint_on LATCH
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/").lstrip("\\").strip()


# CHAIN LIST
# The stitch stage writes one block per chain: "chain INDEX CLOCK LENGTH", "scan_in PORT", one
# "flop INSTANCE" line per flop in shift order, then "scan_out PORT".
def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            where = f"{path}:{number}"
            if words[0] == "chain" and len(words) == 4 and words[3].isdigit():
                chains.append({"name": words[1], "clock": words[2], "length": int(words[3]),
                               "scan_in": None, "scan_out": None, "flops": []})
            elif not chains or len(words) != 2:
                raise CheckError(f"{where}: unparsed line '{line}'")
            elif words[0] == "scan_in" and chains[-1]["scan_in"] is None and not chains[-1]["flops"]:
                chains[-1]["scan_in"] = words[1]
            elif words[0] == "flop" and chains[-1]["scan_in"] is not None and chains[-1]["scan_out"] is None:
                chains[-1]["flops"].append(plain(words[1]))
            elif words[0] == "scan_out" and chains[-1]["scan_out"] is None:
                chains[-1]["scan_out"] = words[1]
            else:
                raise CheckError(f"{where}: unparsed line '{line}'")
    if not chains:
        raise CheckError(f"{path}: no chain listed")
    for chain in chains:
        if chain["scan_in"] is None or chain["scan_out"] is None or not chain["flops"]:
            raise CheckError(f"{path}: chain {chain['name']} lacks its scan_in, scan_out or flops")
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"{path}: chain {chain['name']} gives length {chain['length']} but lists {len(chain['flops'])} flops")
    return chains


# NETLIST
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {top}")
    body = match.group(1)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 0
            ports[name] = (direction, width)
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
        if instance and instance.group(1) not in ("wire", "assign", "module"):
            instances[plain(instance.group(2))] = instance.group(1)
    return ports, instances


def check_lists(chains, ports, instances):
    problems = []
    scan_flops = {name for name, master in instances.items() if SCAN_FLOP.match(master)}
    seen = {}
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"]):
            match = re.match(r"^(\w+)(?:\[(\d+)\])?$", port)
            if not match or match.group(1) not in ports:
                problems.append(f"chain {chain['name']}: port {port} is not a port of the netlist")
                continue
            width = ports[match.group(1)][1]
            if (match.group(2) is None) != (width == 0) or (match.group(2) and int(match.group(2)) >= width):
                problems.append(f"chain {chain['name']}: port {port} does not match the netlist's {match.group(1)}")
        for flop in chain["flops"]:
            if flop not in instances:
                problems.append(f"chain {chain['name']}: {flop} is not in the netlist")
            elif flop not in scan_flops:
                problems.append(f"chain {chain['name']}: {flop} is a {instances[flop]}, not a scan flop")
            if flop in seen:
                problems.append(f"{flop} is in chains {seen[flop]} and {chain['name']}")
            seen[flop] = chain["name"]
    missing = sorted(scan_flops - set(seen))
    for flop in missing[:10]:
        problems.append(f"scan flop {flop} is on no chain")
    if len(missing) > 10:
        problems.append(f"{len(missing) - 10} more scan flops are on no chain")
    return problems


# MODELS
def cell_models(library_dir, work):
    libraries = []
    for path in sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_SS_*.lib*"))):
        if not re.search(r"_(LVT|RVT|SLVT)_SS_", path):
            continue
        target = os.path.join(work, "liberty", os.path.basename(path).removesuffix(".gz"))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rb") as source, open(target, "wb") as copy:
            shutil.copyfileobj(source, copy)
        libraries.append(target)
    if not libraries:
        raise CheckError(f"no SS Liberty found in {library_dir}")
    models = os.path.join(work, "cells.v")
    # Cells without a function, the clock gates among them, are left out and modelled here.
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], os.path.join(work, "yosys.log"))
    return models


def clock_gate_models(instances, model_dir, work):
    files = []
    for master in sorted({master for master in instances.values() if CLOCK_GATE.match(master)}):
        own = os.path.join(model_dir, master + ".v")
        if os.path.exists(own):
            files.append(own)
            continue
        path = os.path.join(work, master + ".v")
        with open(path, "w") as handle:
            handle.write(CLOCK_GATE_MODEL.format(name=master))
        files.append(path)
    return files


# TESTBENCH
def stimulus():
    pattern = [0, 0, 1, 1] * REPEATS
    return [0] * PREAMBLE + pattern + [1 - bit for bit in pattern]


def write_testbench(path, top, ports, chains, clocks):
    bits = stimulus()
    longest = max(len(chain["flops"]) for chain in chains)
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;", "  logic tester_clock = 1'b0;"]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        kind = "wire" if direction == "output" or name in clocks else "logic"
        lines.append(f"  {kind} {vector}{name};")
    for clock in clocks:
        if clock not in ports:
            raise CheckError(f"clock {clock} is not a port of the netlist")
        lines.append(f"  assign {clock} = tester_clock;")
    lines.append(f"  {top} dut (.*);")
    lines.append(f"  localparam int STIMULUS_LENGTH = {len(bits)};")
    lines.append(f"  localparam logic [{len(bits) - 1}:0] STIMULUS = {len(bits)}'b{''.join(str(bit) for bit in reversed(bits))};")
    lines.append(f"  localparam int CYCLES = {longest + len(bits)};")
    lines.append("  function automatic logic shifted_in(int cycle);")
    lines.append("    return (cycle >= 0 && cycle < STIMULUS_LENGTH) ? STIMULUS[cycle] : 1'b0;")
    lines.append("  endfunction")
    lines.append(f"  int errors [{len(chains)}];")
    lines.append(f"  int checked [{len(chains)}];")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input" and name not in clocks:
            lines.append(f"    {name} = '0;")
    lines.append("    scan_mode = 1'b1;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    for chain in chains:
        lines.append(f"      {chain['scan_in']} = shifted_in(cycle);")
    lines.append(f"      #{SHIFT_PERIOD_PS // 2} tester_clock = 1'b1;")
    lines.append(f"      #{SHIFT_PERIOD_PS // 4};")
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        # Every SDFH stage inverts, so an odd chain returns the complement.
        parity = length % 2
        lines.append(f"      if (cycle + 1 >= {length} && cycle + 1 - {length} < STIMULUS_LENGTH) begin")
        lines.append(f"        checked[{index}]++;")
        lines.append(f"        if ({chain['scan_out']} !== (shifted_in(cycle + 1 - {length}) ^ 1'b{parity})) errors[{index}]++;")
        lines.append("      end")
    lines.append(f"      #{SHIFT_PERIOD_PS // 4} tester_clock = 1'b0;")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"CHAIN {chain['name']} length {len(chain['flops'])} checked %0d errors %0d\", checked[{index}], errors[{index}]);")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (log {log}):\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="cotopaxi_jm")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", default="models")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--clocks", default="clk_core,clk_cfg,rclk0,rclk1,rclk2,rclk3")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    work = os.path.abspath(options.out)
    os.makedirs(work, exist_ok=True)

    for path in (options.netlist, options.chains):
        if not os.path.exists(path):
            raise CheckError(f"{path} does not exist")
    chains = read_chains(options.chains)
    ports, instances = read_netlist(options.netlist, options.top)
    problems = check_lists(chains, ports, instances)
    if problems:
        raise CheckError("chain list does not match the netlist:\n" + "\n".join(problems))
    print(f"netlist {options.netlist}: {len(instances)} instances, "
          f"{sum(len(chain['flops']) for chain in chains)} scan flops on {len(chains)} chains")

    # BUILD
    sources = [cell_models(options.liberty, work)]
    sources += clock_gate_models(instances, options.models, work)
    macros = sorted({master for master in instances.values() if os.path.exists(os.path.join(options.models, master + ".v"))})
    sources += [os.path.join(options.models, master + ".v") for master in macros if not CLOCK_GATE.match(master)]
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, options.top, ports, chains, options.clocks.split(","))
    command = ["verilator", "--binary", "--timing", "-j", str(options.threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", os.path.join(work, "obj"),
               "-o", "scan_shift", testbench, os.path.abspath(options.netlist)] + [os.path.abspath(path) for path in sources]
    run(command, os.path.join(work, "verilator.log"))

    # SHIFT
    log = os.path.join(work, "simulation.log")
    run([os.path.join(work, "obj", "scan_shift")], log)
    results = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"^CHAIN (\S+) length (\d+) checked (\d+) errors (\d+)$", line.strip())
            if match:
                results[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
            elif line.strip() == "SHIFT DONE":
                done = True
    if not done:
        raise CheckError(f"the simulation did not finish (log {log})")

    # REPORT
    failures = []
    expected = len(stimulus())
    print(f"{'chain':<8} {'scan_in':<14} {'scan_out':<14} {'length':>7} {'checked':>8} {'errors':>7}")
    for chain in chains:
        if chain["name"] not in results:
            failures.append(f"chain {chain['name']}: no result in {log}")
            continue
        length, checked, errors = results[chain["name"]]
        print(f"{chain['name']:<8} {chain['scan_in']:<14} {chain['scan_out']:<14} {length:>7} {checked:>8} {errors:>7}")
        if checked != expected or errors:
            failures.append(f"chain {chain['name']}: {errors} of {checked} shifted bits wrong at {chain['scan_out']}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"scan_shift: FAIL ({len(failures)} of {len(chains)} chains)")
        return 1
    print(f"scan_shift: PASS ({len(chains)} chains, {expected} bits each, pattern 0011 and its complement)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        print("scan_shift: FAIL")
        sys.exit(1)
