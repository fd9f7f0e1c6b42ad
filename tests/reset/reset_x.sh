#!/usr/bin/env bash
# Reset X check
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${RESET_X_BUILD:-build/dft/reset}
rtl=${RESET_X_RTL:-rtl}
mkdir -p "$build"

# Compile the RTL with Icarus
# Icarus prints a "sorry" for each part-select in an always_comb and makes the
# process sensitive to the whole vector instead. That costs only speed.
echo "compiling $rtl/*.sv and tb/models/*.sv with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb \
    tests/reset/reset_x_tb.sv "$rtl"/*.sv tb/models/*.sv > "$build/iverilog.log" 2>&1; then
  grep -v "constant selects in always_\* processes" "$build/iverilog.log"
  echo "RESET X FAIL (Icarus cannot compile the RTL, log in $build/iverilog.log)"
  exit 1
fi
echo "compiled, $(grep -c "constant selects" "$build/iverilog.log") part-select notes in $build/iverilog.log"

# Reset, release and check every output
vvp -n "$build/reset_x.vvp" "$@" | tee "$build/reset_x.log"
if ! grep -q "^RESET X PASS$" "$build/reset_x.log"; then
  exit 1
fi
