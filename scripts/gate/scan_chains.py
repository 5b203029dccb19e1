#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Scan chains traced through the netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from netlist import Netlist, pass_through, is_scan_flop

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=4)
parser.add_argument("--report", required=True)
parser.add_argument("--plusargs", required=True)
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist)
failures = []

# Pads by the port bit on their pad pin
pads = {instance.pins.get("pad"): instance for instance in netlist.instances if "pad" in instance.pins}


def port_net(port):
    pad = pads.get(port)
    if pad is None:
        failures.append(f"no pad on port {port}")
        return None
    return pad.pins.get("p2c")


# scan_out pad behind the AND gate that ends a chain, through buffers
def gated_pad(gate):
    if not re.match(r"sg13g2_and2_\d+$", gate.cell):
        return None
    pending = [gate.pins.get("X")]
    while pending:
        for instance, pin in netlist.loads.get(pending.pop(), []):
            passing = pass_through(instance)
            if passing is not None and pin == "A" and not passing[2]:
                pending.append(passing[1])
            elif pin == "c2p" and instance.pins.get("pad", "").startswith("scan_out["):
                return instance
    return None


# Scan flops and scan_out gates reached from a net through buffers and inverters
def scan_loads(net):
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            passing = pass_through(instance)
            if passing is not None and pin == "A":
                pending.append((passing[1], inverted ^ passing[2]))
            elif pin == "SCD" and is_scan_flop(instance):
                found.append((instance, inverted))
            elif pin == "A" and gated_pad(instance) is not None:
                found.append((instance, inverted))
    return found


# Source of a net back through buffers and inverters
def source(net):
    inverted = False
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net), inverted
        instance, _ = driver
        passing = pass_through(instance)
        if passing is None:
            return (instance.cell, instance.pins.get("pad", instance.name)), inverted
        net = passing[0]
        inverted ^= passing[2]
    return ("loop", net), inverted


# Walk each chain from its scan-in pad
chains = []
on_chain = set()
for index in range(arguments.chains):
    flops = []
    net = port_net(f"scan_in[{index}]")
    parity = False
    ending = None if net is not None else "has no scan_in pad"
    stray_enables = []
    while net is not None and ending is None:
        loads = scan_loads(net)
        if len(loads) != 1:
            names = ", ".join(instance.name for instance, _ in loads[:3])
            where = flops[-1].name if flops else f"scan_in[{index}]"
            ending = f"{len(loads)} scan loads after {where}" + (f" ({names})" if names else "")
            break
        instance, inverted = loads[0]
        parity ^= inverted
        pad = gated_pad(instance)
        if pad is not None:
            if pad.pins["pad"] != f"scan_out[{index}]":
                ending = f"reaches {pad.pins['pad']}"
            elif source(instance.pins.get("B")) != (("sg13g2_IOPadIn", "scan_en"), False):
                ending = f"ends on {instance.name}, whose B is not scan_en"
            else:
                ending = "complete"
            break
        if instance.name in on_chain:
            ending = f"loops back to {instance.name}"
            break
        on_chain.add(instance.name)
        flops.append(instance)
        enable, enable_inverted = source(instance.pins.get("SCE"))
        if enable != ("sg13g2_IOPadIn", "scan_en") or enable_inverted:
            stray_enables.append(instance.name)
        net = instance.pins.get("Q")
    if ending == "complete" and parity:
        ending = "inverts the scan data"
    if ending == "complete" and stray_enables:
        ending = f"has {len(stray_enables)} flops whose SCE is not scan_en, e.g. {stray_enables[0]}"
    chains.append((flops, ending))
    if ending != "complete":
        failures.append(f"chain {index} {ending}")

# Scan flops on no chain
all_flops = [instance for instance in netlist.instances if is_scan_flop(instance)]
stray = [instance.name for instance in all_flops if instance.name not in on_chain]
if stray:
    failures.append(f"{len(stray)} scan flops on no chain, e.g. {stray[0]}")

# Report and testbench arguments
with open(arguments.report, "w") as report:
    for index, (flops, ending) in enumerate(chains):
        report.write(f"chain {index} length {len(flops)} {ending}\n")
        for position, instance in enumerate(flops):
            report.write(f"  {position:5d} {instance.cell:18s} {instance.name}\n")
    for line in failures:
        report.write(f"failure: {line}\n")

# A broken chain gets no length
with open(arguments.plusargs, "w") as plusargs:
    for index, (flops, ending) in enumerate(chains):
        length = len(flops) if ending == "complete" else -1
        plusargs.write(f"+chain{index}_length={length}\n")
    plusargs.write(f"+flop_count={len(all_flops)}\n")

for index, (flops, ending) in enumerate(chains):
    verdict = "PASS" if ending == "complete" else "FAIL"
    print(f"SCAN TRACE {verdict} chain {index} length {len(flops)}" + ("" if verdict == "PASS" else f" ({ending})"))
for line in failures:
    if not line.startswith("chain"):
        print(f"SCAN TRACE FAIL {line}")
print(f"SCAN TRACE {'PASS' if not failures else 'FAIL'} {len(all_flops)} scan flops, "
      f"{len(on_chain)} on {arguments.chains} chains")
sys.exit(1 if failures else 0)
