#!/usr/bin/env bash
# Runs make targets in lanes side by side: each lane runs its steps one at a time and times each.
# A step 'mark:NAME' records that the lane has come so far; 'wait:NAME' holds a lane until another
# lane has passed that mark. The first step that fails stops every lane before its next step.
# Each lane writes its own log; the logs are printed whole at the end, one after the other.
#
# usage: ci_lanes.sh LOG_FOLDER 'STEP STEP ...' ['STEP ...' ...]
# The make command is $MAKE (default make), with the words of $CI_MAKE_FLAGS before each step.
set -u

if [ $# -lt 2 ]; then
  echo "usage: ci_lanes.sh LOG_FOLDER 'STEP ...' ['STEP ...' ...]" >&2
  exit 2
fi
folder=$1
shift
make_command=${MAKE:-make}
read -r -a make_flags <<< "${CI_MAKE_FLAGS:-}"
rm -rf "$folder" && mkdir -p "$folder" || exit 2

run_lane() {
  local lane=$1 log=$folder/lane$1.log step start waited
  shift
  for step in "$@"; do
    if [ -e "$folder/failed" ]; then
      echo "ci lane $lane: stopped before $step, since another step failed" | tee -a "$log"
      return 1
    fi
    case $step in
      mark:*)
        touch "$folder/${step#mark:}.mark"
        continue ;;
      wait:*)
        start=$(date +%s)
        until [ -e "$folder/${step#wait:}.mark" ] || [ -e "$folder/failed" ]; do sleep 2; done
        waited=$(( $(date +%s) - start ))
        [ -e "$folder/failed" ] && continue
        echo "ci lane $lane: waited $waited s for ${step#wait:}" | tee -a "$log"
        continue ;;
    esac
    start=$(date +%s)
    if "$make_command" --no-print-directory "${make_flags[@]}" "$step" >> "$log" 2>&1; then
      echo "ci step $step: $(( $(date +%s) - start )) s (lane $lane)" | tee -a "$log"
    else
      touch "$folder/failed"
      echo "ci step $step: FAIL after $(( $(date +%s) - start )) s (lane $lane)" | tee -a "$log"
      return 1
    fi
  done
  echo "ci lane $lane: all steps passed" | tee -a "$log"
}

# Start the lanes
pids=()
lane=0
for steps in "$@"; do
  lane=$(( lane + 1 ))
  read -r -a list <<< "$steps"
  : > "$folder/lane$lane.log"
  run_lane "$lane" "${list[@]}" &
  pids+=("$!")
done

# Wait for every lane, then print the logs
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for log in "$folder"/lane*.log; do
  echo "==== $log"
  cat "$log"
done
echo "ci lanes: $([ $status -eq 0 ] && echo "all passed" || echo "a step failed")"
exit $status
