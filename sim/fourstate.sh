#!/bin/bash
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)

# exit 1 for an unknown control output or incomplete traffic, 2 for a run that could not be made
if [ $# -lt 2 ]; then
  echo "usage: fourstate.sh rtl|elaborated OUT_DIR [RTL_PATCH]" >&2
  exit 2
fi
MODE=$1
OUT=$2
PATCH=${3:-}
LIMIT=${FOURSTATE_TIMEOUT:-600}
MODELS=("$ROOT"/models/*.v "$ROOT/sim/asap7_sequential.v")

rm -rf "$OUT"
mkdir -p "$OUT"
RTL=$ROOT/rtl

# patched copy of the rtl
if [ -n "$PATCH" ]; then
  cp -r "$ROOT/rtl" "$OUT/rtl"
  if ! patch -p1 -d "$OUT" --no-backup-if-mismatch < "$PATCH" > "$OUT/patch.log" 2>&1; then
    cat "$OUT/patch.log"
    echo "fourstate: $PATCH does not apply" >&2
    exit 2
  fi
  RTL=$OUT/rtl
fi
RTL_FILES=("$RTL/exec_pkg.sv" "$RTL"/lib/*.sv "$RTL"/cluster/*.sv "$RTL"/partition/*.sv)

# The elaborated form turns every if and case into a multiplexer, which passes an X select on as X
# where the rtl takes the else branch. Beyond the frontend's constant folding no opt pass runs on it,
# so no X is turned into a constant.
case $MODE in
  rtl)
    DESIGN=("${RTL_FILES[@]}")
    ;;
  elaborated)
    if ! timeout "$LIMIT" yosys -q -l "$OUT/yosys.log" -p "
        read_verilog -lib ${MODELS[*]}
        read_slang ${RTL_FILES[*]} --top exec_cluster
        hierarchy -top exec_cluster
        proc -noopt
        memory_collect
        memory_map
        pmuxtree
        opt_clean
        write_verilog -noattr $OUT/exec_cluster.v" > /dev/null 2>&1; then
      tail -20 "$OUT/yosys.log"
      echo "fourstate: yosys failed" >&2
      exit 2
    fi
    DESIGN=("$RTL/exec_pkg.sv" "$OUT/exec_cluster.v")
    ;;
  *)
    echo "fourstate: mode is rtl or elaborated, not $MODE" >&2
    exit 2
    ;;
esac

# compile, where an unsupported construct counts as an error
if ! timeout "$LIMIT" iverilog -g2012 -o "$OUT/fourstate.vvp" -s fourstate_tb "${DESIGN[@]}" "${MODELS[@]}" \
    "$ROOT/sim/fourstate_tb.sv" > "$OUT/compile.log" 2>&1; then
  cat "$OUT/compile.log"
  echo "fourstate: compile failed" >&2
  exit 2
fi
if grep -q -i "sorry" "$OUT/compile.log"; then
  grep -i "sorry" "$OUT/compile.log"
  echo "fourstate: construct not supported by iverilog" >&2
  exit 2
fi

# run
timeout "$LIMIT" vvp -n "$OUT/fourstate.vvp" > "$OUT/fourstate.log" 2>&1
status=$?
sed -n "s/^fourstate: /fourstate $MODE: /p" "$OUT/fourstate.log"
if [ $status -eq 124 ]; then
  echo "fourstate: time-out after $LIMIT s" >&2
  exit 2
fi
if grep -q "^fourstate: FAIL" "$OUT/fourstate.log"; then
  exit 1
fi
if grep -q -E "^(ERROR|FATAL)" "$OUT/fourstate.log"; then
  grep -E "^(ERROR|FATAL)" "$OUT/fourstate.log" | head -20
  echo "fourstate: the simulation stopped on an error" >&2
  exit 2
fi
if [ $status -ne 0 ] || ! grep -q "^fourstate: PASS" "$OUT/fourstate.log"; then
  tail -20 "$OUT/fourstate.log"
  echo "fourstate: no closing line, vvp exit $status" >&2
  exit 2
fi
exit 0
