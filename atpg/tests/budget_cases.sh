#!/bin/bash
# ---------------------------------------------------------------------------
# budget_cases.sh
# Recovery budget cases on a hand-made model
# ---------------------------------------------------------------------------
set -u
ATPG=${1:?usage: budget_cases.sh ATPG_BINARY WORK_FOLDER [PYTHON]}
WORK=${2:?usage: budget_cases.sh ATPG_BINARY WORK_FOLDER [PYTHON]}
PYTHON=${3:-python3}
HERE=$(cd "$(dirname "$0")" && pwd)
BUDGET=$HERE/../budget.py
rm -rf "$WORK"
mkdir -p "$WORK"
failures=0

pass() { echo "PASS  $1"; }
fail() { echo "FAIL  $1"; failures=$((failures + 1)); }

pins() {
    "$PYTHON" "$BUDGET" pins --model "$HERE/budget.model" --faults "$1" --atpg "$ATPG" --threads 1 \
        --work "$WORK/work" -o "$2" > "$2.log" 2>&1
}

# Field of a pin group's row: macro side group, then the column
row() {
    awk -v side="$2" -v group="$3" -v column="$4" \
        '$1 == "u_macro" && $2 == side && $0 ~ "  " group "  " { sub("^.*  " group " +", ""); split($0, f, " +"); print f[column] }' "$1"
}

"$ATPG" faults "$HERE/budget.model" -o "$WORK/faults.txt" > "$WORK/faults.log" 2>&1 || fail "atpg faults on the model"

# Recovered faults by group: pins nets scanQ useful flat engines top
if pins "$WORK/faults.txt" "$WORK/pins.txt" &&
   [ "$(row "$WORK/pins.txt" A address 5)" = 4 ] && [ "$(row "$WORK/pins.txt" "A" "write data" 5)" = 4 ] &&
   [ "$(row "$WORK/pins.txt" A enables 3)" = 1 ] && [ "$(row "$WORK/pins.txt" A enables 4)" = 0 ]; then
    pass "address and write data recover 4 each, the enable from a scan flop none"
else
    fail "address and write data recover 4 each, the enable from a scan flop none"
fi
if grep -q '^# every macro: estimate flat 8, engines 0, top 8; generator flat 8, engines 0, top 8' "$WORK/pins.txt" &&
   grep -q '^# only at functional outputs 4 ' "$WORK/pins.txt" && grep -q '^# flat 1 -> 1,' "$WORK/pins.txt"; then
    pass "estimate equals the generator, 4 faults only at outputs, one tie cell"
else
    fail "estimate equals the generator, 4 faults only at outputs, one tie cell"
fi

# Lists that do not match the model must be refused
awk '!done && $6 == "din_and/B" { $6 = "din_and/A"; done = 1 } { print }' "$WORK/faults.txt" > "$WORK/renamed.txt"
head -n -1 "$WORK/faults.txt" > "$WORK/short.txt"
sed '1s/tiny/other/' "$WORK/faults.txt" > "$WORK/other.txt"
for name in renamed short other; do
    if pins "$WORK/$name.txt" "$WORK/$name.out"; then
        fail "$name list is refused"
    elif grep -q '^budget.py: ' "$WORK/$name.out.log"; then
        pass "$name list is refused: $(tail -1 "$WORK/$name.out.log")"
    else
        fail "$name list is refused with a message"
    fi
done

echo "$failures failures"
test $failures -eq 0
