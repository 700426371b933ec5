#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat <<'EOF'
usage: scripts/model_vs_flat.sh [options]
Times the ports of ldpc_decoder twice at each corner in func, flat with its
eight engines and as the top's own timing model, and compares each port's
setup and hold slack. Ends with MODEL_FLAT PASS (exit 0) or MODEL_FLAT FAIL.
  --top-netlist FILE     default build/signoff/ldpc_decoder/layout/final.v
  --engine-netlist FILE  default build/signoff/ldpc_engine/layout/final.v
  --top-spef PATTERN     default build/signoff/ldpc_decoder/parasitics/{corner}.spef
  --engine-spef PATTERN  default build/signoff/ldpc_engine/parasitics/{corner}.spef
                         {corner} stands for the kit's corner name: SS, TT or FF
  --model-dir DIR        the top's views (make top-abstract), default build/ldpc_decoder/abstract
  --sdc-dir DIR          default flow/sdc
  --lib-dir DIR          default build/platform/asap7/lib/NLDM
  --out DIR              default build/model_flat
  --corners LIST         default "slow fast"
  --tolerance PS         largest model minus flat slack difference, default 45
  --jobs N               corners at once, 1 or 2 (default 1)
  --time-limit SECONDS   for each session (default 3600)
  --memory-gb GB         virtual memory limit of each session (default 14)
  --compare-only         compare the tables already in --out
EOF
}

top_netlist=build/signoff/ldpc_decoder/layout/final.v
engine_netlist=build/signoff/ldpc_engine/layout/final.v
top_spef='build/signoff/ldpc_decoder/parasitics/{corner}.spef'
engine_spef='build/signoff/ldpc_engine/parasitics/{corner}.spef'
model_dir=build/ldpc_decoder/abstract
sdc_dir=flow/sdc
lib_dir=build/platform/asap7/lib/NLDM
out=build/model_flat
corners="slow fast"
tolerance=45
jobs=1
time_limit=3600
memory_gb=14
sessions=1

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --engine-netlist) engine_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --engine-spef) engine_spef=$2; shift 2 ;;
    --model-dir) model_dir=$2; shift 2 ;;
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --lib-dir) lib_dir=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --tolerance) tolerance=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    --memory-gb) memory_gb=$2; shift 2 ;;
    --compare-only) sessions=0; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "model_vs_flat: unknown argument $1" >&2; usage >&2; exit 1 ;;
  esac
done

fail() {
  echo "model_vs_flat: $*" >&2
  echo "MODEL_FLAT FAIL"
  exit 1
}

case $jobs in 1|2) ;; *) fail "--jobs must be 1 or 2" ;; esac
[[ $time_limit =~ ^[0-9]+$ ]] || fail "--time-limit must be whole seconds"
[[ $memory_gb =~ ^[0-9]+$ ]] || fail "--memory-gb must be whole gigabytes"
[[ $tolerance =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "--tolerance must be picoseconds"
[ -n "$corners" ] || fail "no corner to run"
for corner in $corners; do
  case $corner in slow|typical|fast) ;; *) fail "unknown corner $corner" ;; esac
done
for tool in sta timeout python3; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done

kit_corner() {
  case $1 in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac
}

absolute() {
  case $1 in /*) echo "$1" ;; *) echo "$root/$1" ;; esac
}

mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# one session: flat or model
session() {
  local side=$1 corner=$2
  local folder=$out/$corner
  local kit
  kit=$(kit_corner "$corner")
  (
    ulimit -v $((memory_gb * 1024 * 1024))
    export MVF_SIDE=$side MVF_CORNER=$corner MVF_FOLDER=$folder MVF_ROOT=$root
    export MVF_LIB_DIR=$(absolute "$lib_dir") MVF_SDC_DIR=$(absolute "$sdc_dir")
    export MVF_MODEL_DIR=$(absolute "$model_dir")
    export MVF_TOP_NETLIST=$(absolute "$top_netlist")
    export MVF_ENGINE_NETLIST=$(absolute "$engine_netlist")
    export MVF_TOP_SPEF=$(absolute "${top_spef//\{corner\}/$kit}")
    export MVF_ENGINE_SPEF=$(absolute "${engine_spef//\{corner\}/$kit}")
    cd "$folder"
    timeout --kill-after=60 "$time_limit" sta -no_init -no_splash -threads 1 -exit \
      "$root/scripts/model_vs_flat.tcl" > $side.log 2>&1
    echo $? > $side.exit_code
  )
}

# The model session reads the reference arrivals that the flat one measured.
corner_sessions() {
  local corner=$1
  rm -rf "$out/$corner"
  mkdir -p "$out/$corner"
  session flat "$corner"
  [ "$(cat "$out/$corner/flat.exit_code")" = 0 ] && session model "$corner"
}

# Warnings that are expected: tap cells without Liberty in the flat netlist,
# and, in the model session, the block SDC's exceptions on cells that only
# the flat netlist has.
judge() {
  local side=$1 corner=$2
  local folder=$out/$corner
  local code
  code=$(cat "$folder/$side.exit_code" 2>/dev/null || echo missing)
  case $code in
    0) ;;
    124|137) echo "$corner $side: time-out after $time_limit s"; return 1 ;;
    *) echo "$corner $side: sta exit code $code"; grep '^MVF_ERROR' "$folder/$side.log" 2>/dev/null | head -3; return 1 ;;
  esac
  grep -q "^MVF_DONE $side $corner " "$folder/$side.log" || { echo "$corner $side: no completion line"; return 1; }
  local expected='^Warning 198: .* module TAPCELL_ASAP7_75t_[LR] not found\. Creating black box'
  [ "$side" = model ] && expected='^Warning (349|473): ldpc_decoder_common\.tcl line [0-9]+, (instance .* not found|no valid objects specified for -to)\.$'
  local messages
  messages=$(grep -E '^(Warning|Error)' "$folder/$side.log" | grep -v -E "$expected" | head -5)
  if [ -n "$messages" ]; then
    echo "$corner $side: unexpected messages"
    echo "$messages"
    return 1
  fi
  return 0
}

started=$(date +%s)
if [ $sessions = 1 ]; then
  pending=()
  for corner in $corners; do
    corner_sessions "$corner" &
    pending+=($!)
    if [ ${#pending[@]} -ge "$jobs" ]; then
      wait "${pending[0]}"
      pending=("${pending[@]:1}")
    fi
  done
  wait
fi

problems=0
for corner in $corners; do
  for side in flat model; do
    judge $side "$corner" || problems=$((problems + 1))
  done
done

python3 "$root/scripts/model_vs_flat.py" --out "$out" --corners "$corners" --tolerance "$tolerance" \
  | tee "$out/summary.txt"
compared=${PIPESTATUS[0]}
echo "sessions: $out/CORNER/{flat,model}.log; total $(( $(date +%s) - started )) s" | tee -a "$out/summary.txt"

if [ $problems -eq 0 ] && [ "$compared" -eq 0 ]; then
  echo "MODEL_FLAT PASS" | tee -a "$out/summary.txt"
  exit 0
fi
echo "MODEL_FLAT FAIL" | tee -a "$out/summary.txt"
exit 1
