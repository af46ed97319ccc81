#!/bin/sh
# Two folders of chip netlists (chip.v or top.v, and MASTER.v) compared by equivalence.tcl

here=$(cd "$(dirname "$0")" && pwd)
timeout=3600
while [ $# -gt 0 ]; do
    case $1 in
        -before) before=$2 ;;
        -after) after=$2 ;;
        -out) out=$2 ;;
        -timeout) timeout=$2 ;;
        *) echo "ERROR: unknown option $1"; exit 2 ;;
    esac
    shift 2
done
if [ -z "$before" ] || [ -z "$after" ] || [ -z "$out" ]; then
    echo "usage: equivalence.sh -before DIR -after DIR -out DIR [-timeout SECONDS]"
    exit 2
fi
for file in "$before/chip.v" "$after/top.v"; do
    [ -f "$file" ] || { echo "ERROR: $file does not exist"; exit 2; }
done

module=$(sed -n 's/^module[[:space:]]\{1,\}\\\{0,1\}\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$before/chip.v" | head -n 1)
[ -n "$module" ] || { echo "ERROR: $before/chip.v has no module"; exit 2; }

reference="$before/chip.v"
final="$after/top.v"
for file in "$after"/*.v; do
    name=$(basename "$file")
    [ "$name" = top.v ] && continue
    [ -f "$before/$name" ] || { echo "ERROR: $before has no $name to match $file"; exit 2; }
    reference="$reference $before/$name"
    final="$final $file"
done

mkdir -p "$out"
exec tclsh "$here/equivalence.tcl" -top "$module" -ref "$reference" -impl "$final" \
    -work "$out" -out "$out/equivalence.txt" -timeout "$timeout"
