#!/usr/bin/env bash
# ==============================================================================
# listed_check.sh : a project's own check whose miss stands in the pending list
# ==============================================================================
#
#   listed_check.sh run PENDING ROW VERDICT COUNT LOG -- COMMAND...
#   listed_check.sh status PENDING DESIGN
#
# run: runs COMMAND, writes its output to LOG and prints it, but for make's
# own lines. Its verdict lines start with "PASS VERDICT" or "FAIL VERDICT",
# and the check must reach COUNT of them. Where it fails and ROW stands in
# PENDING, the failure is printed as the listed miss and the exit is 0, so
# that the run goes on. Exit 1 where the check fails and no row lists it,
# where it passes while the row stands (a row with nothing under it must
# leave the list), and where it does not reach its verdicts (a crash, a
# missing file, a cut log).
#
# status: prints the rows of the project's own in PENDING (keys without the
# sign-off command's NAME:CHECK form) and says that DESIGN is not signed off
# while any of them stands.

set -u

pending_rows() {
    # Rows of the file: key and reason, comments and blank lines left out
    grep -v '^[[:space:]]*#' "$1" | grep -v '^[[:space:]]*$'
}

case "${1:-}" in
run)
    [ $# -ge 8 ] && [ "$7" = "--" ] || { echo "listed_check: usage: run PENDING ROW VERDICT COUNT LOG -- COMMAND..."; exit 2; }
    pending=$2 row=$3 verdict=$4 count=$5 log=$6
    shift 7
    [ -r "$pending" ] || { echo "FAIL $row: no pending list $pending"; exit 1; }
    "$@" > "$log" 2>&1
    status=$?
    passes=$(grep -c "^PASS $verdict" "$log")
    fails=$(grep -c "^FAIL $verdict" "$log")
    grep -v '^make\(\[[0-9]*\]\)\{0,1\}: ' "$log"
    listed=$(pending_rows "$pending" | awk -v row="$row" '$1 == row')
    if [ $((passes + fails)) -ne "$count" ]; then
        echo "FAIL $row: the check reached $((passes + fails)) of its $count verdicts (exit $status), log $log"
        exit 1
    fi
    if [ "$status" -eq 0 ] && [ "$fails" -eq 0 ]; then
        if [ -n "$listed" ]; then
            echo "FAIL $row: the check passes, so the row must leave $pending"
            exit 1
        fi
        echo "PASS $row: $passes of $count verdicts pass"
        exit 0
    fi
    if [ "$fails" -eq 0 ]; then
        echo "FAIL $row: the check exited $status after $passes passing verdicts, log $log"
        exit 1
    fi
    if [ -z "$listed" ]; then
        echo "FAIL $row: $fails of $count verdicts fail and $pending does not list the row"
        exit 1
    fi
    echo "LISTED MISS $row: $fails of $count verdicts fail, as $pending lists:"
    echo "$listed" | awk '{ $1 = ""; sub(/^ +/, ""); print "    " $0 }'
    exit 0
    ;;
status)
    [ $# -eq 3 ] || { echo "listed_check: usage: status PENDING DESIGN"; exit 2; }
    pending=$2 design=$3
    [ -r "$pending" ] || { echo "FAIL: no pending list $pending"; exit 1; }
    own=$(pending_rows "$pending" | awk '$1 !~ /:/')
    if [ -z "$own" ]; then
        echo "$design: no row of the project's own stands in $pending"
        exit 0
    fi
    echo "$design is NOT SIGNED OFF: $(echo "$own" | wc -l) row(s) of the project's own stand in $pending:"
    echo "$own" | awk '{ print "    " $1 }'
    exit 0
    ;;
*)
    echo "listed_check: usage: run PENDING ROW VERDICT COUNT LOG -- COMMAND... | status PENDING DESIGN"
    exit 2
    ;;
esac
