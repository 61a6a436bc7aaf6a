#!/bin/bash
# Shows that the working tree's make redoes no stage of the base or B1 that a build made at
# REVISION (the release's commit) had finished: a scratch build of the base and B1 is made
# at REVISION with every stage's output stood in by a placeholder file, each stage's content
# stamp written by that revision's own rules in stage order; then the working tree's
# 'make -n' is asked for the base's final database, GDS, views, B1's layout and netlist.
# It fails if any stage's recipe would run, or if any stamp's content changes.
#
# Usage: tests/flow/base_unchanged.sh REVISION
set -uo pipefail
cd "$(dirname "$0")/../.."
revision=${1:?usage: base_unchanged.sh REVISION}
work=$(mktemp -d /tmp/base_unchanged.XXXXXX)
trap 'git worktree remove --force "$work/old" >/dev/null 2>&1; rm -rf "$work"' EXIT
build=$work/build
results=$build/lopperblade
b1=$build/lopperblade_b1

if ! git worktree add --detach "$work/old" "$revision" >/dev/null 2>&1; then
    echo "FAIL base unchanged: revision $revision cannot be checked out"
    exit 1
fi

# A placeholder for each output, made after the stamp that guards it.
stand_in() {
    for file in "$@"; do
        mkdir -p "$(dirname "$file")"
        echo "placeholder $(basename "$file")" > "$file"
    done
    sleep 1
}
stamp() {
    make -C "$work/old" -s BUILD="$build" "$results/stamps/$1.sha256" >> "$work/old.log" 2>&1 \
        || { echo "FAIL base unchanged: stamp $1 at $revision"; tail -5 "$work/old.log"; exit 1; }
}

# THE BASE AT REVISION
stamp synth;         stand_in "$results/1_synth.v"
stamp floorplan;     stand_in "$results/2_floorplan.odb"
stamp pdn;           stand_in "$results/3_pdn.odb"
stamp global_place;  stand_in "$results/4_gpl.odb" "$results/scan_chains.tsv"
stamp detail_place;  stand_in "$results/5_dpl.odb"
stamp clock_tree;    stand_in "$results/6_cts.odb" "$results/6_scan_chains.tsv"
stamp global_route;  stand_in "$results/7_grt.odb" "$results/7_grt.guide"
stamp detail_route;  stand_in "$results/8_route.odb"
stamp eco_plan;      stand_in "$results/8_eco_plan.tcl"
stamp eco;           stand_in "$results/8_eco_edit.odb" "$results/8_eco_nets.txt" "$results/8_eco.guide"
stand_in "$results/cell_v1.txt"
stamp eco_route;     stand_in "$results/8_eco.odb"
stand_in "$build/b1/patch.stamp"
stand_in "$b1/1_synth.v"
stamp prewire;       stand_in "$results/8_prewired.odb" "$results/8_prewire/pins.json"
stamp final;         stand_in "$results/9_final.odb" "$results/9_final.def" "$results/9_final.v"
stand_in "$results/9_final.gds"
stand_in "$b1/8_eco_edit.odb" "$b1/8_eco_nets.txt"
stand_in "$b1/8_eco.odb"
stand_in "$b1/9_final.odb" "$b1/9_final.def" "$b1/9_final.v"
stand_in "$b1/9_final.gds"
for folder in "$results" "$b1"; do
    stand_in "$folder/views/lopperblade.lef" "$folder/views/lopperblade.v"
    stand_in $(for corner in ss tt ff; do echo "$folder/views/lopperblade_$corner.spef"; done)
    stand_in $(for corner in ss tt ff; do echo "$folder/views/lopperblade_$corner.lib"; done)
    stand_in "$folder/views/func.sdc" "$folder/views/shift.sdc"
done
( cd "$results/stamps" && md5sum *.sha256 ) > "$work/stamps_before.txt"

# THE WORKING TREE'S DRY RUN
make -n BUILD="$build" final gds views b1-synth b1-layout > "$work/dry_run.txt" 2>&1
status=$?
make -n BUILD="$build" VIEW_RESULTS="$b1" views >> "$work/dry_run.txt" 2>&1 || status=1
( cd "$results/stamps" && md5sum *.sha256 ) > "$work/stamps_after.txt"

# The stamps' own lines (mkdir and the hash, which name the stages' scripts) are left out.
redone=$(grep -Ev "^(mkdir -p|new=)" "$work/dry_run.txt" | grep -E "yosys|openroad|sta |klayout|stub_flow|b1_route|patch -p1|cp -r")
failed=0
if [ $status -ne 0 ]; then
    echo "FAIL base unchanged: make -n exit $status"; tail -5 "$work/dry_run.txt"; failed=1
fi
if [ -n "$redone" ]; then
    echo "FAIL base unchanged: make -n would run these base or B1 recipes:"; echo "$redone" | cut -c1-160; failed=1
fi
if ! cmp -s "$work/stamps_before.txt" "$work/stamps_after.txt"; then
    echo "FAIL base unchanged: stamp contents differ from $revision's:"; diff "$work/stamps_before.txt" "$work/stamps_after.txt"; failed=1
fi
stamps=$(wc -l < "$work/stamps_after.txt")
if [ "$stamps" -ne 13 ]; then
    echo "FAIL base unchanged: $stamps stamps written, 13 expected"; failed=1
fi
if [ $failed -eq 0 ]; then
    echo "PASS base unchanged: $stamps stamps equal to $revision's; make -n runs no stage of the base or B1"
fi
exit $failed
