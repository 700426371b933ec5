#!/usr/bin/env bash
# Runs a level's stages in order, each as a make target, and lets a run that
# was stopped go on where it stopped.
#
# Usage: flow/scripts/run_stages.sh --stamps DIR --results DIR [--after FILE]
#          [--clean TARGET] [--in-place "STAGE ..."] STAGE ...
#
# Each stage that ends writes DIR/STAGE, a stamp that holds the key of the
# committed inputs (flow/scripts/input_key.sh) and a digest of the stamp
# before it (of --after FILE for the first stage). A stage is skipped when
# its stamp holds the current key and the current digest of the stamp before
# it, and every stage before it was skipped; once one stage runs, every
# later one runs too. The stamps hold content, not dates, so a checkout laid
# anew skips what its files leave unchanged.
#
# --clean TARGET runs before the first stage when that stage runs (a start
# from nothing). The stages named by --in-place read and write the database
# 6_1_fill.odb of the results folder (the ECO stages): before one runs, that
# database is saved as 6_1_fill.odb.STAGE, and a stage that starts again
# after a stop starts from the saved copy. The copy goes once the stage ends.
set -euo pipefail
cd "$(dirname "$0")/../.."

stamps=
results=
after=
clean=
in_place=
stages=()
while [ $# -gt 0 ]; do
  case $1 in
    --stamps) stamps=$2; shift 2 ;;
    --results) results=$2; shift 2 ;;
    --after) after=$2; shift 2 ;;
    --clean) clean=$2; shift 2 ;;
    --in-place) in_place=$2; shift 2 ;;
    -*) echo "run_stages: unknown option $1" >&2; exit 2 ;;
    *) stages+=("$1"); shift ;;
  esac
done
if [ -z "$stamps" ] || [ -z "$results" ] || [ ${#stages[@]} -eq 0 ]; then
  echo "run_stages: --stamps, --results and at least one stage are needed" >&2
  exit 2
fi
make=${MAKE:-make}
# under make -n (n among the one-letter flags in MAKEFLAGS) the stages are
# only listed: nothing runs, is cleaned, copied or stamped
flags=${MAKEFLAGS:-}
flags=${flags%% *}
dry_run=0
if [ -n "$flags" ] && [ "${flags#-}" = "$flags" ] && [ "${flags#*n}" != "$flags" ]; then
  dry_run=1
fi

key=$(flow/scripts/input_key.sh)
if [ -z "$key" ]; then
  echo "run_stages: no key of the inputs" >&2
  exit 1
fi

digest() {
  sha256sum "$1" | cut -c1-16
}

if [ -n "$after" ]; then
  if [ ! -s "$after" ]; then
    echo "run_stages: no stamp $after of the stage before" >&2
    exit 1
  fi
  before=$(digest "$after")
else
  before=none
fi

is_in_place() {
  local stage
  for stage in $in_place; do
    [ "$stage" = "$1" ] && return 0
  done
  return 1
}

[ $dry_run -eq 1 ] || mkdir -p "$stamps"
running=0
for index in "${!stages[@]}"; do
  stage=${stages[$index]}
  stamp=$stamps/$stage
  expected="key $key after $before"
  if [ $running -eq 0 ] && [ -s "$stamp" ] && [ "$(head -n 1 "$stamp")" = "$expected" ]; then
    echo "run_stages: $stage done before ($(sed -n 2p "$stamp")), skipped"
    before=$(digest "$stamp")
    continue
  fi
  if [ $dry_run -eq 1 ]; then
    echo "run_stages: $stage would run"
    running=1
    continue
  fi
  if [ $running -eq 0 ]; then
    running=1
    # this stage and every later one run: their stamps and the saved
    # databases of the later ones go
    for later in "${stages[@]:$index}"; do
      rm -f "$stamps/$later"
      if [ "$later" != "$stage" ]; then
        rm -f "$results/6_1_fill.odb.$later"
      fi
    done
    if [ "$index" -eq 0 ]; then
      rm -f "$results/6_1_fill.odb.$stage"
      if [ -n "$clean" ]; then
        echo "run_stages: $clean, since the first stage runs"
        $make --no-print-directory "$clean"
      fi
    fi
  fi
  if is_in_place "$stage"; then
    if [ -s "$results/6_1_fill.odb.$stage" ]; then
      echo "run_stages: $stage starts again from $results/6_1_fill.odb.$stage"
      cp "$results/6_1_fill.odb.$stage" "$results/6_1_fill.odb"
    else
      if [ ! -s "$results/6_1_fill.odb" ]; then
        echo "run_stages: $stage needs $results/6_1_fill.odb" >&2
        exit 1
      fi
      cp "$results/6_1_fill.odb" "$results/6_1_fill.odb.$stage.part"
      mv "$results/6_1_fill.odb.$stage.part" "$results/6_1_fill.odb.$stage"
    fi
  fi
  echo "run_stages: $stage"
  $make --no-print-directory "$stage"
  { echo "$expected"; date -u '+%Y-%m-%d %H:%M:%S'; } > "$stamp.part"
  mv "$stamp.part" "$stamp"
  rm -f "$results/6_1_fill.odb.$stage"
  before=$(digest "$stamp")
done
