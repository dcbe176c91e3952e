#!/usr/bin/env bash
# CI lanes
set -u

make=${MAKE:-make}
logs=build/ci
rm -rf "$logs" && mkdir -p "$logs"
touch "$logs/steps.txt" "$logs/lanes.txt"
TIMEFORMAT='%U %S'

# Run a lane's steps at its jobs, and write a row for each step and one for the lane
run_lane() {
	local lane=$1 jobs=$2
	shift 2
	local lane_start=$SECONDS step step_start seconds cpu verdict text
	for step in "$@"; do
		step_start=$SECONDS
		if { time $make --no-print-directory "$step" SIGNOFF_JOBS="$jobs" SYNTH_THREADS="$jobs" PNR_THREADS="$jobs" \
				EQUIVALENCE_THREADS="$jobs" > "$logs/$step.log" 2>&1 < /dev/null; } 2> "$logs/$step.cpu"; then
			verdict=passed
		else
			verdict=FAILED
		fi
		seconds=$((SECONDS - step_start))
		cpu=$(awk '{ printf "%d", $1 + $2 }' "$logs/$step.cpu")
		echo "$step $verdict $seconds $lane" >> "$logs/steps.txt"

		# Print the verdict, and a failure's last lines, in one write so that the lanes' lines do not mix
		text="ci: $step $verdict in $seconds s, $cpu s of CPU (lane $lane), log in $logs/$step.log"
		if [ $verdict = FAILED ]; then
			text+=$'\n'$(tail -n 20 "$logs/$step.log" | cut -c1-200 | sed 's/^/    /')
		fi
		printf '%s\n' "$text"
	done
	echo "$lane $jobs $((SECONDS - lane_start))" >> "$logs/lanes.txt"
}

# Start the lanes side by side. An argument is one lane: its name, its jobs and its steps, which run one after another.
steps=0
for lane in "$@"; do
	read -r -a words <<< "$lane"
	steps=$((steps + ${#words[@]} - 2))
	echo "ci: lane ${words[0]} with ${words[1]} jobs: ${words[*]:2}"
	run_lane "${words[@]}" &
done
wait

# Print the lanes' times, and count the steps; a step that wrote no row failed
echo "ci: lanes"
while read -r lane jobs seconds; do
	printf '    %-8s %2d jobs %6d s\n' "$lane" "$jobs" "$seconds"
done < "$logs/lanes.txt"
echo "ci: total $SECONDS s"
passed=$(awk '$2 == "passed"' "$logs/steps.txt" | wc -l)
failed=$((steps - passed))
if [ $failed -ne 0 ]; then
	echo "ci: failed: $(awk '$2 == "FAILED" { print $1 }' "$logs/steps.txt" | xargs)"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
