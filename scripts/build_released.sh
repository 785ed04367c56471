#!/bin/bash
# Builds files of a release commit in a clone of its own.
set -euo pipefail

usage="usage: build_released.sh COMMIT CLONE_DIR THREADS DESIGN FILE...
  FILE is a make target of the release commit, a path below the clone (build/vanderhoof_txm6/final.def)."
commit=${1:?$usage}
clone=${2:?$usage}
threads=${3:?$usage}
design=${4:?$usage}
shift 4
[ $# -gt 0 ] || { echo "$usage"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)

# CLONE
# One clone serves each release commit.
if [ ! -f "$clone/.released_commit" ] || [ "$(cat "$clone/.released_commit")" != "$commit" ]; then
    rm -rf "$clone"
    git clone --quiet --no-checkout "$root" "$clone"
    git -C "$clone" checkout --quiet "$commit"
    echo "$commit" > "$clone/.released_commit"
fi

# BUILD
# The clone's own Makefile runs in a clean environment, so that nothing exported by a
# calling make reaches its flow.
for file in "$@"; do
    [ -s "$clone/$file" ] && continue
    log="$clone.$(basename "$(dirname "$file")").$(basename "$file").log"
    env -i PATH="$PATH" HOME="${HOME:-/tmp}" TMPDIR=/tmp TERM="${TERM:-xterm}" \
        PDK_ROOT="${PDK_ROOT:-/opt/pdk}" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
        make -C "$clone" DESIGN="$design" THREADS="$threads" "$file" > "$log" 2>&1 \
        || { tail -20 "$log"; echo "FAIL the release commit $commit did not build $file"; exit 1; }
    [ -s "$clone/$file" ] || { echo "FAIL the release commit $commit built no $file"; exit 1; }
done
