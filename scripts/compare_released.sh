#!/bin/bash
# A released layout: its synthesized netlist and routed DEF, built from the release commit in
# a clone of its own, must equal those of this checkout byte for byte.
set -euo pipefail

usage="usage: compare_released.sh COMMIT CLONE_DIR BLOCK_DIR [THREADS [DESIGN [LAYOUT]]]
  DESIGN is the design to build (vanderhoof_txm), LAYOUT its folder under build/ (DESIGN).
  The ECO layouts (LAYOUT vanderhoof_txm_eco and vanderhoof_txm_eco2) are compared by their
  routed DEF alone, since the netlist of the design folder is that of the frozen design."
commit=${1:?$usage}
clone=${2:?$usage}
block=${3:?$usage}
threads=${4:-8}
design=${5:-vanderhoof_txm}
layout=${6:-$design}
root=$(cd "$(dirname "$0")/.." && pwd)

files="synth/$design.v final.def"
case $layout in
    "${design}_eco" | "${design}_eco2") files="final.def" ;;
esac

# RELEASED BUILD
"$root/scripts/build_released.sh" "$commit" "$clone" "$threads" "$design" "build/$layout/final.def"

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
