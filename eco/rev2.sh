#!/usr/bin/env bash
# Revision 2's sources in a copy: the frozen RTL, bench and design.json with the patches of eco/rev2
# applied, and the copy's design.json naming the copied files from the project's root.
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
rm -rf "$out/rtl" "$out/tb" "$out/design.json"
mkdir -p "$out"
cp -r rtl tb design.json "$out/"
for patch in eco/rev2/rtl.patch eco/rev2/tb.patch; do
    patch -d "$out" -p1 --no-backup-if-mismatch --forward --quiet < "$patch"
done
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{out}/{design['model']}"
json.dump(design, open(path, "w"), indent=2)
PYTHON
