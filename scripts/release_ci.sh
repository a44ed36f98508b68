#!/usr/bin/env bash
# Runs .ci/run on a fresh clone of the committed HEAD, with an empty HOME.
set -uo pipefail
cd "$(dirname "$0")/.."

checkout=$1
rm -rf "$checkout"
git clone -q . "$checkout" || exit 1
git -C "$checkout" log --oneline -1

home=$(mktemp -d)
env -i PATH="$PATH" HOME="$home" CI=true bash "$checkout/.ci/run"
status=$?

# The clone's build folder is the largest part, and no later step reads it.
rm -rf "$checkout" "$home"
exit $status
