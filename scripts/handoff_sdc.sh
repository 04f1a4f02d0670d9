#!/bin/bash
# usage: scripts/handoff_sdc.sh WORK HANDOFF LANE_VIEWS PART:PERIOD:LANE_RUN:TOP_RUN...
# One standard SDC a level, part, mode (and, for the lane, corner) in HANDOFF, each timed alone in the
# timer and held to the slacks of the project constraints on the same layout.
set -u
work=$1
handoff=$2
views=$3
shift 3
modes="func bist shift"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
mkdir -p "$work"
rm -f "$handoff"/tracker_lane_*.sdc "$handoff"/calendula_*.sdc
rm -f "$work"/*.tsv "$work"/*.log "$work"/*.env "$work"/sessions "$work"/copies

# session NAME LIST VAR=VALUE...: the variables of one session, in a file of its own
session() {
    local name=$1 list=$2
    shift 2
    printf "%s\n" "$@" | sed "s/=\(.*\)/='\1'/" > "$work/$name.env"
    echo "$work/$name" >> "$work/$list"
}

# sessions, one a level, part, mode, corner and role
for part in "$@"; do
    IFS=: read -r name period lane_run top_run <<< "$part"
    for mode in $modes; do
        for corner in $corners; do
            short=${corner%%_*}
            facts=$lane_run/timing/$mode/$corner/sta.tsv
            reference=$(awk -F '\t' '$1 == "reference" && $2 == "clk" { print $3 "\t" $4 }' "$facts" 2>/dev/null)
            if [ -z "$reference" ]; then
                echo "handoff sdc: FAIL no budget reference of clk in $facts"
                exit 1
            fi
            printf '%s\n' "$reference" > "$work/tracker_lane_${name}_${mode}_${corner}.reference"
            key=tracker_lane_${name}_${mode}_${corner}
            session $key.project sessions HANDOFF_LEVEL=tracker_lane HANDOFF_RUN=$lane_run HANDOFF_ROLE=project \
                "HANDOFF_REFERENCE=${reference%%$'\t'*}" HANDOFF_SDC=constraints/tracker_lane.sdc \
                HANDOFF_WRITE=$work/$key.written HANDOFF_OUT=$work/$key.project.tsv HANDOFF_MODE=$mode \
                HANDOFF_PERIOD=$period HANDOFF_CORNER=$corner
            key=calendula_${name}_${mode}_${corner}
            session $key.project sessions HANDOFF_LEVEL=calendula HANDOFF_RUN=$top_run HANDOFF_ROLE=project \
                HANDOFF_LANE_LIB=$views/tracker_lane_$short.lib HANDOFF_SDC=constraints/calendula.sdc \
                HANDOFF_WRITE=$work/$key.written HANDOFF_OUT=$work/$key.project.tsv HANDOFF_MODE=$mode \
                HANDOFF_PERIOD=$period HANDOFF_CORNER=$corner
        done
    done
done
run_sessions() {
    xargs -P "${HANDOFF_JOBS:-8}" -I {} bash -c 'set -a; . {}.env; sta -no_init -exit scripts/handoff_sdc.tcl > {}.log 2>&1 \
        || { echo "handoff sdc: FAIL session {}, see {}.log"; exit 255; }' < "$1"
}
run_sessions "$work/sessions" || exit 1

# copies
for part in "$@"; do
    IFS=: read -r name period lane_run top_run <<< "$part"
    for mode in $modes; do
        for corner in $corners; do
            short=${corner%%_*}
            key=tracker_lane_${name}_${mode}_${corner}
            python3 scripts/handoff_sdc.py write "$work/$key.written" "$handoff/$key.sdc" --reference "$work/$key.project.tsv" \
                --title "tracker_lane, $name part, mode $mode, corner $corner" || exit 1
            session $key.copy copies HANDOFF_LEVEL=tracker_lane HANDOFF_RUN=$lane_run HANDOFF_ROLE=copy \
                HANDOFF_SDC=$handoff/$key.sdc HANDOFF_OUT=$work/$key.copy.tsv HANDOFF_CORNER=$corner
            key=calendula_${name}_${mode}
            if [ "$corner" = slow_1p08V_125C ]; then
                python3 scripts/handoff_sdc.py write "$work/${key}_$corner.written" "$handoff/$key.sdc" \
                    --title "calendula, $name part, mode $mode" || exit 1
            elif ! diff -q <(grep -v '^#' "$work/${key}_slow_1p08V_125C.written") <(grep -v '^#' "$work/${key}_$corner.written") > /dev/null; then
                echo "handoff sdc: FAIL the top's constraints as read differ between corners in $name $mode"
                exit 1
            fi
            session ${key}_$corner.copy copies HANDOFF_LEVEL=calendula HANDOFF_RUN=$top_run HANDOFF_ROLE=copy \
                HANDOFF_LANE_LIB=$views/tracker_lane_$short.lib HANDOFF_SDC=$handoff/$key.sdc \
                HANDOFF_OUT=$work/${key}_$corner.copy.tsv HANDOFF_CORNER=$corner
        done
    done
done
run_sessions "$work/copies" || exit 1

# each copy against the project constraints
for part in "$@"; do
    IFS=: read -r name period lane_run top_run <<< "$part"
    for mode in $modes; do
        for corner in $corners; do
            key=tracker_lane_${name}_${mode}_${corner}
            resolved=$(cut -f 2 "$work/$key.reference")
            python3 scripts/handoff_sdc.py check "$handoff/$key.sdc" "$work/$key.project.tsv" "$work/$key.copy.tsv" \
                --signoff-reference "$resolved" || exit 1
            key=calendula_${name}_${mode}
            python3 scripts/handoff_sdc.py check "$handoff/$key.sdc" "$work/${key}_$corner.project.tsv" \
                "$work/${key}_$corner.copy.tsv" --tolerance 0.001 || exit 1
        done
    done
done
echo "handoff sdc: every copy read alone and agreed with the project constraints"
