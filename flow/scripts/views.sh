#!/usr/bin/env bash
# usage: views.sh FOLDER CHECK_RULES LEVEL RESULTS RULES RULE_LOG [LEVEL RESULTS RULES RULE_LOG]...
set -euo pipefail

folder=$1
check_rules=$2
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "views: $*" >&2
  exit 1
}

# The views are gathered in a folder of their own and replace the old set only when every file is there, so a
# failed run never leaves a manifest beside files it does not describe.
partial=$folder.partial
rm -rf "$partial"
trap 'rm -rf "$partial"' EXIT
mkdir -p "$partial"

take() {
  [[ -s $1 ]] || fail "missing $1"
  cp "$1" "$partial/$2"
  files+=("$2")
}

files=()
levels=()
verdicts=()
sources=()
checks=()
estimates=()
while [[ $# -gt 0 ]]; do
  [[ $# -ge 4 ]] || fail "a level needs LEVEL RESULTS RULES RULE_LOG"
  level=$1
  results=$2
  rules=$3
  log=$4
  shift 4
  levels+=("$level")
  mkdir -p "$partial/$level"

  # layout, abstract and timing views
  take "$results/6_final.gds" "$level/$level.gds"
  take "$results/$level.lef" "$level/$level.lef"
  for corner in slow typ fast; do
    take "$results/${level}_$corner.lib" "$level/${level}_$corner.lib"
  done
  take "$results/6_final.v" "$level/$level.v"
  take "$results/6_final.spef" "$level/$level.spef"
  for mode in func shift; do
    take "$root/constraints/$level.$mode.sdc" "$level/$level.$mode.sdc"
  done

  # rule script, the same as the rule check's
  take "$rules" "$level/$level.rules.tcl"
  [[ -s $check_rules ]] || fail "missing $check_rules"
  cmp -s "$rules" "$check_rules" || fail "$rules differs from the rule check's $check_rules"

  # A check that could not run leaves no verdict, and a log older than the database belongs to an earlier layout.
  take "$log" "$level/$level.rule_check.log"
  database=$results/6_final.odb
  [[ -s $database ]] || fail "missing $database"
  [[ $log -nt $database ]] || fail "$log is older than $database"
  verdict=$(sed -n 's/^rule_check: \(PASS\|FAIL\)$/\1/p' "$log")
  [[ -n $verdict ]] || fail "$log ends without a verdict"
  verdicts+=("$level $verdict")
  checks+=("rule_check $level result $verdict")
  while read -r name result text; do
    checks+=("rule_check $level $name $result $text")
  done < <(sed -n 's/^rule_check \+\([a-z]\+\) \+\(pass\|FAIL\) \+/\1 \2 /p' "$log")
  sources+=("database $level $(stat -L -c %s "$database") $(sha256sum <"$database" | cut -d' ' -f1) ${database#"$root"/}")

  # estimates on the typical-only memory views
  sdc=$root/constraints/$level.func.sdc
  factor=$(sed -n 's/^set_timing_derate -late \([0-9.]\+\) -cell_delay \+[[$].*/\1/p' "$sdc")
  [[ $(wc -w <<<"$factor") -eq 1 ]] || fail "$sdc has no single late derate of the typical-only macros"
  percent=$(awk -v factor="$factor" 'BEGIN { printf "%g", (factor - 1) * 100 }')
  case $level in
    exec_partition)
      typical="fakeram_256x128"
      through="the bank macros (fakeram_256x128)"
      ;;
    exec_cluster)
      typical="fakeregfile_128x64 fakeram7_64x256 exec_partition"
      through="the queue (fakeregfile_128x64) and staging (fakeram7_64x256) macros and the partitions, whose views carry the bank macros (fakeram_256x128)"
      ;;
    *)
      fail "no typical-only macros known for $level"
      ;;
  esac
  for name in $typical; do
    grep -q "\*/$name\b" "$sdc" || fail "$sdc does not derate $name"
  done
  for corner in slow typ fast; do
    estimates+=("estimate $level/${level}_$corner.lib timing through $through, typical Liberty view only, derated by $percent% at this corner")
  done
done
[[ ${#levels[@]} -gt 0 ]] || fail "no level given"

# manifest
changes=$(git -C "$root" status --porcelain)
{
  echo "views ${levels[*]}"
  echo "commit $(git -C "$root" rev-parse HEAD)"
  if [[ -z $changes ]]; then
    echo "tree clean"
  else
    echo "tree modified"
    sed 's/^/change /' <<<"$changes"
  fi
  echo "built $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  printf '%s\n' "${sources[@]}"
  for file in "${files[@]}"; do
    echo "file $file $(stat -c %s "$partial/$file") $(sha256sum <"$partial/$file" | cut -d' ' -f1)"
  done
  printf '%s\n' "${checks[@]}"
  printf '%s\n' "${estimates[@]}"
} >"$partial/MANIFEST"

rm -rf "$folder"
mv "$partial" "$folder"
echo "views: ${#files[@]} files in $folder, rule check $(IFS=,; echo "${verdicts[*]}")"
