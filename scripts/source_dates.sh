#!/bin/bash
# Dates each tracked file by the last commit on this branch that changed it

# The flow's makefiles judge a stage by file dates. A fresh checkout dates every file now, so
# the flow would start again from synthesis although build/ holds results of the same sources.
# Each file that is unchanged since HEAD gets the date of the last first-parent commit that
# changed it, so that a stage is redone only when its inputs' content has changed since it ran.
set -euo pipefail
cd "$(dirname "$0")/.."

if ! git rev-parse --verify -q HEAD > /dev/null; then
  echo "source dates: not a git checkout, dates left as they are"
  exit 0
fi

# Files changed against HEAD keep their own dates
declare -A edited
while IFS= read -r -d '' path; do
  edited["$path"]=1
done < <(git diff -z --name-only HEAD)

declare -A dated
stamp=""
count=0
while IFS= read -r line; do
  if [[ $line =~ ^@([0-9]+)$ ]]; then
    stamp=${BASH_REMATCH[1]}
    continue
  fi
  [ -n "$line" ] || continue
  [ -z "${dated[$line]:-}" ] || continue
  dated["$line"]=1
  if [ -z "${edited[$line]:-}" ] && [ -f "$line" ] && [ ! -L "$line" ]; then
    touch -m -d "@$stamp" "$line"
    count=$((count + 1))
  fi
done < <(git log --first-parent -m --format='@%ct' --name-only HEAD)
echo "source dates: $count files dated by their last commit"
