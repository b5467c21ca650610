"""Hold buffers that the flat hierarchy could spare in every session.

hold_spare.py OUT SESSION=CHAINS ...

Each CHAINS file comes from scripts/hold_buffers.tcl on the flat hierarchy
in one mode and corner: one line per chain of hold buffers, as a Tcl list
{level head cause stage buffers spare}, spare being a count or 'untimed'. A
chain counts as spare by the fewest buffers that any session could spare,
and as untimed where some session times none of its buffers. Every session
must list the same chains, and a line that does not parse stops the script.
"""
import collections
import re
import sys

LINE = re.compile(r'^(\S+) (\S+) (\{[^}]*\}|\S+) (\S+) (\d+) (\d+|untimed)$')


def read(path):
    chains = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip('\n')
            match = LINE.match(text)
            if not match:
                sys.exit(f'hold_spare: {path}:{number}: unparsed line {text!r}')
            level, head, cause, stage, buffers, spare = match.groups()
            chains[(level, head)] = (cause.strip('{}'), stage, int(buffers), spare)
    if not chains:
        sys.exit(f'hold_spare: {path} lists no chain')
    return chains


def main():
    out, entries = sys.argv[1], sys.argv[2:]
    if not entries:
        sys.exit('hold_spare: no session given')
    sessions = {}
    for entry in entries:
        name, _, path = entry.partition('=')
        if not path:
            sys.exit(f'hold_spare: {entry!r} is not SESSION=CHAINS')
        sessions[name] = read(path)
    first = next(iter(sessions.values()))
    for name, chains in sessions.items():
        if chains.keys() != first.keys():
            sys.exit(f'hold_spare: session {name} lists other chains than {next(iter(sessions))}')

    totals = collections.defaultdict(lambda: [0, 0, 0])
    by_session = collections.defaultdict(lambda: collections.Counter())
    for key, (cause, stage, buffers, _) in first.items():
        spares = [chains[key][3] for chains in sessions.values()]
        row = totals[(key[0], cause, stage)]
        row[0] += buffers
        if 'untimed' in spares:
            row[2] += buffers
        else:
            row[1] += min(int(spare) for spare in spares)
        for name, chains in sessions.items():
            spare = chains[key][3]
            by_session[(key[0], cause, stage)][name] += 0 if spare == 'untimed' else int(spare)

    names = list(sessions)
    with open(out, 'w') as handle:
        handle.write('hold buffers that the flat hierarchy could spare in every session ('
                     + ', '.join(names) + '), keeping the margin of scripts/hold_buffers.tcl\n')
        handle.write('%-12s %-20s %-14s %8s %8s %8s  %s\n' % ('level', 'cause', 'stage', 'buffers', 'spare',
                                                             'untimed', ' '.join('%10s' % n for n in names)))
        for key in sorted(totals):
            buffers, spare, untimed = totals[key]
            handle.write('%-12s %-20s %-14s %8d %8d %8d  %s\n' % (*key, buffers, spare, untimed,
                         ' '.join('%10d' % by_session[key][n] for n in names)))
        level_totals = collections.defaultdict(lambda: [0, 0])
        for (level, _, _), (buffers, spare, _) in totals.items():
            level_totals[level][0] += buffers
            level_totals[level][1] += spare
        for level, (buffers, spare) in sorted(level_totals.items()):
            handle.write(f'total {level}: {buffers} buffers, {spare} spare in every session\n')
    with open(out) as handle:
        sys.stdout.write(handle.read())


if __name__ == '__main__':
    main()
