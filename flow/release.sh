#!/bin/sh
# Release build, called by 'make release' from an empty build folder.
#
# The row decoder goes first on all cores: its layout to GDS and hand-off views, the sign-off command's release run,
# and its floorplan check. The two tops read its views and its verdict, and then run side by side, each pinned to
# cores of its own: layout to GDS and hand-off views, its floorplan check, and then its release run and its own
# checks at the same time. Inside a top's branch the row decoder's views are taken as built (make -o), so that no
# two makes ever rebuild one file. Every step runs even when another failed; the closing lines list each step's
# result, and the script fails when any step failed.
#
# Settings from the environment, as make passes them: MAKE, BUILD, THREADS, RELEASE_JOBS (sign-off jobs of the row
# decoder's run), RELEASE_TOP_JOBS and RELEASE_X4_JOBS (sign-off jobs of each top's run), RELEASE_CHECK_JOBS (own
# checks at a time in each top), RELEASE_CHECK_THREADS (threads of each own check), RELEASE_CPUS_TOP and
# RELEASE_CPUS_X4 (each top's cores), ROW_DECODER_VIEWS (the row decoder's hand-off views), CHECK_CELLS (the cell
# models that the own checks of both tops share), OWN_CHECKS_TOP and OWN_CHECKS_X4 (each top's own checks, floorplan
# checks aside).
set -u
: "${MAKE:?}" "${BUILD:?}" "${THREADS:?}" "${RELEASE_JOBS:?}" "${RELEASE_TOP_JOBS:?}" "${RELEASE_CHECK_JOBS:?}"
: "${RELEASE_X4_JOBS:?}" "${RELEASE_CHECK_THREADS:?}"
: "${RELEASE_CPUS_TOP:?}" "${RELEASE_CPUS_X4:?}" "${ROW_DECODER_VIEWS:?}" "${CHECK_CELLS:?}"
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
step "row_decoder release run" "$LOGS/row_decoder_signoff.log" \
    $MAKE --no-print-directory LEVEL=row_decoder THREADS="$THREADS" SIGNOFF_JOBS="$RELEASE_JOBS" \
    SIGNOFF_FLAGS=--release signoff-level
step "row_decoder floorplan check" "$LOGS/row_decoder_floorplan_check.log" \
    $MAKE --no-print-directory LEVEL=row_decoder THREADS="$THREADS" floorplan-check
step "cell models of the own checks" "$LOGS/check_cells.log" $MAKE --no-print-directory "$CHECK_CELLS"

# TOPS
# branch TOP CPUS JOBS CHECKS: one top's layout, floorplan check, release run and own checks
branch() {
    top=$1
    cpus=$2
    jobs=$3
    checks=$4
    flags="--no-print-directory LEVEL=$top THREADS=$THREADS CPUS=$cpus $KEEP_VIEWS"
    if ! step "$top hand-off" "$LOGS/${top}_handoff.log" $MAKE $flags handoff; then
        for skipped in "floorplan check" "release run" "own checks"; do
            echo "FAILED $top $skipped (not run: no hand-off)" >> "$STATUS"
        done
        return
    fi
    step "$top floorplan check" "$LOGS/${top}_floorplan_check.log" $MAKE $flags floorplan-check
    step "$top release run" "$LOGS/${top}_signoff.log" $MAKE $flags SIGNOFF_JOBS="$jobs" \
        SIGNOFF_FLAGS=--release signoff-level &
    step "$top own checks" "$LOGS/${top}_own_checks.log" $MAKE --no-print-directory LEVEL="$top" \
        THREADS="$RELEASE_CHECK_THREADS" CPUS="$cpus" $KEEP_VIEWS CHECK_LEVEL="$top" -k -j "$RELEASE_CHECK_JOBS" \
        OWN_CHECKS="$checks" OWN_CHECKS_X4="$checks" own-checks &
    wait
}

branch juneberry_ecc "$RELEASE_CPUS_TOP" "$RELEASE_TOP_JOBS" "$OWN_CHECKS_TOP" &
branch juneberry_ecc_x4 "$RELEASE_CPUS_X4" "$RELEASE_X4_JOBS" "$OWN_CHECKS_X4" &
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
