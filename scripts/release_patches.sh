#!/bin/sh
# Writes the change of the current sources since a release commit as the patches of one folder of
# eco/: rtl.patch, model.patch, bench.patch (tb/) and tests.patch (tests/*.v), each left out where
# that part has not changed. make takes them off a copy of the current sources to derive the
# sources of that release (see "Sources of each release" in the Makefile).
#
# usage: scripts/release_patches.sh RELEASE_COMMIT FOLDER
# The patches of eco/r1_3 come from: scripts/release_patches.sh 226e9fb eco/r1_3
# and those of eco/r1_5 from: scripts/release_patches.sh daa6668 eco/r1_5
set -eu
base=$1
out=$2
cd "$(git rev-parse --show-toplevel)"
git rev-parse --verify -q "$base^{commit}" > /dev/null || { echo "release_patches.sh: no commit $base" >&2; exit 1; }
mkdir -p "$out"
write() {
    name=$1
    shift
    git diff --no-color --no-ext-diff "$base" -- "$@" > "$out/$name.patch"
    if [ ! -s "$out/$name.patch" ]; then
        rm -f "$out/$name.patch"
    fi
}
write rtl rtl
write model model
write bench tb
write tests $(cd tests && ls *.v | sed 's|^|tests/|')
ls -l "$out"/*.patch
