#!/bin/bash
# ------------------------------------------------------------------
# eco.sh: ECO rounds on the routed layout, each judged on its own
# extraction
# ------------------------------------------------------------------

# usage: ECO_ROUTE=DB ECO_EXTRACT=DIR ECO_OUT=DIR [ECO_ROUNDS=3] flow/eco.sh
#
# The routed layout is judged on its extraction (flow/judge.tcl). While
# setup or hold still fails, a round repairs it (flow/eco.tcl), routes
# the touched nets again, and is extracted and judged afresh. A round is
# kept only if it gains: the sum of the negative worst setup and hold
# slacks must rise by more than 5 ps. The first round that gains nothing
# ends the stage, and the best layout so far is its result.

set -euo pipefail

rounds=${ECO_ROUNDS:-3}
out=${ECO_OUT%/}
openroad_cmd=(openroad -exit -no_init -threads "${NUM_CORES:-8}")
record=$out/eco.rpt

judge() {
    JUDGE_ODB=$1 JUDGE_SPEF=$2 "${openroad_cmd[@]}" flow/judge.tcl > "$3" 2>&1
    local line
    line=$(grep '^judge ' "$3" | tail -n 1)
    if [ -z "$line" ]; then
        echo "eco: no judgement in $3" >&2
        exit 1
    fi
    echo "${line#judge }"
}

# worst setup plus worst hold, counting only negative slack
score() {
    awk -v s="$1" -v h="$3" 'BEGIN { printf "%.3f", (s < 0 ? s : 0) + (h < 0 ? h : 0) }'
}

best_db=$ECO_ROUTE
best_spef=${ECO_EXTRACT%/}
read -r setup setup_tns hold hold_tns <<< "$(judge "$best_db" "$best_spef" "$out/judge_0.log")"
best_score=$(score "$setup" "$setup_tns" "$hold" "$hold_tns")
printf '%-8s %9s %9s %9s %9s %9s\n' round setup tns hold tns score > "$record"
printf '%-8s %9s %9s %9s %9s %9s\n' 0 "$setup" "$setup_tns" "$hold" "$hold_tns" "$best_score" >> "$record"

for round in $(seq 1 "$rounds"); do
    if awk -v s="$best_score" 'BEGIN { exit !(s >= 0) }'; then
        echo "round $round not run: setup and hold met" >> "$record"
        break
    fi
    dir=$out/round$round
    mkdir -p "$dir"
    # A round that stops keeps the best layout so far and ends the stage;
    # the record says so.
    if ! ECO_LAYOUT=$best_db ECO_PARASITICS=$best_spef ECO_DIR=$dir \
            "${openroad_cmd[@]}" flow/eco.tcl > "$dir/eco.log" 2>&1 \
        || [ ! -f "$dir/5_eco.odb" ] \
        || ! EXTRACT_ODB=$dir/5_eco.odb EXTRACT_DIR=$dir \
            "${openroad_cmd[@]}" flow/extract.tcl > "$dir/extract.log" 2>&1; then
        echo "round $round stopped with an error and is dropped; the stage ends: $(grep -m 1 -E '^(\[ERROR|Error)' "$dir/eco.log" "$dir/extract.log" 2>/dev/null)" >> "$record"
        break
    fi
    read -r setup setup_tns hold hold_tns <<< "$(judge "$dir/5_eco.odb" "$dir" "$dir/judge.log")"
    this_score=$(score "$setup" "$setup_tns" "$hold" "$hold_tns")
    printf '%-8s %9s %9s %9s %9s %9s\n' "$round" "$setup" "$setup_tns" "$hold" "$hold_tns" "$this_score" >> "$record"
    if awk -v a="$this_score" -v b="$best_score" 'BEGIN { exit !(a > b + 0.005) }'; then
        best_db=$dir/5_eco.odb
        best_spef=$dir
        best_score=$this_score
    else
        echo "round $round gained nothing and is dropped; the stage ends" >> "$record"
        break
    fi
done

echo "result: $best_db" >> "$record"
cp "$best_db" "$out/5_eco.odb"
cat "$record"
