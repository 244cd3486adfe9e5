#!/bin/sh
# usage: model/run.sh [all | regular | variants]
set -u

models=$(cd "$(dirname "$0")" && pwd)
out=$models/../build/model
group=${1:-all}
failures=0

case $group in
  all | regular | variants) ;;
  *)
    echo "usage: model/run.sh [all | regular | variants]" >&2
    exit 2
    ;;
esac

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (Debian package rumur, a C compiler and coreutils)" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# copy a model, set its constants and compile the checker; an option such as
# --deadlock-detection=off goes to rumur
build() {
  name=$1
  model=$2
  shift 2
  options=
  cp "$models/$model.m" "$out/$name.m" || return 1
  for setting in "$@"; do
    case $setting in
      --*)
        options="$options $setting"
        continue
        ;;
    esac
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$out/$name.m"; then
      echo "$name: $model.m has no constant $constant" >&2
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m"
  done
  # shellcheck disable=SC2086
  rumur --quiet --threads 4 --pack-state off $options --output "$out/$name.c" "$out/$name.m" || return 1
  cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" || return 1
}

report() {
  states=
  if [ -f "$out/$1.log" ]; then
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$1.log" | tail -n 1)
  fi
  printf '%-36s %-6s %11s states %6s s\n' "$1" "$2" "${states:--}" "$3"
  case $2 in
    pass | found) ;;
    *) failures=$((failures + 1)) ;;
  esac
}

# run NAME EXPECTED MODEL [CONSTANT=VALUE ...]; EXPECTED is "pass" or the text of the error
# The list of runs is read twice: the build phase compiles four checkers at a time, and the
# check phase runs each checker alone on its four threads.
run() {
  name=$1
  expected=$2
  model=$3
  shift 3
  if [ "$phase" = build ]; then
    rm -f "$out/$name" "$out/$name.log"
    build "$name" "$model" "$@" > "$out/$name.build.log" 2>&1 &
    started=$((started + 1))
    if [ $((started % 4)) -eq 0 ]; then
      wait
    fi
    return
  fi

  if [ ! -x "$out/$name" ]; then
    report "$name" build 0
    return
  fi

  start=$(date +%s)
  timeout 900 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))

  if [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      report "$name" pass "$seconds"
    else
      report "$name" FAIL "$seconds"
    fi
  elif [ $status -eq 1 ] && grep -qF "$expected" "$out/$name.log"; then
    report "$name" found "$seconds"
  else
    report "$name" FAIL "$seconds"
  fi
}

runs() {
  if [ "$group" = all ] || [ "$group" = regular ]; then
    run messages pass smc_messages
    run merge pass smc_merge
    run input pass smc_input
  fi

  # a variant either ends in the counterexample named here or, marked pass, finds none
  if [ "$group" = all ] || [ "$group" = variants ]; then
    quiet="MEMORY_TEST=false RESET_IN_TRAFFIC=false LATE_DUPLICATES=false UNRESERVED_BEATS=false"

    run messages-duplicate-any-age "a response of an ended allocation was merged" smc_messages \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false UNRESERVED_BEATS=false DUPLICATE_ANY_AGE=true
    run messages-no-generation-check "a response of an ended allocation was merged" smc_messages \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false UNRESERVED_BEATS=false NO_GENERATION_CHECK=true
    run messages-stray-beat-any-time "beat written into a slot that another transaction holds" smc_messages \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false LATE_DUPLICATES=false STRAY_BEATS_ANY_TIME=true
    run messages-data-from-two "beat written into a slot that another transaction holds" smc_messages \
      $quiet DATA_FROM_TWO_QUADRANTS=true
    run messages-data-without-slot "beat written into a slot that another transaction holds" smc_messages \
      $quiet DATA_WITHOUT_SLOT=true
    run messages-quadrants-skip-reset 'invariant "probe credits match the quadrant buffers" failed' smc_messages \
      MEMORY_TEST=false LATE_DUPLICATES=false UNRESERVED_BEATS=false QUADRANTS_SKIP_RESET=true
    run messages-drain-stops-data-path deadlock smc_messages \
      RESET_IN_TRAFFIC=false LATE_DUPLICATES=false UNRESERVED_BEATS=false DRAIN_STOPS_DATA_PATH=true
    run messages-no-release 'invariant "a busy slot belongs to exactly one entry or return command" failed' smc_messages \
      $quiet NO_RELEASE=true
    run messages-return-before-written "line returned before its beat was written" smc_messages \
      $quiet RETURN_BEFORE_WRITTEN=true
    run messages-idle-two-cycles 'invariant "the memory test runs only with no probe, entry or slot pending" failed' smc_messages \
      RESET_IN_TRAFFIC=false LATE_DUPLICATES=false UNRESERVED_BEATS=false IDLE_CYCLES=2
    run messages-idle-three-cycles pass smc_messages \
      RESET_IN_TRAFFIC=false LATE_DUPLICATES=false UNRESERVED_BEATS=false IDLE_CYCLES=3

    run merge-picked-stays-complete "a completion was picked twice" smc_merge \
      PICKED_STAYS_COMPLETE=true
    run merge-free-sees-pick pass smc_merge \
      QUADS=3 FREE_SEES_PICK=true
    run merge-no-generation-check "an answer of an earlier allocation was merged" smc_merge \
      NO_GENERATION_CHECK=true
    run merge-duplicate-any-age "an answer of an earlier allocation was merged" smc_merge \
      DUPLICATE_ANY_AGE=true

    held='invariant "every taken probe is held once, in a place or in the input register" failed'
    order="a quadrant probe left ahead of an earlier probe for its quadrant"
    waits='invariant "the input register waits only for a merge entry" failed'
    run input-leave-without-open "$held" smc_input \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false LEAVE_WITHOUT_OPEN=true
    run input-keep-taken-place "$held" smc_input \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false KEEP_TAKEN_PLACE=true
    run input-no-blocking "$order" smc_input \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false NO_BLOCKING=true
    run input-blocked-by-qualifying-only "$order" smc_input \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false BLOCKED_BY_QUALIFYING_ONLY=true
    run input-new-probe-oldest "$order" smc_input \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false NEW_PROBE_OLDEST=true
    run input-room-ignores-allocation "$waits" smc_input \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false ROOM_IGNORES_ALLOCATION=true
    run input-slot-ignores-reservation "$waits" smc_input \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false SLOT_IGNORES_RESERVATION=true
    run input-ready-ignores-arrival "probe taken with every waiting place full" smc_input \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false READY_IGNORES_ARRIVAL=true
    run input-block-on-any-sharer deadlock smc_input \
      MEMORY_TEST=false RESET_IN_TRAFFIC=false BLOCK_ON_ANY_SHARER=true
    run input-block-on-any-sharer-liveness 'liveness property "the tile can drain after the home stops" violated' smc_input \
      PLACES=2 MEMORY_TEST=false RESET_IN_TRAFFIC=false BLOCK_ON_ANY_SHARER=true --deadlock-detection=off
    run input-idle-two-cycles 'invariant "the memory test runs only with no probe, entry or slot pending" failed' smc_input \
      RESET_IN_TRAFFIC=false IDLE_CYCLES=2
  fi
}

started=0
phase=build
runs
wait
phase=check
runs

if [ $failures -ne 0 ]; then
  echo "model: $failures run(s) failed, logs in $out" >&2
  exit 1
fi
