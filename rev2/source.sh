#!/usr/bin/env bash
# Sources of revision 2: release 1.1's patched sources with one further patch
#
# usage: rev2/source.sh BASE PATCH DIR
# Copies the RTL, testbench, model, cases, design description and make files
# of BASE (release 1.1's patched copy) into DIR, applies PATCH there, and
# writes DIR/../design.json, whose paths count from the project's root, for
# the sign-off configuration of revision 2.
set -euo pipefail

base=$1
patch_file=$2
target=$3

rm -rf "$target"
mkdir -p "$target"
for part in rtl tb model tests tools design.json Makefile; do
  cp -r "$base/$part" "$target"/
done
echo "rev2 source: copied $base into $target"

patch -p1 --no-backup-if-mismatch -d "$target" < "$patch_file"
echo "rev2 source: applied $patch_file"

python3 - "$target" <<'PYTHON'
import json
import sys

target = sys.argv[1]
design = json.load(open(f"{target}/design.json"))
design["files"] = [f"{target}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{target}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [f"{target}/{path}" for path in design["bench"]["inc"]]
design["model"] = f"{target}/{design['model']}"
with open(f"{target}/../design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"rev2 source: wrote {target}/../design.json")
PYTHON
