#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_inputs.py  Broken chain link and slow flop for the self-test
# ----------------------------------------------------------------------------

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--cut-chain", type=int, required=True)
parser.add_argument("--cut-sed", required=True)
parser.add_argument("--slow-chain", type=int, required=True)
parser.add_argument("--slow-ns", type=float, required=True)
parser.add_argument("--slow-file", required=True)
arguments = parser.parse_args()

# Flops of each chain in shift order
chains = {}
with open(arguments.report) as report:
    for line in report:
        heading = re.match(r"chain (\d+) length", line)
        if heading:
            current = chains.setdefault(int(heading.group(1)), [])
        elif re.match(r"\s+\d+ ", line):
            current.append(line.split()[2])


def middle(chain):
    flops = chains.get(chain, [])
    if not flops:
        raise SystemExit(f"chain {chain} has no traced flops")
    return flops[len(flops) // 2]


# Scan input of the middle flop tied low, from its instance line to the end of its pin list
cut = middle(arguments.cut_chain)
pattern = re.sub(r"([\\.\[\]*^$%])", r"\\\1", cut)
with open(arguments.cut_sed, "w") as sed:
    sed.write(f"\\% \\\\{pattern} %,\\%);% s%\\.SCD([^)]*)%.SCD(1'b0)%\n")

slow = middle(arguments.slow_chain)
with open(arguments.slow_file, "w") as entries:
    entries.write(f"{slow}={arguments.slow_ns}\n")

print(f"chain {arguments.cut_chain} cut ahead of {cut}")
print(f"chain {arguments.slow_chain} slowed at {slow}, {arguments.slow_ns} ns clock to output")
