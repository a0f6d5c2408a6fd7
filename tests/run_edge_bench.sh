#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL edge_bench: $*"
    exit 1
}

# WORK FOLDER
# The first argument names a work folder to keep. Without one the build goes to a temporary folder, so that a
# patched copy of the repository never shares a build with the checkout it came from.
if [ $# -ge 1 ]; then
    work=$1
    mkdir -p "$work" || fail "cannot create $work"
else
    work=$(mktemp -d) || fail "cannot create a temporary folder"
    trap 'rm -rf "$work"' EXIT
fi

# TOOLS AND MODELS
for tool in verilator python3 sed timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog

# The kit's macro models OR a written word into the old one, so a run-time copy writes it plainly.
rams=""
for ram in fakeram7_2048x39 fakeram_256x128; do
    [ -f "$models/$ram.v" ] || fail "no model of $ram in $models"
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$models/$ram.v" > "$work/$ram.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$work/$ram.v" || fail "the write of $ram could not be corrected"
    rams="$rams $work/$ram.v"
done

# The kit's clock gate model rests on a UDP and timing-check wires that Verilator does not simulate, so the bench
# uses a behavioural latch gate of the same function.
cat > "$work/clock_gate_cell.v" <<'CELL'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

# SOURCES
bench=tb/smap_edge_tb.sv
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json cannot be read"
for file in $files $bench; do
    [ -f "$file" ] || fail "missing source $file"
done

cases="apply_core_reset strobe_slot"
for name in $cases; do
    grep -q "\"$name\"" $bench || fail "$bench has no case $name"
done

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 \
    --Mdir "$work/obj" --top-module smap_edge_tb -o smap_edge_tb \
    $rams "$work/clock_gate_cell.v" $files $bench > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "the bench does not build"
fi

# RUNS
passed=0
total=0
failed=""
for name in $cases; do
    total=$((total + 1))
    log=$work/$name.log
    timeout 60 "$work/obj/smap_edge_tb" +case="$name" +period_ns=1.0 > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        echo "  $name: pass"
    else
        reason=$(grep -m1 '^BENCH FAIL' "$log")
        echo "  $name: fail (status $status) ${reason:-$last}"
        failed="$failed $name"
    fi
done

if [ $passed -eq $total ]; then
    echo "PASS edge_bench: $passed of $total cases"
    exit 0
fi
echo "FAIL edge_bench: $passed of $total cases passed; failed:$failed"
exit 1
