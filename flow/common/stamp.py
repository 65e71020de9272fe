#!/usr/bin/env python3
"""Rewrite a stage's stamp file only when the content of its inputs has changed.

make compares dates, and the checkout is laid down afresh each time, so every
stage output depends on a stamp whose date moves only when this hash moves.
"""
import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("inputs", nargs="*")
parser.add_argument("--var", action="append", default=[], help="NAME=VALUE that the stage also depends on")
args = parser.parse_args()

digest = hashlib.sha256()
for setting in sorted(args.var):
    digest.update(b"var\0" + setting.encode() + b"\0")
for path in sorted(set(args.inputs)):
    if not os.path.isfile(path):
        sys.exit(f"stamp: input {path} is missing")
    digest.update(b"file\0" + path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
value = digest.hexdigest() + "\n"

try:
    with open(args.stamp) as handle:
        if handle.read() == value:
            sys.exit(0)
except FileNotFoundError:
    pass

os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
with open(args.stamp + ".tmp", "w") as handle:
    handle.write(value)
os.replace(args.stamp + ".tmp", args.stamp)
print(f"stamp: {args.stamp} changed")
