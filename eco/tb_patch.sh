#!/bin/sh
# Writes eco/tb.patch from an edited copy of tb/: sh eco/tb_patch.sh COPY_OF_TB
set -e
copy=$(cd "$1" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir "$work/a" "$work/b"
cp -r tb "$work/a/tb"
cp -r "$copy" "$work/b/tb"

# diff exits 1 when the trees differ
(cd "$work" && diff -ruN a/tb b/tb || test $? -eq 1) | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > eco/tb.patch
