#!/usr/bin/env bash
# Check that the committed cases are the generator's output
set -euo pipefail
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Regenerate into a copy and compare
cp -r model tests "$scratch"/
mkdir -p "$scratch/doc"
cp doc/taps.rst "$scratch/doc/"
( cd "$scratch" && python3 model/gen_cases.py > /dev/null && python3 model/rms_model.py --taps > /dev/null )
echo "check_cases: comparing tests/cases and doc/taps.rst with a fresh run of the generator"
diff -r --exclude="check_*" tests/cases "$scratch/tests/cases"
diff doc/taps.rst "$scratch/doc/taps.rst"
echo "check_cases: the committed cases are current"
