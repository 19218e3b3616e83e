#!/bin/bash
set -euo pipefail
stamp=$1
command=$2
shift 2

# The stamp holds a hash of the inputs' names and content, never their dates.
hash=$(for input in "$@"; do printf '%s\n' "$input"; cat "$input"; done | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$stamp"): inputs unchanged"
  # A later commit whose clean tree gives the stage the same inputs is noted in a file of
  # its own beside the stamp, so that the hand-off can name one commit for every stage while
  # the commit file keeps the commit and time of the run that built it.
  if [ -f "$stamp.commit" ] && [ -z "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
    current="$(git rev-parse HEAD 2>/dev/null || echo unknown) clean"
    grep -qxF "$current" "$stamp.current" 2>/dev/null || echo "$current" >> "$stamp.current"
  fi
  exit 0
fi

rm -f "$stamp" "$stamp.commit" "$stamp.current"
bash -c "$command"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"

# The commit that built the stage, and whether tracked files differed from it.
state=clean
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  state=modified
fi
echo "$(git rev-parse HEAD 2>/dev/null || echo unknown) $state" > "$stamp.commit"
