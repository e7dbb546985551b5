#!/bin/bash
# Content-hashed stage runner

set -o pipefail

# stage.sh NAME STAMP LOG INPUT... -- COMMAND...

name=$1
stamp=$2
log=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ "$1" != "--" ] || [ $# -lt 2 ]; then
  echo "stage $name: no command given" >&2
  exit 2
fi
shift

# Hash the inputs and the command
# A stage lists the previous stage's stamp among its inputs, so a change reruns every later stage.
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage $name: missing input $input" >&2
    exit 1
  fi
done
hash=$( { sha256sum "${inputs[@]}" | cut -d' ' -f1; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: up to date"
  exit 0
fi

# Under make -n a recursive make only prints its recipe, so the stage is not run and its stamp
# is left as it was (the first word of MAKEFLAGS holds make's one-letter flags)
flags=${MAKEFLAGS%% *}
if [ -n "$flags" ] && [ "${flags#-}" = "$flags" ] && [ "${flags#*=}" = "$flags" ] && [ "${flags//[^n]/}" ]; then
  echo "stage $name: out of date, not run under make -n"
  exit 0
fi

# Run the stage
echo "stage $name: running, log $log"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
start=$(date +%s)
if ! "$@" 2>&1 | tee "$log"; then
  echo "stage $name: FAILED, see $log" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
