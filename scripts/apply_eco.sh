#!/bin/bash
# Final revision's sources: rtl/ and tb/ copied, then every patch of eco/rtl and eco/tb applied
# in name order. A patch must apply exactly (no fuzz, no offset warning is tolerated as a reject).
# Files whose content is unchanged keep their dates in the destination.
set -euo pipefail

destination=${1:?usage: apply_eco.sh DESTINATION}
work=$(mktemp -d "${TMPDIR:-/tmp}/rmsc_eco.XXXXXX")
trap 'rm -rf "$work"' EXIT

cp -r rtl tb "$work/"
applied=()
for patch_file in eco/rtl/*.patch eco/tb/*.patch; do
    [ -e "$patch_file" ] || continue
    if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s -p1 -d "$work" < "$patch_file"; then
        echo "apply_eco: $patch_file does not apply to the frozen sources" >&2
        exit 1
    fi
    if find "$work" -name '*.rej' -o -name '*.orig' | grep -q .; then
        echo "apply_eco: $patch_file left rejects" >&2
        exit 1
    fi
    applied+=("$patch_file $(sha256sum < "$patch_file" | cut -c1-16)")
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
echo "apply_eco: ${#applied[@]} patches applied into $destination"
