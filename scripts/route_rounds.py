#!/usr/bin/env python3
"""Run the detailed router and log its violations after each round, by region.

Usage: route_rounds.py OUT_DIR -- COMMAND...

COMMAND is the OpenROAD session of flow/detail_route.tcl. Its output is passed through.
That script writes OUT_DIR/8_route_regions.txt (one region a line: name and its box in
microns, die coordinates) before the router starts, and asks the router for a violation
report after every round (-drc_report_iter_step 1). Once a round's report is written,
this script counts its violations by the region that holds each marker's centre and
appends a line to OUT_DIR/8_route_rounds.txt.

Stop rule (the specification's section Detailed routing): past the tenth round, if the
list region still holds over 1,000 violations and its count has fallen by less than a
tenth over the last five rounds, the router is stopped and the run fails. The log is
kept as the record.

The script fails when a round's report is missing or holds a line it cannot read, or
when a report's total differs from the count that the router printed for that round.
"""
import glob
import os
import re
import signal
import subprocess
import sys

LIST_REGION = 'list'
STOP_AFTER_ROUND = 10
STOP_LIST_COUNT = 1000
STOP_WINDOW = 5
STOP_FALL = 0.10

START = re.compile(r'Start (\d+)(?:st|nd|rd|th) optimization iteration')
COUNT = re.compile(r'Number of violations = (\d+)')
BOX = re.compile(r'^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - '
                 r'\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)\s*$')
# Lines of a marker other than its box
OTHER = re.compile(r'^\s*(violation type:|srcs:|congestion|comment|\s*$)')


class RoundError(Exception):
    pass


def read_regions(path):
    regions = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                raise RoundError(f'{path}:{number}: expected a name and four numbers')
            name, *box = fields
            regions.append((name, *map(float, box)))
    if not regions:
        raise RoundError(f'{path} lists no region')
    return regions


def region_of(regions, x, y):
    for name, x1, y1, x2, y2 in regions:
        if x1 <= x < x2 and y1 <= y < y2:
            return name
    return 'outside'


def round_report(out, round_number):
    """The report of one round; the router names it after the -output_drc file."""
    candidates = [path for path in glob.glob(os.path.join(out, '8_route_drc*'))
                  if re.search(rf'(?<!\d){round_number}(?!\d)',
                               os.path.basename(path).replace('8_route_drc', ''))]
    if len(candidates) != 1:
        raise RoundError(f'round {round_number}: expected one report, found {candidates}')
    return candidates[0]


def count_report(path, regions):
    counts = {name: 0 for name, *_ in regions}
    counts['outside'] = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = BOX.match(line)
            if match:
                x1, y1, x2, y2 = map(float, match.groups()[:4])
                counts[region_of(regions, (x1 + x2) / 2, (y1 + y2) / 2)] += 1
            elif not OTHER.match(line):
                raise RoundError(f'{path}:{number}: unread line: {line.rstrip()}')
    return counts


def main(arguments):
    if len(arguments) < 3 or arguments[1] != '--':
        raise RoundError('usage: route_rounds.py OUT_DIR -- COMMAND...')
    out, command = arguments[0], arguments[2:]
    log_path = os.path.join(out, '8_route_rounds.txt')
    regions = None
    printed = {}
    history = []
    problems = []
    stopped = None
    with open(log_path, 'w') as log:
        def record(round_number):
            nonlocal regions
            if regions is None:
                regions = read_regions(os.path.join(out, '8_route_regions.txt'))
                log.write('round total ' + ' '.join(name for name, *_ in regions) + ' outside\n')
            counts = count_report(round_report(out, round_number), regions)
            total = sum(counts.values())
            if printed.get(round_number) != total:
                problems.append(f'round {round_number}: report holds {total} markers, '
                                f'the router printed {printed.get(round_number)}')
            history.append(counts[LIST_REGION])
            log.write(f'{round_number} {total} ' +
                      ' '.join(str(counts[name]) for name, *_ in regions) +
                      f' {counts["outside"]}\n')
            log.flush()
            if round_number >= STOP_AFTER_ROUND and len(history) > STOP_WINDOW:
                now, before = history[-1], history[-1 - STOP_WINDOW]
                if now > STOP_LIST_COUNT and now > (1 - STOP_FALL) * before:
                    return (f'round {round_number}: {now} violations in the list region, '
                            f'{before} five rounds before')
            return None

        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, bufsize=1)
        current = None
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            match = START.search(line)
            if match:
                if current is not None and stopped is None:
                    try:
                        stopped = record(current)
                    except RoundError as error:
                        problems.append(str(error))
                    if stopped:
                        log.write(f'STOPPED {stopped}\n')
                        log.flush()
                        process.send_signal(signal.SIGTERM)
                current = int(match.group(1))
            match = COUNT.search(line)
            if match and current is not None:
                printed[current] = int(match.group(1))
        status = process.wait()
        if current is not None and stopped is None and status == 0:
            try:
                record(current)
            except RoundError as error:
                problems.append(str(error))
        for problem in problems:
            log.write(f'PROBLEM {problem}\n')
    for problem in problems:
        print(f'route_rounds: {problem}', file=sys.stderr)
    if stopped:
        print(f'route_rounds: router stopped, {stopped}', file=sys.stderr)
        return 1
    if status:
        return status
    return 1 if problems else 0


if __name__ == '__main__':
    try:
        sys.exit(main(sys.argv[1:]))
    except RoundError as error:
        print(f'route_rounds: {error}', file=sys.stderr)
        sys.exit(1)
