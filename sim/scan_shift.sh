#!/bin/bash
set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)

# exit 1 for a chain that mismatches its report, 2 for a run that could not be made
if [ $# -lt 4 ]; then
  echo "usage: scan_shift.sh partition OUT_DIR PARTITION_ODB PARTITION_CHAINS [DAMAGE_TCL]" >&2
  echo "       scan_shift.sh cluster OUT_DIR CLUSTER_ODB CLUSTER_CHAINS PARTITION_ODB PARTITION_CHAINS" >&2
  exit 2
fi
LEVEL=$1
OUT=$2
LIMIT=${SCAN_TIMEOUT:-1800}
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
PART_CHAINS=$(sed -n 's/^ *localparam int PART_SCAN_CHAINS = \([0-9]*\);.*/\1/p' "$ROOT/rtl/exec_pkg.sv")
TOP_CHAINS=$(sed -n 's/^ *localparam int TOP_SCAN_CHAINS = \([0-9]*\);.*/\1/p' "$ROOT/rtl/exec_pkg.sv")

fail() {
  echo "scan: $*" >&2
  exit 2
}

[ -n "$PART_CHAINS" ] && [ -n "$TOP_CHAINS" ] || fail "no chain counts in rtl/exec_pkg.sv"

case $LEVEL in
  partition)
    [ $# -ge 4 ] || fail "partition needs OUT_DIR PARTITION_ODB PARTITION_CHAINS"
    DATABASES=("$3")
    REPORTS=("$4")
    DAMAGE=${5:-}
    COUNTS=("$PART_CHAINS")
    CHAINS=$PART_CHAINS
    ;;
  cluster)
    [ $# -ge 6 ] || fail "cluster needs OUT_DIR CLUSTER_ODB CLUSTER_CHAINS PARTITION_ODB PARTITION_CHAINS"
    DATABASES=("$3" "$5")
    REPORTS=("$4" "$6" "$6" "$6" "$6")
    DAMAGE=""
    COUNTS=("$TOP_CHAINS" "$PART_CHAINS" "$PART_CHAINS" "$PART_CHAINS" "$PART_CHAINS")
    CHAINS=$((TOP_CHAINS + 4 * PART_CHAINS))
    ;;
  *)
    fail "level is partition or cluster, not $LEVEL"
    ;;
esac

for file in "${DATABASES[@]}" "${REPORTS[@]}" $DAMAGE; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$OUT"
mkdir -p "$OUT"

# expected lengths, every chain of each report in scan_out order
: > "$OUT/expected.hex"
for index in "${!REPORTS[@]}"; do
  report=${REPORTS[$index]}
  if ! awk -v chains="${COUNTS[$index]}" '
      /^#/ || NF == 0 { next }
      NF != 7 || $1 !~ /^[0-9]+$/ || $5 !~ /^[0-9]+$/ || $2 != "scan_in[" $1 "]" || $3 != "scan_out[" $1 "]" {
        print "unparsed line: " $0 > "/dev/stderr"
        bad = 1
        next
      }
      {
        if ($1 in length_of) {
          print "chain " $1 " listed twice" > "/dev/stderr"
          bad = 1
        }
        if ($1 >= chains) {
          print "chain " $1 " beyond " chains > "/dev/stderr"
          bad = 1
        }
        length_of[$1] = $5
      }
      END {
        for (c = 0; c < chains; c++) {
          if (c in length_of) {
            printf "%x\n", length_of[c]
          } else {
            print "chain " c " missing" > "/dev/stderr"
            bad = 1
          }
        }
        exit bad
      }' "$report" >> "$OUT/expected.hex"; then
    fail "bad chain report $report"
  fi
done

# combinational cells from the kit, renamed for each threshold voltage
for vt in L R SL; do
  for group in AO OA SIMPLE INVBUF; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$KIT/asap7sc7p5t_${group}_RVT_TT_201020.v" || fail "no kit model $group"
  done
done > "$OUT/asap7_combinational.v"

# netlists, the damage applied to the partition's copy in memory only
NETLISTS=()
for index in "${!DATABASES[@]}"; do
  netlist=$OUT/netlist_$index.v
  if ! SCAN_DB=${DATABASES[$index]} SCAN_NETLIST=$netlist SCAN_DAMAGE=$DAMAGE \
      timeout "$LIMIT" openroad -no_init -exit "$ROOT/sim/scan_netlist.tcl" > "$OUT/netlist_$index.log" 2>&1 \
      || [ ! -s "$netlist" ]; then
    tail -20 "$OUT/netlist_$index.log"
    fail "netlist export from ${DATABASES[$index]} failed"
  fi
  NETLISTS+=("$netlist")

  # every scan flop of the database must be on a chain of its report
  flops=$(sed -n 's/^scan flops //p' "$OUT/netlist_$index.log")
  chained=$(awk '!/^#/ && NF { total += $5 } END { print total + 0 }' "${REPORTS[$index]}")
  echo "scan $LEVEL: ${DATABASES[$index]##*/results/}: $flops scan flops, $chained in the chains of its report"
  if [ -z "$flops" ] || [ "$flops" -ne "$chained" ]; then
    echo "scan: FAIL, the chains of ${REPORTS[$index]} hold $chained flops, the database ${flops:-no count}" >&2
    exit 1
  fi
done

DEFINES=()
[ "$LEVEL" = cluster ] && DEFINES=(-DSCAN_CLUSTER)

# compile, where an unsupported construct counts as an error
if ! timeout "$LIMIT" iverilog -g2012 -o "$OUT/scan.vvp" -s scan_shift_tb "${DEFINES[@]}" \
    -Pscan_shift_tb.CHAINS=$CHAINS -Pscan_shift_tb.EXPECTED="\"$OUT/expected.hex\"" \
    "$ROOT/sim/scan_shift_tb.sv" "${NETLISTS[@]}" "$OUT/asap7_combinational.v" "$ROOT/sim/asap7_sequential.v" \
    "$ROOT"/models/*.v > "$OUT/compile.log" 2>&1; then
  head -40 "$OUT/compile.log"
  fail "compile failed"
fi
if grep -q -i "sorry" "$OUT/compile.log"; then
  grep -i "sorry" "$OUT/compile.log" | head
  fail "construct not supported by iverilog"
fi

# run
timeout "$LIMIT" vvp -n "$OUT/scan.vvp" > "$OUT/scan.log" 2>&1
status=$?
sed -n "s/^scan: /scan $LEVEL: /p" "$OUT/scan.log"
[ $status -eq 124 ] && fail "time-out after $LIMIT s"
grep -q "^scan: FAIL" "$OUT/scan.log" && exit 1
if [ $status -ne 0 ] || ! grep -q "^scan: PASS, $CHAINS chains" "$OUT/scan.log"; then
  tail -20 "$OUT/scan.log"
  fail "no closing line, vvp exit $status"
fi
exit 0
