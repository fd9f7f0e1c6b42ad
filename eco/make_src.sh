#!/usr/bin/env bash
# Copy the frozen sources into the ECO's build folder and apply the ECO's patches
# Usage: eco/make_src.sh OUT, from the project's root. OUT gets rtl/, tb/, model/,
# tests/cases/ and a design.json whose paths point into OUT, so that sign-off
# reads the patched copy while the frozen files stay as they are.
set -euo pipefail
out=${1:?usage: eco/make_src.sh OUT}
rm -rf "$out"
mkdir -p "$out/tests"
cp -r rtl tb model "$out/"
cp -r tests/cases "$out/tests/"
for part in rtl model tb; do
    patch -p1 -d "$out" --no-backup-if-mismatch --forward < "eco/$part.patch"
done
find "$out" -name '*.orig' -o -name '*.rej' | grep . && { echo "make_src: a patch left .orig or .rej files" >&2; exit 1; }

# The reference model's vectors from the patched model
# The bench reads tests/cases/model_vectors.hex from the project's root, so the
# patched model must give the same vectors as the frozen one (its random run
# has no sum equal to a threshold). If it did not, this step fails.
python3 "$out/tests/cases/gen_model_vectors.py" > "$out/vectors.log"
if ! cmp -s "$out/tests/cases/model_vectors.hex" tests/cases/model_vectors.hex; then
    echo "make_src: the patched model's vectors differ from tests/cases/model_vectors.hex" >&2
    exit 1
fi

# design.json of the patched copy
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1].rstrip("/")
design = json.load(open("design.json"))
design["files"] = [f"{out}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{out}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [f"{out}/{path}" for path in design["bench"]["inc"]]
design["model"] = f"{out}/{design['model']}"
design["bench"]["plusargs"].append("+test=threshold")
with open(f"{out}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
echo "make_src: patched copy in $out"
