#!/usr/bin/env bash
# Four-state reset simulation on Icarus: reset_sim.sh top|slice [SOURCE [OUT]]
set -euo pipefail

cd "$(dirname "$0")/.."

level=${1:-}
source_dir=${2:-.}
out=${3:-build/reset_sim/$level}

case $level in
  top)
    bench=hj_gather_reset_tb
    mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "$source_dir/designs/hj_gather.json")
    ;;
  slice)
    bench=hj_slice_reset_tb
    mapfile -t files < <(grep -v '^[[:space:]]*\(#\|$\)' "$source_dir/rtl/slice/files.f")
    ;;
  *)
    echo "usage: $0 top|slice [SOURCE [OUT]]" >&2
    exit 2
    ;;
esac

if [ ${#files[@]} -eq 0 ]; then
  echo "reset-sim $level: empty file list in $source_dir" >&2
  exit 1
fi

rtl=()
for file in "${files[@]}"; do
  if [ "$source_dir" = . ]; then
    rtl+=("$file")
  else
    rtl+=("$source_dir/$file")
  fi
done

mkdir -p "$out"
start=$(date +%s.%N)

# Icarus does not run concurrent assertions, so the slice's are skipped here.
# The Verilator testbench checks them.
if ! iverilog -g2012 -gsupported-assertions -o "$out/sim.vvp" -s "$bench" \
    "${rtl[@]}" \
    tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv \
    tests/reset/kit_cells.sv tests/reset/hj_reset_watch.sv "tests/reset/$bench.sv" \
    > "$out/compile.log" 2>&1; then
  grep -m5 -i 'error' "$out/compile.log" >&2 || true
  echo "reset-sim $level: FAIL, compile failed (see $out/compile.log)"
  exit 1
fi

code=0
timeout 120 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 < /dev/null || code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -v '\$finish called' "$out/sim.log" || true

verdict=$(grep -c '^RESET SIM PASS$' "$out/sim.log" || true)
failures=$(grep -c ' FAIL \|^RESET SIM FAIL\|^ERROR\|error' "$out/sim.log" || true)
if [ "$code" -eq 0 ] && [ "$verdict" -eq 1 ] && [ "$failures" -eq 0 ]; then
  printf 'reset-sim %s: PASS in %.1f s\n' "$level" "$seconds"
else
  printf 'reset-sim %s: FAIL in %.1f s (exit %s, see %s/sim.log)\n' "$level" "$seconds" "$code" "$out"
  exit 1
fi
