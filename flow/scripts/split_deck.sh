#!/bin/bash
# Writes two run-time copies of the flow's KLayout deck into DIR:
#   main.lydrc  every rule of the deck as shipped, hierarchical (deep) mode,
#               less the two ACTIVE.LUP.1 rules;
#   lup.lydrc   the deck's layer definitions and the two ACTIVE.LUP.1 rules
#               alone, in flat mode without tiles (the rule reaches 30 um,
#               past the deck's 1 um tile border).
# ACTIVE.LUP.1 sizes every transistor's ACTIVE by 30 um and looks for a tap
# inside; in deep mode each of its two rules took about an hour and 16 GB on
# an 18,000-cell master. Flat, the same geometry takes minutes. A marker
# count is the sum over both reports; the two runs' counts differ from one
# deep run only where ACTIVE.LUP.1 has markers (flat counts every instance).
# The shipped deck has CR LF line ends; both copies keep them.
# Usage: split_deck.sh DECK DIR
set -euo pipefail
deck=$1 dir=$2
mkdir -p "$dir"
n_lup=$(grep -c '"ACTIVE.LUP.1"' "$deck" || true)
cr=$'\r'
n_deep=$(grep -c "^deep$cr\?\$" "$deck" || true)
n_sec=$(grep -c "^# DRC section$cr\?\$" "$deck" || true)
if [ "$n_lup" != 2 ] || [ "$n_deep" != 1 ] || [ "$n_sec" != 1 ]; then
    echo "split_deck: $deck has $n_lup ACTIVE.LUP.1 rules, $n_deep 'deep' lines and $n_sec DRC sections (want 2, 1, 1)" >&2
    exit 1
fi
grep -v '"ACTIVE.LUP.1"' "$deck" > "$dir/main.lydrc"
{ sed -n "1,/^# DRC section$cr\?\$/p" "$deck" | sed -e "s/^deep\($cr\?\)\$/flat\1/" -e 's/^tiles(/# &/' -e 's/^tile_borders(/# &/'
  grep '"ACTIVE.LUP.1"' "$deck"
  printf '</text>\n</klayout-macro>\n'; } > "$dir/lup.lydrc"
