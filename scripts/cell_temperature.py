import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {
    'tt': {'voltage': 1.20, 'io_voltage': 3.3, 'resistor': 'res_typ'},
    'ss': {'voltage': 1.08, 'io_voltage': 3.0, 'resistor': 'res_wcs'},
    'ff': {'voltage': 1.32, 'io_voltage': 3.6, 'resistor': 'res_bcs'},
}
TEMPERATURES = [-40, 0, 25, 85, 125]
EDGES = ['rise', 'fall']
MAXIMUM_JOBS = 4

DELAY_GATE = 'sg13g2_dlygate4sd3_1'
MUX = 'sg13g2_mux2_1'
PAD = 'sg13g2_IOPadIn'
CLOCK_BUFFERS = ['sg13g2_buf_16', 'sg13g2_buf_8']

RISE_TIME = 1e-9
FALL_TIME = 11e-9
STOP_TIME = 22e-9
SOURCE_EDGE = 50e-12
PAD_EDGE = 0.6e-9
PAD_WIRE = 20e-15

LIBERTY = {
    'ss': ('sg13g2_io_slow_1p08V_3p0V_125C.lib', 'sg13g2_stdcell_slow_1p08V_125C.lib'),
    'tt': ('sg13g2_io_typ_1p2V_3p3V_25C.lib', 'sg13g2_stdcell_typ_1p20V_25C.lib'),
    'ff': ('sg13g2_io_fast_1p32V_3p6V_m40C.lib', 'sg13g2_stdcell_fast_1p32V_m40C.lib'),
}

MEASURE_PATTERN = re.compile(
    r'^(rise_delay|fall_delay)\s*=\s*([-+]?\d[\d.]*(?:[eE][-+]?\d+)?)\s+targ=',
    re.M)


def cell_pins(cell, output, data):
    if cell.startswith('sg13g2_mux2'):
        return f'{output} {data} 0 0 vdd 0 {cell}'
    return f'{output} {data} vdd 0 {cell}'


def inverting(cell):
    return cell.startswith('sg13g2_inv')


def chain_bench(cell, copies, extra_loads, wire):
    lines = [
        'vin in 0 pwl(0 0 '
        f'{RISE_TIME} 0 {RISE_TIME + SOURCE_EDGE} {{supply}} '
        f'{FALL_TIME} {{supply}} {FALL_TIME + SOURCE_EDGE} 0)',
        'xdriver ' + cell_pins(cell, 'n1', 'in'),
        'xdut ' + cell_pins(cell, 'n2', 'n1'),
    ]
    load_count = 0
    for node, own in (('n1', copies - 1), ('n2', copies)):
        loads = [cell] * own + extra_loads
        for load in loads:
            load_count += 1
            output = f'load{load_count}'
            lines.append(f'xload{load_count} ' + cell_pins(load, output, node))
        lines.append(f'cwire_{node} {node} 0 {wire}')
    return lines, 'n1', 'supply'


def pad_bench(cell, edge):
    lines = [
        'viovdd iovdd 0 {io_supply}',
        'vsub sub! 0 0',
        'vin n1 0 pwl(0 0 '
        f'{RISE_TIME} 0 {RISE_TIME + edge} {{io_supply}} '
        f'{FALL_TIME} {{io_supply}} {FALL_TIME + edge} 0)',
        f'xdut 0 vdd 0 iovdd n2 n1 {cell}',
        'xload1 ' + cell_pins(DELAY_GATE, 'load1', 'n2'),
        f'cwire_n2 n2 0 {PAD_WIRE}',
    ]
    return lines, 'n1', 'io_supply'


def deck_text(bench, process, temperature):
    corner = CORNERS[process]
    lines = [
        f'* {bench["cell"]} {process} {temperature}',
        '.lib cornerMOSlv.lib mos_' + process,
        '.include sg13g2_stdcell.spice',
    ]
    if bench['kind'] == 'pad':
        lines += [
            '.lib cornerMOShv.lib mos_' + process,
            f'.lib cornerRES.lib {corner["resistor"]}',
            '.include diodes_transient.lib',
            '.include sg13g2_io.spi',
            '.global sub!',
        ]
        body, input_node, input_supply = pad_bench(bench['cell'],
                                                   bench['edge'])
    else:
        body, input_node, input_supply = chain_bench(
            bench['cell'], bench['copies'], bench['extra_loads'],
            bench['wire'])
    lines += [
        f'.temp {temperature}',
        f'.param supply={corner["voltage"]} io_supply={corner["io_voltage"]}',
        'vdd vdd 0 {supply}',
    ]
    lines += body
    lines.append(f'.tran 1p {STOP_TIME}')
    # an inverter's output edge follows the other input edge
    for edge in EDGES:
        cause = EDGES[1 - EDGES.index(edge)] if inverting(bench['cell']) else edge
        lines.append(
            f'.measure tran {edge}_delay '
            f'trig v({input_node}) val={{{input_supply}/2}} {cause}=1 '
            f'targ v(n2) val={{supply/2}} {edge}=1')
    lines.append('.end')
    return '\n'.join(lines) + '\n'


def benches(arguments):
    result = [
        {'cell': arguments.delay_cell, 'kind': 'chain', 'copies': 1,
         'extra_loads': [MUX], 'wire': '4f'},
        {'cell': arguments.mux_cell, 'kind': 'chain', 'copies': 1,
         'extra_loads': [], 'wire': '4f'},
    ]
    for buffer in arguments.buffers:
        result.append({'cell': buffer, 'kind': 'chain', 'copies': 4,
                       'extra_loads': [], 'wire': '20f'})
    if arguments.pad_only:
        result = []
    if not arguments.no_pad:
        result.append({'cell': arguments.pad_cell, 'kind': 'pad',
                       'edge': arguments.pad_edge * 1e-9})
    return result


def prepare_folder(build, pdk_root, transit_time):
    build.mkdir(parents=True, exist_ok=True)
    ngspice_folder = pdk_root / 'ihp-sg13g2' / 'libs.tech' / 'ngspice'
    shutil.copyfile(ngspice_folder / '.spiceinit', build / '.spiceinit')
    with open(build / '.spiceinit', 'a') as handle:
        handle.write('\nset num_threads=1\n')

    # The antenna diode's 700 ns transit time stops ngspice's transient with
    # a time step too small. The pad keeps these diodes reverse biased, where
    # the transit time adds no charge, so it is taken out or shortened.
    diodes = (ngspice_folder / 'models' / 'diodes.lib').read_text()
    replacement = f'tt={transit_time:.4g}' if transit_time > 0 else ''
    diodes, count = re.subn(r'\btt=7\.009E-007', replacement, diodes)
    if count != 2:
        sys.exit('error: diode models not as expected, '
                 f'{count} transit times found')
    (build / 'diodes_transient.lib').write_text(diodes)


def run_deck(build, deck):
    environment = dict(os.environ, PDK='ihp-sg13g2', OMP_NUM_THREADS='1')
    log = deck.with_suffix('.log')
    with open(log, 'w') as handle:
        completed = subprocess.run(
            ['ngspice', '-b', deck.name], cwd=build, env=environment,
            stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    return completed.returncode, log


def parse_log(log):
    text = log.read_text(errors='replace')
    values = {}
    for name, value in MEASURE_PATTERN.findall(text):
        values[name.split('_')[0]] = float(value) * 1e9
    problems = []
    for edge in EDGES:
        if edge not in values:
            problems.append(f'{edge}_delay missing')
    if 'Timestep too small' in text or 'simulation(s) aborted' in text:
        problems.append('transient aborted')
    return values, problems


# Liberty delay of the pad at the bench's edge and load
def cell_text(text, cell):
    found = re.search(r'\bcell\s*\(\s*"?' + cell + r'"?\s*\)', text)
    if not found:
        sys.exit(f'error: no cell {cell} in the Liberty')
    following = re.compile(r'\n\s*cell\s*\(').search(text, found.end())
    return text[found.end():following.start() if following else len(text)]


def axis_point(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(block, arc, slew, load):
    found = re.search(arc + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*'
                      r'index_2\s*\("([^"]+)"\);\s*values\s*\((.*?)\);', block, re.S)
    if not found:
        sys.exit(f'error: no {arc} table in the Liberty')
    slews = [float(item) for item in found.group(1).split(',')]
    loads = [float(item) for item in found.group(2).split(',')]
    values = [[float(item) for item in row.split(',')]
              for row in re.findall(r'"([^"]+)"', found.group(3))]
    # linear between the nearest points, and beyond the table's edges
    row, across = axis_point(slews, slew)
    column, down = axis_point(loads, load)
    low = values[row][column] + down * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + down * (values[row + 1][column + 1] - values[row + 1][column])
    return low + across * (high - low)


def liberty_delays(folder, process, edge):
    pad_file, cell_file = (Path(folder) / name for name in LIBERTY[process])
    pad = cell_text(pad_file.read_text(), PAD)
    gate = cell_text(cell_file.read_text(), DELAY_GATE)
    pin = re.search(r'pin\s*\(\s*"?A"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)', gate)
    if not pin:
        sys.exit(f'error: no input capacitance of {DELAY_GATE}')
    load = float(pin.group(1)) + PAD_WIRE * 1e12
    slew = 0.8 * edge * 1e9
    return {name: table_value(pad, f'cell_{name}', slew, load) for name in EDGES}


def temperature_label(temperature):
    return f'm{-temperature}' if temperature < 0 else str(temperature)


def ratio_table(rows, processes, temperatures):
    delays = {}
    cells = []
    for row in rows:
        key = (row['cell'], row['edge'], row['process'])
        delays.setdefault(key, {})[row['temperature']] = row['delay_ns']
        if row['cell'] not in cells:
            cells.append(row['cell'])

    others = [t for t in temperatures if t != 25]
    header = ['cell', 'edge', 'process', 'voltage', 'd(125)-d(-40) ns',
              'd(125)/d(-40)']
    header += [f'd({t})/d(25)' for t in others]
    table = [header]
    for cell in cells:
        for edge in EDGES:
            for process in processes:
                delay = delays[(cell, edge, process)]
                line = [cell, edge, process,
                        f'{CORNERS[process]["voltage"]:.2f}']
                if -40 in delay and 125 in delay:
                    line.append(f'{delay[125] - delay[-40]:.4f}')
                    line.append(f'{delay[125] / delay[-40]:.3f}')
                else:
                    line += ['-', '-']
                for temperature in others:
                    if 25 in delay:
                        line.append(f'{delay[temperature] / delay[25]:.3f}')
                    else:
                        line.append('-')
                table.append(line)
    widths = [max(len(line[i]) for line in table) for i in range(len(header))]
    return '\n'.join(
        '  '.join(item.ljust(width) for item, width in zip(line, widths))
        .rstrip() for line in table) + '\n'


def main():
    parser = argparse.ArgumentParser(
        description='Delay against junction temperature of the lane '
                    'receiver cells, simulated with the kit models.')
    parser.add_argument('build', nargs='?',
                        default='build/eye/cells')
    parser.add_argument('--jobs', type=int, default=MAXIMUM_JOBS)
    parser.add_argument('--processes', nargs='+', choices=list(CORNERS),
                        default=list(CORNERS))
    parser.add_argument('--temperatures', nargs='+', type=int,
                        default=TEMPERATURES)
    parser.add_argument('--delay-cell', default=DELAY_GATE)
    parser.add_argument('--mux-cell', default=MUX)
    parser.add_argument('--buffers', nargs='+', default=CLOCK_BUFFERS)
    parser.add_argument('--pad-cell', default=PAD)
    parser.add_argument('--no-pad', action='store_true')
    parser.add_argument('--pad-only', action='store_true')
    parser.add_argument('--pad-edge', type=float, default=PAD_EDGE * 1e9,
                        help='0 to 100%% edge at the pad in ns')
    parser.add_argument('--diode-transit', type=float, default=0.0,
                        help='antenna diode transit time in s, 0 for none')
    parser.add_argument('--pad-liberty', metavar='FOLDER',
                        help="add the corner's Liberty delay of the pad at "
                             "the bench's edge and load")
    arguments = parser.parse_args()

    if not 1 <= arguments.jobs <= MAXIMUM_JOBS:
        sys.exit(f'error: --jobs must be 1 to {MAXIMUM_JOBS}')
    if 'PDK_ROOT' not in os.environ:
        sys.exit('error: PDK_ROOT is not set')
    if shutil.which('ngspice') is None:
        sys.exit('error: ngspice not found')
    build = Path(arguments.build).resolve()
    prepare_folder(build, Path(os.environ['PDK_ROOT']),
                   arguments.diode_transit)

    # write decks
    jobs = []
    for bench in benches(arguments):
        for process in arguments.processes:
            for temperature in arguments.temperatures:
                name = (f'{bench["cell"]}_{process}_'
                        f'{temperature_label(temperature)}.sp')
                deck = build / name
                deck.write_text(deck_text(bench, process, temperature))
                jobs.append((bench, process, temperature, deck))

    # run ngspice
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run_deck(build, job[3]), jobs))

    # collect measurements
    rows = []
    failures = []
    for (bench, process, temperature, deck), (code, log) in zip(jobs,
                                                                  results):
        values, problems = parse_log(log)
        if code != 0:
            problems.append(f'ngspice exit code {code}')
        if problems:
            failures.append(f'{deck.name}: {", ".join(problems)} (see {log})')
            continue
        liberty = {}
        if bench['kind'] == 'pad' and arguments.pad_liberty:
            liberty = liberty_delays(arguments.pad_liberty, process,
                                     bench['edge'])
        for edge in EDGES:
            rows.append({
                'cell': bench['cell'], 'edge': edge, 'process': process,
                'voltage': CORNERS[process]['voltage'],
                'temperature': temperature,
                'delay_ns': values[edge],
                'liberty_ns': liberty.get(edge),
            })
    if failures:
        for failure in failures:
            print('error:', failure, file=sys.stderr)
        print(f'{len(failures)} of {len(jobs)} decks failed', file=sys.stderr)
        return 1

    # write results
    csv_path = build / 'cell_temperature.csv'
    with open(csv_path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['cell', 'edge', 'process', 'voltage', 'temperature',
                         'delay_ns', 'liberty_ns'])
        for row in rows:
            liberty = row['liberty_ns']
            writer.writerow([row['cell'], row['edge'], row['process'],
                             f'{row["voltage"]:.2f}', row['temperature'],
                             f'{row["delay_ns"]:.5f}',
                             '' if liberty is None else f'{liberty:.5f}'])
    table = ratio_table(rows, arguments.processes, arguments.temperatures)
    (build / 'cell_temperature_ratios.txt').write_text(table)
    print(table, end='')
    print(f'{len(jobs)} decks, {len(rows)} delays written to {csv_path}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
