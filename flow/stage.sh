#!/bin/sh
# stage.sh NAME STAMP LOG SETTINGS OUTPUTS INPUT... -- COMMAND...
# Runs COMMAND unless the stamp holds the hash of the settings and of every input's content and
# all outputs exist. An upstream stage's stamp is one of the inputs.
set -eu
name=$1
stamp=$2
log=$3
settings=$4
outputs=$5
shift 5
inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
[ "$#" -gt 1 ] || { echo "$name: no command given" >&2; exit 2; }
shift

sums=$(sha256sum $inputs)
hash=$(printf '%s\n%s\n' "$settings" "$(printf '%s\n' "$sums" | cut -d' ' -f1)" | sha256sum | cut -d' ' -f1)
fresh=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || fresh=no
for output in $outputs; do
  [ -f "$output" ] || fresh=no
done
if [ "$fresh" = yes ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
echo "$name: running, log in $log"
start=$(date +%s)
if "$@" > "$log" 2>&1; then
  echo "$hash" > "$stamp"
  echo "$name: done in $(( $(date +%s) - start )) s"
else
  tail -n 30 "$log"
  echo "$name: failed, see $log" >&2
  exit 1
fi
