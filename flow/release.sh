#!/bin/sh
# Release build, called by 'make release' from an empty build folder.
#
# The row decoder's layout goes first on all cores, to GDS and hand-off views, with its floorplan and short-edge
# checks. The two tops' layouts, which read its views, then run side by side. Two lanes follow, each pinned to cores
# of its own: the sign-off command's release runs one after the other (two at once outgrow the machine's 47 GB), the
# row decoder's first, because the tops' runs read its verdict; and the own checks of both tops. From the tops'
# layouts on, the row decoder's views are taken as built (make -o), so that no two makes ever rebuild one file. Every
# step runs even when another failed; the closing lines list each step's result, and the script fails when any step
# failed.
#
# Settings from the environment, as make passes them: MAKE, BUILD, THREADS, RELEASE_JOBS (sign-off jobs of the row
# decoder's run), RELEASE_TOP_JOBS and RELEASE_X4_JOBS (sign-off jobs of each top's run), RELEASE_CHECK_JOBS (own
# checks at a time), RELEASE_CHECK_THREADS (threads of each own check), RELEASE_CPUS_SIGNOFF and
# RELEASE_CPUS_CHECKS (the cores of each lane), ROW_DECODER_VIEWS (the row decoder's hand-off views), CHECK_CELLS
# (the cell models that the own checks of both tops share), OWN_CHECKS_TOP and OWN_CHECKS_X4 (each top's own checks,
# the floorplan checks and the row decoder's short-edge check aside).
set -u
: "${MAKE:?}" "${BUILD:?}" "${THREADS:?}" "${RELEASE_JOBS:?}" "${RELEASE_TOP_JOBS:?}" "${RELEASE_CHECK_JOBS:?}"
: "${RELEASE_X4_JOBS:?}" "${RELEASE_CHECK_THREADS:?}"
: "${RELEASE_CPUS_SIGNOFF:?}" "${RELEASE_CPUS_CHECKS:?}" "${ROW_DECODER_VIEWS:?}" "${CHECK_CELLS:?}"
: "${OWN_CHECKS_TOP:?}" "${OWN_CHECKS_X4:?}"

LOGS="$BUILD/release"
mkdir -p "$LOGS"
STATUS="$LOGS/steps"
: > "$STATUS"

# step NAME LOG COMMAND...: runs the command with its output in LOG, and notes its result and time
step() {
    name=$1
    log=$2
    shift 2
    start=$(date +%s)
    echo "$(date -u +%H:%M:%S) start  $name"
    if "$@" > "$log" 2>&1; then result=passed; else result=FAILED; fi
    echo "$result $name ($(( $(date +%s) - start )) s, $log)" >> "$STATUS"
    echo "$(date -u +%H:%M:%S) $result $name"
    grep -h 'SIGNOFF \(PASS\|OPEN\|FAIL\|PARTIAL\|ERROR\)' "$log" | tail -1
    [ "$result" = passed ]
}

KEEP_VIEWS=""
for view in $ROW_DECODER_VIEWS; do
    KEEP_VIEWS="$KEEP_VIEWS -o $view"
done

# ROW DECODER
step "row_decoder hand-off" "$LOGS/row_decoder_handoff.log" \
    $MAKE --no-print-directory LEVEL=row_decoder THREADS="$THREADS" handoff
step "row_decoder floorplan check" "$LOGS/row_decoder_floorplan_check.log" \
    $MAKE --no-print-directory LEVEL=row_decoder THREADS="$THREADS" floorplan-check
step "row_decoder short-edge check" "$LOGS/row_decoder_short_edges.log" \
    $MAKE --no-print-directory LEVEL=row_decoder THREADS="$THREADS" short-edges
step "cell models of the own checks" "$LOGS/check_cells.log" $MAKE --no-print-directory "$CHECK_CELLS"

# TOPS
# layout TOP: one top's layout to its hand-off views and its floorplan check
layout() {
    top=$1
    flags="--no-print-directory LEVEL=$top THREADS=$THREADS $KEEP_VIEWS"
    if step "$top hand-off" "$LOGS/${top}_handoff.log" $MAKE $flags handoff; then
        step "$top floorplan check" "$LOGS/${top}_floorplan_check.log" $MAKE $flags floorplan-check
    else
        echo "FAILED $top floorplan check (not run: no hand-off)" >> "$STATUS"
    fi
}

# release_run LEVEL JOBS and own_checks TOP CHECKS
release_run() {
    if [ -f "$BUILD/$1/handoff/$1.gds" ]; then
        step "$1 release run" "$LOGS/${1}_signoff.log" $MAKE --no-print-directory LEVEL="$1" THREADS="$THREADS" \
            CPUS="$RELEASE_CPUS_SIGNOFF" $KEEP_VIEWS SIGNOFF_JOBS="$2" SIGNOFF_FLAGS=--release signoff-level
    else
        echo "FAILED $1 release run (not run: no hand-off)" >> "$STATUS"
    fi
}

own_checks() {
    if [ -f "$BUILD/$1/handoff/$1.gds" ]; then
        step "$1 own checks" "$LOGS/${1}_own_checks.log" $MAKE --no-print-directory LEVEL="$1" \
            THREADS="$RELEASE_CHECK_THREADS" CPUS="$RELEASE_CPUS_CHECKS" $KEEP_VIEWS CHECK_LEVEL="$1" -k \
            -j "$RELEASE_CHECK_JOBS" OWN_CHECKS="$2" OWN_CHECKS_X4="$2" own-checks
    else
        echo "FAILED $1 own checks (not run: no hand-off)" >> "$STATUS"
    fi
}

# Both layouts side by side, then two lanes: the release runs one after the other, the row decoder's first, since
# the tops' runs read its verdict and two runs at once outgrow the machine's memory; and beside them the own checks
# of both tops, which need only the final netlists and layouts.
layout juneberry_ecc &
layout juneberry_ecc_x4 &
wait
{
    release_run row_decoder "$RELEASE_JOBS"
    release_run juneberry_ecc_x4 "$RELEASE_X4_JOBS"
    release_run juneberry_ecc "$RELEASE_TOP_JOBS"
} &
{
    own_checks juneberry_ecc_x4 "$OWN_CHECKS_X4"
    own_checks juneberry_ecc "$OWN_CHECKS_TOP"
} &
wait

# RESULTS
echo "==== release steps"
cat "$STATUS"
for log in "$LOGS"/*_own_checks.log; do
    echo "==== $(basename "$log" .log)"
    grep -hE '^[a-z_]+ (PASS|FAIL)|FLOORPLAN CHECK' "$log"
done
passed=$(grep -c '^passed' "$STATUS")
failed=$(grep -c '^FAILED' "$STATUS")
echo "release: $passed steps passed, $failed failed"
[ "$failed" -eq 0 ]
