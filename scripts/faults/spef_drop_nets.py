"""Copy a SPEF with every Nth net removed, a bad input for the flat timing check."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--every", type=int, default=10)
args = parser.parse_args()

nets = 0
dropped = 0
skipping = False
with open(args.source) as source, open(args.target, "w") as target:
    for line in source:
        if line.startswith("*D_NET") or line.startswith("*R_NET"):
            nets += 1
            skipping = nets % args.every == 0
            dropped += skipping
        if not skipping:
            target.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

if not dropped:
    raise SystemExit(f"{args.source}: no net to drop among {nets}")
print(f"spef: dropped {dropped} of {nets} nets from {args.source}")
