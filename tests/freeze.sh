#!/usr/bin/env bash
# Checksums of the test chip's sources, floorplans and flow settings.
# usage: freeze.sh check | update
set -euo pipefail
cd "$(dirname "$0")/.."
list=tests/cases/chip/FREEZE.sha256
frozen() {
    git ls-files -- tests/cases/chip/rtl tests/cases/chip/floorplan tests/cases/chip/sdc flow signoff | sort
}

case ${1:-check} in
  update)
    frozen | xargs sha256sum > "$list"
    echo "froze $(wc -l < "$list") files into $list"
    ;;
  check)
    [ -s "$list" ] || { echo "FAIL: no freeze list $list"; exit 1; }
    status=0
    sha256sum --quiet -c "$list" || status=1
    listed=$(awk '{print $2}' "$list" | sort)
    extra=$(comm -13 <(echo "$listed") <(frozen))
    if [ -n "$extra" ]; then
        echo "FAIL: files not in the freeze list:"
        echo "$extra"
        status=1
    fi
    [ $status -eq 0 ] && echo "freeze list holds: $(wc -l < "$list") files unchanged"
    exit $status
    ;;
  *)
    echo "usage: freeze.sh check|update"; exit 2 ;;
esac
