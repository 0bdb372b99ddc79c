#!/bin/sh
# ============================================================================
# stamp.sh : rewrite a stage stamp only when its inputs' content changes
# ============================================================================
# stamp.sh STAMP FILE.. [-- WORD..]

stamp=$1
shift
list=$(mktemp)
trap 'rm -f "$list"' EXIT

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stamp.sh: missing input $1" >&2
        exit 1
    fi
    printf '%s %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1" >> "$list"
    shift
done
[ "$1" = "--" ] && shift
printf '%s\n' "$@" >> "$list"
sum=$(sha256sum < "$list" | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
fi
