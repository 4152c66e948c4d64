#!/bin/sh
# rewrite a stage's stamp only when the content of its inputs changes, so that make
# redoes the stage on a changed input and not on a newer date
set -e
stamp=$1
shift
sum=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
fi
