#!/bin/bash
# Write the speed grade's fault patches from those of release 1.1
# The grade's sources are the 1.1 sources with its identity, so each of 1.1's
# patches applies to the grade's copy of the sources and of the routed netlist.
#   faults133.sh   (run from the top of the checkout)
set -e
out=tests/cases/faults133
mkdir -p "$out"
for patch in tests/cases/faults/*.patch; do
    sed -e 's#build/eco/src/#build/hogfish133/src/#g' -e 's#build/eco/final/#build/hogfish133/phys/final/#g' \
        "$patch" > "$out/$(basename "$patch")"
    echo "Faults: $out/$(basename "$patch") from $patch"
done
