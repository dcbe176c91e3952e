#!/usr/bin/env bash
# Full sign-off run
set -u
cd "$(dirname "$0")/.."

# Variant: none is release 1.0 in build/, l6 the six-lane derivative in build/l6/, l6eco its ECO in build/l6eco/,
# 1g25 the ECO's speed grade in build/1g25/, 1g25sp the speed grade with spare cells in build/1g25sp/, 1g25m1 its
# metal revision 1 in build/1g25m1/, l6lp the low-power build of release 1.2 in build/l6lp/, l6wm release 1.6 with
# three 256x256 SRAMs in build/l6wm/
variant=${VARIANT:-}
build=build${variant:+/$variant}
run=$build/signoff_run
export VARIANT=$variant
read -r tile_config top_config package < <(make --no-print-directory -s variant-names) || {
    echo "signoff-run: make cannot name the variant's configurations"
    exit 1
}
threads=${PNR_THREADS:-8}
signoff_jobs=${SIGNOFF_JOBS:-8}
signoff_flags=${SIGNOFF_FLAGS:-}
own_steps="scan-lane_tile scan-aerial_engine four-state flat-timing targets lane-gates handoff"
full_scale_steps=
if [ "$variant" = l6eco ] || [ "$variant" = 1g25 ] || [ "$variant" = 1g25sp ] || [ "$variant" = 1g25m1 ] || [ "$variant" = l6lp ] || \
        [ "$variant" = l6wm ]; then
    full_scale_steps=full-scale
fi
spare_steps=
if [ "$variant" = 1g25sp ]; then
    spare_steps="revision targets-broken"
fi
metal_steps=
if [ "$variant" = 1g25m1 ]; then
    metal_steps="revision output-held targets-broken-eco"
fi
low_power_steps=
if [ "$variant" = l6lp ]; then
    low_power_steps="power-gates lockstep power-activity power-windows power-breakdown targets-broken-drop-in"
fi
wide_memory_steps=
if [ "$variant" = l6wm ]; then
    wide_memory_steps="power-gates transactions memory-schedule address-map-mutants power-breakdown targets-broken-drop-in
        cts-drop cts-drop-broken"
fi

# Start the run folder with the commit it builds
rm -rf "$run"
mkdir -p "$run"
git rev-parse HEAD > "$run/commit"
git status --porcelain --untracked-files=no > "$run/changes"
echo "signoff-run: commit $(cat "$run/commit")$(test -s "$run/changes" && echo ', with uncommitted changes')"

# Run one step into its log, keeping its exit status and time
step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "signoff-run: $name started at $(date +%T)"
    "$@" > "$run/$name.log" 2>&1
    local status=$?
    echo "$status $(($(date +%s) - start))" > "$run/$name.status"
    echo "signoff-run: $name ended with exit $status after $(($(date +%s) - start)) s"
    return $status
}

# Mark steps that could not start
skip() {
    for name in "$@"; do
        echo "not run: an earlier step failed" > "$run/$name.log"
        echo "skipped 0" > "$run/$name.status"
    done
}

# Build both levels to GDS at a pinned thread count, the tile's views between them, and the other releases' files
# that sign-off and the own checks read. These are made here, ahead of every check, so that no check's log holds
# their build and the summary does not depend on which check came to them first.
if step layout make --no-print-directory route-lane_tile gds-lane_tile views-lane_tile route-aerial_engine \
        gds-aerial_engine pictures references PNR_THREADS="$threads"; then

    # Check that the committed feed points are those of this layout
    step feed-points make --no-print-directory feed-points-check

    # Sign off the tile and then the top, whose levels check reads the tile's run
    (
        step signoff-lane_tile signoff run "$tile_config" -j "$signoff_jobs" $signoff_flags
        step signoff-aerial_engine signoff run "$top_config" -j "$signoff_jobs" $signoff_flags
    ) &
    signoff_chain=$!

    # Run the project's own checks on the same layouts meanwhile
    step scan-lane_tile make --no-print-directory scan-check-lane_tile PNR_THREADS=4
    step scan-aerial_engine make --no-print-directory scan-check-aerial_engine PNR_THREADS=4
    step four-state make --no-print-directory four-state
    step flat-timing make --no-print-directory flat-timing PNR_THREADS=4
    if [ -z "$low_power_steps" ]; then
        step targets make --no-print-directory targets
    fi
    step lane-gates make --no-print-directory lane-gates
    step handoff make --no-print-directory handoff handoff-check PNR_THREADS=4
    if [ -n "$full_scale_steps" ]; then
        step full-scale make --no-print-directory full-scale-mutants
    fi
    if [ -n "$spare_steps" ]; then
        step revision make --no-print-directory revision-mutants
        step targets-broken make --no-print-directory targets-broken
    fi

    # Release 1.5 takes release 1.4's revision mutants, on 1.4's sources, which its own patch changes only by the
    # metal revision and STATUS bit 3; its output-held mutants cover those
    if [ -n "$metal_steps" ]; then
        step revision make --no-print-directory VARIANT=1g25sp revision-mutants
        step output-held make --no-print-directory output-held-mutants
        step targets-broken-eco make --no-print-directory targets-broken-eco
    fi

    # Release 1.6's clock-gate test, its lock-step comparison with release 1.2, and the gate-level runs of its power
    # windows. The sequential proof against release 1.2 (make sequential-equivalence) does not decide, and is left out.
    if [ -n "$low_power_steps" ]; then
        step power-gates make --no-print-directory power-gates
        step lockstep make --no-print-directory lockstep
        step power-activity make --no-print-directory power-activity
    fi
    # Release 1.7's clock-gate test, its transaction comparison with release 1.6, its memory schedule and its
    # address-map mutants
    if [ -n "$wide_memory_steps" ]; then
        step power-gates make --no-print-directory power-gates
        step transactions make --no-print-directory transactions
        step memory-schedule make --no-print-directory memory-schedule
        step address-map-mutants make --no-print-directory address-map-mutants
        step targets-broken-drop-in make --no-print-directory targets-broken-drop-in
    fi
    wait $signoff_chain

    # Split release 1.7's sign-off power by unit, once both runs have ended, and estimate its drop on the clock
    # tree with the tile's signed-off power, then on a feed that must fail
    if [ -n "$wide_memory_steps" ]; then
        step power-breakdown make --no-print-directory power-breakdown
        step cts-drop make --no-print-directory cts-drop PNR_THREADS=4
        step cts-drop-broken make --no-print-directory cts-drop-broken PNR_THREADS=4
    fi

    # Time the power windows on sign-off's parasitics and split its power by class and unit, once both runs have
    # ended, then judge the targets, which take the streaming window's power, and their broken inputs
    if [ -n "$low_power_steps" ]; then
        step power-windows bash -c "rm -f $build/power/windows.txt $build/power/*_{whole,streaming,impulse,saturation}.log && \
            make --no-print-directory -j 4 power-windows"
        step power-breakdown make --no-print-directory power-breakdown
        step targets make --no-print-directory targets
        step targets-broken-drop-in make --no-print-directory targets-broken-drop-in
    fi
else
    skip feed-points signoff-lane_tile signoff-aerial_engine $own_steps $full_scale_steps $spare_steps $metal_steps \
        $low_power_steps $wide_memory_steps
fi

# Summarize every verdict
python3 scripts/signoff_summary.py "$run" --build "$build" --package "$package" ${full_scale_steps:+--full-scale} \
    ${spare_steps:+--spares} ${metal_steps:+--metal} ${low_power_steps:+--low-power} ${wide_memory_steps:+--wide-memory} \
    --names "$(basename "$tile_config" .toml)" "$(basename "$top_config" .toml)"
