#!/usr/bin/env python3
"""Rough drop of one rail across the top's M8 and M9 straps for a bump layout, against a uniform load.

Only the two strap layers are modelled: a node at each crossing of the rail's M8 and M9 straps, the
strap between two nodes as one resistor, the rail's current drawn equally at every node, and every
node under a bump pad of the rail held at the supply. M7, the vias, the cells and the partitions are
left out, so the figures compare bump layouts and straps; they are no sign-off figure.
"""

import argparse

import numpy as np

DIE = (185.76, 943.92)


def worst_drop_mv(columns, strap_pitch, strap_width, sheet_ohm, current_a, bump_pitch, pad):
    xs = np.arange(2.0, DIE[0], strap_pitch)
    ys = np.arange(2.0, DIE[1], strap_pitch)
    count = len(xs) * len(ys)
    node = np.arange(count).reshape(len(xs), len(ys))
    conductance = strap_width / (sheet_ohm * strap_pitch)

    matrix = np.zeros((count, count))
    for a, b in list(zip(node[:-1, :].ravel(), node[1:, :].ravel())) + list(zip(node[:, :-1].ravel(), node[:, 1:].ravel())):
        matrix[a, a] += conductance
        matrix[b, b] += conductance
        matrix[a, b] -= conductance
        matrix[b, a] -= conductance

    rows = int((DIE[1] - pad) // bump_pitch) + 1
    first_row = (DIE[1] - (rows - 1) * bump_pitch) / 2
    held = set()
    for column, x in enumerate(columns):
        for row in range(column % 2, rows, 2):
            y = first_row + row * bump_pitch
            for i in np.flatnonzero(abs(xs - x) <= pad / 2):
                for j in np.flatnonzero(abs(ys - y) <= pad / 2):
                    held.add(node[i, j])

    free = np.array([index for index in range(count) if index not in held])
    load = np.full(len(free), current_a / count)
    drop = np.linalg.solve(matrix[np.ix_(free, free)], load)
    return drop.max() * 1000.0, len(held)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current", type=float, default=0.233, help="rail current in A")
    parser.add_argument("--sheet", type=float, default=0.4, help="M8 and M9 sheet resistance in ohm")
    args = parser.parse_args()

    layouts = (
        ("columns 20 um apart, straps 2 um every 10 um", [14.04 + 20 * k for k in range(9)], 10.0, 2.0),
        ("columns 50 um apart, straps 2 um every 10 um", [14.04 + 50 * k for k in range(4)], 10.0, 2.0),
        ("columns 50 um apart, straps 1.5 um every 5 um", [14.04 + 50 * k for k in range(4)], 5.0, 1.5),
    )
    for name, columns, pitch, width in layouts:
        drop, held = worst_drop_mv(columns, pitch, width, args.sheet, args.current, 50.0, 16.0)
        print(f"{name}: {drop:.2f} mV worst, {held} nodes held")


if __name__ == "__main__":
    main()
