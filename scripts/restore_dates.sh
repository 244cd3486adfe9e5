#!/usr/bin/env bash
# Set each committed file's time to that of the last commit that changed it,
# so that make redoes a stage after a fresh checkout only where its inputs'
# content has changed since the build was made. Files with uncommitted edits
# keep their own time.
set -euo pipefail
cd "$(dirname "$0")/.."

modified=$(git status --porcelain | cut -c4-)

git ls-files -z | while IFS= read -r -d '' file; do
  if grep -qxF -- "$file" <<< "$modified"; then
    continue
  fi
  stamp=$(git log -1 --format=%ct -- "$file")
  touch -h -d "@$stamp" -- "$file"
done
