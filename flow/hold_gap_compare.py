import math, statistics, sys
folder = sys.argv[1]
margins = dict(item.split('=') for item in sys.argv[2:])

def table(name, fields):
    path = folder + '/' + name
    lines = open(path).read().splitlines()
    if len(lines) < 2 or lines[0] != '\t'.join(fields):
        sys.exit(path + ': not a table of ' + ', '.join(fields))
    rows = {}
    for line in lines[1:]:
        cells = line.split('\t')
        if len(cells) != len(fields) or cells[0] in rows:
            sys.exit(path + ': cannot read ' + repr(line))
        if fields[-1] == 'slack_ps':
            try:
                cells[-1] = float(cells[-1])
            except ValueError:
                cells[-1] = math.nan
            if not math.isfinite(cells[-1]):
                sys.exit(path + ': cannot read ' + repr(line))
        rows[cells[0]] = cells[1:]
    return rows

lines = []
estimated = table('estimated_cells.tsv', ['instance', 'master'])
routed = table('routed_cells.tsv', ['instance', 'master'])
added = [name for name in routed if name not in estimated]
fill = [name for name in added if routed[name][0].startswith(('DECAP', 'FILLER'))]
removed = [name for name in estimated if name not in routed]
changed = [name for name in estimated if name in routed and routed[name] != estimated[name]]
lines.append(f'cells: {len(estimated)} at design repair, {len(routed)} after detailed route, {len(fill)} fill and decap cells added, '
             f'{len(added) - len(fill)} other cells added, {len(removed)} removed, {len(changed)} with another master')
same_cells = not removed and not changed and len(added) == len(fill)

columns = '{:8} {:5} {:28} {:>9} {:>8} {:>8} {:>8} {:>8} {:>8} {:>7} {:>10} {:>7}'
lines.append(columns.format('mode', 'corner', 'endpoints', 'count', 'worst_a', 'worst_b', 'gap_min', 'gap_p1', 'gap_med',
                            'margin', 'gap>margin', 'missed'))
endpoint_lines = ['mode\tcorner\tendpoint\tstartpoint\tslack_a_ps\tslack_b_ps\tgap_ps']
for mode in ('func', 'shift', 'capture'):
    margin = float(margins[mode])
    for corner in ('fast', 'slow'):
        a = table(f'estimated_{mode}_{corner}.tsv', ['endpoint', 'startpoint', 'slack_ps'])
        b = table(f'routed_{mode}_{corner}.tsv', ['endpoint', 'startpoint', 'slack_ps'])
        common = [name for name in a if name in b]
        lines.append(f'{mode} {corner}: {len(a)} endpoints on estimates, {len(b)} on extracted wires, {len(common)} in both')
        gap = {name: b[name][1] - a[name][1] for name in common}
        for name in common:
            endpoint_lines.append(f'{mode}\t{corner}\t{name}\t{a[name][0]}\t{a[name][1]:.2f}\t{b[name][1]:.2f}\t{gap[name]:.2f}')
        groups = [('every endpoint', common),
                  ('macro write data from staging', [name for name in common if '/wd_in[' in name
                                                     and a[name][0].startswith('returns.stage_data')]),
                  ('under 30 ps on estimates', [name for name in common if a[name][1] < 30])]
        for label, names in groups:
            if not names:
                lines.append(columns.format(mode, corner, label, 0, *['none'] * 8))
                continue
            values = sorted(gap[name] for name in names)
            lines.append(columns.format(mode, corner, label, len(names),
                                        f'{min(a[name][1] for name in names):.1f}', f'{min(b[name][1] for name in names):.1f}',
                                        f'{values[0]:.1f}', f'{values[math.ceil(0.01 * len(values)) - 1]:.1f}',
                                        f'{statistics.median(values):.1f}', f'{margin:.0f}',
                                        sum(1 for value in values if value < -margin),
                                        sum(1 for name in names if a[name][1] >= margin and b[name][1] < 0)))
open(folder + '/hold_gap.txt', 'w').write('\n'.join(lines) + '\n')
open(folder + '/hold_gap_endpoints.tsv', 'w').write('\n'.join(endpoint_lines) + '\n')
print('\n'.join(lines))
if not same_cells:
    sys.exit('the two databases do not hold the same cells apart from fill')
