#!/bin/sh
# Content stamp

# Write the hash of a text and of the files' contents into the stamp, and
# leave the stamp untouched when the hash is unchanged, so that make redoes a
# stage only when the content of its inputs changes.
# Usage: stamp.sh STAMP TEXT FILE...
set -eu
stamp=$1
text=$2
shift 2
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done
new=$( { printf '%s\n' "$text"; cat "$@" </dev/null; } | sha256sum | cut -d' ' -f1)
old=$(cat "$stamp" 2>/dev/null || true)
if [ "$new" != "$old" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$new" >"$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
