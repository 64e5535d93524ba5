#!/usr/bin/env bash
# ASAP7 platform from the installed kit, without the withdrawn fakeram7_256x256 shape
# Usage: flow/platform.sh [OUT], with OUT build/platform/asap7 by default
set -euo pipefail
export LC_ALL=C

withdrawn=fakeram7_256x256
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${1:-build/platform/asap7}
manifest=$out.sha256

[ -d "$kit" ] || { echo "platform: no kit at $kit" >&2; exit 1; }

# Copy
rm -rf "$out" "$manifest"
mkdir -p "$(dirname "$out")"
cp -a "$kit" "$out"

# Remove the withdrawn views
find "$out" -depth -name "*$withdrawn*" -exec rm -rf {} +

# Drop mentions from configuration text
# A line inside a backslash continuation can't be dropped alone, since that would join or cut a list.
failed=0
while IFS= read -r -d '' file; do
    if awk -v name="$withdrawn" 'index($0, name) && (/\\$/ || previous ~ /\\$/) { found = 1 } { previous = $0 } END { exit !found }' "$file"; then
        echo "platform: $file names $withdrawn inside a continued line" >&2
        failed=1
    fi
    sed -i "/$withdrawn/d" "$file"
done < <(grep -rlI --null -- "$withdrawn" "$out" || true)

# Check names and contents, compressed files too
while IFS= read -r -d '' file; do
    echo "platform: $file is a withdrawn view" >&2
    failed=1
done < <(find "$out" -name "*$withdrawn*" -print0)
while IFS= read -r -d '' file; do
    case $file in
        *.gz) zgrep -q -a -- "$withdrawn" "$file" || continue ;;
        *) grep -q -a -- "$withdrawn" "$file" || continue ;;
    esac
    echo "platform: $file still mentions $withdrawn" >&2
    failed=1
done < <(find "$out" -type f -print0)

# Check that nothing else differs from the kit
# Every other file must be byte-identical to the kit's, except configuration text that lost only lines naming the
# withdrawn shape.
while IFS= read -r -d '' path; do
    relative=${path#"$kit"/}
    copy=$out/$relative
    if [[ $relative == *"$withdrawn"* ]]; then
        continue
    elif [ -L "$path" ]; then
        if [ ! -L "$copy" ] || [ "$(readlink "$path")" != "$(readlink "$copy")" ]; then
            echo "platform: link $relative differs" >&2
            failed=1
        fi
    elif [ -d "$path" ]; then
        [ -d "$copy" ] || { echo "platform: folder $relative is missing" >&2; failed=1; }
    elif [ ! -f "$copy" ]; then
        echo "platform: $relative is missing" >&2
        failed=1
    elif ! cmp -s "$path" "$copy"; then
        # Only whole lines that name the withdrawn shape may be gone.
        if ! diff <(grep -v -- "$withdrawn" "$path") "$copy" >/dev/null; then
            echo "platform: $relative differs from the kit" >&2
            failed=1
        fi
    fi
done < <(find "$kit" -mindepth 1 -print0)
while IFS= read -r -d '' path; do
    relative=${path#"$out"/}
    if [ ! -e "$kit/$relative" ] && [ ! -L "$kit/$relative" ]; then
        echo "platform: $relative is not in the kit" >&2
        failed=1
    fi
done < <(find "$out" -mindepth 1 -print0)

if [ "$failed" -ne 0 ]; then
    echo "platform: FAILED, $out is not a clean copy of the kit" >&2
    exit 1
fi

# Manifest of the result, for comparing two builds
(cd "$out" && find . \( -type f -o -type l \) -print0 | sort -z | xargs -0 sha256sum) > "$manifest"
echo "platform: $out built from $kit, $(wc -l < "$manifest") files, $withdrawn removed"
