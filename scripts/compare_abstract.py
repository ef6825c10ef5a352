#!/usr/bin/env python3
# Abstract comparison of two layouts

import argparse
import collections
import decimal
import re
import sys

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SUPPLY_USES = ("POWER", "GROUND")
OUTLINE = ("MACRO", "FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY")
SKIPPED_SECTIONS = ("UNITS", "PROPERTYDEFINITIONS")
NAMED_SECTIONS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")


class LefError(Exception):
    pass


def say(message):
    print(f"Abstract: {message}", flush=True)


def number(word, where):
    try:
        value = decimal.Decimal(word)
    except decimal.InvalidOperation:
        raise LefError(f"{where}: {word} is not a number")
    if not value.is_finite():
        raise LefError(f"{where}: {word} is not a number")
    return format(value.normalize() if value else decimal.Decimal(0), "f")


def plain(word):
    try:
        return number(word, "")
    except LefError:
        return word


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                self.items.append((line_number, token))
        self.position = 0

    def done(self):
        return self.position >= len(self.items)

    def where(self):
        line = self.items[max(self.position, 1) - 1][0] if self.items else 0
        return f"{self.path} line {line}"

    def next(self, inside):
        if self.done():
            raise LefError(f"{self.path} ends inside {inside}")
        self.position += 1
        return self.items[self.position - 1][1]

    # Read the rest of a statement up to its semicolon
    def statement(self, first, inside):
        words = [first]
        while True:
            word = self.next(inside)
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name, inside):
        while not (self.next(inside) == "END" and self.next(inside) == name):
            pass


# Write a shape in one form whatever the order of its corners or points
def shape_form(words, layer, where):
    kind = words[0]
    values = words[1:]
    mask = ""
    if values[:1] == ["MASK"] and len(values) > 1:
        mask = f" MASK {values[1]}"
        values = values[2:]
    if kind not in ("RECT", "POLYGON") or "ITERATE" in values:
        return f"{layer} {kind}{mask} " + " ".join(plain(value) for value in values)
    points = [number(value, where) for value in values]
    if kind == "RECT":
        if len(points) != 4:
            raise LefError(f"{where}: RECT has {len(points)} numbers, not 4")
        xs = sorted(points[0::2], key=decimal.Decimal)
        ys = sorted(points[1::2], key=decimal.Decimal)
        return f"{layer} RECT{mask} {xs[0]} {ys[0]} {xs[1]} {ys[1]}"
    if len(points) < 6 or len(points) % 2:
        raise LefError(f"{where}: POLYGON has {len(points)} numbers, not three points or more")
    corners = list(zip(points[0::2], points[1::2]))
    if corners[0] == corners[-1]:
        corners.pop()
    turns = []
    for order in (corners, corners[::-1]):
        turns += [order[index:] + order[:index] for index in range(len(order))]
    first = min(turns, key=lambda turn: [(decimal.Decimal(x), decimal.Decimal(y)) for x, y in turn])
    return f"{layer} POLYGON{mask} " + " ".join(f"{x} {y}" for x, y in first)


def read_port(tokens, pin_name):
    inside = f"a PORT of PIN {pin_name}"
    layer = None
    width = ""
    port_class = ""
    shapes = []
    while True:
        word = tokens.next(inside)
        if word == "END":
            return port_class, tuple(sorted(shapes))
        words = tokens.statement(word, inside)
        where = tokens.where()
        if word == "LAYER":
            if len(words) < 2:
                raise LefError(f"{where}: LAYER without a name in PIN {pin_name}")
            layer = " ".join(words[1:])
            width = ""
        elif word == "WIDTH":
            width = f" WIDTH {number(words[1], where)}" if len(words) == 2 else ""
        elif word == "CLASS":
            port_class = " ".join(words[1:])
        elif word in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise LefError(f"{where}: {word} before any LAYER in PIN {pin_name}")
            shapes.append(shape_form(words, layer + (width if word == "PATH" else ""), where))
        elif word == "VIA":
            shapes.append(shape_form(words, "", where).strip())
        else:
            raise LefError(f"{where}: {word} is not a port statement (PIN {pin_name})")


def read_pin(tokens, macro):
    name = tokens.next("a PIN")
    if name in macro["pins"]:
        raise LefError(f"{tokens.where()}: PIN {name} is given twice")
    pin = {"DIRECTION": "none", "USE": "none", "ports": []}
    inside = f"PIN {name}"
    while True:
        word = tokens.next(inside)
        if word == "END":
            end = tokens.next(inside)
            if end != name:
                raise LefError(f"{tokens.where()}: END {end} closes PIN {name}")
            break
        if word == "PORT":
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement(word, inside)
        if word in ("DIRECTION", "USE"):
            pin[word] = " ".join(words[1:])
    macro["pins"][name] = pin


def read_macro(tokens):
    name = tokens.next("a MACRO")
    macro = {"outline": {"MACRO": name}, "pins": {}}
    inside = f"MACRO {name}"
    while True:
        word = tokens.next(inside)
        if word == "END":
            end = tokens.next(inside)
            if end != name:
                raise LefError(f"{tokens.where()}: END {end} closes MACRO {name}")
            return macro
        if word == "PIN":
            read_pin(tokens, macro)
        elif word in ("OBS", "DENSITY"):
            while (word := tokens.next(f"the {word} of MACRO {name}")) != "END":
                tokens.statement(word, f"the {word} of MACRO {name}")
        else:
            words = tokens.statement(word, inside)
            where = tokens.where()
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: SIZE is not written as SIZE width BY height")
                macro["outline"]["SIZE"] = f"{number(words[1], where)} BY {number(words[3], where)}"
            elif word == "ORIGIN":
                macro["outline"]["ORIGIN"] = " ".join(number(value, where) for value in words[1:])
            elif word == "SYMMETRY":
                macro["outline"]["SYMMETRY"] = " ".join(sorted(words[1:]))
            elif word == "FOREIGN":
                macro["outline"]["FOREIGN"] = " ".join(words[1:2] + [number(value, where) for value in words[2:4]] + words[4:])
            elif word == "CLASS":
                macro["outline"]["CLASS"] = " ".join(words[1:])


def read_abstract(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    tokens = Tokens(path, text)
    macros = []
    while not tokens.done():
        word = tokens.next("the library")
        if word == "MACRO":
            macros.append(read_macro(tokens))
        elif word == "END":
            end = tokens.next("the library")
            if end != "LIBRARY":
                raise LefError(f"{tokens.where()}: END {end} outside any section")
            break
        elif word in SKIPPED_SECTIONS:
            tokens.skip_to_end(word, word)
        elif word in NAMED_SECTIONS:
            name = tokens.next(word)
            tokens.skip_to_end(name, f"{word} {name}")
        else:
            tokens.statement(word, "the library")
    if not macros:
        raise LefError(f"{path} holds no MACRO")
    if len(macros) > 1:
        raise LefError(f"{path} holds {len(macros)} macros, where an abstract holds one")
    macro = macros[0]
    if "SIZE" not in macro["outline"]:
        raise LefError(f"{path}: MACRO {macro['outline']['MACRO']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['outline']['MACRO']} has no pins")
    return macro


def listed(shapes, limit=3):
    shapes = sorted(shapes)
    text = ", ".join(shapes[:limit]) or "none"
    return text + (f" and {len(shapes) - limit} more" if len(shapes) > limit else "")


def size_of(shape):
    words = shape.split()
    if words[1] != "RECT" or len(words) != 6:
        return shape
    width = decimal.Decimal(words[4]) - decimal.Decimal(words[2])
    height = decimal.Decimal(words[5]) - decimal.Decimal(words[3])
    return f"{width.normalize()} {height.normalize()}"


def without_layer(shape):
    return shape.split(" ", 1)[1]


# Name what differs between two pins' shapes: the layer, the place, or the shapes
def shape_difference(label, reference_pin, candidate_pin, names):
    reference = collections.Counter(shape for _, port in reference_pin["ports"] for shape in port)
    candidate = collections.Counter(shape for _, port in candidate_pin["ports"] for shape in port)
    only_reference = list((reference - candidate).elements())
    only_candidate = list((candidate - reference).elements())
    if not only_reference and not only_candidate:
        ports = [(port_class, len(port)) for port_class, port in reference_pin["ports"]]
        other = [(port_class, len(port)) for port_class, port in candidate_pin["ports"]]
        return f"{label}: ports {sorted(ports)} in {names[0]}, {sorted(other)} in {names[1]}"
    supply = reference_pin["USE"] in SUPPLY_USES
    if sorted(map(without_layer, only_reference)) == sorted(map(without_layer, only_candidate)):
        what = "layer differs"
    elif not only_candidate:
        what = "tap missing" if supply else "shape missing"
    elif not only_reference:
        what = "tap added" if supply else "shape added"
    elif sorted(map(size_of, only_reference)) == sorted(map(size_of, only_candidate)):
        what = "place differs"
    else:
        what = "shape differs"
    return f"{label}: {what}, {listed(only_reference)} in {names[0]}, {listed(only_candidate)} in {names[1]}"


def compare(reference, candidate, names):
    differences = []
    for key in OUTLINE:
        before = reference["outline"].get(key, "none")
        after = candidate["outline"].get(key, "none")
        if before != after:
            differences.append(f"outline {key}: {before} in {names[0]}, {after} in {names[1]}")

    for name, pin in reference["pins"].items():
        label = f"{'supply pin' if pin['USE'] in SUPPLY_USES else 'pin'} {name}"
        other = candidate["pins"].get(name)
        if other is None:
            differences.append(f"{label}: missing from {names[1]}")
            continue
        for key in ("DIRECTION", "USE"):
            if pin[key] != other[key]:
                differences.append(f"{label}: {key} {pin[key]} in {names[0]}, {other[key]} in {names[1]}")
        if sorted(pin["ports"]) != sorted(other["ports"]):
            differences.append(shape_difference(label, pin, other, names))
    for name, pin in candidate["pins"].items():
        if name not in reference["pins"]:
            differences.append(f"pin {name}: only in {names[1]}, {pin['DIRECTION']} {pin['USE']}")
    return differences


def counts(macro):
    supplies = {name: sum(len(port) for _, port in pin["ports"])
                for name, pin in macro["pins"].items() if pin["USE"] in SUPPLY_USES}
    signals = len(macro["pins"]) - len(supplies)
    return signals, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract to hold to")
    parser.add_argument("candidate", help="abstract that must match it")
    parser.add_argument("--names", nargs=2, default=("reference", "candidate"), metavar=("REFERENCE", "CANDIDATE"))
    parser.add_argument("--show", type=int, default=10, help="differences to list")
    arguments = parser.parse_args()
    names = arguments.names

    say(f"comparing {arguments.candidate} ({names[1]}) with {arguments.reference} ({names[0]}), "
        f"without obstructions or antenna figures, which differ between layouts by design")
    try:
        reference = read_abstract(arguments.reference)
        candidate = read_abstract(arguments.candidate)
    except LefError as error:
        say(f"FAIL ({error})")
        return 2

    differences = compare(reference, candidate, names)
    if differences:
        for difference in differences[:arguments.show]:
            say(difference)
        if len(differences) > arguments.show:
            say(f"... and {len(differences) - arguments.show} more")
        subjects = list(dict.fromkeys(difference.split(":")[0] for difference in differences))
        say(f"FAIL ({len(differences)} difference{'s' if len(differences) > 1 else ''}, in {', '.join(subjects[:4])}"
            f"{f' and {len(subjects) - 4} more' if len(subjects) > 4 else ''})")
        return 1

    signals, supplies = counts(reference)
    width, _, height = reference["outline"]["SIZE"].partition(" BY ")
    taps = " and ".join(f"{count} {name}" for name, count in supplies.items()) or "no"
    say(f"PASS (macro {reference['outline']['MACRO']} of {width} x {height} um, {signals} signal pins and "
        f"{taps} supply taps alike in {names[0]} and {names[1]}, obstructions not compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
