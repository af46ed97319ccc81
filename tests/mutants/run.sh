#!/usr/bin/env bash
# Plant every drawn fault of table.tsv in a copy of the project and run the
# check of its category, which must fail. usage: run.sh [ID...]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
table=$root/tests/mutants/table.tsv
work=${MUTANT_WORK:-$root/build/mutants}
[ -s "$table" ] || { echo "FAIL: no fault table $table"; exit 1; }
mkdir -p "$work"

# Build and check of each category. A fault that does not build is no catch.
build_command() {
    case $1 in
      tool) echo "tclsh tests/mutants/load.tcl" ;;
      rtl) echo "true" ;;
      constraints) echo "true" ;;
      *) return 1 ;;
    esac
}

check_command() {
    case $1 in
      tool) echo "tests/mutants/tool_check.sh" ;;
      rtl) echo "tests/mutants/rtl_check.sh" ;;
      constraints) echo "tests/sdc_check.sh $root/build/flow/reduced/floorplan" ;;
      *) return 1 ;;
    esac
}

caught=0
missed=0
while IFS= read -r row; do
    [[ -z "$row" || "$row" == \#* ]] && continue
    # cut keeps empty fields, which read with a tab IFS would merge
    field() { printf '%s\n' "$row" | cut -f "$1"; }
    id=$(field 1); category=$(field 2); file=$(field 3); line=$(field 4)
    operator=$(field 5); original=$(field 6); mutated=$(field 7); status=$(field 8)
    [ $# -gt 0 ] && [[ " $* " != *" $id "* ]] && continue
    case $status in gone|nobuild|equivalent) echo "----  $id $status"; continue ;; esac
    command=$(check_command "$category") || { echo "FAIL  $id unknown category $category"; missed=$((missed + 1)); continue; }

    copy=$work/$id
    rm -rf "$copy"
    mkdir -p "$copy"
    (cd "$root" && git ls-files -z | xargs -0 cp --parents -t "$copy")

    # A drawn line may have moved since; it is found again only where its text
    # is unique in the file.
    current=$(sed -n "${line}p" "$copy/$file")
    if [ "$current" != "$original" ]; then
        matches=$(ORIGINAL="$original" awk '$0 == ENVIRON["ORIGINAL"] { print NR }' "$copy/$file")
        if [ "$(echo "$matches" | grep -c .)" -ne 1 ]; then
            echo "GONE  $id $file:$line no longer in the file (mark it gone and draw another)"
            missed=$((missed + 1))
            continue
        fi
        line=$matches
    fi
    MUTATED="$mutated" awk -v n="$line" 'NR == n { print ENVIRON["MUTATED"]; next } { print }' \
        "$root/$file" > "$copy/$file"

    build=$(build_command "$category")
    if ! (cd "$copy" && timeout 600 $build) > "$copy.build.log" 2>&1; then
        echo "NOBUILD $id $file:$line (mark it nobuild in the table and draw another)"
        missed=$((missed + 1))
        continue
    fi
    (cd "$copy" && timeout 900 $command) > "$copy.log" 2>&1
    result=$?
    if [ $result -eq 0 ]; then
        echo "MISS  $id $category $file:$line $operator"
        missed=$((missed + 1))
    elif [ $result -eq 2 ]; then
        echo "NOBUILD $id $file:$line (mark it nobuild in the table and draw another)"
        missed=$((missed + 1))
    else
        echo "CAUGHT $id $category $file:$line $operator"
        caught=$((caught + 1))
    fi
done < "$table"

echo "$caught passed, $missed failed"
[ $missed -eq 0 ] && [ $caught -ge 3 ]
