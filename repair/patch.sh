#!/bin/sh
# Writes repair/rtl.patch or repair/tb.patch from an edited copy of release
# 1.4's sources (rtl/ or tb/ with eco/rtl.patch or eco/tb.patch applied):
#   sh repair/patch.sh rtl|tb EDITED_FOLDER
set -e
kind=$1
case "$kind" in rtl|tb) ;; *) echo "patch.sh: rtl or tb, not '$kind'"; exit 1 ;; esac
copy=$(cd "$2" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir "$work/a" "$work/b"
cp -r "$kind" "$work/a/$kind"
patch -s -p1 -d "$work/a" < "eco/$kind.patch"
cp -r "$copy" "$work/b/$kind"

# diff exits 1 when the trees differ
(cd "$work" && diff -ruN "a/$kind" "b/$kind" || test $? -eq 1) \
    | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > "repair/$kind.patch"
