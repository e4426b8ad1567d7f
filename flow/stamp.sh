#!/bin/sh
stamp=$1
text=$2
shift 2
{
  printf '%s\n' "$text"
  sha256sum "$@"
} > "$stamp.new" || exit 1
# Only a change of settings or content rewrites the stamp, so make redoes a
# stage on content, never on dates.
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv -f "$stamp.new" "$stamp"
fi
