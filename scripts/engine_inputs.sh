#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat <<'USAGE'
usage: scripts/engine_inputs.sh [options]
Times the final ldpc_engine with the slew that the top guarantees at every
input (set_input_transition, as the flow does) in place of sign-off's driving
cell, at each corner and mode, and ends with ENGINE INPUTS PASS (exit 0) or
ENGINE INPUTS FAIL (exit 1). It fails on negative setup or hold slack, on any
slew or capacitance violation, and on anything it cannot read.
  --netlist FILE   default build/signoff/ldpc_engine/layout/final.v
  --spef PATTERN   default build/signoff/ldpc_engine/parasitics/{corner}.spef
  --slew PS        default 300, the slew limit of the engine's views
  --sdc-dir DIR    default flow/sdc
  --lib-dir DIR    default build/platform/asap7/lib/NLDM
  --out DIR        default build/engine_inputs
  --corners LIST   default "slow typical fast"
  --modes LIST     default "func scan_shift"
USAGE
}

netlist=build/signoff/ldpc_engine/layout/final.v
spef='build/signoff/ldpc_engine/parasitics/{corner}.spef'
slew=300
sdc_dir=flow/sdc
lib_dir=build/platform/asap7/lib/NLDM
out=build/engine_inputs
corners="slow typical fast"
modes="func scan_shift"

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --slew) slew=$2; shift 2 ;;
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --lib-dir) lib_dir=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) echo "engine_inputs: unknown argument $1" >&2; usage >&2; exit 1 ;;
  esac
done

fail() {
  echo "engine_inputs: $*" >&2
  echo "ENGINE INPUTS FAIL"
  exit 1
}

command -v sta > /dev/null || fail "sta is not on the PATH"
[[ $slew =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "--slew must be a number of ps"
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

absolute() {
  case $1 in /*) echo "$1" ;; *) echo "$root/$1" ;; esac
}

verdict=PASS
printf '%-8s %-11s %9s %10s %10s %6s %6s %10s  %s\n' corner mode input_ps setup_ps hold_ps slew cap port_pin_ps result
for corner in $corners; do
  case $corner in slow) kit=SS ;; typical) kit=TT ;; fast) kit=FF ;; *) fail "unknown corner $corner" ;; esac
  for mode in $modes; do
    folder=$out/$corner-$mode
    rm -rf "$folder" && mkdir -p "$folder"
    (
      export EI_CORNER=$corner EI_MODE=$mode EI_SLEW=$slew
      export EI_NETLIST=$(absolute "$netlist") EI_SPEF=$(absolute "${spef//\{corner\}/$kit}")
      export EI_LIB_DIR=$(absolute "$lib_dir") EI_SDC_DIR=$(absolute "$sdc_dir")
      cd "$folder"
      timeout --kill-after=60 1800 sta -no_init -no_splash -threads 1 -exit "$root/scripts/engine_inputs.tcl" \
        > sta.log 2>&1
      echo $? > exit_code
    )
    log=$folder/sta.log
    problems=()
    code=$(cat "$folder/exit_code")
    [ "$code" = 0 ] || problems+=("sta exit code $code")
    while IFS= read -r line; do problems+=("$line"); done < <(grep '^EI_ERROR' "$log")
    while IFS= read -r line; do problems+=("sta: $line"); done < <(grep -E '^(Warning|Error)' "$log" | head -5)
    declare -A value=()
    if [ "$(grep -c '^EI_RESULT ' "$log")" -eq 1 ]; then
      for field in $(grep '^EI_RESULT ' "$log" | cut -d' ' -f2-); do
        value[${field%%=*}]=${field#*=}
      done
      for key in input_slew_ps setup_ps hold_ps port_pin_slew_ps; do
        [[ ${value[$key]:-} =~ ^-?[0-9]+\.[0-9]+$ ]] || problems+=("unread figure $key")
      done
      for key in slew_violations capacitance_violations port_pins; do
        [[ ${value[$key]:-} =~ ^[0-9]+$ ]] || problems+=("unread figure $key")
      done
      [ "${value[corner]:-}/${value[mode]:-}" = "$corner/$mode" ] || problems+=("the result is not of this run")
    else
      problems+=("no single result line in $log")
    fi
    if [ ${#problems[@]} -eq 0 ]; then
      awk -v s="${value[setup_ps]}" 'BEGIN { exit !(s < 0) }' && problems+=("setup slack ${value[setup_ps]} ps")
      awk -v h="${value[hold_ps]}" 'BEGIN { exit !(h < 0) }' && problems+=("hold slack ${value[hold_ps]} ps")
      [ "${value[slew_violations]}" -eq 0 ] || problems+=("${value[slew_violations]} slew violations")
      [ "${value[capacitance_violations]}" -eq 0 ] || problems+=("${value[capacitance_violations]} capacitance violations")
    fi
    result=pass
    if [ ${#problems[@]} -gt 0 ]; then
      result=FAIL
      verdict=FAIL
      for problem in "${problems[@]}"; do echo "$corner $mode: $problem"; done
    fi
    printf '%-8s %-11s %9s %10s %10s %6s %6s %10s  %s\n' "$corner" "$mode" "${value[input_slew_ps]:--}" \
      "${value[setup_ps]:--}" "${value[hold_ps]:--}" "${value[slew_violations]:--}" \
      "${value[capacitance_violations]:--}" "${value[port_pin_slew_ps]:--}" "$result"
    unset value
  done
done

echo "ENGINE INPUTS $verdict"
[ $verdict = PASS ]
