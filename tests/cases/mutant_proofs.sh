#!/usr/bin/env bash
# Proofs of the surviving control mutants

# Usage: tests/cases/mutant_proofs.sh [--deep] [CASE[=PATCH]...]
# Cases are environment, 98 and 99 of the sequencer, and 109 of the
# candidate unit, which exists only in the release 1.1 sources. The default
# is environment, 98 and 99, and 109 too when the RTL has field_mc_off
# (SMAR_RTL=build/mc_off/src/rtl). CASE=PATCH runs a mutant's proof on
# another patch, such as tests/cases/mutants/mutant_1.patch for 98 or
# mutant_31.patch for 109, which must fail. --deep adds the cover traces of
# a whole field or block to 98 and 99. SMAR_RTL, SMAR_WORK and
# SMAR_PROOF_SECONDS override the RTL folder, the work folder and the time
# limit of each proof (1200 s).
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

# Write an empty copy of a module, so that its outputs are free
make_stub() {
  local name=$1 dir=$2
  { echo "// Empty $name"; sed -n "/^module $name\b/,/^);/p" "$rtl/$name.sv"; echo "endmodule"; } >"$dir/stub_$name.sv"
  grep -q '^);' "$dir/stub_$name.sv"
}

# Prove that the patch makes the command's change, on the cell it names
check_mutation() {
  local number=$1 dir=$2 unit=$3 stubs=${4:-}
  cat >"$dir/mutation.ys" <<EOF
read_slang --top $unit --empty-blackboxes $stubs $unit.sv
proc
opt_expr -mux_undef -mux_bool
opt_clean
write_rtlil original.il
EOF
  cat >"$dir/mutation_equiv.ys" <<EOF
read_rtlil command_mutant.il
rename $unit gold
read_slang --top ${unit}_mutant --empty-blackboxes $stubs ${unit}_mutant.sv
proc
opt_expr -mux_undef -mux_bool
opt_clean
rename ${unit}_mutant gate
memory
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
    check_mutation "$number" "$dir" smar_sequencer || return
  else
    echo "mutant_proofs: mutant_$number: $patch is not the command's mutant $number, change not checked"
  fi
  run_task "mutant_$number" "$dir" prove || return
  run_task "mutant_$number" "$dir" cover || return
  if [ "$deep" = 1 ]; then
    run_task "mutant_$number" "$dir" deep_cover || return
  fi
}

# Copy the design around the sequencer for an environment proof
copy_design() {
  local dir=$1 case_name=$2 file name
  rm -rf "$dir"
  mkdir -p "$dir"
  for file in sync reset_sync bist_collar stream_in stream_out cur_buffer window sequencer match decision blend registers bist; do
    cp "$rtl/smar_$file.sv" "$dir/"
  done
  cp "$rtl/smar.sv" "$dir/"

  # Cut the candidate unit, the macros, the clock gates, the register port
  # and the TAP out as empty modules, so that their outputs are free
  for name in smar_candidate smar_sram_1p smar_sram_2p smar_clock_gate smar_cfg_port smar_tap; do
    if ! make_stub "$name" "$dir"; then
      fail_case "$case_name" "no port list of $name in $rtl/$name.sv"
      return 1
    fi
  done
  cp "$cases_dir"/{sequencer_environment,sequencer_invariants,environment}.sv "$dir/"
}

# Proof of the environment properties on the design around the sequencer
run_environment() {
  local dir=$work/environment
  copy_design "$dir" environment || return
  cp "$cases_dir/environment.sby" "$dir/"
  run_task environment "$dir" prove || return
  run_task environment "$dir" cover || return
}

# Proof of a mutant against the original candidate unit, and of its
# environment properties on the design around the unit
run_candidate_mutant() {
  local number=$1 patch=$2 dir name
  dir=$work/mutant_$number
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! grep -q 'field_mc_off' "$rtl/smar_candidate.sv"; then
    fail_case "mutant_$number" "$rtl/smar_candidate.sv has no field_mc_off, so it is not a release 1.1 copy (set SMAR_RTL=build/mc_off/src/rtl)"
    return
  fi

  # Leave out the unit's SVA property, which read_slang cannot elaborate. It
  # checks vout_ready, which is a free input of the miter.
  sed '/^  property vout_space;/,/^  assert property (vout_space);/d' "$rtl/smar_candidate.sv" >"$dir/smar_candidate.sv"
  if grep -q 'property' "$dir/smar_candidate.sv"; then
    fail_case "mutant_$number" "an SVA property is left in $rtl/smar_candidate.sv"
    return
  fi
  cp "$dir/smar_candidate.sv" "$dir/smar_candidate_mutant.sv"
  echo "mutant_proofs: mutant_$number: applying $patch"
  if ! patch -s --fuzz=0 --no-backup-if-mismatch "$dir/smar_candidate_mutant.sv" <"$patch"; then
    fail_case "mutant_$number" "$patch does not apply to $rtl/smar_candidate.sv"
    return
  fi
  sed -i 's/^module smar_candidate (/module smar_candidate_mutant (/' "$dir/smar_candidate_mutant.sv"
  if [ "$(grep -c '^module smar_candidate_mutant (' "$dir/smar_candidate_mutant.sv")" != 1 ]; then
    fail_case "mutant_$number" "the mutated copy has no module smar_candidate_mutant"
    return
  fi
  diff "$dir/smar_candidate.sv" "$dir/smar_candidate_mutant.sv" | sed -n '/^[<>]/s/^/  /p'

  # Cut the memories out, and the collars too for the mutation check
  for name in smar_sram_1p smar_bist_collar; do
    if ! make_stub "$name" "$dir"; then
      fail_case "mutant_$number" "no port list of $name in $rtl/$name.sv"
      return
    fi
  done
  cp "$rtl/smar_bist_collar.sv" "$dir/"
  cp "$cases_dir"/{candidate_pair,candidate_environment,mutant_$number}.sv "$cases_dir/mutant_$number.sby" "$dir/"

  # A patch given on the command line is a bad input, so skip its check
  if [ "$patch" = "$cases_dir/mutant_$number.patch" ]; then
    check_mutation "$number" "$dir" smar_candidate "stub_smar_sram_1p.sv stub_smar_bist_collar.sv" || return
  else
    echo "mutant_proofs: mutant_$number: $patch is not the command's mutant $number, change not checked"
  fi
  run_task "mutant_$number" "$dir" prove || return
  run_task "mutant_$number" "$dir" cover || return
  if [ "$deep" = 1 ]; then
    echo "mutant_proofs: mutant_$number: no deep cover for this mutant"
  fi

  # Prove the miter's assumption and the reads of the global candidate
  copy_design "$dir/environment" "mutant_$number" || return
  cp "$cases_dir"/{candidate_environment,mutant_${number}_environment}.sv "$cases_dir/mutant_${number}_environment.sby" "$dir/environment/"
  run_task "mutant_${number}_environment" "$dir/environment" prove || return
  run_task "mutant_${number}_environment" "$dir/environment" cover || return
}

# Read the cases
cases=()
for argument in "$@"; do
  case $argument in
    --deep) deep=1 ;;
    *) cases+=("$argument") ;;
  esac
done
command -v sby >/dev/null && command -v yosys >/dev/null || { echo "mutant_proofs: FAIL no sby or yosys"; exit 1; }
[ -f "$rtl/smar_sequencer.sv" ] || { echo "mutant_proofs: FAIL no $rtl/smar_sequencer.sv"; exit 1; }
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "mutant_proofs: RTL from $rtl, work in $work"
if [ ${#cases[@]} -eq 0 ]; then
  cases=(environment 98 99)
  if grep -q 'field_mc_off' "$rtl/smar_candidate.sv"; then
    cases+=(109)
  else
    echo "mutant_proofs: $rtl has no field_mc_off, so mutant 109 of release 1.1 is not among the cases"
  fi
fi
started=$(date +%s)

for item in "${cases[@]}"; do
  number=${item%%=*}
  patch=$cases_dir/mutant_$number.patch
  [ "$item" = "$number" ] || patch=$(realpath "${item#*=}")
  case $number in
    environment) run_environment ;;
    98|99) run_mutant "$number" "$patch" ;;
    109) run_candidate_mutant "$number" "$patch" ;;
    *) fail_case "$item" "unknown case" ;;
  esac
done

echo "mutant_proofs: ${#cases[@]} cases in $(( $(date +%s) - started )) s"
if [ -n "$failed" ]; then
  echo "mutant_proofs: FAIL:$failed"
  exit 1
fi
echo "mutant_proofs: PASS"
