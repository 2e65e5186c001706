#!/bin/sh
# Content stamp for make
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# rewrite the stamp only when a checksum changes, so that a new date alone reruns nothing
md5sum -- "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: inputs of $(basename "$stamp") changed"
fi
