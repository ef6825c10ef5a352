#!/usr/bin/env python3
# Timing model at the worse of several

import argparse
import bisect
import re
import sys

NUMBER = r"-?\d+\.?\d*(?:[eE][-+]?\d+)?"

# Which way each kind of table is made worse
CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
          "removal_rising", "removal_falling", "minimum_period", "min_pulse_width")
DELAYS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def say(text):
    print(f"Model merge: {text}", flush=True)


class Refused(Exception):
    pass


# Return the span inside the braces that open at or after a position
def braces(text, position):
    start = text.index("{", position) + 1
    depth = 1
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return start, start + match.start()
    raise Refused("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(NUMBER, text)]


# Read every table of the model's cell: its key, the span of its values, its
# indices and its rows
def read_model(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        start, end = braces(text, match.start())
        templates[match.group(1)] = [numbers(index) for index in re.findall(r'index_\d\s*\("([^"]*)"\)', text[start:end])]
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
    if not cell:
        raise Refused(f"{path} holds no cell")
    cell_start, cell_end = braces(text, cell.start())
    tables = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"([^"]+)"\s*\)\s*\{', text[cell_start:cell_end]):
        pin_start, pin_end = braces(text, cell_start + pin.start())
        count = {}
        for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin_start:pin_end]):
            arc_start, arc_end = braces(text, pin_start + arc.start())
            block = text[arc_start:arc_end]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            kind = kind.group(1) if kind else "combinational"
            # The model writer gives an output's early delays an arc of their
            # own, marked with an sdf_cond
            early = "sdf_cond" in block
            arc_key = (pin.group(1), related.group(1) if related else "", kind, "early" if early else "late")
            count[arc_key] = count.get(arc_key, 0) + 1
            if count[arc_key] > 1:
                raise Refused(f"{path}: two {kind} arcs from {arc_key[1] or 'the tree'} to {pin.group(1)} of one side")
            for table in re.finditer(r"\b(\w+)\s*\((\w*)\)\s*\{", block):
                start, end = braces(text, arc_start + table.start())
                body = text[start:end]
                values = re.search(r"values\s*\(([^)]*)\)", body)
                if not values:
                    continue
                if table.group(1) not in TABLES:
                    raise Refused(f"{path}: table {table.group(1)} of {arc_key} is of no known kind")
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
                own = [numbers(index) for index in re.findall(r'index_\d\s*\("([^"]*)"\)', body)]
                template = table.group(2)
                if not own and template != "scalar" and template not in templates:
                    raise Refused(f"{path}: table {table.group(1)} of {arc_key} names no known template {template}")
                indices = own or templates.get(template, [])
                tables[(*arc_key, table.group(1))] = {"span": (start, end), "indices": indices, "rows": rows}
    if not tables:
        raise Refused(f"{path} holds no timing table")
    return text, tables


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    at = min(max(bisect.bisect_right(xs, x) - 1, 0), len(xs) - 2)
    return ys[at] + (ys[at + 1] - ys[at]) * (x - xs[at]) / (xs[at + 1] - xs[at])


# Value of a table at a point, as the timer interpolates and extrapolates it
def lookup(table, point):
    indices, rows = table["indices"], table["rows"]
    if not indices:
        return rows[0][0]
    if len(indices) == 1:
        return interpolate(indices[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[0])
    return interpolate(indices[0], [interpolate(indices[1], row, point[1]) for row in rows], point[0])


def merged_indices(tables):
    dimensions = len(tables[0]["indices"])
    if any(len(table["indices"]) != dimensions for table in tables):
        raise Refused("tables of one arc differ in their dimensions")
    result = []
    for dimension in range(dimensions):
        points = sorted({round(value, 9) for table in tables for value in table["indices"][dimension]})
        result.append(points)
    return result


def direction(key):
    _, _, kind, side, _ = key
    if kind in CHECKS or kind == "max_clock_tree_path":
        return max
    if kind == "min_clock_tree_path":
        return min
    if kind in DELAYS:
        return min if side == "early" else max
    raise Refused(f"arc kind {kind} of {key[0]} is of no known kind")


def format_rows(rows):
    return ",\\\n ".join('"' + ",".join(f"{value:.7g}" for value in row) + '"' for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="model whose tables are taken, raised or lowered")
    parser.add_argument("bounds", nargs="+", help="models of the same cell, each of one bound")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        text, base = read_model(arguments.model)
        bounds = [read_model(path)[1] for path in arguments.bounds]
        for path, tables in zip(arguments.bounds, bounds):
            if set(tables) != set(base):
                only = sorted(set(tables) ^ set(base))
                raise Refused(f"{path} and {arguments.model} differ in {len(only)} tables, such as {only[0]}")

        # Take the worse value of every table at every index point of the three
        moved = {}
        edits = []
        for key, table in base.items():
            worse = direction(key)
            others = [tables[key] for tables in bounds]
            indices = merged_indices([table, *others])
            if not indices:
                points = [()]
                shape = [1, 1]
            elif len(indices) == 1:
                points = [(x,) for x in indices[0]]
                shape = [1, len(indices[0])] if len(table["rows"]) == 1 else [len(indices[0]), 1]
            else:
                points = [(x, y) for x in indices[0] for y in indices[1]]
                shape = [len(indices[0]), len(indices[1])]
            values = []
            for point in points:
                own = lookup(table, point)
                covered = worse(own, *(lookup(other, point) for other in others))
                values.append(covered)
                change = covered - own
                label = ("raised" if worse is max else "lowered", key[2], key[3])
                if abs(change) > abs(moved.get(label, (0.0,))[0]):
                    moved[label] = (change, key)
            rows = [values[row * shape[1]:(row + 1) * shape[1]] for row in range(shape[0])]
            if len(indices) == 1 and shape[1] == 1:
                rows = [[row[0] for row in rows]]
            body = "\n"
            if indices != [[round(value, 9) for value in index] for index in table["indices"]]:
                body += "".join(f'          index_{number + 1}("{",".join(f"{value:.7g}" for value in index)}");\n'
                                for number, index in enumerate(indices))
            body += f" values({format_rows(rows)});\n        "
            edits.append((table["span"], body))
    except (Refused, ValueError, OSError) as error:
        say(f"FAIL ({error})")
        return 1

    for (start, end), body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    with open(arguments.output, "w") as output:
        output.write(text)
    for (verb, kind, side), (change, key) in sorted(moved.items()):
        say(f"{kind} {side} tables {verb} by up to {1000 * abs(change):.2f} ps ({key[4]} of {key[1] or 'the tree'} "
            f"to {key[0]})")
    say(f"PASS ({len(base)} tables of {arguments.model}, each at the worse of it and {', '.join(arguments.bounds)}, "
        f"written to {arguments.output})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
