#!/bin/bash
# Passes when the two files named have the same content, and fails when either is missing or
# they differ, with the first differing line
set -u
if [ $# -ne 2 ]; then
    echo "usage: same_file.sh FILE FILE" >&2
    exit 2
fi
for file in "$1" "$2"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
if cmp -s "$1" "$2"; then
    echo "PASS: $1 and $2 are the same ($(sha256sum < "$1" | cut -c1-16))"
    exit 0
fi
echo "FAIL: $1 and $2 differ; first difference:"
diff "$1" "$2" | head -n 6
exit 1
