#!/usr/bin/env bash
# usage: scripts/mutant_proofs.sh WORK JOBS proof|planted|traces [LP_RTL]
set -euo pipefail

work=$1
jobs=$2
target=$3
lp_rtl=${4:-build/lp/src/rtl}
root=$(pwd)

rm -rf "$work"
mkdir -p "$work"

# the formal front end does not read gap_extrap's concurrent assertion, so it is dropped from every
# copy; the proofs neither assume nor check it
sed '/assert property/d' rtl/gap_extrap.sv > "$work/gap_extrap.sv"
cp rtl/reg_port.sv rtl/sync_2ff.sv tests/mutants/*_miter.sv tests/mutants/*.sby "$work/"

patched_copy() {
  local source=$1 module=$2 output=$3
  shift 3
  local scratch=$work/patching
  rm -rf "$scratch"
  mkdir -p "$scratch/rtl"
  cp "$source/$module.sv" "$scratch/rtl/"
  for patch_file in "$@"; do
    patch -s -p1 -d "$scratch" --no-backup-if-mismatch < "$root/$patch_file"
  done
  sed -e "s/^module $module (/module ${module}_mutant (/" -e '/assert property/d' \
    "$scratch/rtl/$module.sv" > "$work/$output"
  grep -q "^module ${module}_mutant (" "$work/$output"
  rm -rf "$scratch"
}

patched_copy rtl reg_port reg_port_m93.sv tests/mutants/m93.patch
patched_copy rtl gap_extrap gap_extrap_m103.sv tests/mutants/m103.patch tests/mutants/shared_len_read.patch
patched_copy rtl gap_extrap gap_extrap_planted.sv tests/faults/mutants/len_slot2.patch tests/mutants/shared_len_read.patch

# desc_queue is taken from the power patch's copy, with its clock gates on the cell model of the port proofs
if [ "$target" = traces ]; then
  sed '/assert property/d' "$lp_rtl/desc_queue.sv" > "$work/desc_queue.sv"
  cp "$lp_rtl/clock_gate.sv" tests/lp_equivalence/sg13g2_slgcp_1.sv "$work/"
  patched_copy "$lp_rtl" desc_queue desc_queue_m95.sv tests/mutants/m95.patch
  patched_copy "$lp_rtl" desc_queue desc_queue_same.sv
fi

# each task runs one single-threaded engine; a failed proof is judged from its status file below
cd "$work"
case $target in
  proof)
    reg_port_tasks="proof reach"
    gap_extrap_tasks="proof reach"
    ;;
  planted)
    reg_port_tasks="unheld strict"
    gap_extrap_tasks="planted"
    ;;
  traces)
    ;;
  *)
    echo "mutant_proofs: unknown target '$target'" >&2
    exit 1
    ;;
esac
if [ "$target" = traces ]; then
  sby -j "$jobs" -f desc_queue.sby m95 same > desc_queue.log 2>&1 || true
else
  sby -j "$jobs" -f reg_port.sby $reg_port_tasks > reg_port.log 2>&1 || true
  sby -j "$jobs" -f gap_extrap.sby $gap_extrap_tasks > gap_extrap.log 2>&1 || true
fi

# a proof and a cover must pass; a run on a bad input must end in a counterexample with its trace
failures=0
rm -f summary.txt
judge() {
  local folder=$1 expected=$2
  local status
  status=$(cut -d' ' -f1 "$folder/status" 2>/dev/null || echo "no status")
  local seen=$status
  if [ "$expected" = FAIL ] && [ "$status" = FAIL ] && ! ls "$folder"/engine_0/trace*.vcd > /dev/null 2>&1; then
    seen="FAIL without a trace"
  fi
  local time_s
  time_s=$(cut -d' ' -f3 "$folder/status" 2>/dev/null || echo "-")
  if [ "$seen" = "$expected" ]; then
    printf '%-20s %-8s as expected (%s s)\n' "$folder" "$seen" "$time_s" | tee -a summary.txt
  else
    printf '%-20s %-8s expected %s\n' "$folder" "$seen" "$expected" | tee -a summary.txt
    failures=$((failures + 1))
  fi
}

if [ "$target" = proof ]; then
  judge reg_port_proof PASS
  judge reg_port_reach PASS
  judge gap_extrap_proof PASS
  judge gap_extrap_reach PASS
elif [ "$target" = traces ]; then
  judge desc_queue_m95 FAIL
  judge desc_queue_same PASS
else
  judge reg_port_unheld FAIL
  judge reg_port_strict FAIL
  judge gap_extrap_planted FAIL
fi

if [ $failures -gt 0 ]; then
  echo "mutant_proofs: $target failed ($failures of the runs above)" >&2
  exit 1
fi
echo "mutant_proofs: $target passed"
