#!/usr/bin/env bash
# Proofs of the surviving control mutants

# Usage: tests/cases/mutant_proofs.sh [--deep] [CASE[=PATCH]...]
# Cases are environment, 98 and 99, all three by default. CASE=PATCH runs a
# mutant's proof on another patch, such as tests/cases/mutants/mutant_1.patch,
# which must fail. --deep adds the cover traces of a whole field or block.
# SMAR_RTL, SMAR_WORK and SMAR_PROOF_SECONDS override the RTL folder, the
# work folder and the time limit of each proof (1200 s).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases_dir=$root/tests/cases/mutants
rtl=${SMAR_RTL:-rtl}
work=${SMAR_WORK:-build/formal/mutants}
seconds=${SMAR_PROOF_SECONDS:-1200}
deep=0
failed=""

fail_case() {
  echo "mutant_proofs: FAIL $1: $2"
  failed="$failed $1"
}

# Run one sby task and accept only a finished PASS
run_task() {
  local name=$1 dir=$2 task=$3 start status code
  start=$(date +%s)
  echo "mutant_proofs: $name: sby task $task (limit $seconds s)"
  (cd "$dir" && timeout --kill-after=30 "$seconds" sby -f "$name.sby" "$task" >"$task.log" 2>&1)
  code=$?
  status=$(cut -d' ' -f1 "$dir/${name}_$task/status" 2>/dev/null)
  [ "$code" = 124 ] || [ "$code" = 137 ] && status=TIMEOUT
  echo "mutant_proofs: $name: $task ${status:-no status} in $(( $(date +%s) - start )) s"
  grep -E "summary: (  failed assertion|  reached cover|counterexample trace)|DONE" "$dir/$task.log" | sed "s/^/  /"
  if [ "$status" != PASS ]; then
    fail_case "$name" "$task ended ${status:-without a status}, see $dir/$task.log"
    return 1
  fi
  if [ "$task" = prove ] && ! grep -q "successful proof by k-induction" "$dir/$task.log"; then
    fail_case "$name" "prove passed without a k-induction proof"
    return 1
  fi
  return 0
}

# Prove that the patch makes the command's change, on the cell it names
check_mutation() {
  local number=$1 dir=$2
  cat >"$dir/mutation.ys" <<EOF
read_slang --top smar_sequencer smar_sequencer.sv
proc
opt_expr -mux_undef -mux_bool
opt_clean
write_rtlil original.il
EOF
  cat >"$dir/mutation_equiv.ys" <<EOF
read_rtlil command_mutant.il
rename smar_sequencer gold
read_slang --top smar_sequencer_mutant smar_sequencer_mutant.sv
proc
opt_expr -mux_undef -mux_bool
opt_clean
rename smar_sequencer_mutant gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
EOF
  echo "mutant_proofs: mutant_$number: checking the patch against the command's change"
  (cd "$dir" && yosys -q -l mutation.log -s mutation.ys &&
    python3 "$cases_dir/mutate_rtlil.py" "$number" original.il command_mutant.il &&
    yosys -q -l mutation_equiv.log -s mutation_equiv.ys) >"$dir/mutation.out" 2>&1 || {
    fail_case "mutant_$number" "the patch does not make the command's change, see $dir/mutation.out"
    return 1
  }
  echo "mutant_proofs: mutant_$number: patch and command's change proved equivalent"
}

# Proof of a mutant against the original sequencer
run_mutant() {
  local number=$1 patch=$2 dir
  dir=$work/mutant_$number
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$rtl/smar_sequencer.sv" "$dir/smar_sequencer.sv"
  cp "$rtl/smar_sequencer.sv" "$dir/smar_sequencer_mutant.sv"
  echo "mutant_proofs: mutant_$number: applying $patch"
  if ! patch -s --fuzz=0 --no-backup-if-mismatch "$dir/smar_sequencer_mutant.sv" <"$patch"; then
    fail_case "mutant_$number" "$patch does not apply to $rtl/smar_sequencer.sv"
    return
  fi
  sed -i 's/^module smar_sequencer (/module smar_sequencer_mutant (/' "$dir/smar_sequencer_mutant.sv"
  if [ "$(grep -c '^module smar_sequencer_mutant (' "$dir/smar_sequencer_mutant.sv")" != 1 ]; then
    fail_case "mutant_$number" "the mutated copy has no module smar_sequencer_mutant"
    return
  fi
  diff "$dir/smar_sequencer.sv" "$dir/smar_sequencer_mutant.sv" | sed -n '/^[<>]/s/^/  /p'
  cp "$cases_dir"/{sequencer_pair,sequencer_environment,sequencer_invariants,mutant_$number}.sv "$cases_dir/mutant_$number.sby" "$dir/"

  # A patch given on the command line is a bad input, so skip its check
  if [ "$patch" = "$cases_dir/mutant_$number.patch" ]; then
    check_mutation "$number" "$dir" || return
  else
    echo "mutant_proofs: mutant_$number: $patch is not the command's mutant $number, change not checked"
  fi
  run_task "mutant_$number" "$dir" prove || return
  run_task "mutant_$number" "$dir" cover || return
  if [ "$deep" = 1 ]; then
    run_task "mutant_$number" "$dir" deep_cover || return
  fi
}

# Proof of the environment properties on the design around the sequencer
run_environment() {
  local dir=$work/environment file name
  rm -rf "$dir"
  mkdir -p "$dir"
  for file in sync reset_sync bist_collar stream_in stream_out cur_buffer window sequencer match decision blend registers bist; do
    cp "$rtl/smar_$file.sv" "$dir/"
  done
  cp "$rtl/smar.sv" "$dir/"

  # Cut the candidate unit, the macros, the clock gates, the register port
  # and the TAP out as empty modules, so that their outputs are free
  for name in smar_candidate smar_sram_1p smar_sram_2p smar_clock_gate smar_cfg_port smar_tap; do
    { echo "// Empty $name"; sed -n "/^module $name\b/,/^);/p" "$rtl/$name.sv"; echo "endmodule"; } >"$dir/stub_$name.sv"
    if ! grep -q '^);' "$dir/stub_$name.sv"; then
      fail_case environment "no port list of $name in $rtl/$name.sv"
      return
    fi
  done
  cp "$cases_dir"/{sequencer_environment,sequencer_invariants,environment}.sv "$cases_dir/environment.sby" "$dir/"
  run_task environment "$dir" prove || return
  run_task environment "$dir" cover || return
}

# Read the cases
cases=()
for argument in "$@"; do
  case $argument in
    --deep) deep=1 ;;
    *) cases+=("$argument") ;;
  esac
done
[ ${#cases[@]} -gt 0 ] || cases=(environment 98 99)
command -v sby >/dev/null && command -v yosys >/dev/null || { echo "mutant_proofs: FAIL no sby or yosys"; exit 1; }
[ -f "$rtl/smar_sequencer.sv" ] || { echo "mutant_proofs: FAIL no $rtl/smar_sequencer.sv"; exit 1; }
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "mutant_proofs: RTL from $rtl, work in $work"
started=$(date +%s)

for item in "${cases[@]}"; do
  number=${item%%=*}
  patch=$cases_dir/mutant_$number.patch
  [ "$item" = "$number" ] || patch=$(realpath "${item#*=}")
  case $number in
    environment) run_environment ;;
    98|99) run_mutant "$number" "$patch" ;;
    *) fail_case "$item" "unknown case" ;;
  esac
done

echo "mutant_proofs: ${#cases[@]} cases in $(( $(date +%s) - started )) s"
if [ -n "$failed" ]; then
  echo "mutant_proofs: FAIL:$failed"
  exit 1
fi
echo "mutant_proofs: PASS"
