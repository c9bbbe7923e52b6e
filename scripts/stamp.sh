#!/usr/bin/env bash
# ============================================================================
# stamp.sh : rewrite a source's content stamp when it changes
# ============================================================================
set -euo pipefail

source=$1
stamp=$2

if [ ! -f "$source" ]; then
    echo "source $source is missing"
    exit 1
fi
sum=$(sha256sum < "$source")
sum=${sum%% *}

# Written through a rename so that a build sharing the folder never reads half a stamp
if [ ! -f "$stamp" ] || [ "$(< "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp.$$"
    mv "$stamp.$$" "$stamp"
fi
