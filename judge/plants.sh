#!/bin/sh
# Planted faults, one for each judge, run after the clean judges in OUT

out=$1
master_dirs=$2
top_v=$3
top_def=$4
module=$5
sdc=$6
ref_v=$7
here=$(cd "$(dirname "$0")" && pwd)
plants=$out/plants
python="env PYTHONPATH=$here ${PYTHON_EXE:-python3}"
missing=$plants/missing
rm -rf "$plants"
mkdir -p "$plants"
failed=0
table=""

# expect NAME STATUS REPORT CLEAN PATTERN COMMAND...: the command must exit with
# STATUS and, for a planted fault, its report must hold more lines matching PATTERN
# than the clean run's report, so a judge that fails anyway shows nothing
expect() {
    name=$1
    want=$2
    report=$3
    clean=$4
    pattern=$5
    shift 5
    "$@" > "$plants/$name.log" 2>&1
    got=$?
    verdict=caught
    if [ "$got" != "$want" ]; then
        verdict="MISSED (exit $got, wanted $want)"
    elif [ -n "$pattern" ]; then
        planted_count=$(grep -c -E "$pattern" "$report" 2>/dev/null)
        clean_count=$(grep -c -E "$pattern" "$clean" 2>/dev/null)
        if [ "${planted_count:-0}" -le "${clean_count:-0}" ]; then
            verdict="MISSED ($planted_count lines of '$pattern' against $clean_count in the clean run)"
        else
            verdict="caught ($planted_count lines of '$pattern' against ${clean_count:-0})"
        fi
    fi
    case "$verdict" in caught*) ;; *) failed=1 ;; esac
    table="$table$(printf '%-24s %s' "$name" "$verdict")
"
}

masters_flags() {
    for entry in $1; do printf -- '--master %s ' "$entry"; done
}

if [ ! -f "$out/assembly/chip.json" ]; then
    echo "ERROR: $out/assembly is missing; run the judges first"
    exit 2
fi

# connectivity: one pin of a master moved two tracks along its edge
$python "$here/plant.py" misalign --chip "$out/assembly" --out "$plants/misalign" > "$plants/misalign.plant" 2>&1
planted=$(sed -n 's/^PLANTED \([^ ]*\) \(.*\)$/\1/p' "$plants/misalign.plant")
pin=$(sed -n 's/^PLANTED \([^ ]*\) \(.*\)$/\2/p' "$plants/misalign.plant")
if [ -n "$planted" ]; then
    master=${planted%%=*}
    dirs=""
    for entry in $master_dirs; do
        if [ "${entry%%=*}" = "$master" ]; then dirs="$dirs $planted"; else dirs="$dirs $entry"; fi
    done
    $python "$here/assemble.py" --top-def "$top_def" $(masters_flags "$dirs") --out "$plants/misalign/assembly" \
        > "$plants/misalign.assembly.log" 2>&1
    expect connectivity-misaligned 1 "$plants/connectivity.txt" "$out/connectivity.txt" "misaligned" \
        $python "$here/connect.py" --chip "$plants/misalign/assembly" --top-v "$top_v" --module "$module" \
        --out "$plants/connectivity.txt"
else
    table="${table}connectivity-misaligned  NOT PLANTED (see $plants/misalign.plant)
"
    failed=1
fi

# boundary DRC: the same pin moved by half its width, so that it still touches its partner
$python "$here/plant.py" misalign --chip "$out/assembly" --shift 12 --out "$plants/jog" > "$plants/jog.plant" 2>&1
planted=$(sed -n 's/^PLANTED \([^ ]*\) .*$/\1/p' "$plants/jog.plant")
if [ -n "$planted" ]; then
    master=${planted%%=*}
    dirs=""
    for entry in $master_dirs; do
        if [ "${entry%%=*}" = "$master" ]; then dirs="$dirs $planted"; else dirs="$dirs $entry"; fi
    done
    $python "$here/assemble.py" --top-def "$top_def" $(masters_flags "$dirs") --out "$plants/jog/assembly" \
        > "$plants/jog.assembly.log" 2>&1
    expect drc-misaligned 1 "$plants/boundary_drc_jog.txt" "$out/boundary_drc.txt" " between u_" \
        $python "$here/boundary_drc.py" --chip "$plants/jog/assembly" --out "$plants/boundary_drc_jog.txt"
else
    table="${table}drc-misaligned           NOT PLANTED (see $plants/jog.plant)
"
    failed=1
fi

# boundary DRC: a top-level M4 wire across an abutment, 10 nm from a neighbor's pin
$python "$here/plant.py" wire --chip "$out/assembly" --out "$plants/wire" > "$plants/wire.plant" 2>&1
expect drc-spacing 1 "$plants/boundary_drc.txt" "$out/boundary_drc.txt" " between .*top" \
    $python "$here/boundary_drc.py" --chip "$plants/wire" --out "$plants/boundary_drc.txt"

# top DRC: one V7 stack of the top grid moved 0.1 um along its finger
$python "$here/plant.py" via --top-def "$top_def" --out "$plants/top_via.def" > "$plants/via.plant" 2>&1
expect top-drc-via 1 "$plants/top_drc.txt" "$out/top_drc.txt" "  at \(" \
    $python "$here/top_drc.py" --top-def "$plants/top_via.def" $(masters_flags "$master_dirs") \
    --out "$plants/top_drc.txt"

# crossing timing: 1000 ps taken from every setup and hold window
cp "$sdc" "$plants/chip.sdc"
echo "set_clock_uncertainty -setup 1000 [all_clocks]" >> "$plants/chip.sdc"
echo "set_clock_uncertainty -hold 1000 [all_clocks]" >> "$plants/chip.sdc"
expect timing-uncertainty 1 "$plants/timing_slow.txt" "$out/timing_slow.txt" "^ +-[0-9.]+ +[^ ]+ -> " \
    env JUDGE_CORNER=slow JUDGE_MASTERS="$master_dirs" JUDGE_TOP_V="$top_v" JUDGE_TOP="$module" \
    JUDGE_SDC="$plants/chip.sdc" JUDGE_OUT="$plants/timing_slow.txt" sta -no_splash -exit "$here/crossing_timing.tcl"

# equivalence: the bits of one hop wire reversed where it enters a partition
$python "$here/plant.py" swap --top-v "$top_v" --out "$plants/top_swapped.v" > "$plants/swap.plant" 2>&1
netlists=""
for entry in $master_dirs; do netlists="$netlists ${entry#*=}/6_final.v"; done
expect equivalence-swap 1 "$plants/equivalence.txt" "$out/equivalence.txt" "^EQUIVALENCE FAIL" \
    tclsh "$here/equivalence.tcl" -top "$module" -impl "$plants/top_swapped.v $netlists" -ref "$ref_v" \
    -work "$plants/equivalence" -out "$plants/equivalence.txt"

# feedthrough area: a buffer chain on one exit of the first master
entry=$(echo $master_dirs | cut -d' ' -f1)
master=${entry%%=*}
$python "$here/plant.py" buffers --netlist "${entry#*=}/6_final.v" --area-report "$out/area_$master.txt" \
    --out "$plants/${master}_buffered.v" > "$plants/buffers.plant" 2>&1
expect area-buffers 1 "$plants/area.txt" "$out/area_$master.txt" "^plant_buffer_" \
    env JUDGE_MASTER="$master" JUDGE_NETLIST="$plants/${master}_buffered.v" JUDGE_OUT="$plants/area.txt" \
    sta -no_splash -exit "$here/feedthrough_area.tcl"

# every judge stops with status 2 on a missing input
expect assembly-missing 2 "" "" "" $python "$here/assemble.py" --top-def "$top_def" --master "$master=$missing" \
    --out "$plants/missing_assembly"
expect connectivity-missing 2 "" "" "" $python "$here/connect.py" --chip "$out/assembly" --top-v "$missing.v" \
    --module "$module" --out "$plants/missing_connectivity.txt"
expect drc-missing 2 "" "" "" $python "$here/boundary_drc.py" --chip "$missing" --out "$plants/missing_drc.txt"
expect top-drc-missing 2 "" "" "" $python "$here/top_drc.py" --top-def "$top_def" --master "$master=$missing" \
    --out "$plants/missing_top_drc.txt"
expect timing-missing 2 "" "" "" env JUDGE_CORNER=fast JUDGE_MASTERS="$master=$missing" JUDGE_TOP_V="$top_v" \
    JUDGE_TOP="$module" JUDGE_SDC="$sdc" JUDGE_OUT="$plants/missing_timing.txt" \
    sta -no_splash -exit "$here/crossing_timing.tcl"
expect equivalence-missing 2 "" "" "" tclsh "$here/equivalence.tcl" -top "$module" -impl "$top_v $netlists" \
    -ref "$missing.v" -work "$plants/missing_equivalence" -out "$plants/missing_equivalence.txt"
expect area-missing 2 "" "" "" env JUDGE_MASTER="$master" JUDGE_NETLIST="$missing.v" \
    JUDGE_OUT="$plants/missing_area.txt" sta -no_splash -exit "$here/feedthrough_area.tcl"

printf '%s' "$table" | tee "$plants/summary.txt"
if [ $failed -ne 0 ]; then
    echo "PLANTS FAIL" | tee -a "$plants/summary.txt"
    exit 1
fi
echo "PLANTS PASS" | tee -a "$plants/summary.txt"
