#!/usr/bin/env python3
"""Print the figures that the integration notes and the README quote.

It reads what one `make signoff` run left behind: the level's console log
(views-check tables and the idle-power lines), the clock report logs at both
corners, the two Liberty views, and the sign-off command's report.json. It
writes nothing: the documents are edited by hand from its output. A figure
that it cannot find stops it with an error, never a blank or a zero.
"""

import argparse
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def need(match, what):
    if match is None:
        raise Missing(what)
    return match


def lib_tree_paths(lib_text):
    """Rise values of min/max_clock_tree_path for each clock pin."""
    result = {}
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*{', lib_text):
        name = pin.group(1)
        start = pin.end()
        depth = 1
        index = start
        while depth and index < len(lib_text):
            if lib_text[index] == '{':
                depth += 1
            elif lib_text[index] == '}':
                depth -= 1
            index += 1
        body = lib_text[start:index]
        for kind in ('min', 'max'):
            found = re.search(kind + r'_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*{\s*values\("([-0-9.]+)"\)', body)
            if found:
                result.setdefault(name, {})[kind] = float(found.group(1))
    return result


def views_table(log_text, lib):
    """The views-check rows of one Liberty view: (port, arc, edge) -> columns."""
    section = need(re.search(r'timing build/views/' + re.escape(lib) + r' in OpenSTA\n(.*?)views-check: '
                             + re.escape(lib) + r': margin left to the chip, late ([0-9.]+) ps, early ([0-9.]+) ps',
                             log_text, re.S), f'views-check table of {lib}')
    rows = {}
    for line in section.group(1).splitlines():
        fields = line.split()
        if len(fields) >= 9 and fields[0] != 'port':
            rows[(fields[0], fields[2], fields[3])] = [float(value) for value in fields[4:9]]
    if not rows:
        raise Missing(f'rows of the views-check table of {lib}')
    return rows, float(section.group(2)), float(section.group(3))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--level-log', required=True, help='console log of make signoff')
    parser.add_argument('--clock-dir', default='build/checks/clock')
    parser.add_argument('--views', default='build/views')
    parser.add_argument('--report', default='build/signoff/pbs/report.json')
    args = parser.parse_args()

    out = []

    def put(key, value, source):
        out.append(f'{key:42s} {value:>22s}   {source}')

    try:
        log = Path(args.level_log).read_text(errors='replace')
        head = need(re.search(r'signoff level at commit (\S+), started (.*)', log), 'level header')
        put('commit', head.group(1), 'level log')
        put('started', head.group(2), 'level log')
        took = need(re.search(r'signoff level took (\d+) min', log), 'level duration')
        put('level minutes', took.group(1), 'level log')
        verdict = need(re.search(r'^SIGNOFF .*$', log, re.M), 'sign-off verdict')
        put('verdict', verdict.group(0), 'level log')
        steps = need(re.search(r'signoff level: (\d+) passed, (\d+) failed', log), 'level summary')
        put('level steps passed/failed', f'{steps.group(1)}/{steps.group(2)}', 'level log')
        failed = re.search(r'failed steps: (.*)', log)
        put('failed steps', failed.group(1) if failed else 'none', 'level log')

        # Views: clock latency, port arcs and margins
        for corner in ('SS', 'FF'):
            paths = lib_tree_paths(Path(args.views, f'pbs_{corner}.lib').read_text())
            for clock in ('clk_dfe', 'clk_frm'):
                entry = paths.get(clock)
                if not entry or 'min' not in entry or 'max' not in entry:
                    raise Missing(f'clock tree paths of {clock} in pbs_{corner}.lib')
                put(f'latency {clock} {corner}', f'{entry["min"]:.1f} to {entry["max"]:.1f} ps', f'pbs_{corner}.lib')
            rows, late, early = views_table(log, f'pbs_{corner}.lib')
            put(f'views margin late/early {corner}', f'{late:.1f} / {early:.1f} ps', 'views-check')
            for port in ('in0_tdata[0]', 'frm_slot_tx'):
                setup = need(rows.get((port, 'setup', 'rise')), f'{port} setup at {corner}')
                hold = need(rows.get((port, 'hold', 'rise')), f'{port} hold at {corner}')
                put(f'{port} setup/hold {corner}', f'{setup[0]:.1f} / {hold[0]:.1f} ps', 'views-check, view column')
            for port in ('main0_tdata[0]', 'peak1_tdata[31]'):
                arc = need(rows.get((port, 'max', 'rise')), f'{port} clock-to-output at {corner}')
                put(f'{port} clock-to-output {corner}', f'{arc[0]:.1f} ps', 'views-check, view column')
            earliest = min(values[3] for (port, arc, edge), values in rows.items() if arc == 'min')
            put(f'earliest derated clock-to-output {corner}', f'{earliest:.1f} ps', 'views-check, derated column')

        # Clock report at both corners
        for corner in ('slow', 'fast'):
            text = Path(args.clock_dir, f'clock_{corner}.log').read_text()
            insertion = need(re.search(r'insertion through the root gate: ([0-9.]+) ps', text), f'insertion at {corner}')
            put(f'insertion {corner}', f'{float(insertion.group(1)):.1f} ps', f'clock_{corner}.log')
            skew = need(re.search(r'skew among unscheduled registers: ([0-9.]+) ps', text), f'skew at {corner}')
            put(f'unscheduled skew {corner}', f'{float(skew.group(1)):.1f} ps', f'clock_{corner}.log')
            frm = need(re.search(r'clk_frm: \d+ registers, mean [0-9.]+ ps, offset from the mean ([-+0-9.]+) ps', text),
                       f'clk_frm offset at {corner}')
            put(f'clk_frm offset {corner}', f'{float(frm.group(1)):+.1f} ps', f'clock_{corner}.log')
            errors = [abs(float(value)) for value in re.findall(r'^schedule .* error\s+([-+0-9.]+)', text, re.M)]
            if not errors:
                raise Missing(f'schedule rows at {corner}')
            put(f'schedule rows / worst error {corner}', f'{len(errors)} / {max(errors):.1f} ps', f'clock_{corner}.log')
            put(f'schedule rows over 15 ps {corner}', str(sum(error > 15 for error in errors)), f'clock_{corner}.log')

        # Targets that the project's own check measures
        for key in ('slvt_share_pct', 'hold_buffer_area_pct', 'floorplan_utilization_pct'):
            found = need(re.search(r'^' + key + r' ([0-9.]+)', log, re.M), key)
            put(key, f'{float(found.group(1)):.2f} %', 'check-targets')
        scan = need(re.search(r'SCAN SHIFT (PASS|FAIL): (\d+) chains', log), 'scan shift result')
        put('scan shift on the routed netlist', f'{scan.group(1)}, {scan.group(2)} chains', 'scan-sim-final')

        # Idle power
        for window in ('workload', 'idle'):
            row = need(re.search(r'idle-power: ' + window + r'\s+[0-9.]+ [0-9.]+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)', log),
                       f'idle-power {window} row')
            put(f'standard-cell power {window}', f'{float(row.group(1)):.2f} mW', 'idle-power')
        ratio = need(re.search(r'idle-power: idle_ratio_pct ([0-9.]+)', log), 'idle ratio')
        put('idle ratio', f'{float(ratio.group(1)):.2f} %', 'idle-power')

        # Sign-off report
        report = json.loads(Path(args.report).read_text())
        figures = report['figures']
        put('report verdict', str(report.get('verdict')), 'report.json')
        for key, scale, unit in (('setup_slack_func_SS_ns', 1000, 'ps'), ('hold_slack_func_SS_ns', 1000, 'ps'),
                                 ('hold_slack_func_TT_ns', 1000, 'ps'), ('hold_slack_func_FF_ns', 1000, 'ps'),
                                 ('setup_slack_shift_SS_ns', 1000, 'ps'), ('hold_slack_shift_FF_ns', 1000, 'ps'),
                                 ('power_mw', 1, 'mW'), ('macro_power_mw', 1, 'mW'), ('ir_drop_pct', 1, '%'),
                                 ('placed_cells', 1, ''), ('cell_area_um2', 1, 'um2'), ('utilisation_pct', 1, '%'),
                                 ('router_violations', 1, ''), ('clock_skew_ns', 1000, 'ps'),
                                 ('clock_latency_ns', 1000, 'ps'), ('port_skew_ns', 1000, 'ps'),
                                 ('clock_slew_ps', 1, 'ps'), ('mutants_percent', 1, '%'),
                                 ('control_mutants_percent', 1, '%'), ('lines_percent', 1, '%'),
                                 ('branches_percent', 1, '%'), ('bench_samples_per_cycle', 1, ''),
                                 ('setup_slack_func_TT_ns', 1000, 'ps'), ('setup_slack_func_FF_ns', 1000, 'ps')):
            if key not in figures:
                raise Missing(f'{key} in report.json')
            put(key, f'{figures[key] * scale:.1f} {unit}'.strip(), 'report.json')
        for item in report['checks']['ir']['items']:
            put(f'ir {item["name"]}', item['text'].split(' (')[0], 'report.json')
        failing = [f'{name}:{item["name"]}' for name, check in report['checks'].items()
                   if isinstance(check, dict) for item in check.get('items', []) if item.get('status') == 'fail']
        put('failing items', str(len(failing)), 'report.json')
        for item in failing:
            put('  fail', item, 'report.json')
    except (Missing, OSError, KeyError, ValueError) as error:
        print('\n'.join(out))
        print(f'integration-figures: FAIL: cannot find {error}', file=sys.stderr)
        return 1
    print('\n'.join(out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
