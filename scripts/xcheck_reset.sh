#!/bin/sh
# usage: scripts/xcheck_reset.sh OUT_DIR [SOURCE_ROOT]
set -u

out=${1:?usage: xcheck_reset.sh OUT_DIR [SOURCE_ROOT]}
root=${2:-.}

verdict() {
  echo "CHECK xprop kpc_engine $1 max=0 $2"
  [ "$2" = PASS ]
}

mkdir -p "$out" || { verdict error FAIL; exit 1; }

# the RTL and macro models as signoff's bench sees them, read from SOURCE_ROOT
files=$(python3 flow/common/design_files.py design.json files) || { verdict no_file_list FAIL; exit 1; }
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') || { verdict no_macro_list FAIL; exit 1; }
sources=""
for file in $files; do
  sources="$sources $root/$file"
done
# a macro without a model of its own, such as the hardened tile, is simulated from its RTL
for macro in $macros; do
  if [ -f "$root/macros/$macro.v" ]; then
    sources="$sources $root/macros/$macro.v"
  elif ! grep -q "^module $macro\b" $(for file in $files; do echo "$root/$file"; done); then
    echo "macro $macro has neither a model nor RTL"
    verdict missing_source FAIL
    exit 1
  fi
done
for file in $sources; do
  [ -f "$file" ] || { echo "missing $file"; verdict missing_source FAIL; exit 1; }
done

if ! iverilog -g2012 -gsupported-assertions -s kpc_engine_xcheck_tb -o "$out/xcheck.vvp" \
    tests/xcheck/ICGx1_ASAP7_75t_R.v $sources tests/xcheck/kpc_engine_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  tail -n 20 "$out/compile.log"
  verdict compile_error FAIL
  exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
grep '^XCHECK' "$out/sim.log"

unknown=$(sed -n 's/^XCHECK unknown samples: \([0-9]*\) on clk outputs, \([0-9]*\) on cfg_ack.*/\1 \2/p' "$out/sim.log")
if [ -z "$unknown" ]; then
  tail -n 20 "$out/sim.log"
  verdict no_result FAIL
  exit 1
fi
set -- $unknown
figure="unknown=$(($1 + $2))"
if grep -q '^XCHECK PASS$' "$out/sim.log" && ! grep -q '^XCHECK FAIL' "$out/sim.log"; then
  verdict "$figure" PASS
else
  verdict "$figure" FAIL
  exit 1
fi
