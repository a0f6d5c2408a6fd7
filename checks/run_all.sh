#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# An ECO build names the folder of its patched sources (design.json and rtl/) and the build that it started from.
sources=.
start=""
while [ $# -gt 0 ]; do
    case $1 in
        --sources) sources=$2; shift 2 ;;
        --start) start=$2; shift 2 ;;
        *) break ;;
    esac
done
build=${1:-build/smap}
release=${2:-7_eco}
name=$(basename "$build")
logs=build/checks/run_all/$name
mkdir -p "$logs"
threads=4
passed=0
failed=0

# The floorplan targets hold for the placed design, before fill and before the channel blockages are removed for it,
# so the latest database up to detailed placement is judged.
latest_database() {
    for stage in place repair stitch global_place; do
        if [ -f "$1/$stage.odb" ]; then
            echo "$1/$stage.odb"
            return
        fi
    done
}

# Each check's last PASS or FAIL line of its own name is its verdict. A check that prints none, or whose exit
# status disagrees with it, has failed.
judge() {
    local name=$1 status=$2 log=$3
    local verdict
    verdict=$(grep -E "^(PASS|FAIL) $name:" "$log" | tail -1)
    if [ $status -eq 0 ] && [ "${verdict#PASS}" != "$verdict" ]; then
        echo "$verdict"
        passed=$((passed + 1))
    else
        if [ -z "$verdict" ] || [ "${verdict#PASS}" != "$verdict" ]; then
            verdict="FAIL $name: ended with status $status and no verdict, see $log"
        fi
        echo "$verdict"
        failed=$((failed + 1))
    fi
}

cannot_run() {
    echo "FAIL $1: cannot run, $2"
    failed=$((failed + 1))
}

database=$(latest_database "$build")

# FLOORPLAN AND SCAN TARGETS
# -o keeps make from rebuilding the database that is checked.
floorplan_check() {
    make -s -o "$1" check-floorplan CHECK_DB="$1" THREADS=$threads > "$2" 2>&1
}

# An ECO build has no placed database. Its own layout is judged, but utilization and the channel blockages hold
# only before fill, so those two items are judged on the start's placed database, whose outline, placement and pins
# sign-off's frozen check holds the ECO to.
pre_fill='utilization|keepouts:channels'
finished='floorplan check: ([0-9]+ items failed|every item passed)'

if [ ! -f checks/floorplan.tcl ]; then
    cannot_run floorplan "checks/floorplan.tcl is missing"
elif [ -z "$database" ] && [ -n "$start" ]; then
    start_database=$(latest_database "$start")
    if [ ! -f "$build/$release.odb" ] || [ -z "$start_database" ]; then
        cannot_run floorplan "no ECO layout $build/$release.odb or no placed database in $start"
    else
        floorplan_check "$build/$release.odb" "$logs/floorplan.log"
        floorplan_check "$start_database" "$logs/floorplan_start.log"
        misses=$( { grep '^FAIL ' "$logs/floorplan.log" | grep -vE "^FAIL ($pre_fill):";
            grep -E "^FAIL ($pre_fill):" "$logs/floorplan_start.log"; } )
        if ! grep -qE "$finished" "$logs/floorplan.log" || ! grep -qE "$finished" "$logs/floorplan_start.log" \
            || [ $(grep -cE "^(PASS|FAIL) ($pre_fill):" "$logs/floorplan_start.log") -ne 2 ]; then
            echo "FAIL floorplan: the check stopped, see $logs/floorplan.log and $logs/floorplan_start.log"
            failed=$((failed + 1))
        elif [ -n "$misses" ]; then
            echo "$misses" | sed 's/^/  /'
            echo "FAIL floorplan: $(echo "$misses" | grep -c '^FAIL ') items failed on $build/$release.odb" \
                "(before fill: $start_database)"
            failed=$((failed + 1))
        else
            echo "PASS floorplan: every item passed on $build/$release.odb, utilization and channel blockages" \
                "on $start_database"
            passed=$((passed + 1))
        fi
    fi
elif [ -z "$database" ]; then
    cannot_run floorplan "no placed database in $build"
else
    floorplan_check "$database" "$logs/floorplan.log"
    status=$?
    if [ $status -eq 0 ] && grep -q '^floorplan check: every item passed' "$logs/floorplan.log"; then
        echo "PASS floorplan: every item passed on $database"
        passed=$((passed + 1))
    else
        grep '^FAIL ' "$logs/floorplan.log" | sed 's/^/  /'
        echo "FAIL floorplan: $(grep -c '^FAIL ' "$logs/floorplan.log") items failed or the check stopped on $database"
        failed=$((failed + 1))
    fi
fi

# FOUR-STATE RESET
checks/xprop.sh --sources "$sources" build/checks/xprop/$name > "$logs/xprop.log" 2>&1
judge xprop $? "$logs/xprop.log"

# RESET SYNCHRONIZER
checks/reset_sync.sh --sources "$sources" build/checks/reset_sync/$name > "$logs/reset_sync.log" 2>&1
judge reset_sync $? "$logs/reset_sync.log"

# SRAM ACCESSES
checks/sram_access.sh build/checks/sram_access/$name > "$logs/sram_access.log" 2>&1
judge sram_access $? "$logs/sram_access.log"

# STEERING TAG BENCH
tests/run_tag_bench.sh build/checks/tag_bench/$name > "$logs/tag_bench.log" 2>&1
judge tag_bench $? "$logs/tag_bench.log"

# EDGE BENCH
tests/run_edge_bench.sh build/checks/edge_bench/$name > "$logs/edge_bench.log" 2>&1
judge edge_bench $? "$logs/edge_bench.log"

# SCAN FLUSH
if [ ! -f "$build/$release.v" ]; then
    cannot_run scan_flush "no final netlist $build/$release.v"
else
    checks/scan_flush.sh "$build/$release.v" "$build/reports/scan_chains.txt" build/checks/scan_flush/$name \
        > "$logs/scan_flush.log" 2>&1
    judge scan_flush $? "$logs/scan_flush.log"
fi

# STAGE SLACK
if [ ! -f "$build/$release.odb" ] || [ ! -f "$build/$release.spef" ]; then
    cannot_run stage_slack "no routed database and SPEF ($build/$release.odb, $build/$release.spef)"
else
    make -s run SCRIPT=checks/stage_slack.tcl THREADS=$threads STAGE_DB="$build/$release.odb" \
        STAGE_SPEF="$build/$release.spef" > "$logs/stage_slack.log" 2>&1
    judge stage_slack $? "$logs/stage_slack.log"
fi

# CLOCK INSERTION DELAY
if [ ! -f "$build/$release.odb" ] || [ ! -f "$build/$release.spef" ]; then
    cannot_run clock_latency "no routed database and SPEF ($build/$release.odb, $build/$release.spef)"
else
    make -s run SCRIPT=checks/clock_latency.tcl THREADS=$threads BUILD_DIR="$build" LATENCY_STAGE=$release \
        > "$logs/clock_latency.log" 2>&1
    judge clock_latency $? "$logs/clock_latency.log"
fi

# THRESHOLD MIX
vt_database=$database
if [ -f "$build/$release.odb" ]; then
    vt_database=$build/$release.odb
fi
if [ -z "$vt_database" ]; then
    cannot_run vt_mix "no placed database in $build"
else
    VT_DB=$vt_database openroad -no_init -no_splash -exit -threads $threads checks/vt_mix.tcl > "$logs/vt_mix.log" 2>&1
    judge vt_mix $? "$logs/vt_mix.log"
fi

# HAND-OFF VIEWS
if [ ! -f "$build/handoff/smap.lef" ]; then
    cannot_run views "no hand-off views in $build/handoff"
else
    python3 checks/views.py "$build/handoff" > "$logs/views.log" 2>&1
    status=$?
    summary=$(grep -E '^views: [0-9]+ passed, [0-9]+ failed' "$logs/views.log" | tail -1)
    if [ $status -eq 0 ] && [ -n "$summary" ] && [ "${summary%, 0 failed}" != "$summary" ]; then
        echo "PASS views: ${summary#views: } on $build/handoff"
        passed=$((passed + 1))
    else
        grep '^FAIL ' "$logs/views.log" | sed 's/^/  /'
        echo "FAIL views: ${summary:-no summary} (status $status), see $logs/views.log"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
