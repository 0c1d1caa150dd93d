#!/usr/bin/env bash
# Release 1.3 source copy
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
default_out=build/sailingship_ce-eco-saturation/source

fail() {
    echo "source: FAIL $*" >&2
    exit 1
}

# Read the arguments
# With --bench-only the RTL stays as frozen, and design.json names the RTL in rtl/.
out=$default_out
bench_only=0
for argument in "$@"; do
    case $argument in
        --bench-only) bench_only=1 ;;
        -*) fail "unknown option $argument" ;;
        *) out=${argument%/} ;;
    esac
done

if [[ $bench_only == 1 ]]; then
    patches=(model generate bench)
else
    patches=(satellite_accumulator control_registers sailingship_ce model generate bench)
fi

[[ -f design.json && -d rtl && -d tests/cases ]] || fail "run from the project root"

# Refuse to empty the project or a folder above it
resolved=$(realpath -m "$out")
if [[ -z $out || $resolved == / || "$PWD/" == "$resolved/"* ]]; then
    fail "will not empty $out"
fi

# Copy the frozen sources
echo "source: copying rtl, model, tb, tests/cases and design.json into $out"
rm -rf "$out"
mkdir -p "$out/tests"
cp -r rtl model tb design.json "$out/"
cp -r tests/cases "$out/tests/"

# Apply the patches
# Fuzz is off, so a hunk whose context has moved is a reject, and rejects are discarded instead of
# being written into the copy.
for name in "${patches[@]}"; do
    patch_file=$here/$name.patch
    [[ -f $patch_file ]] || fail "$patch_file is missing"
    echo "source: applying $name.patch"
    if ! report=$(patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
            --reject-file=- -i "$patch_file" 2>&1); then
        echo "$report" >&2
        fail "$name.patch does not apply"
    fi
    echo "$report" | sed 's/^/    /'
    if grep -qiE "fuzz|reject|failed" <<< "$report"; then
        fail "$name.patch applied with fuzz or rejects"
    fi
done

# Write the cases again with the patched model
echo "source: generating the cases in $out/tests/cases"
python3 "$out/tests/cases/generate.py"

# The running case has its own generator, which the change leaves alone. Its files must still
# agree with the patched model.
echo "source: checking the running case against the patched model"
python3 "$out/tests/cases/generate_running.py" --check > /dev/null || fail "the running case is stale"

# The patched bench reads its cases from the default copy, so a second copy must generate the same ones
if [[ $resolved != $(realpath -m "$default_out") ]]; then
    echo "source: comparing the cases with those in $default_out"
    for case_file in "$out"/tests/cases/*.samples "$out"/tests/cases/*.bus "$out"/tests/cases/*.expect; do
        cmp -s "$case_file" "$default_out/tests/cases/${case_file##*/}" \
            || fail "${case_file##*/} is missing from $default_out, where the bench reads it, or differs there"
    done
fi

# Point design.json at the copy
echo "source: writing $out/design.json"
python3 - "$out" "$bench_only" <<'EOF'
import json
import sys

out, bench_only = sys.argv[1], sys.argv[2] == "1"
with open("design.json") as handle:
    design = json.load(handle)


def moved(paths):
    return [out + "/" + path for path in paths]


if not bench_only:
    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
design["model"] = out + "/" + design["model"]

with open(out + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("source: RTL from %s, bench and cases from %s" % ("rtl" if bench_only else out + "/rtl", out))
EOF

echo "source: done"
