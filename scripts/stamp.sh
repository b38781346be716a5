#!/bin/sh
# The stamp holds a hash of the command and of the files' contents, and is
# rewritten only when that hash changes, so make redoes a stage on a change
# of content and not of dates.
set -eu
stamp=$1
command=$2
shift 2
hash=$( { printf '%s\n' "$command"; sha256sum "$@"; } | sha256sum | cut -d ' ' -f 1 )
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$hash" > "$stamp"
fi
