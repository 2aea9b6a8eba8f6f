#!/bin/sh
set -e
stamp=$1
shift
settings=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  settings="$settings $1"
  shift
done
shift

# The stamp changes only with the contents of the inputs and the settings, never with their dates.
list=$(mktemp)
trap 'rm -f "$list"' EXIT
echo "$settings" > "$list"
for file in "$@"; do
  sha256sum "$file" >> "$list"
done
digest=$(sha256sum < "$list" | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
