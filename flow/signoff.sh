#!/bin/bash
# make signoff: every level through the flow, the whole sign-off run of each
# level, then the project's own checks. Every step runs, and any failure
# fails the whole.
#
# Steps that read disjoint results run side by side:
# - the partition's sign-off reads only the partition's own results, so it
#   runs beside the top's flow;
# - the top's sign-off reads the partition's report, so it starts after it;
# - the views and the own checks that read only the final databases (SLVT
#   share, spares, scan shift, four-state) run beside the top's sign-off;
# - flat timing reads the netlists and parasitics that the top's sign-off
#   writes in its first minutes, so it starts once the top's parasitics
#   check has reported;
# - the drop chain reads the top's sign-off reports and runs after it,
#   beside the views' check on flat timing's parasitics.
# A step in the background writes its output to its own log under
# build/signoff_logs, which is printed when the step ends.
#
# Settings (from the Makefile): MAKE, PART_SIGNOFF_CORES, TOP_SIGNOFF_CORES.
set -u
MAKE=${MAKE:-make}
PART_CORES=${PART_SIGNOFF_CORES:?}
TOP_CORES=${TOP_SIGNOFF_CORES:?}
LOGS=build/signoff_logs
mkdir -p "$LOGS"
failed=0
declare -A pids

stamp() { date -u +%Y-%m-%dT%H:%M:%SZ; }

# start NAME COMMAND...: in the background, output to its log
start() {
    local name=$1; shift
    echo "== $(stamp) start $name: $*"
    "$@" > "$LOGS/$name.log" 2>&1 &
    pids[$name]=$!
}

# finish NAME: wait for it, print its log, note a failure
finish() {
    local name=$1 rc
    wait "${pids[$name]}"; rc=$?
    echo "== $(stamp) end $name (exit $rc); its output, from $LOGS/$name.log:"
    cat "$LOGS/$name.log"
    [ "$rc" -eq 0 ] || { echo "failed: $name"; failed=1; }
}

# run NAME COMMAND...: in the foreground
run() {
    local name=$1 rc; shift
    echo "== $(stamp) start $name: $*"
    "$@"; rc=$?
    echo "== $(stamp) end $name (exit $rc)"
    [ "$rc" -eq 0 ] || { echo "failed: $name"; failed=1; }
}

run part-flow $MAKE part-views part-check
start part-signoff signoff run signoff/hpcd_part.toml -j "$PART_CORES"
run top-flow $MAKE top-final top-check
finish part-signoff

start views $MAKE views
start check-slvt $MAKE check-slvt
start check-spares $MAKE check-spares
# one make for both, since they share the scan netlists
start scan $MAKE -k scan-shift four-state
start top-signoff signoff run signoff/hpcd.toml -j "$TOP_CORES"

# The parasitics check's line comes after the netlist and both SPEF files
# are written. If the run ends without it, flat timing fails on the missing
# files.
while kill -0 "${pids[top-signoff]}" 2>/dev/null &&
        ! grep -Eq '^[A-Z]+ +parasitics ' "$LOGS/top-signoff.log"; do
    sleep 30
done
run flat-timing $MAKE flat-timing THREADS=1
finish top-signoff
finish views
finish check-slvt
finish check-spares
finish scan

start drop $MAKE -k check-ir-top check-ir
# the views against flat timing, on flat timing's joined parasitics
run check-views $MAKE check-views THREADS=2
finish drop

echo "== $(stamp) make signoff: $([ $failed -eq 0 ] && echo 'every step passed' || echo 'a step failed')"
exit $failed
