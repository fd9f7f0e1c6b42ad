#!/usr/bin/env bash
# Release timing probe
# Builds the bench with the probe's monitor and runs, runs each named bench run, and fails when a
# probe check fails. The storm runs also print the bench's own verdict, which is not the probe's.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/runs/19_release_probe
out=${PROBE_BUILD:-$root/build/release_probe}
runs=${*:-storm storm_b storm_c storm_d storm_e storm_f workload frames phase_wait timer acquire reset_core}

# Copy the RTL and the bench, and hook in the probe
rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/tb" "$root/tests" "$out/"
cp "$here/monitor.svh" "$here/probe_tests.svh" "$out/tb/"
python3 - "$out/tb/pseq_tb.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
def replace(old, new):
    global text
    if text.count(old) != 1:
        sys.exit(f"probe: cannot hook into the bench at: {old!r}")
    text = text.replace(old, new)
replace('`include "pseq_tb_tests.svh"', '`include "pseq_tb_tests.svh"\n  `include "probe_tests.svh"')
replace('"model_vectors": test_go = 11;',
        '"model_vectors": test_go = 11;\n      "storm", "storm_b", "storm_c", "storm_d", "storm_e", "storm_f": test_go = 12;')
replace('  initial begin\n    while (test_go != 2) begin',
        '  initial begin\n    while (test_go != 12) begin\n      @(negedge core_clk);\n    end\n'
        '    test_storm();\n    test_done = 1\'b1;\n  end\n\n'
        '  initial begin\n    while (test_go != 2) begin')
end = text.rfind('endmodule')
text = text[:end] + '  `include "monitor.svh"\n\n' + text[end:]
open(path, 'w').write(text)
PY

# Build
echo "probe: building in $out"
cd "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module pseq_tb -Itb \
    tb/pseq_tb_pkg.sv tb/pseq_tb.sv tb/models/*.sv rtl/*.sv -o probe_sim > build.log 2>&1 \
    || { tail -20 build.log; exit 1; }

# Run, a few at a time
jobs=${PROBE_JOBS:-4}
for run in $runs; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 1
    done
    echo "probe: running $run"
    ( ./obj_dir/probe_sim +test="$run" ${PROBE_ARGS:-} > "run_$run.log" 2>&1 || true ) &
done
wait

# Ring node: a header in the cycle before the last response flit appears is taken, one a cycle
# earlier is refused
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module ring_node_tb \
    "$here/ring_node_tb.sv" rtl/ring_node.sv rtl/sync_2ff.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv \
    --Mdir obj_ring -o ring_sim > build_ring.log 2>&1 || { tail -20 build_ring.log; exit 1; }
./obj_ring/ring_sim > ring_alone.log
last=$(awk '$1 == "RING" && $5 == 5 {print $3; exit}' ring_alone.log)
./obj_ring/ring_sim +second=$((last - 1)) > ring_taken.log
./obj_ring/ring_sim +second=$((last - 2)) > ring_refused.log
taken=$(awk '$1 == "RING" && $5 == 0 && $6 ~ /06$/ {print $6}' ring_taken.log)
refused=$(awk '$1 == "RING" && $5 == 0 && $6 ~ /06$/ {print $6}' ring_refused.log)
echo "== ring node: last response flit in cycle $last; second header in cycle $((last - 1)) answered $taken, in cycle $((last - 2)) answered $refused"
ring_failed=0
if [ -z "$last" ] || [ "$taken" != "0806" ] || [ "$refused" != "0a06" ]; then
    echo "probe: ring node window differs (wanted 0806, a read response, and 0a06, an error response)"
    ring_failed=1
fi

# Report
failed=$ring_failed
for run in $runs; do
    echo "== $run: $(grep -E '^BENCH' "run_$run.log" | tail -1)"
    grep -E '^PROBE (worst|phase inputs|pending|frame offsets|one-word)' "run_$run.log" || true
    if grep -q '^PROBE FAIL' "run_$run.log" || ! grep -q '^PROBE frame offsets' "run_$run.log"; then
        echo "probe: $run failed"
        failed=1
    fi
done
exit $failed
