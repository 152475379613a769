#!/bin/sh
# rewrites the stamp only when the content of its inputs changed, so make follows content, not dates
stamp=$1
shift
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp $stamp: missing input $input" >&2
    exit 1
  fi
done
sum=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
