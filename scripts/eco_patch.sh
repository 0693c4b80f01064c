#!/bin/bash
# Writes a functional change's RTL patch against the released commit, and the
# checksums of the released RTL that the reversed patch must give back.
set -euo pipefail

base=${1:?usage: eco_patch.sh RELEASED_COMMIT CHANGE_FOLDER}
folder=${2:?usage: eco_patch.sh RELEASED_COMMIT CHANGE_FOLDER}
cd "$(git rev-parse --show-toplevel)"
git rev-parse --verify --quiet "$base^{commit}" > /dev/null || { echo "eco_patch: no commit $base" >&2; exit 2; }

{
    echo "Written by scripts/eco_patch.sh $base $folder: the RTL change since commit $base."
    echo
    git diff --no-color "$base" -- rtl/
} > "$folder/change.patch"
grep -q '^diff --git' "$folder/change.patch" || { echo "eco_patch: rtl/ has not changed since $base" >&2; exit 1; }

for file in $(git ls-tree --name-only "$base" rtl/); do
    printf '%s  %s\n' "$(git show "$base:$file" | sha256sum | cut -d' ' -f1)" "${file#rtl/}"
done > "$folder/base_rtl.sha256"
echo "eco_patch: $(grep -c '^diff --git' "$folder/change.patch") files changed since $base, $(wc -l < "$folder/base_rtl.sha256") released RTL files"
