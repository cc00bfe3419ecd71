#!/bin/sh
# Stage runner keyed on content
#   stage.sh NAME STAMP "INPUTS" "OUTPUTS" COMMAND...
# The stage runs only when the hash of its input files' contents and of its command differs from
# the one stored in STAMP, or when an output is missing. File dates are never consulted.
set -eu
name=$1 stamp=$2 inputs=$3 outputs=$4
shift 4

# Hash the inputs and the command
hash=$( {
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "$name: input $file is missing" >&2
      exit 1
    fi
    printf '%s ' "$file"
    sha256sum < "$file"
  done
  printf '%s\n' "$*"
} | sha256sum | cut -c1-64 )

# Take the build folder's lock, so that two runs never share one stage
mkdir -p "$(dirname "$stamp")"
exec 9> "$(dirname "$stamp")/.stage.lock"
if ! flock -n 9; then
  echo "$name: another run holds $(dirname "$stamp"), waiting"
  flock 9
fi

# Skip the stage when nothing changed
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  complete=yes
  for file in $outputs; do
    [ -f "$file" ] || complete=no
  done
  if [ $complete = yes ]; then
    echo "$name: inputs unchanged ($(echo "$hash" | cut -c1-12)), kept"
    exit 0
  fi
fi

# Run it and record the hash
echo "$name: running ($(echo "$hash" | cut -c1-12))"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "$name: $file was not written" >&2
    exit 1
  fi
done
echo "$hash" > "$stamp"
echo "$name: done"
