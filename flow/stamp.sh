#!/bin/sh
stamp=$1
text=$2
shift 2
# The stamp holds the settings and the hash of each input's content, in the
# order given, but not the inputs' paths, so a stage is redone when content
# changes, not when the same files are read from another build folder.
{
  printf '%s\n' "$text"
  for file in "$@"; do
    hash=$(sha256sum < "$file") || exit 1
    printf '%s\n' "${hash%% *}"
  done
} > "$stamp.new" || exit 1
# Only a change of settings or content rewrites the stamp, so make redoes a
# stage on content, never on dates.
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv -f "$stamp.new" "$stamp"
fi
