#!/usr/bin/env bash
# Stamp of a stage's inputs for make
#   stamp.sh [--dry-run] [--output FILE] STAMP SETTINGS INPUT..
# An input is a file, or FILE:STAMP for a file that another stage writes.

set -euo pipefail

dry_run=0
output=
while [ $# -gt 0 ]; do
    case $1 in
    --dry-run) dry_run=1; shift ;;
    --output) output=$2; shift 2 ;;
    *) break ;;
    esac
done
stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
new=$stamp.new
trap 'rm -f "$new"' EXIT

# Files that their stage writes again in this run
due() {
    local file=$1 writer=$2 target
    target=$(sed -n 's/^output //p' "$writer" 2> /dev/null)
    [ ! -e "$file" ] || [ "$writer" -nt "$file" ] ||
        { [ -n "$target" ] && { [ ! -e "$target" ] || [ "$writer" -nt "$target" ]; }; }
}

# Settings and file hashes
# In a dry run a file whose stage is due to run is marked pending, because its old
# hash would hide the change from the stages after it.
pending=0
{
    echo "settings $settings"
    if [ -n "$output" ]; then
        echo "output $output"
    fi
    for input in "$@"; do
        file=${input%%:*}
        writer=${input#"$file"}
        writer=${writer#:}
        if [ $dry_run -eq 1 ] && [ -n "$writer" ] && due "$file" "$writer"; then
            echo "pending  $file"
            pending=1
        else
            sha256sum "$file"
        fi
    done
} > "$new"

# Stamp of the last real run
# A dry run keeps it aside, and a later run that finds the same inputs again puts it
# back with its date. Otherwise make -n with an override, or an edit that is checked
# with make -n and then undone, would redo the stage.
saved=$stamp.before-dry-run
if [ -e "$saved" ] && cmp -s "$new" "$saved"; then
    mv "$saved" "$stamp"
    exit 0
fi
if cmp -s "$new" "$stamp"; then
    if [ $dry_run -eq 0 ]; then
        rm -f "$saved"
    fi
    exit 0
fi

# Outputs from before the stamps
# A stage without a stamp keeps an output that is newer than every input, as make
# did by date. The new stamp takes the date of the newest input, so that it is older
# than each output of the stage, the side outputs included.
if [ ! -e "$stamp" ] && [ -n "$output" ] && [ -e "$output" ] && [ $# -gt 0 ] && [ $pending -eq 0 ]; then
    newest=${1%%:*}
    for input in "$@"; do
        if [ "${input%%:*}" -nt "$newest" ]; then
            newest=${input%%:*}
        fi
    done
    if ! [ "$newest" -nt "$output" ]; then
        touch -r "$newest" "$new"
        echo "$stamp: $output taken as up to date"
    fi
elif [ -e "$stamp" ]; then
    previous=$stamp
    if [ -e "$saved" ]; then
        previous=$saved
    fi
    changed=$({ diff "$previous" "$new" || true; } |
        awk '/^[<>]/ {name = $2 == "settings" || $2 == "output" ? $2 : $3; if (!seen[name]++) print name}')
    echo "$stamp:" $changed changed
fi

if [ $dry_run -eq 0 ]; then
    rm -f "$saved"
elif [ -e "$stamp" ] && [ ! -e "$saved" ]; then
    mv "$stamp" "$saved"
fi
mv "$new" "$stamp"
