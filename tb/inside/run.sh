#!/bin/bash
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)

# exit 1 for a failed check, 2 for a run that could not be made
if [ $# -lt 2 ]; then
  echo "usage: run.sh nine|staging OUT_DIR [RTL_PATCH]" >&2
  exit 2
fi
MODE=$1
OUT=$2
PATCH=${3:-}
LIMIT=${INSIDE_TIMEOUT:-300}
JOBS=${INSIDE_JOBS:-3}

rm -rf "$OUT"
mkdir -p "$OUT"
RTL=$ROOT/rtl

# patched copy of the rtl
if [ -n "$PATCH" ]; then
  cp -r "$ROOT/rtl" "$OUT/rtl"
  if ! patch -p1 -d "$OUT" --no-backup-if-mismatch < "$PATCH" > "$OUT/patch.log" 2>&1; then
    cat "$OUT/patch.log"
    echo "inside: $PATCH does not apply" >&2
    exit 2
  fi
  RTL=$OUT/rtl
fi
RTL_FILES=("$RTL/exec_pkg.sv" "$RTL"/lib/*.sv "$RTL"/partition/*.sv "$RTL"/cluster/*.sv)

case $MODE in
  nine)
    TOP=exec_cluster_tb
    BENCH=("$ROOT"/model/*.sv "$ROOT"/tb/*.sv "$ROOT/tb/inside/nine_cycle_check.sv" "$ROOT/tb/inside/nine_cycle_bind.sv")
    # the sign-off bench's runs, each with the clock period that sign-off adds
    python3 -c "
import json, sys
for args in json.load(open(sys.argv[1]))['bench']['plusargs']:
    print(args + ' +period_ns=1.0')" "$ROOT/designs/exec_cluster.json" > "$OUT/runs.txt"
    ;;
  staging)
    TOP=staging_full_tb
    BENCH=("$ROOT"/model/*.sv "$ROOT/tb/inside/staging_full_tb.sv")
    echo "+seed=1" > "$OUT/runs.txt"
    ;;
  *)
    echo "inside: mode is nine or staging, not $MODE" >&2
    exit 2
    ;;
esac

# build, with the macro models and the switches of the sign-off bench. The bench's long test process takes
# many minutes to optimise, so the model is compiled at -O0.
if ! timeout 600 verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
    --x-assign unique --output-split-cfuncs 1000 ${INSIDE_VERILATOR_FLAGS:-} --Mdir "$OUT/obj" --top-module "$TOP" \
    -o bench "-I$ROOT/rtl" \
    "$ROOT"/models/*.v "$ROOT/sim/asap7_sequential.v" "${RTL_FILES[@]}" "${BENCH[@]}" > "$OUT/build.log" 2>&1; then
  grep -m 5 "%Error" "$OUT/build.log"
  echo "inside: verilator failed, see $OUT/build.log" >&2
  exit 2
fi
if ! timeout 1200 make -s -C "$OUT/obj" -f "V$TOP.mk" -j "$JOBS" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    > "$OUT/compile.log" 2>&1; then
  tail -5 "$OUT/compile.log"
  echo "inside: compile failed, see $OUT/compile.log" >&2
  exit 2
fi

# runs side by side
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | sed 's/+period_ns=[^ ]*//; s/^+//; s/ *+/,/g; s/ *$//')
  (cd "$ROOT" && timeout "$LIMIT" "$OUT/obj/bench" +verilator+seed+1 $args $EXTRA) > "$OUT/run.$name.log" 2>&1
  echo "$?" > "$OUT/run.$name.status"
}
export -f run_one
EXTRA=${INSIDE_PLUSARGS:-}
export ROOT OUT LIMIT EXTRA
xargs -P "$JOBS" -I{} bash -c 'run_one "{}"' < "$OUT/runs.txt"

# verdict of each run
failed=0
for status in "$OUT"/run.*.status; do
  name=$(basename "$status" .status)
  name=${name#run.}
  log=$OUT/run.$name.log
  verdict=pass
  if [ "$(cat "$status")" != 0 ] || ! tail -n 30 "$log" | grep -q "^BENCH PASS" || \
      grep -q -E "^BENCH FAIL|Assertion failed|^%Error" "$log"; then
    verdict=FAIL
    failed=1
  fi
  if [ "$MODE" = nine ]; then
    worst=$(sed -n 's/^nine cycles: .* worst \([0-9]*\) over.*/\1/p' "$log" | sort -n | tail -1)
    ops=$(sed -n 's/^nine cycles: .* over \([0-9]*\) ops.*/\1/p' "$log" | awk '{sum += $1} END {print sum + 0}')
    if [ -n "$worst" ]; then
      echo "inside nine $name: worst $worst cycles over $ops ops, $verdict"
    else
      echo "inside nine $name: stopped before its summary, $verdict"
    fi
  else
    echo "inside staging $name: $verdict"
  fi
  if [ $verdict = FAIL ]; then
    grep -m 3 -E "^BENCH FAIL|Assertion failed|^%Error|^\[.*\] %Error" "$log"
  fi
done
exit $failed
