#!/usr/bin/env bash
# Formal proofs that the six surviving mutants of release 1.4 are equivalent, and the
# negative controls that each proof must fail
# Usage: scripts/mutant_proofs.sh (after make ready-source)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

source_dir=build/ready/src
rtl=$source_dir/rtl
harness=tests/formal/mutants
common=$harness/common
work=build/ready/mutant_proofs
# Every run takes seconds to about a minute, so a run that reaches the limit is a failure
limit=${MUTANT_PROOF_LIMIT:-300}

trap 'echo "MUTANT PROOFS FAIL: command at line $LINENO failed"' ERR

if [ ! -f "$rtl/est.sv" ]; then
  echo "MUTANT PROOFS FAIL: no release copy in $source_dir (make ready-source)"
  exit 1
fi
for tool in sby yosys yosys-smtbmc yices-smt2 timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "MUTANT PROOFS FAIL: $tool not found"
    exit 1
  fi
done
if ! yosys -q -p "plugin -i slang" > /dev/null 2>&1; then
  echo "MUTANT PROOFS FAIL: the yosys-slang plugin does not load"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

substitute() {
  python3 "$harness/substitute.py" "$@"
}

# Line of the one harness line that contains a text
line_of() {
  local count
  count=$(grep -c -F -- "$2" "$1" || true)
  if [ "$count" != 1 ]; then
    echo "MUTANT PROOFS FAIL: expected one line with '$2' in $1, found $count" >&2
    return 1
  fi
  grep -n -F -- "$2" "$1" | cut -d: -f1
}

passed=0
failed=0

report() {
  printf '%-12s %-14s %s\n' "$1" "$2" "$3"
}

# Runs a task of an sby file in a folder and sets run_status, run_done and run_seconds
run_sby() {
  local dir=$1 file=$2 task=$3 start=$SECONDS
  run_status=0
  (cd "$dir" && timeout "$limit" sby -f "$file" "$task" > "sby_$task.log" 2>&1) || run_status=$?
  run_seconds=$((SECONDS - start))
  run_done=$(grep -o 'DONE (.*)' "$dir/sby_$task.log" | tail -1 || true)
}

# A proof must end DONE (PASS, rc=0)
proof() {
  local survivor=$1 dir=$2 file=$3 task=$4
  run_sby "$dir" "$file" "$task"
  if [ "$run_status" -eq 0 ] && [ "$run_done" = "DONE (PASS, rc=0)" ]; then
    report "$survivor" proof "PASS, $run_done in $run_seconds s"
    passed=$((passed + 1))
  elif [ "$run_status" -eq 124 ]; then
    report "$survivor" proof "FAIL, no result within $limit s"
    failed=$((failed + 1))
  else
    report "$survivor" proof "FAIL, ${run_done:-no DONE line} (exit $run_status), see $dir/sby_$task.log"
    failed=$((failed + 1))
  fi
}

# A negative control must end DONE (FAIL, rc=2), and every failed assertion that the
# summary names must be on one of the expected lines of the expected file
control() {
  local survivor=$1 name=$2 dir=$3 file=$4 task=$5 expect_file=$6
  shift 6
  local expected=" $* " found bad
  run_sby "$dir" "$file" "$task"
  found=$(sed -n 's/.*summary: *failed assertion [^ ]* at \([^:]*\):\([0-9]*\)\..*/\1:\2/p' \
    "$dir/sby_$task.log" | sort -u | tr '\n' ' ')
  bad=""
  for place in $found; do
    if [ "${place%%:*}" != "$expect_file" ] || [[ "$expected" != *" ${place##*:} "* ]]; then
      bad="$bad $place"
    fi
  done
  if [ "$run_status" -eq 2 ] && [ "$run_done" = "DONE (FAIL, rc=2)" ] && [ -n "$found" ] && [ -z "$bad" ]; then
    report "$survivor" "$name" "FAIL as intended at ${found% } in $run_seconds s"
    passed=$((passed + 1))
  elif [ "$run_status" -eq 124 ]; then
    report "$survivor" "$name" "NOT SEEN TO FAIL, no result within $limit s"
    failed=$((failed + 1))
  else
    report "$survivor" "$name" "NOT AS INTENDED, ${run_done:-no DONE line} (exit $run_status), failed at '${found% }', expected $expect_file:${*// /,}"
    failed=$((failed + 1))
  fi
}

# Mutants, by the edit of each analysis. The shadow proofs do not read these copies, but
# making them checks that each mutated line is still in the release.
mutants=$work/mutants
mkdir -p "$mutants"/{all8,all10,all11,all21,control91,control96}
cp "$rtl/symbuf.sv" "$mutants/all8/"
substitute "$mutants/all8/symbuf.sv" \
  $'      write_word <= word;\n    end\n  end' \
  $'      write_word <= word;\n    end else begin\n      write_word[61] <= 1\'b0;\n    end\n  end'
cp "$rtl/est.sv" "$mutants/all10/"
substitute "$mutants/all10/est.sv" \
  "assign first_product = computing && phase == 5'd7;" \
  "assign first_product = 1'b1 && phase == 5'd7;"
cp "$rtl/burst_seq.sv" "$mutants/all11/"
substitute "$mutants/all11/burst_seq.sv" \
  $'        est_cleared <= 1\'b0;\n        seeds_cleared <= 1\'b0;\n      end else begin\n        est_cleared <= est_cleared | clear_done;\n        seeds_cleared <= seeds_cleared | inv_done;\n      end' \
  $'        est_cleared <= 1\'b0;\n      end else begin\n        est_cleared <= est_cleared | clear_done;\n      end\n      if (!(phase == CLEAR_START)) begin\n        seeds_cleared <= 1\'b0;\n      end else begin\n        seeds_cleared <= seeds_cleared | inv_done;\n      end'
cp "$rtl/mem/mem_coef.sv" "$mutants/all21/"
substitute "$mutants/all21/mem_coef.sv" \
  "assign macro_ce = bist_sel ? (bist_write | bist_read) : ce;" \
  "assign macro_ce = bist_sel ? 1'b1 : ce;"
cp "$rtl/burst_seq.sv" "$mutants/control91/"
substitute "$mutants/control91/burst_seq.sv" \
  $'  always_ff @(posedge clk) begin\n    if (rst) begin\n      wb_owed <= 1\'b0;\n      wb_req <= 1\'b0;\n    end else begin\n      wb_req <= wb_owed & taps_final;\n' \
  $'  always_ff @(posedge clk) begin\n    wb_req <= wb_owed & taps_final;\n    if (rst) begin\n      wb_owed <= 1\'b0;\n    end else begin\n'
cp "$rtl/est.sv" "$mutants/control96/"
substitute "$mutants/control96/est.sv" \
  "assign moments_combine = computing && phase == 5'd3;" \
  "assign moments_combine = computing && !(phase == 5'd3);"

# all 8: symbuf miter, cut at the macro pins
all8=$work/all8
for variant in release mutant neg; do
  mkdir -p "$all8/$variant/rtl/mem"
  cp "$rtl/symbuf.sv" "$all8/$variant/rtl/"
  cp "$rtl/mem/mbist_collar.sv" "$rtl/mem/mem_regfile.sv" "$all8/$variant/rtl/mem/"
  cp "$harness/all8/cut.ys" "$source_dir/tb/models/fakeregfile_128x64.v" "$all8/$variant/"
done
cp "$mutants/all8/symbuf.sv" "$all8/mutant/rtl/"
# The negative mutant clears bit 61 of the loaded word, so it writes a wrong bit
substitute "$all8/neg/rtl/symbuf.sv" \
  $'      write_word <= word;\n    end\n' \
  $'      write_word <= word;\n      write_word[61] <= 1\'b0;\n    end\n'
# The negative mutant takes the mutant's module name, so that it can stand in for it
for variant in release mutant neg; do
  module=symbuf_mutant
  if [ "$variant" = release ]; then
    module=symbuf_release
  fi
  (cd "$all8/$variant" && yosys -q -l cut.log -p "script cut.ys; rename symbuf $module; write_verilog -noattr cut.v" \
    > /dev/null 2>&1) || { tail -5 "$all8/$variant/cut.log"; false; }
  sort "$all8/$variant/flops.txt" > "$all8/$variant/flops_sorted.txt"
done
cmp "$all8/release/flops_sorted.txt" "$all8/mutant/flops_sorted.txt"
cmp "$all8/release/flops_sorted.txt" "$all8/neg/flops_sorted.txt"

for run in proof neg neg2; do
  mkdir -p "$all8/$run"
  cp "$harness/all8/all8.sby" "$all8/$run/"
  cp "$all8/release/cut.v" "$all8/$run/symbuf_release.v"
  python3 "$harness/all8/make_miter.py" --cut "$all8/$run/symbuf_release.v" --flops "$all8/release/flops.txt" \
    --out "$all8/$run/miter.sv" > /dev/null
done
cp "$all8/mutant/cut.v" "$all8/proof/symbuf_mutant.v"
cp "$all8/mutant/cut.v" "$all8/neg2/symbuf_mutant.v"
cp "$all8/neg/cut.v" "$all8/neg/symbuf_mutant.v"
# neg2 drops the write enable condition from the bit 61 check
substitute "$all8/neg2/miter.sv" \
  "assert (r_bank_we == 4'd0 || r_write_word[61] == m_write_word[61]);" \
  "assert (r_write_word[61] == m_write_word[61]);"

proof "all 8" "$all8/proof" all8.sby prove
bit61=$(line_of "$all8/neg/miter.sv" "r_bank_we == 4'd0 || r_write_word[61] == m_write_word[61]")
bank0=$(line_of "$all8/neg/miter.sv" "(!r_g_bank_0__u_mem_g_macro_u_macro__wen_in ||")
bank2=$(line_of "$all8/neg/miter.sv" "(!r_g_bank_2__u_mem_g_macro_u_macro__wen_in ||")
control "all 8" neg "$all8/neg" all8.sby prove miter.sv "$bit61" "$bank0" "$bank2"
control "all 8" neg2 "$all8/neg2" all8.sby bmc miter.sv \
  "$(line_of "$all8/neg2/miter.sv" "assert (r_write_word[61] == m_write_word[61]);")"

# all 10 and control 96: estimator with checks and a shadow of the control 96 register
est=$work/est
for run in proof neg_noreset neg_early; do
  mkdir -p "$est/$run"
  cp "$rtl/est.sv" "$rtl/est_moments.sv" "$rtl/divider.sv" "$rtl/common/clock_gate.sv" "$est/$run/"
  cp "$common/formal_clock.v" "$common/icg_formal.sv" "$est/$run/"
  cp "$harness/est/top.sv" "$harness/est/est_checks.sv" "$harness/est/est.sby" "$est/$run/"
done
# neg_noreset checks the all 10 equality from an arbitrary start
substitute "$est/neg_noreset/est_checks.sv" \
  "    if (reset_seen) assert ((phase == 5'd7) == first_product);" \
  "    assert ((phase == 5'd7) == first_product);"
# neg_early claims the mutant's second_sum right from phase 4
substitute "$est/neg_early/est_checks.sv" \
  "if (computing && phase >= 5'd5) assert (second_sum_mutant" \
  "if (computing && phase >= 5'd4) assert (second_sum_mutant"

proof "all 10, 96" "$est/proof" est.sby prove
control "all 10" neg_noreset "$est/neg_noreset" est.sby prove est_checks.sv \
  "$(line_of "$est/neg_noreset/est_checks.sv" "    assert ((phase == 5'd7) == first_product);")"
control "control 96" neg_early "$est/neg_early" est.sby bmc est_checks.sv \
  "$(line_of "$est/neg_early/est_checks.sv" "phase >= 5'd4) assert (second_sum_mutant")"

# all 11: sequencer, coefficient store, estimator and BIST controller
seq=$work/seq
for run in proof neg_short; do
  mkdir -p "$seq/$run"
  cp "$rtl/burst_seq.sv" "$rtl/coef_store.sv" "$rtl/est.sv" "$rtl/est_moments.sv" "$rtl/mbist_ctrl.sv" "$rtl/divider.sv" \
    "$rtl/mem/mem_coef.sv" "$rtl/mem/mbist_collar.sv" "$seq/$run/"
  cp "$rtl/common/gusset_pkg.sv" "$rtl/common/clock_gate.sv" "$seq/$run/"
  cp "$common/formal_clock.v" "$common/formal_free.v" "$common/icg_formal.sv" "$common/fakeram_formal.sv" "$seq/$run/"
  cp "$harness/seq/top.sv" "$harness/seq/seeds_shadow.sv" "$harness/seq/seq_helpers.sv" "$harness/seq/seq.sby" \
    "$seq/$run/"
done
# neg_short invalidates 32 words only and runs without the helpers
substitute "$seq/neg_short/coef_store.sv" \
  "inv_done <= grant_inv & (inv_addr == 8'hff);" "inv_done <= grant_inv & (inv_addr == 8'h1f);"
substitute "$seq/neg_short/coef_store.sv" \
  "inv_active <= (inv_addr != 8'hff);" "inv_active <= (inv_addr != 8'h1f);"

proof "all 11" "$seq/proof" seq.sby prove
control "all 11" neg_short "$seq/neg_short" seq.sby bmc top.sv \
  "$(line_of "$seq/neg_short/top.sv" "assert ((est_done & (seeds_cleared | inv_done))")"

# all 21: release and mutant mem_coef under the BIST controller, with a formal macro model
all21=$work/all21
for run in proof neg_reread; do
  mkdir -p "$all21/$run"
  cp "$rtl/mbist_ctrl.sv" "$rtl/mem/mbist_collar.sv" "$rtl/mem/mem_coef.sv" "$rtl/common/clock_gate.sv" "$all21/$run/"
  cp "$mutants/all21/mem_coef.sv" "$all21/$run/mem_coef_mutant.sv"
  substitute "$all21/$run/mem_coef_mutant.sv" "module mem_coef #(" "module mem_coef_mutant #("
  cp "$common/formal_clock.v" "$common/formal_free.v" "$common/icg_formal.sv" "$common/fakeram_formal.sv" "$all21/$run/"
  cp "$harness/all21/top.sv" "$harness/all21/all21_helpers.sv" "$harness/all21/all21.sby" "$all21/$run/"
done
# neg_reread gives a repeated read a free word, on a march over four addresses so that the
# run reaches its drain within the bound, and runs without the helpers
substitute "$all21/neg_reread/fakeram_formal.sv" \
  "assign read_word = repeat_read ? rd_out : free_word;" "assign read_word = free_word;"
substitute "$all21/neg_reread/mbist_ctrl.sv" \
  "assign pass_end = down ? (bist_addr == 8'd0) : (bist_addr == 8'd255);" \
  "assign pass_end = down ? (bist_addr == 8'd0) : (bist_addr == 8'd3);"
substitute "$all21/neg_reread/mbist_ctrl.sv" \
  "next_addr = (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;" \
  "next_addr = (next_element == 3'd3 || next_element == 3'd4) ? 8'd3 : 8'd0;"

proof "all 21" "$all21/proof" all21.sby prove
control "all 21" neg_reread "$all21/neg_reread" all21.sby bmc top.sv \
  "$(line_of "$all21/neg_reread/top.sv" "assert (rdata_release == rdata_mutant);")"

# control 91: sequencer with a shadow of the mutant's wb_req, and a coefficient store for each
c91=$work/control91
for run in proof neg_short; do
  mkdir -p "$c91/$run"
  cp "$rtl/burst_seq.sv" "$rtl/coef_store.sv" "$rtl/mbist_ctrl.sv" "$rtl/mem/mbist_collar.sv" "$rtl/mem/mem_coef.sv" \
    "$c91/$run/"
  cp "$rtl/common/gusset_pkg.sv" "$rtl/common/clock_gate.sv" "$c91/$run/"
  cp "$common/formal_clock.v" "$common/formal_free.v" "$common/icg_formal.sv" "$common/fakeram_formal.sv" "$c91/$run/"
  cp "$harness/control91/top.sv" "$harness/control91/wb_req_shadow.sv" "$harness/control91/control91_helpers.sv" \
    "$harness/control91/control91.sby" "$c91/$run/"
done
# neg_short invalidates four words only and runs without the helpers
substitute "$c91/neg_short/coef_store.sv" \
  "inv_done <= grant_inv & (inv_addr == 8'hff);" "inv_done <= grant_inv & (inv_addr == 8'h03);"
substitute "$c91/neg_short/coef_store.sv" \
  "inv_active <= (inv_addr != 8'hff);" "inv_active <= (inv_addr != 8'h03);"

proof "control 91" "$c91/proof" control91.sby prove
control "control 91" neg_short "$c91/neg_short" control91.sby bmc top.sv \
  "$(line_of "$c91/neg_short/top.sv" "if (read_release) assert (addr_release == addr_mutant")"

echo
if [ "$failed" -eq 0 ]; then
  echo "MUTANT PROOFS PASS: $passed runs as expected"
else
  echo "MUTANT PROOFS FAIL: $failed of $((passed + failed)) runs not as expected"
  exit 1
fi
