#!/usr/bin/env bash
# ============================================================================
# stage.sh : reruns a flow stage when its inputs' content changes
# ============================================================================
# stage.sh STAMP OUTPUT INPUT... -- COMMAND...
# The stamp holds a hash of every input's content and of the command line. The
# stage is skipped while the stamp matches and its output exists. An input
# FILE@TITLE counts only the section of FILE under that ruled title, so that a
# placement setting does not rerun synthesis.
set -euo pipefail

stamp=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

section() {
  awk -v title="# $2" '
    /^# -{20,}/ { if (inside && seen) exit; next }
    $0 == title  { inside = 1; next }
    inside       { seen = 1; print }
  ' "$1"
}

digest() {
  for input in "${inputs[@]}"; do
    file=${input%@*}
    [ -f "$file" ] || { echo "stage: missing input $file" >&2; exit 1; }
    if [ "$file" = "$input" ]; then
      sha256sum < "$file"
    else
      printf '%s\n' "$input"
      section "$file" "${input#*@}" | sha256sum
    fi
  done
  printf '%s\n' "$@"
}

hash=$(digest "$@" | sha256sum | awk '{print $1}')
name=$(basename "$stamp" .stamp)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: up to date"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
"$@"
[ -f "$output" ] || { echo "stage $name: no $output" >&2; exit 1; }
echo "$hash" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
