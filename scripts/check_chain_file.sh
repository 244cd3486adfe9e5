#!/usr/bin/env bash
# The committed chain definition must equal the one that the stitching wrote
# for the layout just built, less its first line.
set -euo pipefail
committed=$1
built=$2
test -f "$committed" || { echo "$committed is missing"; exit 1; }
test -f "$built" || { echo "$built is missing"; exit 1; }
if tail -n +2 "$committed" | cmp -s - "$built"; then
  echo "$committed: $(($(wc -l < "$built") - 1)) flops, as stitched"
else
  echo "$committed differs from $built: run make chains and commit it"
  exit 1
fi
