#!/usr/bin/env python3
# usage: free_sites.py LAYOUT NEW_CELLS OUTPUT
# Puts each new cell on free sites of the rows around the cells that stay: a cell whose lower left
# corner already stands on free sites keeps them, and the others take the nearest free sites, the
# widest first. LAYOUT lists 'row X0 Y X1 SITE ORIENT' and 'taken X0 Y0 X1 Y1' lines in microns,
# NEW_CELLS 'NAME WIDTH X Y' lines; OUTPUT gets a place_inst command for each new cell.
import bisect
import sys


def main():
    layout_path, cells_path, output_path = sys.argv[1:4]
    rows = []
    taken = []
    for line in open(layout_path):
        words = line.split()
        if words[0] == 'row':
            rows.append((float(words[2]), float(words[1]), float(words[3]), float(words[4]), words[5]))
        elif words[0] == 'taken':
            taken.append(tuple(map(float, words[1:5])))
    rows.sort()
    height = min(b[0] - a[0] for a, b in zip(rows, rows[1:]) if b[0] - a[0] > 0.01)

    # free intervals of each row, on its site grid
    free = {}
    orient = {}
    for y, x0, x1, site, row_orient in rows:
        spans = [(x0, x1)]
        for bx0, by0, bx1, by1 in taken:
            if by1 <= y + 0.001 or by0 >= y + height - 0.001:
                continue
            cut = []
            for s0, s1 in spans:
                if bx1 <= s0 or bx0 >= s1:
                    cut.append((s0, s1))
                    continue
                if bx0 > s0:
                    cut.append((s0, bx0))
                if bx1 < s1:
                    cut.append((bx1, s1))
            spans = cut
        snapped = []
        for s0, s1 in spans:
            a = x0 + -(-round((s0 - x0) / site, 6) // 1) * site
            b = x0 + ((s1 - x0) // site) * site
            if b - a >= site:
                snapped.append([a, b])
        free.setdefault(y, []).extend(snapped)
        free[y].sort()
        orient[y] = (row_orient, site)
    ys = sorted(free)

    cells = []
    for line in open(cells_path):
        name, width, x, y = line.split()
        cells.append((float(width), name, float(x), float(y)))
    cells.sort(key=lambda cell: (-cell[0], cell[1]))

    def take(y, span, x, width):
        spans = free[y]
        spans.remove(span)
        if x - span[0] >= orient[y][1] - 1e-6:
            spans.append([span[0], x])
        if span[1] - (x + width) >= orient[y][1] - 1e-6:
            spans.append([x + width, span[1]])
        spans.sort()

    out = open(output_path, 'w')
    moves = []

    # cells that stand on free sites stay
    moving = []
    for width, name, tx, ty in sorted(cells, key=lambda cell: cell[1]):
        kept = None
        for y in free:
            if abs(y - ty) > 0.005:
                continue
            site = orient[y][1]
            for span in free[y]:
                on_grid = abs((tx - span[0]) / site - round((tx - span[0]) / site)) < 1e-3
                if on_grid and span[0] - 1e-6 <= tx and tx + width <= span[1] + 1e-6:
                    kept = (y, span)
                    break
        if kept is None:
            moving.append((width, name, tx, ty))
            continue
        take(kept[0], kept[1], tx, width)
        out.write(f'place_inst -name {{{name}}} -location {{{tx:.3f} {ty:.3f}}} -orientation {orient[kept[0]][0]} -status PLACED\n')
        moves.append(0.0)
    moving.sort(key=lambda cell: (-cell[0], cell[1]))

    for width, name, tx, ty in moving:
        best = None
        first = bisect.bisect_left(ys, ty)
        # rows outward from the target, until the rows alone are further than the best place
        for step in range(len(ys)):
            done = True
            for index in (first - 1 - step, first + step):
                if index < 0 or index >= len(ys):
                    continue
                y = ys[index]
                dy = abs(y - ty)
                if best is not None and dy >= best[0]:
                    continue
                done = False
                for span in free[y]:
                    if span[1] - span[0] < width - 1e-6:
                        continue
                    site = orient[y][1]
                    x = min(max(tx, span[0]), span[1] - width)
                    x = span[0] + round((x - span[0]) / site) * site
                    x = min(max(x, span[0]), span[1] - width)
                    # no gap of a single site beside the cell
                    if 0 < x - span[0] < 1.5 * site:
                        x = span[0]
                    if 0 < span[1] - x - width < 1.5 * site and span[1] - width - span[0] > 1.5 * site:
                        x = span[1] - width
                    cost = abs(x - tx) + dy
                    if best is None or cost < best[0]:
                        best = (cost, y, x, span)
            if done and best is not None:
                break
        if best is None:
            sys.exit(f'free_sites: no room for {name}')
        cost, y, x, span = best
        take(y, span, x, width)
        out.write(f'place_inst -name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient[y][0]} -status PLACED\n')
        moves.append(cost)
    out.close()
    moves.sort()
    if moves:
        print(f'free_sites: {len(moves)} cells, moved median {moves[len(moves) // 2]:.1f} um, '
              f'90th percentile {moves[len(moves) * 9 // 10]:.1f} um, most {moves[-1]:.1f} um')


if __name__ == '__main__':
    main()
