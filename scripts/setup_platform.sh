#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the withdrawn 256x256 macro
set -euo pipefail

withdrawn=fakeram7_256x256
kept_macros="fakeram_256x128 fakeram_256x64"

usage() {
    echo "usage: $0 DESTINATION        copy \$FLOW_HOME/platforms/asap7 there and prune it" >&2
    echo "       $0 --check DIRECTORY  only check a copy" >&2
    exit 2
}

# Verify a copy
check_copy() {
    local dir=$1 failed=0 name found

    found=$(find "$dir" -name "*${withdrawn}*" -print)
    if [ -n "$found" ]; then
        echo "setup_platform: ${withdrawn} files remain:" >&2
        echo "$found" >&2
        failed=1
    fi

    # Compressed Liberty is searched too, since a merged library could carry the cell.
    found=$(grep -rIl -- "$withdrawn" "$dir" || true)
    found+=$(find "$dir" -name '*.gz' -exec sh -c 'gzip -dc "$1" | grep -q -- "$2" && echo "$1"' _ {} "$withdrawn" \;)
    if [ -n "$found" ]; then
        echo "setup_platform: ${withdrawn} is still named in:" >&2
        echo "$found" >&2
        failed=1
    fi

    for name in $kept_macros; do
        for view in "lef/$name.lef" "lib/NLDM/$name.lib"; do
            if [ ! -s "$dir/$view" ]; then
                echo "setup_platform: missing $view" >&2
                failed=1
            fi
        done
    done

    for view in lef/asap7_tech_1x_201209.lef config.mk setRC.tcl; do
        if [ ! -s "$dir/$view" ]; then
            echo "setup_platform: missing $view" >&2
            failed=1
        fi
    done

    if [ "$failed" -ne 0 ]; then
        echo "setup_platform: FAIL $dir" >&2
        return 1
    fi
    echo "setup_platform: $dir passed"
}

[ $# -ge 1 ] || usage
if [ "$1" = "--check" ]; then
    [ $# -eq 2 ] || usage
    check_copy "$2"
    exit
fi
[ $# -eq 1 ] || usage

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
destination=$1
staging=$destination.partial
if [ ! -d "$source_dir" ]; then
    echo "setup_platform: no platform at $source_dir" >&2
    exit 1
fi

# Fresh copy
rm -rf "$staging"
mkdir -p "$(dirname "$staging")"
cp -R "$source_dir" "$staging"
chmod -R u+w "$staging"

# Withdrawn macro views
find "$staging" -name "*${withdrawn}*" -print -delete

# Mentions in configuration and scripts
for file in $(grep -rIl -- "$withdrawn" "$staging" || true); do
    echo "removing ${withdrawn} lines from $file"
    sed -i "/${withdrawn}/d" "$file"
done

check_copy "$staging" >/dev/null

rm -rf "$destination"
mv "$staging" "$destination"
echo "setup_platform: $destination holds no ${withdrawn}"
