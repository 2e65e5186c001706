#!/bin/sh
# Hand-off views of both levels
set -eu
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
threads=${HANDOFF_THREADS:-2}
run=${HANDOFF_RUN:?HANDOFF_RUN names the run, such as "run Q"}
commit=$(git rev-parse --verify --short "${HANDOFF_COMMIT:?HANDOFF_COMMIT names the commit of the flow that made the run}^{commit}")
logs=$build/handoff/logs
sources=$logs/sources.tsv
mkdir -p "$logs"
rm -f "$build/handoff/MANIFEST"
: >"$sources"

fail() {
    echo "handoff: FAIL $*"
    exit 1
}

# copy one file and note its source
take() {
    [ -f "$1" ] || fail "$1 is missing"
    cp "$1" "$build/handoff/$2"
    printf '%s\t%s\n' "$2" "$1" >>"$sources"
    echo "handoff: $2 from $1"
}

signoff_of() {
    case $1 in
        duc_lane) echo "${HANDOFF_SIGNOFF_LANE:-$build/signoff/duc_lane}" ;;
        moira_duc) echo "${HANDOFF_SIGNOFF_TOP:-$build/signoff/moira_duc}" ;;
    esac
}

# refuse an extraction of another layout
# Sign-off copies the final database into its own folder before it extracts, so the two must be
# equal. Both levels are compared before anything is replaced.
for level in duc_lane moira_duc; do
    signoff=$(signoff_of $level)
    [ -f "$signoff/layout/final.odb" ] || fail "$signoff holds no sign-off layout"
    [ -f "$build/$level/6_final.odb" ] || fail "$build/$level/6_final.odb is missing"
    ours=$(md5sum <"$build/$level/6_final.odb" | cut -d' ' -f1)
    theirs=$(md5sum <"$signoff/layout/final.odb" | cut -d' ' -f1)
    [ "$ours" = "$theirs" ] || fail "$signoff was run on another layout than $build/$level/6_final.odb"
    echo "handoff: $level sign-off extraction in $signoff is of $build/$level/6_final.odb"
done

for level in duc_lane moira_duc; do
    signoff=$(signoff_of $level)
    final=$build/$level
    rm -rf "$build/handoff/$level"
    mkdir -p "$build/handoff/$level"

    # copy the layout, abstract, netlists and timing views
    take "$final/6_final.gds" "$level/$level.gds"
    take "$final/views/$level.lef" "$level/$level.lef"
    for corner in slow typ fast; do
        take "$final/views/${level}_$corner.lib" "$level/${level}_$corner.lib"
    done
    take "$final/6_final.v" "$level/$level.v"
    take "$final/6_final.pwr.v" "$level/$level.pwr.v"

    # copy each corner's sign-off extraction
    # The finishing stage extracts once, at nominal, and times both of its corners on that. Sign-off
    # scales the same extraction for the slow and fast corners.
    for corner in slow typ fast; do
        count=$(find "$signoff/parasitics" -maxdepth 1 -name "${corner}_*.spef" | wc -l)
        [ "$count" -eq 1 ] || fail "$signoff/parasitics holds $count SPEF files of the $corner corner"
        spef=$(find "$signoff/parasitics" -maxdepth 1 -name "${corner}_*.spef")
        take "$spef" "$level/${level}_$corner.spef"
    done

    # write each mode's constraints
    for mode in func shift; do
        log=$logs/${level}_$mode.log
        echo "handoff: $level $mode constraints, log in $log"
        if ! BLOCK=$level HANDOFF_MODE=$mode HANDOFF_THREADS=$threads HANDOFF_SDC="$build/handoff/$level/$level.$mode.sdc" \
            openroad -no_splash -threads "$threads" -exit flow/scripts/handoff_sdc.tcl \
            >"$log" 2>&1; then
            tail -n 20 "$log"
            fail "$level $mode constraints were not written"
        fi
        [ -s "$build/handoff/$level/$level.$mode.sdc" ] || fail "$level $mode constraints are empty"
        grep '^handoff:' "$log"
        printf '%s\twritten from %s\n' "$level/$level.$mode.sdc" "flow/constraints/$level.$mode.sdc" >>"$sources"
    done
done

# list every file with its checksum
python3 flow/scripts/handoff_manifest.py --run "$run" --commit "$commit" --sources "$sources" \
    --root "$build/handoff" --manifest "$build/handoff/MANIFEST" --doc doc/handoff.rst
echo "handoff: done, $build/handoff/MANIFEST"
