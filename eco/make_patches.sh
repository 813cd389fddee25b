#!/usr/bin/env bash
# Writes the ECO patches against the current tree, with their case files regenerated.
#
#   eco/make_patches.sh                       refresh eco/eco1 and eco/eco2 from their source patches
#   eco/make_patches.sh BASE EDIT1 EDIT2      take the source changes from edited copies of the tree
#
# Each ECO has a source patch (RTL, model, bench, documents) and a cases patch that
# model/gen_cases.py writes in the patched tree. ECO 2 applies on top of ECO 1.
set -euo pipefail

root=$(git rev-parse --show-toplevel)
cd "$root"
work=$(realpath -m "${ECO_PATCH_WORK:-build/eco/patches}")
rm -rf "$work"
mkdir -p "$work"

# Tracked files of the checkout, as the working tree has them
copy_tree() {
    mkdir -p "$1"
    git ls-files -z | grep -zv '^eco/' | xargs -0 cp --parents -t "$1"
}

# Unified diff of two trees, with a/ and b/ prefixes for patch -p1 and no time stamps
tree_diff() {
    local from=$1 to=$2
    shift 2
    rm -rf "$work/a" "$work/b"
    ln -s "$(realpath "$from")" "$work/a"
    ln -s "$(realpath "$to")" "$work/b"
    (cd "$work" && diff -ruN -x __pycache__ -x '*.pyc' -x build "$@") \
        | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' || [ "${PIPESTATUS[0]}" -eq 1 ]
    rm "$work/a" "$work/b"
}

source_patch() {
    tree_diff "$1" "$2" -x cases a b
}

cases_patch() {
    tree_diff "$1" "$2" a/tests/cases b/tests/cases
}

regenerate() {
    (cd "$1" && python3 model/gen_cases.py > gen_cases.log) || {
        cat "$1/gen_cases.log"
        echo "make_patches: model/gen_cases.py failed in $1" >&2
        exit 1
    }
    rm -f "$1/gen_cases.log"
}

# A source patch that no longer applies is applied as far as it goes, and the
# copies are kept, so that the rejected hunks can be redone by hand there and the
# patches made again from the copies alone.
apply() {
    local tree=$1 patch=$2
    if ! (cd "$tree" && patch -p1 --forward --no-backup-if-mismatch --quiet < "$patch"); then
        echo "make_patches: $patch does not apply to the current tree, hunks rejected in:" >&2
        (cd "$tree" && find . -name '*.rej' -printf '  %P\n') >&2
        echo "make_patches: redo them in $work/base, $work/eco1 and $work/eco2 (ECO 2 on a copy of ECO 1)," >&2
        echo "  delete the .rej files there, and run" >&2
        echo "  ECO_PATCH_WORK=OTHER_FOLDER eco/make_patches.sh $work/base $work/eco1 $work/eco2" >&2
        exit 1
    fi
}

# Source changes
copy_tree "$work/base"
if [ $# -eq 3 ]; then
    source_patch "$1" "$2" > "$work/eco1.source"
    source_patch "$2" "$3" > "$work/eco2.source"
elif [ $# -eq 0 ]; then
    cp eco/eco1/1-source.patch "$work/eco1.source"
    cp eco/eco2/1-source.patch "$work/eco2.source"
else
    echo "usage: eco/make_patches.sh [BASE EDIT1 EDIT2]" >&2
    exit 2
fi

# ECO 1 on the base
cp -a "$work/base" "$work/eco1"
apply "$work/eco1" "$work/eco1.source"
regenerate "$work/eco1"

# ECO 2 on ECO 1
cp -a "$work/eco1" "$work/eco2"
apply "$work/eco2" "$work/eco2.source"
regenerate "$work/eco2"

mkdir -p eco/eco1 eco/eco2
source_patch "$work/base" "$work/eco1" > eco/eco1/1-source.patch
cases_patch "$work/base" "$work/eco1" > eco/eco1/2-cases.patch
source_patch "$work/eco1" "$work/eco2" > eco/eco2/1-source.patch
cases_patch "$work/eco1" "$work/eco2" > eco/eco2/2-cases.patch

for patch in eco/eco1/*.patch eco/eco2/*.patch; do
    printf '%-26s %5d lines, %s\n' "$patch" "$(wc -l < "$patch")" \
        "$(grep -c '^+++ ' "$patch") files"
done
