#!/usr/bin/env python3
"""Output ports of the top level, change by change, on a reference and a candidate RTL."""

import argparse
import json
import os
import re
import resource
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PASS_LINE = 'BENCH PASS'
SIDES = ('reference', 'candidate')


# Design descriptions
def load_design(path):
    path = Path(path).resolve()
    with open(path) as handle:
        design = json.load(handle)
    root = path.parent
    design['root'] = root
    design['rtl'] = [root / name for name in design['files']]
    design['include'] = [root / name for name in design.get('inc', [])]
    return design


def top_ports(design):
    """Output and inout ports of the top module, in header order, as (name, range text, width)."""
    header = None
    for source in design['rtl']:
        text = source.read_text()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        match = re.search(r'\bmodule\s+' + re.escape(design['top']) + r'\b(.*?)\)\s*;', text, flags=re.S)
        if match:
            header = match.group(1)
            break
    if header is None:
        raise SystemExit(f"FAIL no module {design['top']} in the files of {design['root']}")

    # Drop the parameter list, then read the ANSI port list
    header = re.sub(r'^\s*#\s*\((?:[^()]|\([^()]*\))*\)', ' ', header, flags=re.S)
    header = header.strip().lstrip('(')
    ports = []
    direction = None
    for item in header.split(','):
        words = item.strip()
        keyword = re.match(r'(input|output|inout)\b', words)
        if keyword:
            direction = keyword.group(1)
            words = words[keyword.end():]
        name = re.search(r'(\w+)\s*(\[[^\]]*\]\s*)*$', words.strip())
        if direction is None or name is None:
            raise SystemExit(f'FAIL cannot read the port list of {design["top"]}: {item.strip()!r}')
        if direction == 'input':
            continue
        ranges = re.findall(r'\[\s*(\d+)\s*:\s*(\d+)\s*\]', words)
        if '[' in words and not ranges:
            raise SystemExit(f'FAIL port {name.group(1)} of {design["top"]} has a range that is not a number')
        width = 1
        for left, right in ranges:
            width *= abs(int(left) - int(right)) + 1
        range_text = ''.join(f'[{left}:{right}]' for left, right in ranges)
        ports.append((name.group(1), range_text, width))
    return ports


# Recorder
def write_recorder(path, top, ports):
    """A module bound into the top that writes every change of its output ports."""
    declarations = ',\n'.join(f'  input logic {range_text + " " if range_text else ""}{name}'
                              for name, range_text, _ in ports)
    header = ' '.join(f'{name}:{width}' for name, _, width in ports)
    lines = [
        '`timescale 1ps/1ps',
        f'module {top}_port_trace (',
        declarations,
        ');',
        '',
        '  int    file;',
        '  string path;',
        '',
        '  initial begin',
        '    if (!$value$plusargs("port_trace=%s", path))',
        '      $fatal(1, "port trace: no +port_trace=FILE");',
        '    file = $fopen(path, "w");',
        '    if (file == 0)',
        '      $fatal(1, "port trace: cannot write %s", path);',
        f'    $fdisplay(file, "ports {header}");',
    ]
    lines += [f'    $fstrobe(file, "%0d {name} %b", $time, {name});' for name, _, _ in ports]
    lines += ['  end', '']

    # Values are written at the end of each time step, so two RTLs that settle through a
    # different number of delta cycles still give the same list.
    lines += [f'  always @({name}) $fstrobe(file, "%0d {name} %b", $time, {name});' for name, _, _ in ports]
    lines += [
        '',
        '  final begin',
        '    $fdisplay(file, "%0d end", $time);',
        '    $fclose(file);',
        '  end',
        '',
        'endmodule',
        '',
        f'bind {top} {top}_port_trace u_port_trace (',
        ',\n'.join(f'  .{name} ({name})' for name, _, _ in ports),
        ');',
        '',
    ]
    path.write_text('\n'.join(lines))


def write_file_list(path, design, bench, models, recorder, probes):
    lines = ['+define+BENCH_PROBES'] if probes else []
    lines += [f'-v {model}' for model in models]
    lines += [f'+incdir+{folder}' for folder in design['include'] + bench['include']]
    lines += [str(source) for source in design['rtl']]
    lines += [str(source) for source in bench['bench_files']]
    lines += [f'-y {folder}' for folder in sorted({source.parent for source in bench['bench_files']})]
    lines += ['+libext+.sv', str(recorder)]
    path.write_text('\n'.join(lines) + '\n')


# Traces
def read_trace(path, ports):
    """Changes of each port as (time in ps, value), one a time step, and the end time."""
    if not path.exists() or path.stat().st_size == 0:
        return None, None, 'empty trace'
    widths = {name: width for name, _, width in ports}
    changes = {name: [] for name in widths}
    end = None
    with open(path) as handle:
        first = handle.readline().split()
        expected = ['ports'] + [f'{name}:{width}' for name, width in widths.items()]
        if first != expected:
            return None, None, f'trace header {" ".join(first)!r}, expected {" ".join(expected)!r}'
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) == 2 and fields[1] == 'end':
                end = int(fields[0])
                continue
            if len(fields) != 3 or fields[1] not in widths or end is not None:
                return None, None, f'line {number} of the trace reads {line.strip()!r}'
            stamp, name, value = int(fields[0]), fields[1], fields[2]
            if len(value) != widths[name]:
                return None, None, f'line {number}: {name} has {len(value)} bits, expected {widths[name]}'
            history = changes[name]
            if history and stamp < history[-1][0]:
                return None, None, f'line {number}: time goes back to {stamp} ps'
            if history and history[-1][0] == stamp:
                history[-1] = (stamp, value)
            else:
                history.append((stamp, value))
    if end is None:
        return None, None, 'trace has no end line, the run did not reach $finish'
    for name, history in changes.items():
        if not history or history[0][0] != 0:
            return None, None, f'no value of port {name} at time 0'
        settled = [history[0]]
        for stamp, value in history[1:]:
            if value != settled[-1][1]:
                settled.append((stamp, value))
        changes[name] = settled
    return changes, end, None


def value_at(history, stamp):
    value = history[0][1]
    for change_time, change_value in history:
        if change_time > stamp:
            break
        value = change_value
    return value


def first_difference(reference, candidate):
    """Time and the two values where two change lists first part, or None."""
    for index in range(max(len(reference), len(candidate))):
        left = reference[index] if index < len(reference) else None
        right = candidate[index] if index < len(candidate) else None
        if left != right:
            stamp = min(change[0] for change in (left, right) if change is not None)
            return stamp, value_at(reference, stamp), value_at(candidate, stamp)
    return None


# Accepted differences
def read_accepted(path):
    """Named differences as {(run, port): (time in ps, reason)}. The port 'reference-fails' accepts a
    reference run that does not pass, with the time left as '-', and the port 'end' a run that ends at
    another time on the candidate than at the given one on the reference."""
    accepted = {}
    if not path:
        return accepted
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#', 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 3)
            if len(fields) < 4:
                raise SystemExit(f'FAIL line {number} of {path} needs a run, a port, a time and a reason: {text!r}')
            run, port, stamp, reason = fields
            if port == 'reference-fails':
                if stamp != '-':
                    raise SystemExit(f'FAIL line {number} of {path}: a failing reference run takes the time -')
                stamp = None
            elif not stamp.isdigit():
                raise SystemExit(f'FAIL line {number} of {path}: time {stamp!r} is not a number of ps')
            else:
                stamp = int(stamp)
            if (run, port) in accepted:
                raise SystemExit(f'FAIL line {number} of {path} names {run} {port} again')
            accepted[run, port] = (stamp, reason)
    return accepted


# Runs
def quiet_cpus(count):
    """The given number of CPUs, of those this process may use, that were least busy over half a second."""
    allowed = sorted(os.sched_getaffinity(0))
    if count >= len(allowed):
        return allowed

    def busy():
        times = {}
        with open('/proc/stat') as handle:
            for line in handle:
                fields = line.split()
                if re.fullmatch(r'cpu\d+', fields[0]):
                    values = [int(value) for value in fields[1:]]
                    times[int(fields[0][3:])] = (sum(values) - values[3] - values[4], sum(values))
        return times

    before = busy()
    time.sleep(0.5)
    after = busy()

    def load(cpu):
        total = after[cpu][1] - before[cpu][1]
        return (after[cpu][0] - before[cpu][0]) / total if total else 0.0

    return sorted(sorted(allowed, key=load)[:count])


def run_name(plusargs, probes):
    test = re.search(r'\+test=(\w+)', plusargs)
    name = test.group(1) if test else re.sub(r'[^a-z0-9_]', '', plusargs)
    return f'probes_{name}' if probes else name


def simulate(command, files, plusargs, log, trace, timeout):
    words = []
    for word in shlex.split(command):
        if word == '{files}':
            words.append(str(files))
        elif word == '{plusargs}':
            words += shlex.split(plusargs) + [f'+port_trace={trace}']
        else:
            words.append(word)
    trace.unlink(missing_ok=True)
    start = time.monotonic()
    with open(log, 'w') as handle:
        try:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
    seconds = time.monotonic() - start
    if status == 'time-out':
        return f'stopped after {timeout} s', seconds
    if status != 0:
        return f'exit status {status}', seconds
    lines = log.read_text(errors='replace').rstrip('\n').split('\n')
    if lines[-1] != PASS_LINE:
        return f'last line is not {PASS_LINE}', seconds
    return None, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--reference', required=True, help='design description of the reference RTL')
    parser.add_argument('--candidate', required=True, help='design description of the candidate RTL')
    parser.add_argument('--bench', required=True, help='design description whose testbench and runs are used')
    parser.add_argument('--models', nargs='*', default=[], help='simulation models of the kit cells and SRAMs')
    parser.add_argument('--probe-runs', default='', help='runs built with BENCH_PROBES, one +test= each')
    parser.add_argument('--simulate', required=True, help='simulator command with the words {files} and {plusargs}')
    parser.add_argument('--jobs', type=int, default=3, help='simulations side by side')
    parser.add_argument('--cpus', type=int, default=0, help='CPUs that the simulations may use, 0 for all')
    parser.add_argument('--timeout', type=float, default=900, help='seconds for one simulation')
    parser.add_argument('--out', required=True, help='folder for file lists, logs and traces')
    parser.add_argument('--accepted', help='differences that the candidate is meant to have, one a line')
    args = parser.parse_args()
    begin = time.monotonic()

    for word in ('{files}', '{plusargs}'):
        if word not in shlex.split(args.simulate):
            raise SystemExit(f'FAIL the simulator command has no word {word}')

    accepted = read_accepted(args.accepted)
    designs = {'reference': load_design(args.reference), 'candidate': load_design(args.candidate)}
    bench = load_design(args.bench)
    bench['bench_files'] = [bench['root'] / name for name in bench['bench']['files']]
    bench['include'] = [bench['root'] / name for name in bench['bench'].get('inc', [])]
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Ports of both tops
    top = designs['reference']['top']
    if designs['candidate']['top'] != top:
        raise SystemExit(f"FAIL the candidate top is {designs['candidate']['top']}, the reference top is {top}")
    ports = {side: top_ports(designs[side]) for side in SIDES}
    if ports['reference'] != ports['candidate']:
        names = {side: {port[0] for port in ports[side]} for side in SIDES}
        for name in sorted(names['reference'] - names['candidate']):
            print(f'FAIL port {name} is missing on the candidate')
        for name in sorted(names['candidate'] - names['reference']):
            print(f'FAIL port {name} is missing on the reference')
        print(f"FAIL output ports differ: reference {ports['reference']}, candidate {ports['candidate']}")
        return 1
    ports = ports['reference']
    if not ports:
        raise SystemExit(f'FAIL {top} has no output port')
    print(f'ports of {top}: ' + ', '.join(f'{name}{range_text}' for name, range_text, _ in ports))

    recorder = out / 'port_trace.sv'
    write_recorder(recorder, top, ports)

    runs = [(plusargs, False) for plusargs in bench['bench']['plusargs']]
    runs += [(plusargs, True) for plusargs in args.probe_runs.split()]
    if not runs:
        raise SystemExit('FAIL no testbench run to compare')
    names = [run_name(plusargs, probes) for plusargs, probes in runs]
    if len(set(names)) != len(names):
        raise SystemExit(f'FAIL two runs share a name: {names}')
    port_names = {name for name, _, _ in ports} | {'reference-fails', 'end'}
    for run, port in accepted:
        if run not in names or port not in port_names:
            raise SystemExit(f'FAIL the accepted difference {run} {port} names no run or port of this comparison')

    for side in SIDES:
        (out / side).mkdir(exist_ok=True)
        for probes in (False, True):
            write_file_list(out / side / ('probes.f' if probes else 'files.f'), designs[side], bench,
                            args.models, recorder, probes)

    # The simulator keeps a second thread busy beside its simulation thread, so the runs are held
    # on a fixed number of CPUs rather than counted.
    if args.cpus > 0:
        cpus = quiet_cpus(args.cpus)
        os.sched_setaffinity(0, cpus)
        print('simulations on CPUs ' + ', '.join(str(cpu) for cpu in cpus))

    # The probe runs are the long ones, so they start first
    order = sorted(range(len(runs)), key=lambda index: (not runs[index][1], index))
    jobs = {}
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for index in order:
            plusargs, probes = runs[index]
            for side in SIDES:
                folder = out / side
                files = folder / ('probes.f' if probes else 'files.f')
                log = folder / f'{names[index]}.log'
                trace = folder / f'{names[index]}.trace'
                jobs[index, side] = pool.submit(simulate, args.simulate, files, plusargs, log, trace, args.timeout)
    wall = time.monotonic() - start
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    cores = (usage.ru_utime + usage.ru_stime) / wall

    # Comparison
    failures = []
    notes = []
    rows = []
    for index, (plusargs, probes) in enumerate(runs):
        name = names[index]
        label = ('probes ' if probes else '') + plusargs
        result = {}
        seconds = {}
        named = 0
        for side in SIDES:
            problem, seconds[side] = jobs[index, side].result()
            log = out / side / f'{name}.log'
            if problem and side == 'reference' and (name, 'reference-fails') in accepted:
                named += 1
                notes.append(f'{label}: reference run fails, {problem}, as accepted: '
                             f'{accepted[name, "reference-fails"][1]}')
                problem = None
            elif not problem and side == 'reference' and (name, 'reference-fails') in accepted:
                failures.append(f'{label}: reference run passes, where a failure is accepted')
            if problem:
                failures.append(f'{label}: {side} run fails, {problem} (see {log})')
                result[side] = None
                continue
            changes, end, problem = read_trace(out / side / f'{name}.trace', ports)
            if problem:
                failures.append(f'{label}: {side} trace unusable, {problem}')
                result[side] = None
                continue
            result[side] = (changes, end)

        verdict = 'not compared'
        count = '-'
        if result['reference'] and result['candidate']:
            (reference, reference_end), (candidate, candidate_end) = result['reference'], result['candidate']
            count = sum(len(history) for history in reference.values())
            verdict = 'identical'
            for name_port, _, _ in ports:
                difference = first_difference(reference[name_port], candidate[name_port])
                expected = accepted.get((name, name_port))
                if difference and expected and difference[0] == expected[0]:
                    named += 1
                    notes.append(f'{label}: {name_port} differs first at {difference[0]} ps, as accepted: '
                                 f'{expected[1]}')
                elif difference:
                    stamp, left, right = difference
                    failures.append(f'{label}: {name_port} differs first at {stamp} ps, '
                                    f'reference {left}, candidate {right}')
                    verdict = 'differs'
                elif expected:
                    failures.append(f'{label}: {name_port} is equal, where a difference at {expected[0]} ps '
                                    f'is accepted')
                    verdict = 'differs'
            if verdict == 'identical' and named:
                verdict = 'accepted'
            expected = accepted.get((name, 'end'))
            if reference_end != candidate_end and expected and expected[0] == reference_end:
                named += 1
                notes.append(f'{label}: run ends at {reference_end} ps on the reference, {candidate_end} ps on '
                             f'the candidate, as accepted: {expected[1]}')
                if verdict == 'identical':
                    verdict = 'accepted'
            elif reference_end != candidate_end:
                failures.append(f'{label}: run ends at {reference_end} ps on the reference, '
                                f'{candidate_end} ps on the candidate')
                verdict = 'differs'
            elif expected:
                failures.append(f'{label}: run ends at {reference_end} ps on both, where another end is accepted')
                verdict = 'differs'
        rows.append((label, seconds['reference'], seconds['candidate'], count, verdict))

    width = max(len(row[0]) for row in rows)
    print(f'{"run":<{width}}  {"reference s":>11}  {"candidate s":>11}  {"changes":>8}  result')
    for label, left, right, count, verdict in rows:
        print(f'{label:<{width}}  {left:>11.1f}  {right:>11.1f}  {count:>8}  {verdict}')
    for note in notes:
        print(f'ACCEPTED {note}')
    for failure in failures:
        print(f'FAIL {failure}')
    passed = sum(1 for row in rows if row[4] in ('identical', 'accepted'))
    print(f'{len(rows)} runs, {args.jobs} side by side: simulations {wall:.0f} s at {cores:.1f} cores on average, '
          f'{time.monotonic() - begin:.0f} s in all')
    print(f'{passed} passed, {len(rows) - passed} failed')
    return 1 if failures or passed != len(rows) else 0


if __name__ == '__main__':
    sys.exit(main())
