#!/bin/sh
# Rewrite a stage's input stamp only when its inputs have changed, so that make compares content, not dates.
# An argument that names a file stands for the file's content; any other argument (a setting) stands for itself.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for input in "$@"; do
  if [ -f "$input" ]; then
    printf '%s %s\n' "$input" "$(sha256sum < "$input")"
  else
    printf '%s\n' "$input"
  fi
done)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  printf '%s\n' "$new" > "$stamp"
fi
