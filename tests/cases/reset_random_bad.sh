#!/bin/sh
# Reset run on a design that never resets

# A copy of the committed tree gets reset synchronizers whose outputs are tied high, and the
# random-start reset run must fail on it.
set -u
cd "$(dirname "$0")/../.."

copy=build/cases/reset_random_bad
rm -rf "$copy"
mkdir -p "$copy"
git archive HEAD | tar -x -C "$copy"
sed -i "s/assign sync_rst_n = test_mode ? async_rst_n : second_stage;/assign sync_rst_n = 1'b1;/" \
    "$copy/rtl/milksnake_reset_sync.sv"
if ! grep -q "assign sync_rst_n = 1'b1;" "$copy/rtl/milksnake_reset_sync.sv"; then
    echo "reset_random_bad: the reset synchronizer could not be broken"
    exit 1
fi
if (cd "$copy" && SEEDS=11 sh tools/reset_random.sh); then
    echo "reset_random_bad: the run passed on a design that never resets"
    exit 1
fi
echo "reset_random_bad: the run failed as it must"
