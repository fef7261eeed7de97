#!/usr/bin/env bash
# Sources of the 1.5625 GHz speed grade (release 3.0): release 2.0's sources
# (revision 2's copy) with one further patch, and the constraints at the
# grade's core period
#
# usage: grade/source.sh BASE PATCH PERIOD_NS DIR
# Copies the RTL, testbench, model, cases, design description and make files
# of BASE into DIR and applies PATCH there. Writes DIR/constraints with the
# project's two modes' constraints, the core period set to PERIOD_NS, and
# DIR/../design.json, whose paths count from the project's root, with the
# core clock at PERIOD_NS and every bench run at that period, for the grade's
# sign-off configuration.
set -euo pipefail

base=$1
patch_file=$2
period_ns=$3
target=$4

rm -rf "$target"
mkdir -p "$target/constraints"
for part in rtl tb model tests tools design.json Makefile; do
  cp -r "$base/$part" "$target"/
done
echo "grade source: copied $base into $target"

if [ -s "$patch_file" ]; then
  patch -p1 --no-backup-if-mismatch -d "$target" < "$patch_file"
  echo "grade source: applied $patch_file"
else
  echo "grade source: $patch_file is empty, release 2.0's sources unchanged"
fi

# The functional constraints differ in the core period alone
period_ps=$(python3 -c "print(f'{$period_ns * 1000:g}')")
sed "s/^set core_period 711\.111\$/set core_period $period_ps/" constraints/func.sdc > "$target/constraints/func.sdc"
test "$(diff constraints/func.sdc "$target/constraints/func.sdc" | grep -c '^>')" -eq 1 \
  || { echo "grade source: the core period line of constraints/func.sdc was not replaced exactly once"; exit 1; }
cp constraints/scan.sdc "$target/constraints/scan.sdc"
echo "grade source: constraints with core_period $period_ps ps"

python3 - "$target" "$period_ns" <<'PYTHON'
import json
import sys

target, period = sys.argv[1], float(sys.argv[2])
design = json.load(open(f"{target}/design.json"))
design["files"] = [f"{target}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{target}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [f"{target}/{path}" for path in design["bench"]["inc"]]
design["model"] = f"{target}/{design['model']}"
core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
assert len(core) == 1 and design["clocks"][0] is core[0], "core_clk must be the first clock"
core[0]["period_ns"] = period
core[0]["target_ns"] = period
design["bench"]["plusargs"] = [f"{args} +period_ns={period:g}" for args in design["bench"]["plusargs"]]
design["flow"]["sdc"] = [f"{target}/constraints/func.sdc"]
with open(f"{target}/../design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"grade source: wrote {target}/../design.json")
PYTHON
