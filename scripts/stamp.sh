#!/usr/bin/env bash
# Rewrites a stamp file only when the names or contents of the files behind it change,
# so that make redoes a stage after a real edit and not after a fresh checkout.
set -eu
stamp=$1
shift
sum=$(for file in "$@"; do
  printf '%s\n' "$file"
  sha256sum < "$file"
done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  printf '%s\n' "$sum" > "$stamp"
fi
