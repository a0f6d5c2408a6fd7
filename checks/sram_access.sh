#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL sram_access: $*"
    exit 1
}

work=${1:-build/checks/sram_access}
cases="workload stbc steer_reset direct mu mode_switch core_reset steer_lock apply_race errors cfg_reset regs_core_reset"

# TOOLS AND SOURCES
for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json cannot be read"
for file in $files tb/smap_tb.sv checks/sram_access_monitor.sv checks/sram_access_models.v checks/sram_access.py; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"

# BUILD
# The locked bench is compiled unchanged, beside a monitor that reads the macros' pins through hierarchical names.
if ! timeout 900 verilator --binary --timing -j 2 --threads 1 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module sram_access_top -Mdir "$work/obj" -o sram_access_sim \
    tb/smap_tb.sv checks/sram_access_monitor.sv checks/sram_access_models.v $files > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "the bench and monitor do not build, see $work/build.log"
fi

# RUNS
failed=0
failed_runs=""
tones=0
for name in $cases; do
    log=$work/$name.log
    trace=$work/$name.trace
    rm -f "$trace"
    timeout 300 "$work/obj/sram_access_sim" +test=$name +sram_trace=$trace > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        echo "  $name: simulation ended with status $status"
        failed=$((failed + 1))
        failed_runs="$failed_runs $name"
        continue
    fi
    python3 checks/sram_access.py "$trace" "$log" "$name" > "$work/$name.result" 2>&1
    status=$?
    sed 's/^/  /' "$work/$name.result"
    result=$(grep -E "^RESULT $name errors=[0-9]+" "$work/$name.result" | tail -1)
    count=$(sed -n 's/^RUN [a-z_]*: tones \([0-9]*\),.*/\1/p' "$work/$name.result")
    if [ $status -ne 0 ] || [ "$result" != "RESULT $name errors=0" ] || [ -z "$count" ]; then
        failed=$((failed + 1))
        failed_runs="$failed_runs $name"
    else
        tones=$((tones + count))
    fi
done

# WORKLOAD FIGURES
figures=$(grep -h '^FIGURES workload ' "$work/workload.result" 2>/dev/null)
if [ $(echo "$figures" | grep -c 'traffic window') -ne 1 ] || [ $(echo "$figures" | grep -c 'whole run') -ne 1 ]; then
    echo "  workload: no access figures"
    failed=$((failed + 1))
    failed_runs="$failed_runs figures"
fi
window=$(echo "$figures" | grep 'traffic window' | sed 's/^FIGURES workload //')

runs=$(echo $cases | wc -w)
if [ $failed -ne 0 ]; then
    first=$(grep -h "^  [a-z_]*: " $(for name in $failed_runs; do echo "$work/$name.result"; done) 2>/dev/null \
        | head -1 | sed 's/^ *//')
    fail "$failed of $runs runs differ from the expected accesses or did not finish ($(echo $failed_runs))," \
        "first: ${first:-none}; workload ${window:-without figures}"
fi
echo "PASS sram_access: $runs runs and $tones tones with every macro access, gate enable and matrix load as" \
    "expected; workload $window"
