import re
import sys

netlist, wrapper = sys.argv[1:3]

# Declarations end at the first wire or cell of the module.
header = ""
with open(netlist) as handle:
    for line in handle:
        if re.match(r"\s*(wire|assign|endmodule)\b", line) or (header.count(";") and re.match(r"\s*\w+\s+\\?\S+\s*\(", line)):
            break
        header += line
module = re.search(r"\bmodule\s+cotopaxi_jm\s*\((.*?)\);(.*)", header, re.S)
if not module:
    sys.exit(f"view_wrapper: no module cotopaxi_jm in {netlist}")
names = [name.strip() for name in module.group(1).split(",")]
declarations = re.findall(r"^\s*((?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*[^;]+;)", module.group(2), re.M)
declared = {word.strip() for line in declarations for word in re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", line).rstrip(";").split(",")}
if set(names) != declared:
    sys.exit(f"view_wrapper: ports without a declaration: {sorted(set(names) ^ declared)[:5]}")

with open(wrapper, "w") as handle:
    handle.write(f"module cotopaxi_jm_chip ({', '.join(names)});\n")
    handle.writelines(f"  {line}\n" for line in declarations)
    handle.write("  cotopaxi_jm u_block (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
    handle.write("endmodule\n")
print(f"view_wrapper: {len(names)} ports of cotopaxi_jm")
