#!/bin/bash
# make signoff: the project's own checks on the routed design, then the sign-off run in full.
# Each own check runs whatever the others did. A failing check whose key stands in
# signoff/pending is open; any other failure, or a sign-off verdict of FAIL or ERROR, fails.
set -u
cd "$(dirname "$0")/.."
MAKE=${MAKE:-make}
OWN=build/own
FINAL_ODB=build/flow/results/ihp-sg13g2/ambriza_raw/base/6_final.odb
PLACE_ODB=build/flow/results/ihp-sg13g2/ambriza_raw/base/3_place.odb
rm -rf $OWN && mkdir -p $OWN

# key, then the make command line
CHECKS=(
  "floorplan|check-floorplan CHECK_FLOORPLAN_DB=$PLACE_ODB"
  "floorplan_bad|check-floorplan-bad"
  "clock_tree|clock-report-final"
  "clock_tree_bad|clock-report-bad"
  "scan_shift|scan-shift SIM_DB=$FINAL_ODB SIM_PLACE="
  "scan_shift_bad|scan-shift-bad SIM_DB=$FINAL_ODB SIM_PLACE="
  "four_state|four-state SIM_DB=$FINAL_ODB SIM_PLACE="
  "four_state_bad|four-state-bad SIM_DB=$FINAL_ODB SIM_PLACE="
)

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

failures=0
printf '%-16s %-6s %s\n' check result log > $OWN/summary.txt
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
  printf '%-16s %-6s %s (%d s)\n' "$key" "$result" "$OWN/$key.log" $(( $(date +%s) - start )) | tee -a $OWN/summary.txt
done

# The sign-off run in full: every group, both modes, every corner
signoff run signoff/ambriza_raw.toml ${SIGNOFF_ARGS:-} > $OWN/signoff.log 2>&1
status=$?
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $OWN/signoff.log | tail -1)
printf '%-16s %-6s %s\n' signoff "${verdict:-none}" "$OWN/signoff.log (exit $status)" | tee -a $OWN/summary.txt
if [ -z "$verdict" ] || [ $status -ne 0 ]; then
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "make signoff: $failures failures outside signoff/pending (see $OWN/summary.txt)"
  exit 1
fi
echo "make signoff: no failure outside signoff/pending"
