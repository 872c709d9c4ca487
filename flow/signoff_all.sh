#!/bin/bash
# make signoff: the project's own checks on both routed revisions, beside the sign-off run of
# each in full. Each own check runs whatever the others did. A failing check whose key stands in
# signoff/pending is open; any other failure, or a sign-off verdict of FAIL or ERROR, fails.
set -u
cd "$(dirname "$0")/.."
MAKE=${MAKE:-make}
OWN=build/own
BASE=build/flow/results/ihp-sg13g2/ambriza_raw/base
DROP=build/flow_dropout/results/ihp-sg13g2/ambriza_raw/dropout
rm -rf $OWN && mkdir -p $OWN

# key, then the make command line
CHECKS=(
  "floorplan|check-floorplan CHECK_FLOORPLAN_DB=$BASE/3_place.odb"
  "floorplan_bad|check-floorplan-bad"
  "routes|check-routes"
  "routes_bad|check-routes-bad"
  "clock_tree|clock-report-final"
  "clock_tree_bad|clock-report-bad"
  "scan_shift|scan-shift SIM_DB=$BASE/6_final.odb SIM_PLACE="
  "scan_shift_bad|scan-shift-bad SIM_DB=$BASE/6_final.odb SIM_PLACE="
  "four_state|four-state SIM_DB=$BASE/6_final.odb SIM_PLACE="
  "four_state_bad|four-state-bad SIM_DB=$BASE/6_final.odb SIM_PLACE="
  "antenna_strict|antenna-strict"
  "antenna_strict_bad|antenna-strict-bad"
  "dropout_floorplan|dropout-check-floorplan"
  "dropout_routes|dropout-flow DROPOUT_FLOW_STAGE=check-routes"
  "dropout_clock_tree|dropout-flow DROPOUT_FLOW_STAGE=clock-report-final"
  "dropout_scan_shift|scan-shift SIM_DB=$DROP/6_final.odb SIM_PLACE= SIM_WORK=$PWD/build/sim_dropout"
  "dropout_four_state|four-state SIM_DB=$DROP/6_final.odb SIM_PLACE= SIM_WORK=$PWD/build/sim_dropout"
  "dropout_antenna_strict|dropout-flow DROPOUT_FLOW_STAGE=antenna-strict"
  "reset_margin|reset-margin"
  "reset_margin_bad|reset-margin-bad"
)

# The sign-off runs in full, side by side: every group, both modes, every corner. Each records
# its figures in runs/signoff.csv, which is committed from a passing run.
# SIGNOFF_ONLY (a list with commas, no spaces) leaves checks out; the runs are then PARTIAL,
# which this script counts as no failure. Run 24 passed its list inside SIGNOFF_ARGS and the
# sign-off command stopped on its arguments (exit 2).
SIGNOFF_ARGS=${SIGNOFF_ARGS:---record}
read -r -a args <<< "$SIGNOFF_ARGS"
if [ -n "${SIGNOFF_ONLY:-}" ]; then
  args+=(--only "$SIGNOFF_ONLY")
fi
# log name, then configuration
RUNS=(
  "signoff ambriza_raw"
  "signoff_dropout ambriza_raw_dropout"
)
# They start first and run beside the own checks, which read the same databases and write
# nothing that sign-off reads, so that the runs do not wait for the checks on six databases.
# At most SIGNOFF_PARALLEL runs go at once, the next starting as one ends: each holds 6 to 9 GB
# and its drc step several KLayout processes of about 3 GB, and in run 33 four side by side
# with the own checks ran out of this machine's 47 GB, so that the kernel stopped two of them.
# Two side by side fitted in run 27.
SIGNOFF_PARALLEL=${SIGNOFF_PARALLEL:-2}
run_signoff() {
  local running=0
  for run in "${RUNS[@]}"; do
    set -- $run
    if [ $running -ge $SIGNOFF_PARALLEL ]; then
      wait -n
      running=$((running - 1))
    fi
    ( signoff run signoff/$2.toml -j ${SIGNOFF_THREADS:-4} "${args[@]}" > $OWN/$1.log 2>&1
      echo $? > $OWN/$1.status ) &
    running=$((running + 1))
  done
  wait
}
rm -f $OWN/*.status
run_signoff &
signoff_runs=$!

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

failures=0
printf '%-20s %-6s %s\n' check result log > $OWN/summary.txt
for entry in "${CHECKS[@]}"; do
  key=${entry%%|*}
  command=${entry#*|}
  start=$(date +%s)
  if $MAKE --no-print-directory $command > $OWN/$key.log 2>&1; then
    result=PASS
  elif listed "$key"; then
    result=OPEN
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  printf '%-20s %-6s %s (%d s)\n' "$key" "$result" "$OWN/$key.log" $(( $(date +%s) - start )) | tee -a $OWN/summary.txt
done

wait $signoff_runs
statuses=()
for run in "${RUNS[@]}"; do
  set -- $run
  statuses+=($(cat $OWN/$1.status 2>/dev/null || echo none))
done
for index in "${!RUNS[@]}"; do
  run="${RUNS[$index]%% *} ${statuses[$index]}"
  set -- $run
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $OWN/$1.log | tail -1)
  printf '%-20s %-6s %s\n' $1 "${verdict:-none}" "$OWN/$1.log (exit $2)" | tee -a $OWN/summary.txt
  if [ -z "$verdict" ] || [ "$2" != 0 ]; then
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "make signoff: $failures failures outside signoff/pending (see $OWN/summary.txt)"
  exit 1
fi
echo "make signoff: no failure outside signoff/pending"
