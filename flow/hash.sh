#!/bin/sh
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for f in "$@"; do printf '%s ' "$f"; sha256sum < "$f"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
