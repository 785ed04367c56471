#!/bin/bash
# A released layout: its synthesized netlist and routed DEF, built from the release commit in
# a clone of its own, must equal those of this checkout byte for byte.
set -euo pipefail

usage="usage: compare_released.sh COMMIT CLONE_DIR BLOCK_DIR [THREADS [DESIGN [LAYOUT]]]
  DESIGN is the design to build (vanderhoof_txm), LAYOUT its folder under build/ (DESIGN).
  The ECO layout (LAYOUT vanderhoof_txm_eco) is compared by its routed DEF alone, since its
  netlist is that of the frozen design."
commit=${1:?$usage}
clone=${2:?$usage}
block=${3:?$usage}
threads=${4:-8}
design=${5:-vanderhoof_txm}
layout=${6:-$design}
root=$(cd "$(dirname "$0")/.." && pwd)

files="synth/$design.v final.def"
[ "$layout" = "${design}_eco" ] && files="final.def"

# RELEASED BUILD
# One clone serves each release commit. Its own Makefile runs in a clean environment, so
# that nothing exported by a calling make reaches its flow.
if [ ! -f "$clone/.released_commit" ] || [ "$(cat "$clone/.released_commit")" != "$commit" ]; then
    rm -rf "$clone"
    git clone --quiet --no-checkout "$root" "$clone"
    git -C "$clone" checkout --quiet "$commit"
    echo "$commit" > "$clone/.released_commit"
fi
if [ ! -f "$clone/build/$layout/final.def" ]; then
    env -i PATH="$PATH" HOME="${HOME:-/tmp}" TMPDIR=/tmp TERM="${TERM:-xterm}" \
        PDK_ROOT="${PDK_ROOT:-/opt/pdk}" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
        make -C "$clone" DESIGN="$design" THREADS="$threads" "build/$layout/final.def" > "$clone.$layout.log" 2>&1 \
        || { tail -20 "$clone.$layout.log"; echo "FAIL the release commit $commit did not build $layout"; exit 1; }
fi

# COMPARISON
status=0
for file in $files; do
    released=$clone/build/$layout/$file
    current=$block/$file
    for path in "$released" "$current"; do
        [ -s "$path" ] || { echo "FAIL $path is missing or empty"; exit 1; }
    done
    if cmp --silent "$released" "$current"; then
        echo "identical $layout $file ($(sha256sum < "$current" | cut -c1-16), $(wc -c < "$current") bytes)"
    else
        echo "FAIL $layout $file differs from the build of $commit: $(cmp "$released" "$current" 2>&1 | head -1)"
        status=1
    fi
done
exit $status
