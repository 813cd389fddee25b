#!/usr/bin/env python3
"""Content stamps of the flow's stages, read from the STAGE_TABLE that the Makefile exports"""

import hashlib
import os
import re
import subprocess
import sys

# A source command at the start of a command, with an optional encoding
SOURCE = re.compile(r'(?:^|[;{\[])\s*source\s+(?:-encoding\s+\S+\s+)?(\S+)')
TCL_SUFFIXES = ('.tcl', '.sdc')


class StampError(Exception):
    pass


class Stage:
    def __init__(self, name):
        self.name = name
        self.after = []
        self.inputs = []
        self.variables = []
        self.outputs = []
        self.deterministic = False

    @property
    def stamp(self):
        return os.path.join(os.path.dirname(self.outputs[0]), self.name + '.stamp')


def read_table():
    text = os.environ.get('STAGE_TABLE')
    if text is None:
        raise StampError('STAGE_TABLE is not set, run through make')
    stages = {}
    stage = None
    for token in text.split():
        key, _, value = token.partition(':')
        if key == 'stage':
            stage = stages.setdefault(value, Stage(value))
        elif stage is None:
            raise StampError(f'table entry {token} comes before any stage')
        elif key == 'after':
            stage.after.append(value)
        elif key == 'input':
            stage.inputs.append(value)
        elif key == 'variable':
            stage.variables.append(value)
        elif key == 'output':
            stage.outputs.append(value)
        elif key == 'deterministic':
            stage.deterministic = True
        else:
            raise StampError(f'unknown table entry {token}')
    for stage in stages.values():
        if not stage.outputs:
            raise StampError(f'stage {stage.name} lists no outputs')
        for name in stage.after:
            if name not in stages:
                raise StampError(f'stage {stage.name} comes after {name}, which is not a stage')
    return stages


def in_order(stages):
    order = []
    visiting = set()

    def visit(name):
        if name in order:
            return
        if name in visiting:
            raise StampError(f'stage {name} comes after itself')
        visiting.add(name)
        for upstream in stages[name].after:
            visit(upstream)
        visiting.discard(name)
        order.append(name)

    for name in sorted(stages):
        visit(name)
    return order


# Hashes
hashes = {}


def file_hash(path):
    if path not in hashes:
        digest = hashlib.sha256()
        with open(path, 'rb') as channel:
            for block in iter(lambda: channel.read(1 << 20), b''):
                digest.update(block)
        hashes[path] = digest.hexdigest()
    return hashes[path]


def text_hash(text):
    return hashlib.sha256(text.encode()).hexdigest()


# Tcl files sourced from a stage's scripts
# Only paths in the repository are followed. Absolute paths elsewhere belong to installed
# tools, which are not hashed, like the tools themselves.
def sourced_files(path):
    found = []
    with open(path, encoding='utf-8') as channel:
        for number, line in enumerate(channel, 1):
            if line.lstrip().startswith('#'):
                continue
            for match in SOURCE.finditer(line):
                target = match.group(1).rstrip(';]}').strip('"{}')
                if '$' in target or '[' in target:
                    raise StampError(f'{path}:{number}: cannot follow "source {target}", '
                                     'write the path literally')
                if os.path.isabs(target):
                    relative = os.path.relpath(target)
                    if relative.startswith('..'):
                        continue
                    target = relative
                if not os.path.isfile(target):
                    raise StampError(f'{path}:{number}: sourced file {target} does not exist')
                found.append(os.path.normpath(target))
    return found


def input_files(stage):
    files = []
    pending = list(stage.inputs)
    while pending:
        path = pending.pop(0)
        if path in files:
            continue
        if not os.path.isfile(path):
            raise StampError(f'input {path} of stage {stage.name} does not exist')
        files.append(path)
        if path.endswith(TCL_SUFFIXES):
            pending.extend(sourced_files(path))
    return files


# Stamp text
# One line per input, sorted by name, then one per output in table order.
def render(inputs, outputs=()):
    lines = [f'input {digest} {name}' for name, digest in sorted(inputs.items())]
    lines += [f'output {digest} {name}' for name, digest in outputs]
    return ''.join(line + '\n' for line in lines)


def parse(text):
    inputs = {}
    for line in text.splitlines():
        kind, digest, name = (line.split(' ', 2) + ['', ''])[:3]
        if kind not in ('input', 'output') or not name:
            return None
        if kind == 'input':
            inputs[name] = digest
    return inputs


def read_stamp(path):
    try:
        with open(path) as channel:
            return channel.read()
    except FileNotFoundError:
        return None


def own_inputs(stage):
    inputs = {path: file_hash(path) for path in input_files(stage)}
    for variable in stage.variables:
        if variable not in os.environ:
            raise StampError(f'variable {variable} of stage {stage.name} is not exported')
        inputs['$' + variable] = text_hash(os.environ[variable])
    return inputs


def missing_outputs(stage):
    return [path for path in stage.outputs if not os.path.isfile(path) or os.path.getsize(path) == 0]


def difference(stored, current):
    for name in sorted(set(stored) | set(current)):
        if name not in stored:
            return f'{name} is new'
        if name not in current:
            return f'{name} is gone'
        if stored[name] != current[name]:
            return f'{name} changed'
    return None


class Checker:
    """Which stages are out of date, from the stamps and the current inputs"""

    def __init__(self, stages):
        self.stages = stages
        self.results = {}

    # A stage is out of date when its stamp is missing, its outputs are missing, its
    # inputs differ from those in its stamp, or a stage before it reruns. A deterministic
    # stage writes the same files from the same inputs, so the stages after it see the
    # stamp it will write and rerun only if that differs.
    def check(self, name):
        if name in self.results:
            return self.results[name]
        stage = self.stages[name]
        inputs = own_inputs(stage)
        reason = None
        for upstream in stage.after:
            _, text, _ = self.check(upstream)
            if text is None:
                reason = f'{upstream} reruns'
                break
            inputs[self.stages[upstream].stamp] = text_hash(text)
        stored = read_stamp(stage.stamp)
        if reason:
            text = None
        else:
            if stored is None:
                reason = 'no stamp'
            elif parse(stored) is None:
                reason = 'its stamp is unreadable'
            elif missing_outputs(stage):
                reason = f'{missing_outputs(stage)[0]} is missing'
            else:
                reason = difference(parse(stored), inputs)
            if reason is None:
                text = stored
            elif stage.deterministic:
                text = render(inputs)
            else:
                text = None
        self.results[name] = (reason is None, text, reason)
        return self.results[name]


# Commands

def stale(stages):
    checker = Checker(stages)
    names = [name for name in in_order(stages) if not checker.check(name)[0]]
    print(' '.join(names))


def begin(stages, name):
    reason = Checker(stages).check(name)[2]
    print(f'stamp: {name} runs, {reason or "inputs unchanged"}')
    record_inputs(stages, name)


def record_inputs(stages, name):
    stage = stages[name]
    inputs = own_inputs(stage)
    for upstream in stage.after:
        text = read_stamp(stages[upstream].stamp)
        if text is None:
            raise StampError(f'{name} starts, but {upstream} has no stamp')
        inputs[stages[upstream].stamp] = text_hash(text)
    os.makedirs(os.path.dirname(stage.stamp), exist_ok=True)
    if os.path.exists(stage.stamp):
        os.remove(stage.stamp)
    with open(stage.stamp + '.new', 'w') as channel:
        channel.write(render(inputs))


def end(stages, name):
    stage = stages[name]
    text = read_stamp(stage.stamp + '.new')
    if text is None:
        raise StampError(f'{name} ends, but it has no stamp begun')
    missing = missing_outputs(stage)
    if missing:
        raise StampError(f'{name} ends without {", ".join(missing)}')
    outputs = [] if stage.deterministic else [(path, file_hash(path)) for path in stage.outputs]
    with open(stage.stamp + '.new', 'w') as channel:
        channel.write(render(parse(text), outputs))
    os.replace(stage.stamp + '.new', stage.stamp)


# Adopting a build made without stamps
# The build is taken to come from the flow of one commit. A stage is stamped when its
# outputs are there, its last run did not fail, every stage before it is current, and
# every input in the repository is the same in that commit as in the working tree.
def git(*arguments):
    result = subprocess.run(['git', *arguments], capture_output=True, text=True)
    if result.returncode:
        raise StampError(f'git {" ".join(arguments)}: {result.stderr.strip()}')
    return result.stdout


def changed_since(commit, paths):
    tracked = {}
    for line in git('ls-tree', '-r', '--full-tree', commit, '--', *paths).splitlines():
        mode_type_blob, path = line.split('\t', 1)
        tracked[path] = mode_type_blob.split()[2]
    working = git('hash-object', '--', *paths).split()
    return [path for path, blob in zip(paths, working) if tracked.get(path) != blob]


def adopt(stages, commit):
    commit = git('rev-parse', '--verify', '--short', commit + '^{commit}').strip()
    refused = 0
    for name in in_order(stages):
        stage = stages[name]
        checker = Checker(stages)
        current, _, reason = checker.check(name)
        if current:
            print(f'{name:<20} current')
            continue
        missing = missing_outputs(stage)
        if len(missing) == len(stage.outputs):
            print(f'{name:<20} not built')
            continue
        if os.path.exists(stage.stamp):
            problem = f'its stamp is out of date ({reason})'
        elif missing:
            problem = f'{missing[0]} is missing'
        elif stage.deterministic:
            problem = 'made by make, not adopted'
        else:
            failed = [re.sub(r'(\.\w+)$', r'_failed\1', path) for path in stage.outputs]
            failed = [path for path in failed if os.path.exists(path)]
            upstream = [up for up in stage.after if not checker.check(up)[0]]
            repository = [path for path in input_files(stage) if not os.path.isabs(path)]
            changed = changed_since(commit, repository)
            if failed:
                problem = f'its last run failed ({failed[0]} is there)'
            elif upstream:
                problem = f'{upstream[0]} is not current'
            elif changed:
                problem = f'{changed[0]} differs from {commit}'
            else:
                problem = None
        if problem:
            print(f'{name:<20} REFUSED, {problem}')
            refused += 1
            continue
        record_inputs(stages, name)
        end(stages, name)
        print(f'{name:<20} adopted from {commit}')
    if refused:
        raise StampError(f'{refused} built stages were not adopted')


def main(arguments):
    commands = {'stale': (stale, 0), 'begin': (begin, 1), 'end': (end, 1), 'adopt': (adopt, 1)}
    if not arguments or arguments[0] not in commands or len(arguments) != commands[arguments[0]][1] + 1:
        raise StampError('usage: stamp.py stale | begin STAGE | end STAGE | adopt COMMIT')
    command, _ = commands[arguments[0]]
    stages = read_table()
    if command in (begin, end) and arguments[1] not in stages:
        raise StampError(f'{arguments[1]} is not a stage of STAGE_TABLE')
    command(stages, *arguments[1:])


if __name__ == '__main__':
    try:
        main(sys.argv[1:])
    except (StampError, OSError) as error:
        print(f'stamp: {error}', file=sys.stderr)
        sys.exit(1)
