#!/usr/bin/env python3
"""Copy a netlist with one scan flop's SI pin moved to another flop's scan input, or its clock pin tied low."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--fault", choices=("scan_input", "clock"), default="scan_input")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

flops = list(re.finditer(r"SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 200:
    sys.exit("fewer than 200 scan flops")

if args.fault == "scan_input":
    # the 100th scan flop takes the scan input of the 200th, so the chain forks there and breaks after the 100th's
    # old predecessor
    victim, donor = flops[99], flops[199]
    donor_input = re.search(r"\.SI\(([^)]*)\)", donor.group(2)).group(1)
    body = re.sub(r"\.SI\(([^)]*)\)", lambda match: f".SI({donor_input})", victim.group(2), count=1)
    print(f"SI of {victim.group(1)} now on {donor_input.strip()}, the scan input of {donor.group(1)}")
else:
    # the chain stays whole, so only the simulation sees that the 100th scan flop never shifts
    victim = flops[99]
    body = re.sub(r"\.CLK\(([^)]*)\)", ".CLK(1'b0)", victim.group(2), count=1)
    print(f"CLK of {victim.group(1)} tied low")
text = text[:victim.start(2)] + body + text[victim.end(2):]

with open(args.output, "w") as handle:
    handle.write(text)
