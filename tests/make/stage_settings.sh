#!/bin/bash
# ----------------------------------------------------------------------------
# stage_settings.sh : the stage hashes' command-line settings
# ----------------------------------------------------------------------------
# Every stage's hash takes the command-line settings that change results
# (STAGE_SETTINGS in the Makefile). The build folder, the thread count and the
# sign-off settings must stay out of it whatever their words, so that a
# sign-off call such as SIGNOFF_FLAGS="--release -j 7" finds every stage up
# to date; every other setting must stay in. Usage, from the project's root:
#   tests/make/stage_settings.sh [MAKEFILE]
# It exits 1 on the first case that gives other settings than expected.
set -u
makefile=${1:-Makefile}
status=0

# expect WANTED SETTING...: the settings that the hash takes under SETTING...
expect() {
    local wanted=$1; shift
    local got
    got=$(make -s -f "$makefile" \
        --eval 'show-stage-settings: ; @echo "[$(STAGE_SETTINGS)]"' \
        show-stage-settings "$@") || { echo "FAIL make stopped under: $*"; status=1; return; }
    if [ "$got" = "[$wanted]" ]; then
        echo "pass [$wanted] under: $*"
    else
        echo "FAIL $got, not [$wanted], under: $*"
        status=1
    fi
}

expect "" THREADS=8 SIGNOFF_FLAGS=--record
expect "" THREADS=8 "SIGNOFF_FLAGS=--release -j 7" SIGNOFF_OUT=build/signoff/msr_release
expect "" BUILD=/tmp/build "SIGNOFF_FLAGS=--record -v" DECK_OUT=build/signoff/deck
expect "ROUTE_PASSES=3" ROUTE_PASSES=3 "SIGNOFF_FLAGS=--release -j 7"
expect "ROUTE_PASSES=3 RTL_DIR=rtl two" "RTL_DIR=rtl two" ROUTE_PASSES=3 THREADS=4

[ $status -eq 0 ] && echo "stage settings: pass" || echo "stage settings: FAIL"
exit $status
