#!/bin/bash
# The released eight-carrier block: its synthesized netlist and routed DEF, built from the
# release commit in a clone of its own, must equal those of this checkout byte for byte.
set -euo pipefail

usage="usage: compare_released.sh COMMIT CLONE_DIR BLOCK_DIR [THREADS]"
commit=${1:?$usage}
clone=${2:?$usage}
block=${3:?$usage}
threads=${4:-8}
root=$(cd "$(dirname "$0")/.." && pwd)
design=vanderhoof_txm

# RELEASED BUILD
if [ ! -f "$clone/build/$design/final.def" ]; then
    rm -rf "$clone"
    git clone --quiet --no-checkout "$root" "$clone"
    git -C "$clone" checkout --quiet "$commit"
    # The release's own Makefile runs in a clean environment, so that nothing exported by
    # a calling make reaches its flow.
    env -i PATH="$PATH" HOME="${HOME:-/tmp}" TMPDIR=/tmp TERM="${TERM:-xterm}" \
        PDK_ROOT="${PDK_ROOT:-/opt/pdk}" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
        make -C "$clone" THREADS="$threads" build/$design/final.def > "$clone.log" 2>&1 \
        || { tail -20 "$clone.log"; echo "FAIL the release commit $commit did not build"; exit 1; }
fi

# COMPARISON
status=0
for file in synth/$design.v final.def; do
    released=$clone/build/$design/$file
    current=$block/$file
    for path in "$released" "$current"; do
        [ -s "$path" ] || { echo "FAIL $path is missing or empty"; exit 1; }
    done
    if cmp --silent "$released" "$current"; then
        echo "identical $file ($(sha256sum < "$current" | cut -c1-16), $(wc -c < "$current") bytes)"
    else
        echo "FAIL $file differs from the build of $commit: $(cmp "$released" "$current" 2>&1 | head -1)"
        status=1
    fi
done
exit $status
