#!/bin/sh
# Run one flow stage unless the content of its inputs is unchanged.
# usage: stage.sh STAMP LOG INPUT... -- COMMAND...
set -eu

stamp=$1
log=$2
shift 2
inputs=""
while [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
shift

name=$(basename "$stamp" .stamp)
for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "$name: input $input is missing" >&2
        exit 1
    fi
done

# the command line counts as an input, so that a changed setting reruns the stage
hash=$({
    printf '%s\n' "$*"
    for input in $inputs; do
        printf '%s\n' "$input"
        cat "$input"
    done
} | sha256sum | cut -d ' ' -f 1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
if ! /usr/bin/time -v -o "$log.time" "$@" > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    echo "$name: failed" >&2
    exit 1
fi
grep -E "Elapsed|Maximum resident" "$log.time" | sed "s/^[[:space:]]*/$name: /"
echo "$hash" > "$stamp"
