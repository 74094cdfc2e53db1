#!/usr/bin/env python3
"""Checks of the hand-off views that make handoff wrote (make check-views).

usage: check_views.py VIEWS_DIR SIGNOFF_OUT [--work DIR]

VIEWS_DIR is build/handoff/<rev>, SIGNOFF_OUT the folder of the whole
sign-off run of the same database (build/signoff/full or revb_full).

1. Every view is there (19: GDS, LEF, two netlists, a SPEF for each corner,
   a Liberty model and an SDC view for each mode and corner), and no SDC
   view without a corner (pelotas_dse_<mode>.sdc) is.
2. The SPEF of each corner equals sign-off's parasitics but for the *DATE line.
3. Each of the six timing models has the block's 220 pins, and the
   clock-to-output from clk to m_rec_tdata[0] at 1 fF (the first entry of its
   cell_rise and cell_fall tables) rises from fast to typ to slow. A model
   written with several corners loaded gives the fast view the slow corner's
   figure, which this catches.
4. OpenSTA on the gate netlist, typical SPEF and typical func SDC view alone gives
   setup and hold WNS within 2 ps of sign-off's worst func items at typical
   (setup, output setup and recovery; hold, output hold and removal).
5. OpenROAD reads the LEF abstract (220 pins) and every Liberty file back.
6. The text of each SDC view (pelotas_dse_<mode>_<corner>.sdc) equals, after
   the normalization below, the effective constraints that sign-off wrote for
   the same mode at the same corner, and at that corner only
   (timing/<mode>/<corner>/effective.sdc, write_sdc after its sta.tcl sourced
   the project's SDC with SIGNOFF_MODE set); the typical func view also
   equals power/mode.sdc (written at typical), and power/ports.sdc must be a
   part of it. Normalization, applied to both
   texts: a line ending in a backslash is joined to the next; blank lines and
   lines starting with '#' are dropped; runs of white space become one
   space; capacitances (the figures of set_load, set_max_capacitance and
   set_min_capacitance) are converted to pF from the unit of the session that
   wrote the file (the view's from its corner's cell Liberty's capacitive_load_unit,
   sign-off's from the set_cmd_units of its script); every number standing
   alone between white space or braces is rewritten with six decimals
   (%.6f); the commands are compared as sorted lists, since write_sdc
   writes the timer's state, in which no command overrides another. Time
   must be in ns in every file. Any remaining line on either side fails the
   check and is printed; port delays that differ only in -reference_pin are
   printed as one line a pair of reference pins, with the clock arrival of
   both pins in sign-off's sta.tsv of that corner.

Prints one line a check and 'check-views PASS' or 'check-views FAIL'; exits 1
on any failure, missing file or unparsed figure.
"""
import argparse
import collections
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
SHOWN = 20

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


NUMBER = re.compile(r'(?<=[\s{])[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?(?=[\s}]|$)')
CAP_COMMANDS = ('set_load', 'set_max_capacitance', 'set_min_capacitance')
TO_PF = {'ff': 1e-3, 'pf': 1.0, 'nf': 1e3, 'f': 1e12}
REFERENCE = re.compile(r' -reference_pin \[get_pins \{([^}]*)\}\]')


def units_of_script(script, before):
    """Time and capacitance unit of the last set_cmd_units ahead of 'before' in a sign-off script."""
    text = script.read_text()
    at = text.find(before)
    if at < 0:
        raise ValueError(f'no "{before}" in {script}')
    found = re.findall(r'set_cmd_units\s+-time\s+(\w+)\s+-capacitance\s+(\w+)', text[:at])
    if not found:
        raise ValueError(f'no set_cmd_units ahead of "{before}" in {script}')
    return found[-1][0].lower(), found[-1][1].lower()


def units_of_liberty(lib):
    """Time and capacitance unit of a session whose first Liberty is lib."""
    text = lib.read_text()[:20000]
    time = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    cap = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)', text)
    if not time or not cap:
        raise ValueError(f'no time_unit or capacitive_load_unit in {lib}')
    return time.group(1).lower(), cap.group(1).lower()


def sdc_commands(path, units):
    """The normalized commands of an SDC file written in units (time, capacitance)."""
    time, cap = units
    if time != 'ns' or cap not in TO_PF:
        raise ValueError(f'{path}: units {time}, {cap} not handled')
    scale = TO_PF[cap]
    joined, commands = '', []
    for line in path.read_text().splitlines():
        if line.rstrip().endswith('\\'):
            joined += line.rstrip()[:-1] + ' '
            continue
        line, joined = joined + line, ''
        line = ' '.join(line.split())
        if not line or line.startswith('#'):
            continue
        factor = scale if line.split()[0] in CAP_COMMANDS else 1.0
        commands.append(NUMBER.sub(lambda m: f'{float(m.group(0)) * factor:.6f}', line))
    return sorted(commands)


def arrivals(tsv):
    """Clock arrival of each register clock pin in a sign-off sta.tsv: {pin: 'clock ns'}."""
    found = {}
    if tsv.is_file():
        with tsv.open() as handle:
            for line in handle:
                if line.startswith(('sink\t', 'reference\t')):
                    _, clock, pin, ns = line.rstrip('\n').split('\t')[:4]
                    found[pin] = f'{clock} {ns} ns'
    return found


def compare_sdc(name, ours, theirs, source, tsv=None, subset=False):
    """Fails name on any normalized command of one side missing on the other."""
    only_ours = collections.Counter(ours) - collections.Counter(theirs)
    only_theirs = collections.Counter(theirs) - collections.Counter(ours)
    if subset:
        only_ours = collections.Counter()
    if not only_ours and not only_theirs:
        result(name, True, f'{len(ours)} commands in the view, {len(theirs)} in {source}, '
               + ('all of them in the view' if subset else 'equal after normalization'))
        return
    # port delays that differ only in their reference pin, paired
    pairs = collections.Counter()
    keyed = collections.defaultdict(lambda: ([], []))
    for side, pins in ((only_ours, 0), (only_theirs, 1)):
        for command, count in side.items():
            found = REFERENCE.search(command)
            if found:
                keyed[REFERENCE.sub(' -reference_pin PIN', command)][pins].extend([found.group(1)] * count)
    for key, (mine, yours) in keyed.items():
        for a, b in zip(mine, yours):
            pairs[(a, b)] += 1
            only_ours[key.replace(' -reference_pin PIN', f' -reference_pin [get_pins {{{a}}}]')] -= 1
            only_theirs[key.replace(' -reference_pin PIN', f' -reference_pin [get_pins {{{b}}}]')] -= 1
    only_ours, only_theirs = +only_ours, +only_theirs
    result(name, False, f'{len(ours)} commands in the view, {len(theirs)} in {source}: '
           f'{sum(pairs.values())} differ only in -reference_pin, {sum(only_ours.values())} only in the '
           f'view, {sum(only_theirs.values())} only in sign-off\'s')
    times = arrivals(tsv) if tsv is not None and pairs else {}
    for (a, b), count in sorted(pairs.items()):
        print(f'      {count} port delays differ only in -reference_pin: view {a} '
              f'({times.get(a, "arrival unknown")}), sign-off {b} ({times.get(b, "arrival unknown")})')
    shown = 0
    for mark, side in (('-', only_ours), ('+', only_theirs)):
        for command in sorted(side.elements()):
            if shown < SHOWN:
                print(f'      {mark} {command}')
            shown += 1
    if shown > SHOWN:
        print(f'      ... {shown - SHOWN} more lines ("-" the view only, "+" sign-off only)')
    elif shown:
        print('      ("-" the view only, "+" sign-off only)')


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
    expected = [f'{DESIGN}.gds', f'{DESIGN}.lef', f'{DESIGN}.v', f'{DESIGN}_pg.v']
    expected += [f'{DESIGN}_{c}.spef' for c in CORNERS]
    expected += [f'{DESIGN}_{m}_{c}.lib' for m in MODES for c in CORNERS]
    expected += [f'{DESIGN}_{m}_{c}.sdc' for m in MODES for c in CORNERS]
    missing = [name for name in expected if not (views / name).is_file()]
    # an SDC view without a corner would be taken for every corner
    cornerless = [f'{DESIGN}_{m}.sdc' for m in MODES if (views / f'{DESIGN}_{m}.sdc').exists()]
    result('files', not missing and not cornerless, f'{len(expected) - len(missing)} of {len(expected)} views'
           + (f', missing {missing}' if missing else '')
           + (f', SDC views without a corner {cornerless}' if cornerless else ''))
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
read_sdc {views.resolve()}/{DESIGN}_func_typ_1p20V_25C.sdc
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

    # 6. each SDC view against sign-off's effective constraints of the same
    # mode at its own corner
    for mode, corner in ((m, c) for m in MODES for c in CORNERS):
        view = views / f'{DESIGN}_{mode}_{corner}.sdc'
        try:
            view_units = units_of_liberty(pathlib.Path(
                f'{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib'))
            ours = sdc_commands(view, view_units)
        except (OSError, ValueError) as error:
            result(f'sdc/{mode}/{corner}', False, f'view unreadable: {error}')
            continue
        # (label, file, the script that wrote or read it, the command there, whether a part)
        references = [(corner, signoff / 'timing' / mode / corner / 'effective.sdc',
                       signoff / 'timing' / mode / corner / 'sta.tcl', 'constraints effective.sdc', False)]
        if mode == 'func' and corner == 'typ_1p20V_25C':
            references += [('power', signoff / 'power' / 'mode.sdc', signoff / 'power' / 'clocks.tcl',
                            'write_sdc', False),
                           ('power_ports', signoff / 'power' / 'ports.sdc', signoff / 'power' / 'power.tcl',
                            'source ports.sdc', True)]
        for label, sdc, script, command, subset in references:
            name = f'sdc/{mode}/{label}'
            source = str(sdc.relative_to(signoff)) if sdc.is_relative_to(signoff) else str(sdc)
            try:
                setting = script.read_text()
                written_mode = re.search(r'"SIGNOFF_MODE" "(\w+)"', setting)
                if label != 'power_ports' and (not written_mode or written_mode.group(1) != mode):
                    raise ValueError(f'{script} does not set SIGNOFF_MODE {mode}')
                if label == corner and f'"SIGNOFF_CORNER" "{corner}"' not in setting:
                    raise ValueError(f'{script} does not set SIGNOFF_CORNER {corner}')
                theirs = sdc_commands(sdc, units_of_script(script, command))
            except (OSError, ValueError) as error:
                result(name, False, f'sign-off constraints unreadable: {error}')
                continue
            compare_sdc(name, ours, theirs, source, tsv=sdc.parent / 'sta.tsv', subset=subset)
    return finish()


def finish():
    print('check-views ' + ('FAIL: ' + ' '.join(failures) if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
