#!/usr/bin/env bash
# Patched copy of the sources
#
# usage: eco/source.sh PATCH DIR
# Copies the RTL, testbench, model, cases, design description and make files
# into DIR, applies PATCH there, and writes DIR/../design.json, whose paths
# count from the project's root, for the sign-off configuration of the change.
set -euo pipefail

patch_file=$1
target=$2

# Copy the frozen sources
rm -rf "$target"
mkdir -p "$target"
cp -r rtl tb model tests tools design.json Makefile "$target"/
echo "eco source: copied the sources into $target"

# Apply the change
patch -p1 --no-backup-if-mismatch -d "$target" < "$patch_file"
echo "eco source: applied $patch_file"

# Point the design description at the copy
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
print(f"eco source: wrote {target}/../design.json")
PYTHON
