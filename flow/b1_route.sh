#!/bin/bash
# Usage: b1_route.sh BASE_ODB EDIT_ODB NETS CELL_V1 OUTPUT_ODB WORK BASE_STUBS
# B1's changed nets routed from the base's V1 places as M2 stubs (flow/stub_b1.py), every other
# wire held, then compared with the base.
set -e -o pipefail
flow=$(cd "$(dirname "$0")" && pwd)
base=$1 edit=$2 nets=$3 cell_v1=$4 output=$5 work=$6 drawn=$7
rm -rf "$work"
mkdir -p "$work"

python_step() {
  openroad -python -exit "$@"
}

python_step "$flow/eco_splice.py" hold "$edit" "$nets" - "$work/held.def" "$work/changed.guide" "$work/wires_before.txt"
python_step "$flow/stub_b1.py" prepare "$base" "$edit" "$nets" "$cell_v1" "$work/held.def" "$work/held_stubs.def" \
  "$work/stub_masters.lef" "$work/pins.json" "$work/prepare.txt" "$drawn"

# The scratch route reads the pins as M2 stubs of generated masters (flow/stub_route.tcl).
WORK=$work REPORTS=$work openroad -no_init -exit "$flow/stub_route.tcl" > "$work/route.log" 2>&1 \
  || { tail -n 20 "$work/route.log"; exit 1; }
grep "stub route:" "$work/route.log"

python_step "$flow/stub_route.py" splice "$edit" "$nets" "$work/routed.odb" "$work/pins.json" \
  "$work/wires_before.txt" "$output" "$work/splice.txt"
rm -f "$work/routed.odb"

# Every net outside the change, and the used outputs' stub nets under their B1 names,
# must keep the base's wires.
python_step "$flow/stub_route.py" renamed "$base" "$edit" "$work/renamed.txt"
sort -u "$nets" "$work/renamed.txt" > "$work/compare_nets.txt"
python_step "$flow/eco_splice.py" compare "$base" "$output" "$work/compare_nets.txt"
python_step "$flow/eco_splice.py" v1guard "$output" "$cell_v1" check
python_step "$flow/stub_route.py" places "$base" "$output" "$work/v1_places.txt"
python_step "$flow/eco_splice.py" placement "$output" "$work/placement.txt"
