#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stamp.sh
# Content stamps of the flow's stage results
# ----------------------------------------------------------------------------
#
# A build folder can outlive its checkout, and a new checkout gives every
# source a new date, so make alone would rebuild every stage. Each stage
# therefore records the checksums of its inputs beside its result, and a
# result whose inputs still have those contents is touched, in stage order,
# before make decides what to rebuild.
#
#   stamp.sh record ROOT TARGET INPUT...   after a stage has written TARGET
#   stamp.sh refresh ROOT TARGET...        before make, stages in order
set -euo pipefail

mode=$1
root=$2
shift 2
cd "$root"

relative() {
    local path
    for path in "$@"; do
        echo "${path#"$root"/}"
    done
}

case $mode in
record)
    target=$(relative "$1")
    shift
    relative "$@" | xargs -r -d '\n' sha256sum > "$target.inputs.new"
    mv "$target.inputs.new" "$target.inputs"
    ;;
refresh)
    # A stage whose inputs changed ends the refresh, since every later
    # stage is then rebuilt by make anyway.
    for target in $(relative "$@"); do
        [[ -f $target && -f $target.inputs ]] || continue
        if sha256sum --check --status "$target.inputs" 2> /dev/null; then
            touch "$target"
        else
            echo "stamp: $target is out of date" >&2
            break
        fi
    done
    ;;
*)
    echo "stamp.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac
