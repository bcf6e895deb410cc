#!/usr/bin/env bash
# Rewrites a stamp file only when the content of its inputs changes, so that
# make redoes a stage for a changed input and not for a new checkout's dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  echo "TAPS=${TAPS:-2}"
  for file in "$@"; do
    echo "$file $(sha256sum < "$file" | cut -d' ' -f1)"
  done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
