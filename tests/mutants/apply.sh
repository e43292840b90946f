#!/usr/bin/env bash
# Mutant copies of the RTL for the directed bench
set -euo pipefail

# Usage: tests/mutants/apply.sh OUT_DIR [NUMBER...]
# Each mutant N becomes OUT_DIR/mutN/rtl, a copy of rtl/ with the one change made by hand.
out=${1:?usage: apply.sh OUT_DIR [NUMBER...]}
shift
numbers=("$@")
[ ${#numbers[@]} -gt 0 ] || numbers=(1 4 22 94 99 100 104)

# Change one line, and fail unless the line read as expected before and changed after
edit() {
    local file=$1 line=$2 before=$3 after=$4
    if ! sed -n "${line}p" "$file" | grep -qF -- "$before"; then
        echo "apply: $file:$line does not hold '$before'" >&2
        exit 1
    fi
    sed -i "${line}s/$(printf '%s' "$before" | sed 's/[][\/.*^$]/\\&/g')/$(printf '%s' "$after" | sed 's/[\/&]/\\&/g')/" "$file"
    if ! sed -n "${line}p" "$file" | grep -qF -- "$after"; then
        echo "apply: $file:$line was not changed to '$after'" >&2
        exit 1
    fi
}

for number in "${numbers[@]}"; do
    dir=$out/mut$number/rtl
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/*.v "$dir/"
    case $number in
        1)
            # Only the load of rs_seq loses out_load, and seq_rd still advances on it
            edit "$dir/resend_builder.v" 605 "if (out_load & head_sof)" "if (1'b1 & head_sof)"
            ;;
        4)
            # Only entry 24 loses the bypass, so the entry takes its index as a parameter
            edit "$dir/hole_entry.v" 3 "module hole_entry (" "module hole_entry #(parameter INDEX = 0) ("
            edit "$dir/hole_entry.v" 91 "wire start_from_una = updated & ~loaded" "wire start_from_una = (INDEX == 24 ? 1'b0 : updated) & ~loaded"
            edit "$dir/hole_scoreboard.v" 635 "hole_entry u_entry (" "hole_entry #(.INDEX(e)) u_entry ("
            ;;
        22)
            # Yosys unrolls the slots, and the drawn mutant clears bit 11 in the compare of slot 13
            edit "$dir/credit_return.v" 157 "== free_count[12:0])" "== (slot == 13 ? {free_count[12], 1'b0, free_count[10:0]} : free_count[12:0]))"
            ;;
        94)
            edit "$dir/resend_queue.v" 92 "count <= 9'd0;" "count <= 9'd128;"
            ;;
        99)
            edit "$dir/cfg_core.v" 257 "snap_send & snap_taken_sync;" "snap_send & 1'b1;"
            ;;
        100)
            # Yosys unrolls the banks, and the drawn mutant is the compare of bank 11
            edit "$dir/frame_index.v" 118 "(lk_req_slot[4:1] == k)" "(k == 11 ? 1'b1 : (lk_req_slot[4:1] == k))"
            ;;
        104)
            edit "$dir/resend_queue.v" 56 "~(in_valid & (count == 9'd255))" "~(1'b0 & (count == 9'd255))"
            ;;
        *)
            echo "apply: no mutant $number" >&2
            exit 1
            ;;
    esac
    echo "apply: mutant $number in $dir"
    diff -r rtl "$dir" || true
done
