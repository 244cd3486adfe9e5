#!/usr/bin/env bash
# usage: scripts/signoff_steps.sh LOGDIR STEP...
# Runs each make target in turn, whether or not an earlier one failed, and
# ends with a line for each. A level's sign-off passes only on SIGNOFF PASS.
set -u
cd "$(dirname "$0")/.."
logs=$1
shift
mkdir -p "$logs"

results=()
failures=0
for step in "$@"; do
  log=$logs/$step.log
  start=$(date +%s)
  make --no-print-directory "$step" SIGNOFF_ARGS=--record > "$log" 2>&1
  status=$?
  minutes=$(( ($(date +%s) - start + 30) / 60 ))

  verdict=$( [ $status -eq 0 ] && echo pass || echo FAIL )
  case $step in
    *-signoff)
      line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
      verdict=${line:-"FAIL (no verdict)"}
      # the verdict line goes on with the level and its counts
      case $verdict in
        "SIGNOFF PASS" | "SIGNOFF PASS "*) ;;
        *) failures=$((failures + 1)) ;;
      esac
      ;;
    *)
      [ $status -eq 0 ] || failures=$((failures + 1))
      ;;
  esac
  results+=("$(printf '%-22s %-26s %4d min  %s' "$step" "$verdict" "$minutes" "$log")")
  echo "${results[-1]}"
done

echo
echo "summary"
printf '%s\n' "${results[@]}"
if [ $failures -ne 0 ]; then
  echo "$failures of $# steps did not pass"
  exit 1
fi
echo "all $# steps passed"
