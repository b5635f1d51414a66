#!/bin/sh
# Content stamp
# Writes the hashes of the given files into STAMP, and touches STAMP only when they differ from what it holds.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: $stamp changed"
fi
