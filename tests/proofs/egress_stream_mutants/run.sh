#!/bin/sh
# Egress stream mutant proofs

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/proofs/egress_stream_mutants}
cpus=${CPUS:-4-7}
limit=${PROOF_SECONDS:-1800}
failed=0

# copy the sources of one proof into its own folder
stage() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  for file in "$@"; do
    case $file in
      */*) cp "$root/$file" "$out/$1/" || exit 1 ;;
    esac
  done
}

# run one task, compare its status with the expected one
check() {
  folder=$1; sby_file=$2; task=$3; expected=$4
  echo "proof $folder: running $sby_file $task"
  start=$(date +%s)
  (cd "$out/$folder" && timeout "$limit" taskset -c "$cpus" sby -f "$sby_file" $task > sby.log 2>&1)
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$folder/sby.log" | tail -n 1)
  [ -n "$status" ] || status="NO ANSWER"
  seconds=$(( $(date +%s) - start ))
  if [ "$status" = "$expected" ]; then
    echo "proof $folder: $status as expected, $seconds s"
  else
    echo "proof $folder: $status, expected $expected, $seconds s, see $out/$folder/sby.log"
    failed=1
  fi
}

mkdir -p "$out"

# the slices' release timing, which the miters assume
stage release_timing rtl/common/harderwijk_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x32.sv \
  rtl/common/sram_256x128.sv rtl/slice/flow_state.sv rtl/slice/release_engine.sv rtl/slice/cell_buffer.sv \
  tests/proofs/egress_stream_mutants/boxes.v tests/proofs/egress_stream_mutants/release_timing.sv \
  tests/proofs/egress_stream_mutants/release_timing.sby
check release_timing release_timing.sby timing PASS

# the same with the words expected a cycle early, which must fail
stage release_early rtl/common/harderwijk_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x32.sv \
  rtl/common/sram_256x128.sv rtl/slice/flow_state.sv rtl/slice/release_engine.sv rtl/slice/cell_buffer.sv \
  tests/proofs/egress_stream_mutants/boxes.v tests/proofs/egress_stream_mutants/release_timing.sv \
  tests/proofs/egress_stream_mutants/release_timing.sby
check release_early release_timing.sby early FAIL

# each mutant beside the real registers; word_entry_bit changes the outputs and must fail
for mutant in word_entry port_entry cells_awaiting word_entry_bit; do
  folder=shadow_$mutant
  stage "$folder" rtl/common/harderwijk_pkg.sv rtl/common/crc32_pkg.sv rtl/assembler/crc_generator.sv \
    rtl/assembler/ais_filler.sv rtl/assembler/frame_position.sv tests/proofs/egress_stream_mutants/release_model.sv \
    tests/proofs/egress_stream_mutants/shadow.sv tests/proofs/egress_stream_mutants/egress_stream_shadow.sby
  python3 "$here/prepare.py" "$root/rtl/assembler/egress_stream.sv" "$mutant" egress_stream \
    "$out/$folder/stream.sv" --shadow || exit 1
  expected=PASS
  [ "$mutant" = word_entry_bit ] && expected=FAIL
  check "$folder" egress_stream_shadow.sby "$mutant" "$expected"
done

# Each mutant against the unchanged stream as a whole, with every output compared. Only the failing
# data_done case finishes in a few minutes, so the others run on request (MITERS=all).
miters=data_done
[ "${MITERS:-}" = all ] && miters="word_entry port_entry cells_awaiting data_done"
for mutant in $miters; do
  folder=miter_$mutant
  stage "$folder" rtl/common/harderwijk_pkg.sv rtl/common/crc32_pkg.sv rtl/assembler/crc_generator.sv \
    rtl/assembler/ais_filler.sv rtl/assembler/frame_position.sv tests/proofs/egress_stream_mutants/release_model.sv \
    tests/proofs/egress_stream_mutants/miter.sv tests/proofs/egress_stream_mutants/egress_stream_mutants.sby
  python3 "$here/prepare.py" "$root/rtl/assembler/egress_stream.sv" none egress_stream \
    "$out/$folder/reference.sv" || exit 1
  python3 "$here/prepare.py" "$root/rtl/assembler/egress_stream.sv" "$mutant" egress_stream_mutant \
    "$out/$folder/mutant.sv" || exit 1
  expected=PASS
  [ "$mutant" = data_done ] && expected=FAIL
  check "$folder" egress_stream_mutants.sby "$mutant" "$expected"
done

if [ "$failed" = 0 ]; then
  echo "PROOFS PASS"
else
  echo "PROOFS FAIL"
fi
exit "$failed"
