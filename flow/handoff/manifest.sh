#!/usr/bin/env bash
set -euo pipefail
folder=$1
sources=$2
shift 2

# The commit is the last one that changed a source path, and a tree with uncommitted
# changes under those paths is marked dirty.
read -r -a paths <<< "$sources"
commit=$(git log -1 --format=%H -- "${paths[@]}")
if [ -z "$commit" ]; then
    echo "manifest: no commit changed ${paths[*]}" >&2
    exit 1
fi
if [ -n "$(git status --porcelain -- "${paths[@]}")" ]; then
    commit="$commit dirty"
fi

echo "commit $commit"
cd "$folder"
sha256sum "$@"
