import argparse
import collections
import os
import re
import sys

# WARNINGS WITH A KNOWN CAUSE
# Each is explained in runs/views_read_back.rst. Anything else fails the read-back.
EXPLAINED = {
    "STA-1212": "the kit's cell Liberty has timing groups under output pins; OpenSTA skips them",
    "STA-1111": "the kit's FF RVT Liberty has XOR, XNOR and half-adder arcs that its SS Liberty lacks, which "
                "OpenSTA reports when it pairs the corners' cells; the worst slacks still equal the sign-off's",
    "STA-1140": "the SRAM Liberty files carry the same library name at every corner, so each corner reads them again",
    "ORD-0039": "OpenROAD in Python mode does not read the user's .openroad start-up file",
    "SWIG-LEAK": "the odb Python binding reports objects that it does not free at exit",
    "check_setup": "each port or pin that check_setup lists is checked by scripts/read_back_sta.tcl against the "
                   "ones that the constraints bound in another way",
}
TOOLS = {"lef": "OpenROAD (odb LEF reader, Verilog link)", "liberty": "OpenSTA", "sdc": "OpenSTA"}

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("logs", nargs="+")
args = parser.parse_args()

failures = []
rows = []
for log in args.logs:
    name = os.path.basename(log).removesuffix(".log").removesuffix(".new")
    kind = next((key for key in TOOLS if f"_{key}" in name), None)
    if not os.path.exists(log):
        failures.append(f"{log}: missing")
        continue
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    warnings = collections.Counter()
    verdict = None
    summary = []
    for line in lines:
        found = re.search(r"\[WARNING (\w+-\d+)\]|^Warning(?: (\d+))?:", line)
        if re.match(r"Warning: There (are|is) \d+ ", line):
            warnings["check_setup"] += 1
        elif found:
            warnings[found.group(1) or (f"STA-{found.group(2)}" if found.group(2) else line.strip())] += 1
        elif "swig/python detected a memory leak" in line:
            warnings["SWIG-LEAK"] += 1
        if re.search(r"\[ERROR |^Error\b", line):
            failures.append(f"{name}: {line.strip()}")
        if re.match(r"(lef:|comment:|worst slack|between clocks|check_setup findings|\d+ ports)", line):
            summary.append(line.strip())
        verdict = re.match(r"read_back_\w+: (PASS|FAIL).*", line) or verdict
    if kind is None:
        failures.append(f"{log}: not a read-back log")
    if verdict is None or verdict.group(1) != "PASS":
        failures.append(f"{name}: {verdict.group(0) if verdict else 'no verdict'}")
    for key, count in warnings.items():
        if key not in EXPLAINED:
            failures.append(f"{name}: unexplained warning {key} ({count} times)")
    rows.append((name, TOOLS.get(kind, "?"), verdict.group(0) if verdict else "no verdict", warnings, summary))

with open(args.out, "w") as handle:
    handle.write(f"Read-back of the hand-off views, {args.run}\n\n")
    for name, tool, verdict, warnings, summary in rows:
        handle.write(f"{name}: {tool}\n  {verdict}\n")
        for line in summary:
            handle.write(f"  {line}\n")
        for key, count in sorted(warnings.items()):
            handle.write(f"  warning {key} x{count}: {EXPLAINED.get(key, 'UNEXPLAINED')}\n")
        handle.write("\n")
    for message in failures:
        handle.write(f"FAIL: {message}\n")
    handle.write(f"read_back: {'FAIL' if failures else 'PASS'}\n")
with open(args.out) as handle:
    print(handle.read(), end="")
sys.exit(1 if failures else 0)
