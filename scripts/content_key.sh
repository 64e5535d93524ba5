#!/bin/sh
# Usage: content_key.sh KEYFILE FILE...
# Rewrites KEYFILE only when the names or contents of the files have changed, so that make sees a
# newer date on it only then and redoes a stage for a change of content, never for a touched file.
set -eu
key=$1
shift
for file in "$@"; do
  [ -f "$file" ] || { echo "content_key.sh: $file is missing" >&2; exit 1; }
done
new=$(for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done | sha256sum | cut -d' ' -f1)
if [ -f "$key" ] && [ "$(cat "$key")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$key")"
echo "$new" > "$key"
