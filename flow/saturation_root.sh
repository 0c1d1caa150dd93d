#!/usr/bin/env bash
# Release 1.3 run root

set -euo pipefail
source=${1:?usage: flow/saturation_root.sh SOURCE ROOT}
root=${2:?usage: flow/saturation_root.sh SOURCE ROOT}
project=$PWD
[[ -f $source/design.json ]] || { echo "saturation_root: FAIL $source/design.json is missing"; exit 1; }
echo "saturation_root: writing $root from $source"
rm -rf "$root"
mkdir -p "$root/tests"

# Link the patched copy
for item in rtl tb model; do
    ln -s "$project/$source/$item" "$root/$item"
done
ln -s "$project/$source/tests/cases" "$root/tests/cases"

# Link the rest of the project
for item in Makefile flow scripts constraints signoff eco views; do
    ln -s "$project/$item" "$root/$item"
done
for item in "$project"/tests/*; do
    name=${item##*/}
    if [[ $name != cases ]]; then
        ln -s "$item" "$root/tests/$name"
    fi
done

# Let the patched bench find its cases, which it reads under the copy's path from the project root
mkdir -p "$root/$(dirname "$source")"
ln -s "$project/$source" "$root/$source"

# Write design.json with the project's own paths
python3 - "$source" "$root" <<'PYTHON'
import json
import sys

source, root = sys.argv[1], sys.argv[2]
prefix = source.rstrip("/") + "/"
design = json.load(open(f"{source}/design.json"))


def local(paths):
    return [path[len(prefix):] if path.startswith(prefix) else path for path in paths]


design["files"] = local(design["files"])
design["inc"] = local(design["inc"])
design["bench"]["files"] = local(design["bench"]["files"])
design["bench"]["inc"] = local(design["bench"]["inc"])
design["bench"]["data"] = local(design["bench"]["data"])
design["model"] = local([design["model"]])[0]
with open(f"{root}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"saturation_root: {len(design['files'])} RTL files from {source}/rtl")
PYTHON
