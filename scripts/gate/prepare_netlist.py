#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prepare_netlist.py  Simulation copy of the netlist with flop output delays
# ----------------------------------------------------------------------------

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--output", required=True)
parser.add_argument("--q-delay-ns", type=float, default=0.1)
parser.add_argument("--slow-file", help="lines of INSTANCE=NS, flops given a longer delay")
parser.add_argument("--macro-paths", action="store_true")
arguments = parser.parse_args()

slow = {}
if arguments.slow_file:
    with open(arguments.slow_file) as entries:
        slow = {name: float(delay) for name, delay in (line.strip().rsplit("=", 1) for line in entries if line.strip())}

with open(arguments.netlist) as netlist:
    statements = netlist.read().split(";")

# Declared nets and ports
declared = set()
for statement in statements:
    match = re.match(r"\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[\w$]+)\s*$", statement)
    if match:
        declared.add(match.group(1).lstrip("\\"))

instance_head = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", re.S)
renamed = 0
delayed = []
first_instance = None
for index, statement in enumerate(statements):
    match = instance_head.match(statement)
    if not match or match.group(2) in ("module", "wire", "input", "output", "inout", "assign"):
        continue
    if first_instance is None:
        first_instance = index
    cell = match.group(2)

    # Fill, tap and supply cells carry no signal
    if statement[match.end():].strip() == ")":
        statements[index] = None
        continue
    name = match.group(4).rstrip().lstrip("\\")
    new_name = match.group(4)

    # The scan stitch names some buffers after the nets that they drive, which Verilog
    # does not allow in one scope, so those instances get a suffix.
    if name in declared:
        suffix = "_cell"
        while name + suffix in declared:
            suffix += "_"
        new_name = f"\\{name}{suffix} "
        renamed += 1

    # The fault models find their macro by a path that ends in ".u_macro"
    elif arguments.macro_paths and name.endswith("/u_macro"):
        new_name = "\\" + name[:-len("/u_macro")] + ".u_macro "

    body = statement[match.end():]

    # Flops drive Q through a short delay. With zero-delay cells a flop further down the
    # clock tree otherwise takes its neighbour's new value in the same time step.
    pin = re.search(r"\.Q\(\s*(\\\S+\s|[^\s()]+)\s*\)", body)
    if pin and ".CLK(" in body and not cell.startswith("RM_") and arguments.q_delay_ns > 0:
        net = pin.group(1)
        undelayed = "\\" + net.strip().lstrip("\\") + "_undelayed "
        body = body[:pin.start(1)] + undelayed + body[pin.end(1):]
        delayed.append((net, undelayed, slow.pop(name, arguments.q_delay_ns)))

    statements[index] = match.group(1) + cell + match.group(3) + new_name + match.group(5) + body

if slow:
    raise SystemExit(f"no flop named {sorted(slow)[0]}")

# Undelayed nets ahead of the first instance, delays at the end of the module
declarations = "".join(f";\n wire {undelayed}" for _, undelayed, _ in delayed)
statements[first_instance - 1] += declarations
text = ";".join(statement for statement in statements if statement is not None)
tail = text.rindex("endmodule")
assignments = "".join(f" assign #({delay}) {net} = {undelayed};\n" for net, undelayed, delay in delayed)
text = "`timescale 1ns/1ps\n" + text[:tail] + assignments + text[tail:]

with open(arguments.output, "w") as output:
    output.write(text)

print(f"{len(delayed)} flop outputs delayed by {arguments.q_delay_ns} ns, "
      f"{renamed} instances renamed apart from nets of the same name")
