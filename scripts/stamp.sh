#!/usr/bin/env bash
# ============================================================================
# stamp.sh : rewrite a source's content stamp when it changes
# ============================================================================
set -euo pipefail

source=$1
stamp=$2

# A directory's checksum covers its file names and contents.
if [ -f "$source" ]; then
    sum=$(sha256sum < "$source")
elif [ -d "$source" ]; then
    sum=$(cd "$source" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0r sha256sum | sha256sum)
else
    echo "source $source is missing"
    exit 1
fi
sum=${sum%% *}

# Written through a rename so that a build sharing the folder never reads half a stamp
if [ ! -f "$stamp" ] || [ "$(< "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp.$$"
    mv "$stamp.$$" "$stamp"
fi
