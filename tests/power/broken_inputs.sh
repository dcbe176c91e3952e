#!/bin/bash
# Broken inputs of the power checks

# Every check below must fail on its broken input. Arguments: the power folder, the tile's
# sign-off folder and the tile's layout folder.
set -u
folder=$1
signoff=$2
layout=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
lefs=""
for lef in $LEFS; do
    lefs="$lefs --lef $lef"
done

# Expect a command to fail, and say so
expect_failure() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "broken-inputs: $name passed, but must fail"
        failures=$((failures + 1))
    else
        echo "broken-inputs: $name fails as it must: $(grep -h 'FAIL\|stream-marks' "$work/$name.log" | head -1)"
    fi
}

# Truncate the instance table
mkdir -p "$work/truncated/power"
cp "$signoff/report.json" "$work/truncated/"
head -c 2000000 "$signoff/power/instances.tsv" > "$work/truncated/power/instances.tsv"
expect_failure truncated_instances python3 tests/power/power_breakdown.py $lefs --level lane_tile \
    --signoff "$work/truncated" --def "$layout/final.def" --output "$work/out.txt"

# Raise the report's total by 2%
mkdir -p "$work/raised/power"
ln -s "$(realpath "$signoff/power/instances.tsv")" "$work/raised/power/instances.tsv"
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
report['figures']['power_mw'] *= 1.02
json.dump(report, open(sys.argv[2], 'w'))" "$signoff/report.json" "$work/raised/report.json"
expect_failure total_mismatch python3 tests/power/power_breakdown.py $lefs --level lane_tile \
    --signoff "$work/raised" --def "$layout/final.def" --output "$work/out.txt"

# Drop the report's total
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
del report['figures']['power_mw']
json.dump(report, open(sys.argv[2], 'w'))" "$signoff/report.json" "$work/raised/report.json"
expect_failure missing_total python3 tests/power/power_breakdown.py $lefs --level lane_tile \
    --signoff "$work/raised" --def "$layout/final.def" --output "$work/out.txt"

# Garble a load count
sed '0,/^load-count/s/ loads [0-9]*/ loads many/' "$folder/loads_lane_tile.log" > "$work/loads.log"
expect_failure garbled_load_count python3 tests/power/load_shares.py "$work/loads.log" bench "$work/loads.txt"

# Take the stream marks out of a run
grep -v 'power-window tlast' "$folder/activity/lane_tile_workload.log" > "$work/marks.log"
expect_failure missing_marks python3 tests/power/stream_marks.py "$work/marks.log"

# Garble a value change in a dump
printf '$timescale 1ps $end\n$scope module top $end\n$var wire 1 ! a $end\n$upscope $end\n$enddefinitions $end\n#0\n0!\n#10\n1!\n#20\n?!\n' > "$work/garbled.vcd"
expect_failure garbled_dump python3 tests/power/vcd_activity.py --vcd "$work/garbled.vcd" --scope top --period 1 \
    --window whole:0:end --output "$work/{window}.tcl"

# Lower the sign-off figure that the whole run is calibrated against by 10%
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
report['figures']['power_mw'] *= 0.9
json.dump(report, open(sys.argv[2], 'w'))" "$signoff/report.json" "$work/raised/report.json"
expect_failure calibration_miss python3 tests/power/power_windows.py --folder "$folder" --levels lane_tile \
    --tile-signoff "$work/raised" --output "$work/windows.txt"

if [ "$failures" -ne 0 ]; then
    echo "broken-inputs: $failures checks passed a broken input"
    exit 1
fi
echo "broken-inputs: every check failed on its broken input"
