#!/bin/sh
# Content stamp of a stage's inputs
# The stamp file is rewritten only when the sum of its inputs changes, so make redoes a stage on content, not dates.
stamp=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
sum=$(for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .sum) changed"
fi
