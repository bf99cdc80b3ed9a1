#!/usr/bin/env bash
# Every level from its sources to GDS, both steppings, the four whole
# sign-off runs and the project's own checks, called by 'make signoff'.
#
# The four sign-off runs go one at a time, each partition before its top,
# since the top reads the partition's report. They are started here and not
# by make, so that no two makes weigh the same stage's inputs at once. Layout work, checks and flat
# timing run beside them where memory allows: a sign-off run of either level
# peaks near 36 GB, a flat timing session takes about 7 GB, a layout
# session 2 to 6 GB. Flat timing and the hand-off views read the parasitics
# that the sign-off runs extract, so at the top they start once the run has
# passed its layout-versus-schematic check and only DRC, which is light on
# memory, is left.
set -u

make_command=${MAKE:-make}
out=build/signoff_runs
flags=${SIGNOFF_FLAGS:-}
# The top's runs take one thread more than the partition's, since only
# jobs of two or three threads run beside them.
threads=${SIGNOFF_THREADS:-12}
mkdir -p "$out"
parts="$out/parts.txt"
: > "$parts"
failed=0
run_start=$(date +%s)

# part NAME COMMAND...: runs COMMAND into NAME.log and notes its wall time
part() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "$(date -u +%H:%M:%S) start $name"
    if "$@" > "$out/$name.log" 2>&1; then
        result=PASS
    else
        result=FAIL
    fi
    local seconds=$(( $(date +%s) - start ))
    printf '%-22s %s %6d s  %s\n' "$name" "$result" "$seconds" "$*" >> "$parts"
    echo "$(date -u +%H:%M:%S) $result $name ($seconds s)"
    test "$result" = PASS
}

# wait_for_lvs LOG PID: returns once the run in LOG has ended its LVS check,
# or has ended altogether
wait_for_lvs() {
    while kill -0 "$2" 2> /dev/null; do
        if grep -qE '^(PASS|FAIL|N/A) +lvs ' "$1" 2> /dev/null; then
            return 0
        fi
        sleep 30
    done
}

# partition layout
part sector_layout $make_command gds TOOL_THREADS=8 || failed=1

# partition sign-off beside the partition views and the top's layout
part sector_signoff signoff run signoff/htf_sector.toml --out "$out/sector_full" -j 9 $flags &
sector=$!
part top_layout $make_command views top-gds TOP_THREADS=4 || failed=1
wait $sector || failed=1

# top sign-off beside the B1 ECO of both levels, the checks and A0 flat timing
part top_signoff signoff run signoff/htf_top.toml --out "$out/top_full" -j $((threads + 1)) $flags &
top=$!
part b1_layout $make_command b1 B1_THREADS=3 || failed=1
part checks $make_command checks CHECK_THREADS=2 || failed=1
part b1_changes $make_command b1-changes || failed=1
wait_for_lvs "$out/top_signoff.log" $top
part flat_timing $make_command flat-timing FLAT_JOBS=2 || failed=1
part flat_selftest $make_command flat-timing-selftest || failed=1
wait $top || failed=1

# B1 partition sign-off beside the A0 hand-off views
part sector_b1_signoff signoff run signoff/htf_sector_b1.toml --out build/b1_signoff/htf_sector -j $threads $flags &
sector=$!
part exposure $make_command b1-exposure || failed=1
part handoff_a0 $make_command handoff-a0 HANDOFF_THREADS=2 || failed=1
wait $sector || failed=1

# B1 top sign-off beside B1 flat timing and the B1 hand-off views
part top_b1_signoff signoff run signoff/htf_top_b1.toml --out build/b1_signoff/htf_top -j $((threads + 1)) $flags &
top=$!
wait_for_lvs "$out/top_b1_signoff.log" $top
part flat_timing_b1 $make_command flat-timing-b1 FLAT_JOBS=2 || failed=1
part handoff_b1 $make_command handoff-b1 HANDOFF_THREADS=2 || failed=1
wait $top || failed=1

# floorplan, channels and SLVT share of both A0 levels
part floorplan python3 scripts/check_floorplan.py scripts/floorplan_targets/htf_sector.json || failed=1
part floorplan_top python3 scripts/check_floorplan.py scripts/floorplan_targets/htf_top.json || failed=1
part channels python3 scripts/channel_width.py scripts/floorplan_targets/htf_top.json || failed=1
part slvt python3 scripts/slvt_share.py build/htf_sector/6_finish.def || failed=1
part slvt_top python3 scripts/slvt_share.py build/htf_top/6_finish.def || failed=1

# hold-buffer and SLVT share of the B1 layouts
part hold_share_b1 $make_command hold-share HOLD_SECTOR_DEF=build/htf_sector_b1/6_finish.def \
    HOLD_TOP_DEF=build/htf_top_b1/6_finish.def || failed=1
part slvt_b1 python3 scripts/slvt_share.py build/htf_sector_b1/6_finish.def || failed=1
part slvt_top_b1 python3 scripts/slvt_share.py build/htf_top_b1/6_finish.def || failed=1

printf '%-22s %s %6d s\n' total "$( [ $failed = 0 ] && echo PASS || echo FAIL )" $(( $(date +%s) - run_start )) >> "$parts"
cat "$parts"
exit $failed
