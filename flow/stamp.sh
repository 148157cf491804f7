#!/bin/sh
# ===========================================================================
# stamp.sh  Renew a stage stamp when its inputs' content changes
# ===========================================================================
# stamp.sh STAMP FILE..

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Missing inputs stop the build
for file in "$@"; do
  if [ ! -r "$file" ]; then
    echo "stamp: $file is missing" >&2
    exit 1
  fi
done

digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

# The stamp keeps its date while nothing changed, so make skips the stage
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
echo "$digest" > "$stamp"
