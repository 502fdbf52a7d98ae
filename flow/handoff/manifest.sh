#!/usr/bin/env bash
set -euo pipefail
folder=$1
release=$2
design_sources=$3
flow_sources=$4
baseline=$5
shift 5

# Each commit is the last one that changed its paths, and a tree with uncommitted changes
# under them is marked dirty.
last_commit() {
    local commit
    read -r -a paths <<< "$1"
    commit=$(git log -1 --format=%H -- "${paths[@]}")
    if [ -z "$commit" ]; then
        echo "manifest: no commit changed ${paths[*]}" >&2
        exit 1
    fi
    if [ -n "$(git status --porcelain -- "${paths[@]}")" ]; then
        commit="$commit dirty"
    fi
    echo "$commit"
}

# Each file is marked against the baseline release's manifest: same, changed or new, and
# the baseline's files that are gone are listed last.
baseline_name=$(sed -n 's/^release //p' "$baseline")
[ -n "$baseline_name" ] || baseline_name=1.0
echo "release $release"
echo "design $(last_commit "$design_sources")"
echo "flow $(last_commit "$flow_sources")"
(cd "$folder" && sha256sum "$@") | while read -r sum file; do
    old=$(awk -v file="$file" '$2 == file {print $1}' "$baseline")
    if [ -z "$old" ]; then
        status=new
    elif [ "$old" = "$sum" ]; then
        status=same
    else
        status=changed
    fi
    echo "$sum  $file  $status since $baseline_name"
done
awk 'NF >= 2 && $1 ~ /^[0-9a-f]{64}$/ {print $2}' "$baseline" | while read -r file; do
    if [ ! -e "$folder/$file" ] || ! printf '%s\n' "$@" | grep -qxF "$file"; then
        echo "gone  $file  since $baseline_name"
    fi
done
