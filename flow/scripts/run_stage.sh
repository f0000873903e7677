#!/usr/bin/env bash
# usage: run_stage.sh OUTPUT INPUT... -- COMMAND...
set -euo pipefail

output=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
shift
stamp=${output%.*}.inputs

digest=$(
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      printf '%s %s\n' "$(sha256sum <"$input" | cut -d' ' -f1)" "$(basename "$input")"
    done
  } | sha256sum | cut -d' ' -f1
)

if [[ -f $output && -f $stamp && $(<"$stamp") == "$digest" ]]; then
  echo "$(basename "$output"): inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
"$@"
[[ -f $output ]] || { echo "$(basename "$output") was not made" >&2; exit 1; }
echo "$digest" >"$stamp"
