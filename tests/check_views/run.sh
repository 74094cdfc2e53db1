#!/usr/bin/env bash
# scripts/check_views.py must fail on a fast model with the slow corner's
# clock-to-output, on an edited SPEF, on a missing view, on a sign-off
# report without its slack items, on a slow SDC view written at typical, on
# an SDC view without a corner beside the others and on an SDC view with one
# output delay edited (where the unedited views pass the same comparison)
set -u
cd "$(dirname "$0")/../.."

views=${CHECK_VIEWS_DIR:-build/handoff/base}
signoff=${CHECK_VIEWS_SIGNOFF:-build/signoff/full}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

if [ ! -r "$views/pelotas_dse.lef" ] || [ ! -r "$signoff/report.json" ]; then
    echo "FAIL no views in $views or no sign-off report in $signoff (make handoff and a whole sign-off first)"
    exit 1
fi

# a copy of the views, each file a link, into which one fault goes
copy_views() {
    rm -rf "$scratch/views" && mkdir -p "$scratch/views"
    for f in "$views"/pelotas_dse*; do ln -s "$(readlink -f "$f")" "$scratch/views/"; done
}

expect_fail() {
    local label=$1 item=$2 signoff_dir=$3
    python3 scripts/check_views.py "$scratch/views" "$signoff_dir" --work "$scratch/work_$label" \
        >"$scratch/$label.log" 2>&1
    local status=$?
    if [ "$status" -eq 1 ] && grep -Eq "^FAIL  $item" "$scratch/$label.log" \
            && grep -q '^check-views FAIL' "$scratch/$label.log"; then
        echo "PASS $label: exit 1, $item fails"
    else
        echo "FAIL $label: exit $status, expected 1 with $item failing"
        tail -n 20 "$scratch/$label.log"
        failures=$((failures + 1))
    fi
}

# the fast func model replaced by the slow one, as several loaded corners give it
copy_views
rm "$scratch/views/pelotas_dse_func_fast_1p32V_m40C.lib"
sed 's/pelotas_dse_func_slow_1p08V_125C/pelotas_dse_func_fast_1p32V_m40C/' \
    "$views/pelotas_dse_func_slow_1p08V_125C.lib" >"$scratch/views/pelotas_dse_func_fast_1p32V_m40C.lib"
expect_fail slow_as_fast 'lib/func/clock_to_output' "$signoff"

# one capacitance in the typical SPEF changed
copy_views
rm "$scratch/views/pelotas_dse_typ_1p20V_25C.spef"
awk 'BEGIN{done=0} /^\*CAP/{cap=1} cap && !done && /^[0-9]+ [^ ]+ [0-9.]+$/ {$3=$3*2; done=1} {print}' \
    "$views/pelotas_dse_typ_1p20V_25C.spef" >"$scratch/views/pelotas_dse_typ_1p20V_25C.spef"
expect_fail edited_spef 'spef/typ_1p20V_25C' "$signoff"

# the LEF abstract missing
copy_views
rm "$scratch/views/pelotas_dse.lef"
expect_fail missing_lef files "$signoff"

# a sign-off report without its slack items
copy_views
mkdir -p "$scratch/signoff"
ln -s "$(readlink -f "$signoff/parasitics")" "$scratch/signoff/parasitics"
echo '{"checks": {"slack": {"items": []}}}' >"$scratch/signoff/report.json"
expect_fail empty_report flat_sta "$scratch/signoff"

# the unedited views must pass every SDC comparison (each view against its
# own corner), so that the faults below are what fails
copy_views
python3 scripts/check_views.py "$scratch/views" "$signoff" --work "$scratch/work_sdc_control" \
    >"$scratch/sdc_control.log" 2>&1
sdc_passed=$(grep -c '^PASS  sdc/' "$scratch/sdc_control.log")
if [ "$sdc_passed" -eq 8 ] && ! grep -q '^FAIL  sdc/' "$scratch/sdc_control.log"; then
    echo "PASS sdc_control: all 8 SDC comparisons pass on the unedited views"
else
    echo "FAIL sdc_control: $sdc_passed of 8 SDC comparisons pass on the unedited views"
    grep '^[A-Z]* *sdc/' "$scratch/sdc_control.log"
    failures=$((failures + 1))
fi

# the slow func SDC view replaced by the typical one, as r41's views were
# used at every corner: its reference pins are typical's
copy_views
rm "$scratch/views/pelotas_dse_func_slow_1p08V_125C.sdc"
cp "$views/pelotas_dse_func_typ_1p20V_25C.sdc" "$scratch/views/pelotas_dse_func_slow_1p08V_125C.sdc"
expect_fail typ_as_slow_sdc 'sdc/func/slow_1p08V_125C' "$signoff"
if grep -Eq '^ +[0-9]+ port delays differ only in -reference_pin' "$scratch/typ_as_slow_sdc.log"; then
    echo "PASS typ_as_slow_sdc: the differing reference pins printed"
else
    echo "FAIL typ_as_slow_sdc: no reference pins printed"
    failures=$((failures + 1))
fi
grep -A2 '^FAIL  sdc/func/slow_1p08V_125C' "$scratch/typ_as_slow_sdc.log"

# an SDC view without a corner beside the views of each corner
copy_views
cp "$views/pelotas_dse_func_typ_1p20V_25C.sdc" "$scratch/views/pelotas_dse_func.sdc"
expect_fail cornerless_sdc files "$signoff"

# one output delay in the typical func SDC view changed from 3.3 to 3.31 ns;
# the edited view must fail its comparison and print the edited line
copy_views
rm "$scratch/views/pelotas_dse_func_typ_1p20V_25C.sdc"
sed -E 's/^set_output_delay 3\.300000 (-clock \[get_clocks \{clk\}\] -max .*\[get_ports \{m_rec_tdata\[0\]\}\])$/set_output_delay 3.310000 \1/' \
    "$views/pelotas_dse_func_typ_1p20V_25C.sdc" >"$scratch/views/pelotas_dse_func_typ_1p20V_25C.sdc"
if cmp -s "$views/pelotas_dse_func_typ_1p20V_25C.sdc" "$scratch/views/pelotas_dse_func_typ_1p20V_25C.sdc"; then
    echo "FAIL edited_sdc: no output delay of m_rec_tdata[0] found to edit"
    failures=$((failures + 1))
else
    expect_fail edited_sdc 'sdc/func/typ_1p20V_25C' "$signoff"
    if grep -Eq '^ +- set_output_delay 3\.310000 .*m_rec_tdata\[0\]' "$scratch/edited_sdc.log" \
            && grep -Eq '^ +\+ set_output_delay 3\.300000 .*m_rec_tdata\[0\]' "$scratch/edited_sdc.log"; then
        echo "PASS edited_sdc: the edited and the sign-off output delay printed"
    else
        echo "FAIL edited_sdc: the edited output delay not printed"
        failures=$((failures + 1))
    fi
    grep -A3 '^FAIL  sdc/func/typ_1p20V_25C' "$scratch/edited_sdc.log"
fi

if [ "$failures" -gt 0 ]; then echo "test-check-views FAIL: $failures"; exit 1; fi
echo "test-check-views PASS"
