#!/bin/bash
# ---------------------------------------------------------------------------
# run_tests.sh
# Pattern generator cases on hand-made models
# ---------------------------------------------------------------------------
set -u
ATPG=${1:?usage: run_tests.sh ATPG_BINARY WORK_FOLDER CELL_LIBERTY}
WORK=${2:?usage: run_tests.sh ATPG_BINARY WORK_FOLDER CELL_LIBERTY}
LIBERTY=${3:?usage: run_tests.sh ATPG_BINARY WORK_FOLDER CELL_LIBERTY}
PYTHON=${PYTHON:-python3}
HERE=$(cd "$(dirname "$0")" && pwd)
rm -rf "$WORK"
mkdir -p "$WORK"
failures=0

pass() { echo "PASS  $1"; }
fail() { echo "FAIL  $1"; failures=$((failures + 1)); }

# Every expected class must be the fault list's
compare() {
    local faults=$1 expect=$2
    awk 'NR == FNR { if ($0 !~ /^#/ && NF == 4) want[$1 " " $2] = $3 " " $4; next }
         FNR > 1 && $0 !~ /^#/ { key = $6 " " $7; if (key in want) { got[key] = $3 " " $4 } }
         END { bad = 0
               for (key in want) {
                   if (!(key in got)) { print "  missing " key; bad = 1 }
                   else if (got[key] != want[key]) { print "  " key ": " got[key] ", expected " want[key]; bad = 1 }
               }
               exit bad }' "$expect" "$faults"
}

run_model() {
    local name=$1 shift_args=${2:-}
    local folder=$WORK/$name$shift_args
    mkdir -p "$folder"
    printf 'chain 1 %s\nend 0 0\n' "$name" > "$folder/chain.txt"
    "$ATPG" faults "$HERE/$name.model" -o "$folder/faults0.txt" > "$folder/faults.log" 2>&1 &&
        "$ATPG" generate "$HERE/$name.model" --faults "$folder/faults0.txt" --chain "$folder/chain.txt" \
            --threads 2 --seed 5 $shift_args -o "$folder/run" > "$folder/generate.log" 2>&1
}

# Classes on the hand-made models
for model in basic gated; do
    if run_model $model && compare "$WORK/$model/run/faults.txt" "$HERE/$model.expect"; then
        pass "$model: classes as expected"
    else
        fail "$model: classes as expected"
    fi
done
if run_model basic --access && compare "$WORK/basic--access/run/faults.txt" "$HERE/basic_access.expect"; then
    pass "basic, access run: classes as expected"
else
    fail "basic, access run: classes as expected"
fi

# Cone of every fault in the list before generation
cones() {
    awk 'NR == FNR { if ($0 !~ /^#/ && NF == 3) want[$1 " " $2] = $3; next }
         FNR > 1 && $0 !~ /^#/ { key = $6 " " $7; if (key in want) got[key] = $10 }
         END { bad = 0
               for (key in want) if (got[key] != want[key]) { print "  " key ": " got[key] ", expected " want[key]; bad = 1 }
               exit bad }' "$1" "$2"
}
if cones "$HERE/basic_cone.expect" "$WORK/basic/faults0.txt"; then
    pass "basic: shift, clock and capture cones"
else
    fail "basic: shift, clock and capture cones"
fi
echo "f0/D SA0 shift" > "$WORK/wrong_cone.expect"
if cones "$WORK/wrong_cone.expect" "$WORK/basic/faults0.txt" > /dev/null; then
    fail "basic: a wrong cone is rejected"
else
    pass "basic: a wrong cone is rejected"
fi

# Faults the chain test detects
folder=$WORK/chain
mkdir -p "$folder"
printf 'chain 1 basic\n16 chain 3\n4 power-up f0,3,5\nend 40 2\n' > "$folder/chain.txt"
if "$ATPG" generate "$HERE/basic.model" --faults "$WORK/basic/faults0.txt" --chain "$folder/chain.txt" \
       --threads 2 --seed 5 -o "$folder/run" > "$folder/generate.log" 2>&1 &&
   compare "$folder/run/faults.txt" "$HERE/basic_chain.expect"; then
    pass "basic: chain test list taken"
else
    fail "basic: chain test list taken"
fi

# The comparison must catch every wrong class
while read -r pin stuck cls reason; do
    case $pin in "#"*|"") continue ;; esac
    echo "$pin $stuck $cls $reason" > "$WORK/wrong_one.expect"
    if compare "$WORK/basic/run/faults.txt" "$WORK/wrong_one.expect" > /dev/null; then
        fail "basic: wrong class $pin $stuck $cls is rejected"
    else
        pass "basic: wrong class $pin $stuck $cls is rejected"
    fi
done < "$HERE/wrong.expect"

# Same patterns and classes for any thread count
folder=$WORK/threads
mkdir -p "$folder"
for threads in 1 3; do
    "$ATPG" generate "$HERE/basic.model" --faults "$WORK/basic/faults0.txt" --chain "$WORK/basic/chain.txt" \
        --threads $threads --seed 5 -o "$folder/run$threads" > "$folder/generate$threads.log" 2>&1
done
same() { cmp -s <(grep -v '^#' "$1") <(grep -v '^#' "$2"); }
if same "$folder/run1/patterns.txt" "$WORK/basic/run/patterns.txt" &&
   same "$folder/run3/patterns.txt" "$WORK/basic/run/patterns.txt" &&
   same "$folder/run1/faults.txt" "$WORK/basic/run/faults.txt" &&
   same "$folder/run3/faults.txt" "$WORK/basic/run/faults.txt"; then
    pass "basic: same result on 1, 2 and 3 threads"
else
    fail "basic: same result on 1, 2 and 3 threads"
fi

# Check against its own list passes
check() {
    "$ATPG" check "$HERE/basic.model" --faults "$1" --patterns "$2" --chain "$WORK/basic/chain.txt" \
        --prove 5 --seed 2 --verify -1 > "$3" 2>&1
}
if check "$WORK/basic/run/faults.txt" "$WORK/basic/run/patterns.txt" "$WORK/check.log" &&
   grep -q "ATPG CHECK PASS" "$WORK/check.log"; then
    pass "basic: check of the generated list"
else
    fail "basic: check of the generated list"
fi

if check "$WORK/basic--access/run/faults.txt" "$WORK/basic--access/run/patterns.txt" "$WORK/check_access.log" &&
   grep -q "ATPG CHECK PASS" "$WORK/check_access.log"; then
    pass "basic: check of the access run"
else
    fail "basic: check of the access run"
fi

# Check must fail on a detected fault listed as not detected
awk '$6 == "red_and/A" && $7 == "SA1" { $3 = "ND"; $4 = "aborted" } { print }' \
    "$WORK/basic/run/faults.txt" > "$WORK/tampered_faults.txt"
if check "$WORK/tampered_faults.txt" "$WORK/basic/run/patterns.txt" "$WORK/check_faults.log" ||
   ! grep -q "ATPG CHECK FAIL" "$WORK/check_faults.log"; then
    fail "basic: check rejects a changed class"
else
    pass "basic: check rejects a changed class"
fi

# Check must fail on a wrong expected value
awk '/^unload/ && !done { sub(/H/, "L"); done = 1 } { print }' \
    "$WORK/basic/run/patterns.txt" > "$WORK/tampered_patterns.txt"
if check "$WORK/basic/run/faults.txt" "$WORK/tampered_patterns.txt" "$WORK/check_patterns.log" ||
   ! grep -q "ATPG CHECK FAIL" "$WORK/check_patterns.log"; then
    fail "basic: check rejects a wrong expected value"
else
    pass "basic: check rejects a wrong expected value"
fi

# A redundant fault must be proven again
awk '$6 == "red_and/A" && $7 == "SA1" { $3 = "UD"; $4 = "redundant" } { print }' \
    "$WORK/basic/run/faults.txt" > "$WORK/false_redundant.txt"
if "$ATPG" check "$HERE/basic.model" --faults "$WORK/false_redundant.txt" --patterns "$WORK/basic/run/patterns.txt" \
       --chain "$WORK/basic/chain.txt" --prove 100 --seed 2 > "$WORK/check_redundant.log" 2>&1 ||
   ! grep -q "committed redundant, a test exists" "$WORK/check_redundant.log"; then
    fail "basic: check rejects a testable fault listed redundant"
else
    pass "basic: check rejects a testable fault listed redundant"
fi

# Broken inputs are errors, never a pass
head -n -3 "$HERE/basic.model" > "$WORK/short.model"
if "$ATPG" faults "$WORK/short.model" -o "$WORK/short_faults.txt" > "$WORK/short.log" 2>&1 ||
   ! grep -q "no end line" "$WORK/short.log"; then
    fail "a model cut short is rejected"
else
    pass "a model cut short is rejected"
fi
printf 'chain 1 basic\n6 chain 3\n' > "$WORK/chain_short.txt"
if "$ATPG" generate "$HERE/basic.model" --faults "$WORK/basic/faults0.txt" --chain "$WORK/chain_short.txt" \
       -o "$WORK/chain_short" > "$WORK/chain_short.log" 2>&1 || ! grep -q "no end line" "$WORK/chain_short.log"; then
    fail "a chain list without its end line is rejected"
else
    pass "a chain list without its end line is rejected"
fi

if "$ATPG" generate "$HERE/basic.model" --faults "$WORK/basic/faults0.txt" -o "$WORK/no_chain" \
       > "$WORK/no_chain.log" 2>&1 || ! grep -q "option --chain is required" "$WORK/no_chain.log"; then
    fail "a run without a chain test list is refused"
else
    pass "a run without a chain test list is refused"
fi

# A second pass at a higher limit must leave the classes of a model with
# nothing aborted as they were, and a limit below the first is refused
folder=$WORK/second
mkdir -p "$folder"
if "$ATPG" generate "$HERE/basic.model" --faults "$WORK/basic/faults0.txt" --chain "$WORK/basic/chain.txt" \
       --threads 2 --seed 5 --second-backtracks 100000 -o "$folder/run" > "$folder/generate.log" 2>&1 &&
   grep -q "^second pass  *100000 backtracks, 0 aborted faults" "$folder/run/report.txt" &&
   same "$folder/run/faults.txt" "$WORK/basic/run/faults.txt"; then
    pass "basic: second pass over no aborted fault"
else
    fail "basic: second pass over no aborted fault"
fi
if "$ATPG" generate "$HERE/basic.model" --faults "$WORK/basic/faults0.txt" --chain "$WORK/basic/chain.txt" \
       --backtracks 1000 --second-backtracks 10 -o "$folder/low" > "$folder/low.log" 2>&1 ||
   ! grep -q "second-backtracks must be 0 or above" "$folder/low.log"; then
    fail "a second limit below the first is refused"
else
    pass "a second limit below the first is refused"
fi

# Release 1.6's test logic from a netlist: an observe flop behind a clock
# gate with its enable tied 0 and scan_mode as test enable, a tie cell with
# many loads, and port registers behind AND gates with ~scan_mode. The
# model writer and the rule check must take it, and with the clock gate's
# test enable tied the rule check must refuse it.
folder=$WORK/test_logic
mkdir -p "$folder"
printf 'scan chains: 4\n' > "$folder/place.log"
netlist_case() {
    "$PYTHON" "$HERE/../model.py" test_logic --netlist "$1" --log "$folder/place.log" --liberty "$LIBERTY" \
        -o "$2/model.txt" > "$2/model.log" 2>&1 &&
        "$PYTHON" "$HERE/../rules.py" test_logic --model "$2/model.txt" --log "$folder/place.log" \
            -o "$2/rules.txt" > "$2/rules.log" 2>&1
}
mkdir -p "$folder/good" "$folder/tied"
if netlist_case "$HERE/test_logic.v" "$folder/good" && grep -q "RULES PASS" "$folder/good/rules.log" &&
   "$ATPG" faults "$folder/good/model.txt" -o "$folder/good/faults0.txt" > "$folder/good/faults.log" 2>&1 &&
   printf 'chain 1 test_logic\nend 0 0\n' > "$folder/good/chain.txt" &&
   "$ATPG" generate "$folder/good/model.txt" --faults "$folder/good/faults0.txt" --chain "$folder/good/chain.txt" \
       --threads 2 --seed 5 -o "$folder/good/run" > "$folder/good/generate.log" 2>&1 &&
   compare "$folder/good/run/faults.txt" "$HERE/test_logic.expect"; then
    pass "test_logic: model, rules and classes as expected"
else
    fail "test_logic: model, rules and classes as expected"
fi
sed 's/\.SCE(scan_mode)/.SCE(zero)/' "$HERE/test_logic.v" > "$folder/tied.v"
if cmp -s "$HERE/test_logic.v" "$folder/tied.v" || netlist_case "$folder/tied.v" "$folder/tied" ||
   ! grep -q "rule clocks broken: 1 clock gates are not enabled" "$folder/tied/rules.log"; then
    fail "test_logic: a clock gate with its test enable tied is refused"
else
    pass "test_logic: a clock gate with its test enable tied is refused"
fi

if [ $failures -ne 0 ]; then
    echo "$failures case(s) failed"
    exit 1
fi
echo "all cases passed"
