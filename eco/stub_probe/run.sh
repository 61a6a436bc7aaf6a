#!/bin/bash
# Usage: run.sh PROBE BASE_ODB B1_NETLIST STAGE...
# Stages: prewire prewire_inputs base_gds edit hold prepare route splice checks final b1_gds signoff lvs xor
set -e -o pipefail
probe=$1 base_source=$2 b1_netlist=$3
shift 3
scripts=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$scripts/../.." && pwd)
source "$scripts/env.sh"
export TECH_LEF CELL_LEFS MACRO_LEFS LIBERTY_FILES PLATFORM_DIR
export THREADS=${THREADS:-4}
export CAP_MB=${CAP_MB:-4000}
build=$probe/build
base=$build/lopperblade
b1=$build/lopperblade_b1
work=$probe/b1_work
tie=$probe/tie_work
cell_v1=${CELL_V1:-$probe/data/cell_v1.txt}
mkdir -p "$base/logs" "$b1/logs" "$b1/reports" "$work" "$tie" "$probe/logs"
capped="$scripts/capped.sh"
python_step() { (cd "$scripts" && "$capped" openroad -python -exit "$@"); }
splice_step() { "$capped" openroad -python -exit $root/flow/eco_splice.py "$@"; }

free_check() {
  local available
  available=$(free -g | awk '/^Mem:/ {print $7}')
  if [ "$available" -lt 14 ]; then
    echo "route: only $available GB available, not started" >&2
    exit 3
  fi
}

stream() {
  klayout -zz -rd def_file="$1" -rd gds_file="$2" -rd top=lopperblade -rd tech_file="$PLATFORM_DIR/KLayout/asap7.lyt" \
    -rd lef_files="$TECH_LEF $CELL_LEFS $MACRO_LEFS" -rd gds_files="$CELL_GDS" -rd black_boxes="$MACROS" \
    -r $root/flow/stream_gds.py
}

for stage in "$@"; do
  echo "=== $stage $(date -u +%H:%M:%S)"
  start=$(date +%s)
  case $stage in
    # BASE PREWIRE
    prewire)
      python_step prewire.py "$base_source" "$base/9_final.odb" "$cell_v1" "$probe/prewire.txt"
      ;;
    prewire_inputs)
      rm -f "$tie/routed.odb"
      python_step prewire.py "$base_source" "$tie/prewired.odb" "$cell_v1" "$probe/prewire.txt" \
        --inputs "$tie/pins_given.json" "$tie/nets.txt"
      python_step stub_route.py hold_region "$tie/prewired.odb" "$tie/nets.txt" 5000 "$tie/held.def" \
        "$tie/wires_before.txt" "$tie/regions.json"
      python_step stub_route.py prepare_table "$tie/prewired.odb" "$tie/nets.txt" "$tie/pins_given.json" \
        "$tie/held.def" "$tie/held_stubs.def" "$tie/stub_masters.lef" "$tie/pins.json" "$tie/prepare.txt"
      free_check
      (cd "$tie" && echo 1000 > /proc/self/oom_score_adj && WORK=$tie REPORTS=$tie CAP_MB=8000 \
        "$capped" openroad -no_init -exit "$scripts/stub_route.tcl" > "$tie/route.log" 2>&1) || { tail -20 "$tie/route.log"; exit 1; }
      grep -E "stub route|DRT-0199" "$tie/route.log" | tail -4
      python_step stub_route.py inside "$tie/routed.odb" "$tie/nets.txt" "$tie/regions.json" 2000
      python_step stub_route.py splice "$tie/prewired.odb" "$tie/nets.txt" "$tie/routed.odb" "$tie/pins.json" \
        "$tie/wires_before.txt" "$base/9_final.odb" "$tie/splice.txt"
      ;;
    base_gds)
      python_step write_def.py "$base/9_final.odb" "$base/9_final.def"
      stream "$base/9_final.def" "$base/9_final.gds" > "$base/logs/stream_gds.log" 2>&1 || { tail -20 "$base/logs/stream_gds.log"; exit 1; }
      ;;

    # B1 EDIT ON THE PREWIRED BASE
    edit)
      cp "$b1_netlist" "$b1/1_synth.v"
      cp "$root/flow/eco_b1.tcl" "$work/b1_edit.tcl"
      patch -s "$work/b1_edit.tcl" < "$scripts/eco_b1_prewired.patch"
      (cd $root && RESULTS=$b1 REPORTS=$b1/reports ECO_BASE=$base/9_final.odb ECO_INPUT=$b1/8_eco_edit.odb \
        ECO_NETS=$b1/8_eco_nets.txt B1_NETLIST=$b1/1_synth.v "$capped" openroad -no_init -exit "$work/b1_edit.tcl") \
        > "$b1/logs/eco_b1.log" 2>&1 || { tail -20 "$b1/logs/eco_b1.log"; exit 1; }
      grep "b1 edit" "$b1/logs/eco_b1.log"
      ;;
    hold)
      splice_step hold "$b1/8_eco_edit.odb" "$b1/8_eco_nets.txt" - "$work/held.def" "$work/changed.guide" "$work/wires_before.txt"
      ;;
    prepare)
      python_step stub_route.py prepare "$base/9_final.odb" "$b1/8_eco_edit.odb" "$b1/8_eco_nets.txt" \
        "$work/held.def" "$work/held_stubs.def" "$work/stub_masters.lef" "$work/pins.json" "$work/prepare.txt"
      ;;
    route)
      free_check
      (cd "$work" && echo 1000 > /proc/self/oom_score_adj && WORK=$work REPORTS=$work CAP_MB=8000 \
        "$capped" openroad -no_init -exit "$scripts/stub_route.tcl" > "$work/route.log" 2>&1) || { tail -20 "$work/route.log"; exit 1; }
      grep -E "stub route|DRT-0199" "$work/route.log" | tail -4
      ;;
    splice)
      python_step stub_route.py splice "$b1/8_eco_edit.odb" "$b1/8_eco_nets.txt" "$work/routed.odb" "$work/pins.json" \
        "$work/wires_before.txt" "$b1/8_eco.odb" "$work/splice.txt"
      ;;
    checks)
      grep -o "^b1 spare [^ ]*" "$b1/reports/b1_edit.txt" | awk '{print $3}' > "$work/used.txt"
      python_step renamed.py "$base/9_final.odb" "$work/used.txt" > "$work/renamed.txt"
      cat "$b1/8_eco_nets.txt" "$work/renamed.txt" | sort -u > "$work/compare_nets.txt"
      splice_step compare "$base/9_final.odb" "$b1/8_eco.odb" "$work/compare_nets.txt" || echo "compare FAILED"
      splice_step v1guard "$b1/8_eco.odb" "$cell_v1" check || echo "v1guard FAILED"
      python_step stub_route.py places "$base/9_final.odb" "$b1/8_eco.odb" "$work/v1_places.txt"
      splice_step placement "$b1/8_eco.odb" "$work/placement.txt" || echo "placement FAILED"
      ;;

    # FINAL VIEWS OF B1
    final)
      (cd $root && RESULTS=$b1 REPORTS=$b1/reports "$capped" openroad -no_init -exit "$scripts/b1_final.tcl") \
        > "$b1/logs/eco_b1_final.log" 2>&1 || { tail -20 "$b1/logs/eco_b1_final.log"; exit 1; }
      ;;
    b1_gds)
      stream "$b1/9_final.def" "$b1/9_final.gds" > "$b1/logs/stream_gds.log" 2>&1 || { tail -20 "$b1/logs/stream_gds.log"; exit 1; }
      ;;

    # SIGN-OFF
    signoff)
      (cd $root && "$capped" signoff run signoff/lopperblade_b1.toml -D build="$build" --only frozen,goals,equiv \
        --out "$probe/signoff" -j 2) 2>&1 | tee "$probe/logs/signoff.log" | tail -30 || true
      ;;
    lvs)
      (cd $root && "$capped" signoff run signoff/lopperblade_b1.toml -D build="$build" --only lvs \
        --out "$probe/signoff_lvs" -j 2) 2>&1 | tee "$probe/logs/signoff_lvs.log" | tail -30 || true
      ;;
    xor)
      (cd $root && "$capped" python3 scripts/xor_front.py "$base/9_final.gds" "$b1/9_final.gds" lopperblade) 2>&1 \
        | tee "$probe/logs/xor.log" | tail -30 || true
      ;;
    *)
      echo "unknown stage $stage" >&2
      exit 2
      ;;
  esac
  echo "=== $stage done in $(( $(date +%s) - start )) s"
done
