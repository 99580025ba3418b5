#!/bin/bash
# Sources of a revision after the final: rtl/ and tb/ copied, then every patch of each named
# folder applied in name order, folder by folder. A patch must apply exactly, with no fuzz and no
# rejects. Files whose content is unchanged keep their dates in the destination.
set -euo pipefail

destination=${1:?usage: apply_patches.sh DESTINATION FOLDER...}
shift
[ $# -gt 0 ] || { echo "apply_patches: no patch folder named" >&2; exit 1; }
work=$(mktemp -d "${TMPDIR:-/tmp}/rmsc_patches.XXXXXX")
trap 'rm -rf "$work"' EXIT

cp -r rtl tb "$work/"
applied=()
for folder in "$@"; do
    [ -d "$folder" ] || { echo "apply_patches: no folder $folder" >&2; exit 1; }
    for patch_file in "$folder"/*.patch; do
        [ -e "$patch_file" ] || continue
        if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s -p1 -d "$work" < "$patch_file"; then
            echo "apply_patches: $patch_file does not apply" >&2
            exit 1
        fi
        if find "$work" -name '*.rej' -o -name '*.orig' | grep -q .; then
            echo "apply_patches: $patch_file left rejects" >&2
            exit 1
        fi
        applied+=("$patch_file $(sha256sum < "$patch_file" | cut -c1-16)")
    done
done

mkdir -p "$destination"
rsync -rc --delete --exclude applied.txt "$work/" "$destination/"
printf '%s\n' "${applied[@]}" > "$destination/applied.txt.new"
if ! cmp -s "$destination/applied.txt.new" "$destination/applied.txt" 2>/dev/null; then
    mv "$destination/applied.txt.new" "$destination/applied.txt"
else
    rm "$destination/applied.txt.new"
    touch "$destination/applied.txt"
fi
echo "apply_patches: ${#applied[@]} patches applied into $destination"
