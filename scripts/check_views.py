#!/usr/bin/env python3
"""Checks of the hand-off views that make handoff wrote (make check-views).

usage: check_views.py VIEWS_DIR SIGNOFF_OUT [--work DIR]

VIEWS_DIR is build/handoff/<rev>, SIGNOFF_OUT the folder of the whole
sign-off run of the same database (build/signoff/full or revb_full).

1. Every view is there.
2. The SPEF of each corner equals sign-off's parasitics but for the *DATE line.
3. Each of the six timing models has the block's 220 pins, and the
   clock-to-output from clk to m_rec_tdata[0] at 1 fF (the first entry of its
   cell_rise and cell_fall tables) rises from fast to typ to slow. A model
   written with several corners loaded gives the fast view the slow corner's
   figure, which this catches.
4. OpenSTA on the gate netlist, typical SPEF and func SDC view alone gives
   setup and hold WNS within 2 ps of sign-off's worst func items at typical
   (setup, output setup and recovery; hold, output hold and removal).
5. OpenROAD reads the LEF abstract (220 pins) and every Liberty file back.

Prints one line a check and 'check-views PASS' or 'check-views FAIL'; exits 1
on any failure, missing file or unparsed figure.
"""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

DESIGN = 'pelotas_dse'
CORNERS = ('fast_1p32V_m40C', 'typ_1p20V_25C', 'slow_1p08V_125C')
MODES = ('func', 'shift')
PINS = 220
SRAMS = ('RM_IHPSG13_2P_512x16_c2_bm_bist', 'RM_IHPSG13_2P_512x32_c2_bm_bist',
         'RM_IHPSG13_1P_512x64_c2_bm_bist')
TOLERANCE_NS = 0.002

failures = []


def result(name, ok, text):
    print(f'{"PASS" if ok else "FAIL"}  {name}: {text}')
    if not ok:
        failures.append(name)


def spef_body(path):
    return [line for line in path.read_text().splitlines() if not line.startswith('*DATE')]


def clock_to_output(lib_text, pin='m_rec_tdata[0]'):
    """First cell_rise and cell_fall entries of the clk arc of one output pin."""
    start = lib_text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f'no pin {pin}')
    block = lib_text[start:lib_text.find('pin(', start + 5)]
    arc = re.search(r'related_pin\s*:\s*"clk";(.*?)\n\s{6}\}', block, re.S)
    if not arc:
        raise ValueError(f'no clk arc on {pin}')
    figures = []
    for table in ('cell_rise', 'cell_fall'):
        found = re.search(table + r'\(\w+\)\s*\{.*?values\("([^"]+)"\)', arc.group(1), re.S)
        if not found:
            raise ValueError(f'no {table} table on {pin}')
        figures.append(float(found.group(1).split(',')[0]))
    return max(figures)


def signoff_worst(report):
    items = json.loads(report.read_text())['checks']['slack']['items']
    figures = {}
    for item in items:
        parts = item['name'].split('/')
        if len(parts) == 3 and parts[1] == 'func' and parts[2] == 'typ_1p20V_25C':
            figures[parts[0]] = float(item['text'].split()[0])
    need = {'setup', 'output_setup', 'recovery', 'hold', 'output_hold', 'removal'}
    if not need <= figures.keys():
        raise ValueError(f'sign-off report lacks {sorted(need - figures.keys())}')
    return (min(figures['setup'], figures['output_setup'], figures['recovery']),
            min(figures['hold'], figures['output_hold'], figures['removal']))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('views')
    parser.add_argument('signoff')
    parser.add_argument('--work', default=None)
    args = parser.parse_args()
    views = pathlib.Path(args.views)
    signoff = pathlib.Path(args.signoff)
    work = pathlib.Path(args.work or views / 'check')
    work.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get('FLOW_HOME')
    pdk_root = os.environ.get('PDK_ROOT')
    if not flow_home or not pdk_root:
        result('environment', False, 'FLOW_HOME and PDK_ROOT must be set')
        return finish()

    # 1. files
    expected = [f'{DESIGN}.gds', f'{DESIGN}.lef', f'{DESIGN}.v', f'{DESIGN}_pg.v',
                f'{DESIGN}_func.sdc', f'{DESIGN}_shift.sdc']
    expected += [f'{DESIGN}_{c}.spef' for c in CORNERS]
    expected += [f'{DESIGN}_{m}_{c}.lib' for m in MODES for c in CORNERS]
    missing = [name for name in expected if not (views / name).is_file()]
    result('files', not missing, f'{len(expected) - len(missing)} of {len(expected)} views'
           + (f', missing {missing}' if missing else ''))
    if missing:
        return finish()

    # 2. SPEF against sign-off's
    for corner in CORNERS:
        theirs = signoff / 'parasitics' / f'{corner}.spef'
        if not theirs.is_file():
            result(f'spef/{corner}', False, f'no {theirs}')
            continue
        ours = spef_body(views / f'{DESIGN}_{corner}.spef')
        same = ours == spef_body(theirs)
        result(f'spef/{corner}', same, f'{len(ours)} lines, '
               + ('equal to sign-off\'s but for *DATE' if same else f'differs from {theirs}'))

    # 3. models: pins and clock-to-output ordering
    for mode in MODES:
        delays = []
        for corner in CORNERS:
            text = (views / f'{DESIGN}_{mode}_{corner}.lib').read_text()
            pins = len(re.findall(r'^\s*pin\(', text, re.M))
            result(f'lib/{mode}/{corner}/pins', pins == PINS, f'{pins} pins (expected {PINS})')
            try:
                delays.append(clock_to_output(text))
            except ValueError as error:
                result(f'lib/{mode}/{corner}/clock_to_output', False, str(error))
                delays = None
                break
        if delays:
            rising = delays[0] < delays[1] < delays[2]
            result(f'lib/{mode}/clock_to_output', rising,
                   'clk to m_rec_tdata[0] at 1 fF: ' + ', '.join(
                       f'{c.split("_")[0]} {d:.3f} ns' for c, d in zip(CORNERS, delays))
                   + ('' if rising else ' (not rising from fast to slow)'))

    # 4. flat timing of netlist, typical SPEF and func SDC
    try:
        setup_ref, hold_ref = signoff_worst(signoff / 'report.json')
    except (OSError, ValueError, KeyError) as error:
        result('flat_sta', False, f'sign-off figures unreadable: {error}')
        setup_ref = None
    if setup_ref is not None:
        libs = [f'{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib']
        libs += [f'{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{s}_typ_1p20V_25C.lib' for s in SRAMS]
        script = work / 'flat_sta.tcl'
        script.write_text(''.join(f'read_liberty {lib}\n' for lib in libs) + f'''
read_verilog {views.resolve()}/{DESIGN}.v
link_design {DESIGN}
read_spef {views.resolve()}/{DESIGN}_typ_1p20V_25C.spef
read_sdc {views.resolve()}/{DESIGN}_func.sdc
puts "VIEWS setup [format %.5f [worst_slack -max]]"
puts "VIEWS hold [format %.5f [worst_slack -min]]"
exit
''')
        log = work / 'flat_sta.log'
        run = subprocess.run(['sta', '-no_init', '-no_splash', '-exit', str(script)],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        log.write_text(run.stdout)
        found = dict(re.findall(r'^VIEWS (setup|hold) (-?\d+\.\d+)$', run.stdout, re.M))
        if run.returncode != 0 or len(found) != 2:
            result('flat_sta', False, f'sta exit {run.returncode}, figures {found}; see {log}')
        else:
            setup, hold = float(found['setup']), float(found['hold'])
            for name, ours, theirs in (('setup', setup, setup_ref), ('hold', hold, hold_ref)):
                result(f'flat_sta/{name}', abs(ours - theirs) <= TOLERANCE_NS,
                       f'WNS {ours:.4f} ns from the views, sign-off {theirs:.4f} ns (typ, func)')

    # 5. read back
    script = work / 'read_back.tcl'
    script.write_text(f'''
read_lef {flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef {views.resolve()}/{DESIGN}.lef
set master [[ord::get_db] findMaster {DESIGN}]
if {{$master eq "NULL"}} {{ error "no master {DESIGN} in the LEF" }}
puts "VIEWS lef_pins [llength [$master getMTerms]]"
''' + ''.join(f'read_liberty {views.resolve()}/{DESIGN}_{m}_{c}.lib\nputs "VIEWS lib_read {m}_{c}"\n'
              for m in MODES for c in CORNERS) + 'exit\n')
    log = work / 'read_back.log'
    run = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', str(script)],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    log.write_text(run.stdout)
    lef_pins = re.search(r'^VIEWS lef_pins (\d+)$', run.stdout, re.M)
    libs_read = len(re.findall(r'^VIEWS lib_read ', run.stdout, re.M))
    errors = re.findall(r'^\[ERROR.*$', run.stdout, re.M)
    ok = (run.returncode == 0 and lef_pins and int(lef_pins.group(1)) == PINS
          and libs_read == len(MODES) * len(CORNERS) and not errors)
    result('read_back', bool(ok), f'exit {run.returncode}, LEF pins '
           f'{lef_pins.group(1) if lef_pins else "unread"}, {libs_read} Liberty files read, '
           f'{len(errors)} errors; see {log}')
    return finish()


def finish():
    print('check-views ' + ('FAIL: ' + ' '.join(failures) if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
