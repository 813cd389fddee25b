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

The router writes no report for round 0, and its reports hold at most 10,000 markers
of each violation type. A round with a type at that cap is marked "capped": its region
counts are then lower bounds, and the stop rule is not judged on it. Otherwise the
script fails when a round's report is missing or holds a line it cannot read, or when
a report's total differs from the count that the router printed for that round.

With --log LOG in place of a command, the rounds of a finished run are counted again
from its log and its saved reports.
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

REPORT_CAP = 10000

START = re.compile(r'Start (\d+)(?:st|nd|rd|th) [a-z ]*iteration')
COUNT = re.compile(r'Number of violations = (\d+)')
BOX = re.compile(r'^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - '
                 r'\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)\s*$')
# Lines of a marker other than its box
TYPE = re.compile(r'^violation type: (.+?)\s*$')
OTHER = re.compile(r'^\s*(srcs:|congestion|comment|\s*$)')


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
    """Markers by region, and whether a violation type reached the report's cap."""
    counts = {name: 0 for name, *_ in regions}
    counts['outside'] = 0
    types = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = BOX.match(line)
            if match:
                x1, y1, x2, y2 = map(float, match.groups()[:4])
                counts[region_of(regions, (x1 + x2) / 2, (y1 + y2) / 2)] += 1
                continue
            match = TYPE.match(line)
            if match:
                types[match.group(1)] = types.get(match.group(1), 0) + 1
            elif not OTHER.match(line):
                raise RoundError(f'{path}:{number}: unread line: {line.rstrip()}')
    return counts, any(count >= REPORT_CAP for count in types.values())


class Rounds:
    def __init__(self, out, log):
        self.out = out
        self.log = log
        self._regions = None
        self.printed = {}
        self.history = []
        self.problems = []

    @property
    def regions(self):
        # flow/detail_route.tcl writes the regions once it has read the database, so
        # they are read when the first round ends, not when the router starts.
        if self._regions is None:
            self._regions = read_regions(os.path.join(self.out, '8_route_regions.txt'))
            self.log.write('round printed markers ' +
                           ' '.join(name for name, *_ in self._regions) + ' outside note\n')
            self.log.flush()
        return self._regions

    def record(self, round_number):
        """Logs one finished round, and returns the reason to stop the router, if any."""
        printed = self.printed.get(round_number)
        if round_number == 0:
            self.log.write(f'0 {printed} - ' + ' '.join('-' for _ in self.regions) +
                           ' - no report for round 0\n')
            self.log.flush()
            return None
        counts, capped = count_report(round_report(self.out, round_number), self.regions)
        total = sum(counts.values())
        note = 'capped' if capped else ''
        if not capped and printed != total:
            self.problems.append(f'round {round_number}: report holds {total} markers, '
                                 f'the router printed {printed}')
        self.log.write(f'{round_number} {printed} {total} ' +
                       ' '.join(str(counts[name]) for name, *_ in self.regions) +
                       f' {counts["outside"]} {note}\n')
        self.log.flush()
        self.history.append(None if capped else counts[LIST_REGION])
        if round_number >= STOP_AFTER_ROUND and len(self.history) > STOP_WINDOW:
            now, before = self.history[-1], self.history[-1 - STOP_WINDOW]
            if now is not None and before is not None and now > STOP_LIST_COUNT \
                    and now > (1 - STOP_FALL) * before:
                return (f'round {round_number}: {now} violations in the list region, '
                        f'{before} five rounds before')
        return None

    def read_line(self, line, current):
        match = START.search(line)
        if match:
            return int(match.group(1)), True
        match = COUNT.search(line)
        if match and current is not None:
            self.printed[current] = int(match.group(1))
        return current, False


def recount(out, log_path, rounds):
    current = None
    with open(log_path) as handle:
        for line in handle:
            current, started = rounds.read_line(line, current)
            if started and current > 0:
                rounds.record(current - 1)
    if current in rounds.printed:
        rounds.record(current)
    return 0


def route(out, command, rounds):
    # A regions file left by an earlier run must not stand in for this run's.
    regions = os.path.join(out, '8_route_regions.txt')
    if os.path.exists(regions):
        os.remove(regions)
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, bufsize=1)
    current = None
    stopped = None
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        previous = current
        current, started = rounds.read_line(line, current)
        if started and previous is not None and stopped is None:
            try:
                stopped = rounds.record(previous)
            except RoundError as error:
                rounds.problems.append(str(error))
            if stopped:
                rounds.log.write(f'STOPPED {stopped}\n')
                rounds.log.flush()
                process.send_signal(signal.SIGTERM)
    status = process.wait()
    if current is not None and stopped is None and status == 0:
        try:
            rounds.record(current)
        except RoundError as error:
            rounds.problems.append(str(error))
    if stopped:
        print(f'route_rounds: router stopped, {stopped}', file=sys.stderr)
        return 1
    return status


def main(arguments):
    if len(arguments) < 3 or arguments[1] not in ('--', '--log'):
        raise RoundError('usage: route_rounds.py OUT_DIR -- COMMAND... | OUT_DIR --log LOG')
    out = arguments[0]
    with open(os.path.join(out, '8_route_rounds.txt'), 'w') as log:
        rounds = Rounds(out, log)
        if arguments[1] == '--log':
            status = recount(out, arguments[2], rounds)
        else:
            status = route(out, arguments[2:], rounds)
        for problem in rounds.problems:
            log.write(f'PROBLEM {problem}\n')
    for problem in rounds.problems:
        print(f'route_rounds: {problem}', file=sys.stderr)
    if status:
        return status
    return 1 if rounds.problems else 0


if __name__ == '__main__':
    try:
        sys.exit(main(sys.argv[1:]))
    except RoundError as error:
        print(f'route_rounds: {error}', file=sys.stderr)
        sys.exit(1)
