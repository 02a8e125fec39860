"""Which of the sign-off's DRC windows hold the cells that the ECO added."""
import argparse
import glob
import re

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45, 55, 65)
FILL_PREFIXES = ('FILLER', 'DECAP', 'TAPCELL')


def window_box(path):
    # Vias are short, so their clipped shapes span the window and no more.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            region += db.Region(top.begin_shapes_rec(index))
    box = region.bbox().to_dtype(layout.dbu)
    return box.left, box.bottom, box.right, box.top


def placed_cells(path):
    cells = {}
    inside = False
    pattern = re.compile(r'- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)')
    with open(path) as lines:
        for line in lines:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = pattern.match(line.strip())
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--drc', required=True, help="the sign-off's drc folder")
    parser.add_argument('--start', required=True, help='DEF before the ECO')
    parser.add_argument('--final', required=True, help='DEF after the ECO')
    args = parser.parse_args()

    paths = glob.glob(f'{args.drc}/window*.gds')
    if not paths:
        raise SystemExit(f'drc windows: no window*.gds in {args.drc}')
    windows = {int(re.search(r'window(\d+)\.gds$', path).group(1)): window_box(path) for path in paths}
    start = placed_cells(args.start)
    final = placed_cells(args.final)
    if not start or not final:
        raise SystemExit('drc windows: a DEF has no placed components')
    added = {name: cell for name, cell in final.items()
             if name not in start and not cell[0].startswith(FILL_PREFIXES)}

    def holds(box, cell):
        return box[0] <= cell[1] <= box[2] and box[1] <= cell[2] <= box[3]

    covered = 0
    for name, cell in added.items():
        if any(holds(box, cell) for box in windows.values()):
            covered += 1
    xs = [cell[1] for cell in added.values()]
    ys = [cell[2] for cell in added.values()]
    print(f'drc windows: {len(windows)} windows checked; {len(added)} cells added, '
          f'from ({min(xs):.1f}, {min(ys):.1f}) to ({max(xs):.1f}, {max(ys):.1f}) um')
    for number in sorted(windows):
        box = windows[number]
        count = sum(1 for cell in added.values() if holds(box, cell))
        if count:
            print(f'drc windows: window {number} ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um '
                  f'holds {count} added cells')
    print(f'drc windows: {covered} of {len(added)} added cells lie in a checked window')


if __name__ == '__main__':
    main()
