#!/usr/bin/env python3
# Pin comparison of two abstracts

import argparse
import decimal
import re
import sys

SHOWN_SHAPES = 3
PROBLEM_PRINT_LIMIT = 40


def log(message):
    print(f"compare_pins: {message}", flush=True)


problems = []


def fail(message):
    problems.append(message)
    if len(problems) <= PROBLEM_PRINT_LIMIT:
        log(f"FAIL {message}")


class LefError(Exception):
    pass


def tokens(path):
    """The words of a LEF file with their line numbers, comments left out and semicolons as words of their own."""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for word in re.sub(r"#.*", "", line).replace(";", " ; ").split():
                yield number, word


def statement(stream):
    """The words up to the next semicolon."""
    words = []
    for number, word in stream:
        if word == ";":
            return words
        words.append(word)
    raise LefError("the file ends inside a statement")


def shape(layer, words, number):
    """A rectangle or polygon of a port as its layer and sorted corner values."""
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        values = [decimal.Decimal(value) for value in values]
    except decimal.InvalidOperation:
        raise LefError(f"line {number}: {kind} with values that are not numbers")
    if layer is None:
        raise LefError(f"line {number}: {kind} before any LAYER")
    if kind == "RECT":
        if len(values) != 4:
            raise LefError(f"line {number}: RECT with {len(values)} values, not 4")
        x0, y0, x1, y1 = values
        return (layer, kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if len(values) % 2 or len(values) < 6:
        raise LefError(f"line {number}: POLYGON with {len(values)} values")
    return (layer, kind, tuple(values))


def read_abstract(path, macro_name):
    """Size and pins of one macro: each pin's direction, use and ports, a port being its sorted shapes."""
    stream = tokens(path)
    macros = {}
    for number, word in stream:
        # Property definitions may name MACRO as an object type
        if word == "PROPERTYDEFINITIONS":
            for number, word in stream:
                if word == "END" and next(stream)[1] == "PROPERTYDEFINITIONS":
                    break
            continue
        if word != "MACRO":
            continue
        name = next(stream)[1]
        macro = {"size": None, "pins": {}}
        macros[name] = macro
        for number, word in stream:
            if word == "END":
                end = next(stream)[1]
                if end != name:
                    raise LefError(f"line {number}: END {end} inside MACRO {name}")
                break
            if word == "SIZE":
                words = statement(stream)
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"line {number}: SIZE {' '.join(words)}")
                macro["size"] = (decimal.Decimal(words[0]), decimal.Decimal(words[2]))
            elif word == "PIN":
                pin_name = next(stream)[1]
                pin = {"direction": None, "use": "SIGNAL", "ports": []}
                if pin_name in macro["pins"]:
                    raise LefError(f"line {number}: pin {pin_name} is given twice")
                macro["pins"][pin_name] = pin
                for number, word in stream:
                    if word == "END":
                        end = next(stream)[1]
                        if end != pin_name:
                            raise LefError(f"line {number}: END {end} inside PIN {pin_name}")
                        break
                    if word == "PORT":
                        shapes = []
                        layer = None
                        for number, word in stream:
                            if word == "END":
                                break
                            words = [word] + statement(stream)
                            if word == "LAYER":
                                layer = words[1]
                            elif word in ("RECT", "POLYGON"):
                                shapes.append(shape(layer, words, number))
                            elif word == "CLASS":
                                continue
                            else:
                                raise LefError(f"line {number}: {word} in a port of pin {pin_name} is not read")
                        else:
                            raise LefError(f"the file ends inside a port of pin {pin_name}")
                        pin["ports"].append(tuple(sorted(shapes)))
                        continue
                    words = statement(stream)
                    if word == "DIRECTION":
                        pin["direction"] = words[0]
                    elif word == "USE":
                        pin["use"] = words[0]
                else:
                    raise LefError(f"the file ends inside PIN {pin_name}")
                pin["ports"].sort()
            elif word == "OBS":
                for number, word in stream:
                    if word == "END":
                        break
                    statement(stream)
                else:
                    raise LefError(f"the file ends inside the OBS of {name}")
            else:
                statement(stream)
        else:
            raise LefError(f"the file ends inside MACRO {name}")
    if macro_name is None:
        if len(macros) != 1:
            raise LefError(f"{len(macros)} macros, so one must be named")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise LefError(f"no MACRO {macro_name}")
    if macros[macro_name]["size"] is None:
        raise LefError(f"MACRO {macro_name} has no SIZE")
    return macro_name, macros[macro_name]


def text(item):
    layer, kind, values = item
    return f"{layer} {kind} ({' '.join(str(value) for value in values)})"


def shapes_text(ports):
    items = sorted({item for port in ports for item in port})
    shown = ", ".join(text(item) for item in items[:SHOWN_SHAPES])
    return shown + (f" and {len(items) - SHOWN_SHAPES} more" if len(items) > SHOWN_SHAPES else "")


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and size of a block's abstract with a reference")
    parser.add_argument("--lef", required=True, help="abstract of the release in hand")
    parser.add_argument("--reference", required=True, help="abstract whose pins the release must keep")
    parser.add_argument("--macro", help="macro to compare, if the files hold more than one")
    arguments = parser.parse_args()

    abstracts = []
    for path in (arguments.lef, arguments.reference):
        log(f"reading {path}")
        try:
            name, macro = read_abstract(path, arguments.macro)
        except (OSError, LefError, StopIteration, decimal.InvalidOperation) as error:
            log(f"FAIL cannot read {path}: {error or 'the file ends early'}")
            return 1
        log(f"  MACRO {name}, size {macro['size'][0]} by {macro['size'][1]}, {len(macro['pins'])} pins")
        abstracts.append((name, macro))
    (name, block), (reference_name, reference) = abstracts
    if not reference["pins"]:
        log(f"FAIL cannot compare: {arguments.reference} has no pins")
        return 1

    if name != reference_name:
        fail(f"the macro is {name}, the reference's is {reference_name}")
    if block["size"] != reference["size"]:
        fail(f"the size is {block['size'][0]} by {block['size'][1]}, the reference's "
             f"{reference['size'][0]} by {reference['size'][1]}")

    # Compare each pin by name
    differing = []
    for pin in sorted(reference["pins"].keys() - block["pins"].keys()):
        fail(f"pin {pin} is missing, the reference has it on {shapes_text(reference['pins'][pin]['ports'])}")
        differing.append(pin)
    for pin in sorted(block["pins"].keys() - reference["pins"].keys()):
        fail(f"pin {pin} is not in the reference, here on {shapes_text(block['pins'][pin]['ports'])}")
        differing.append(pin)
    for pin in sorted(block["pins"].keys() & reference["pins"].keys()):
        here = block["pins"][pin]
        there = reference["pins"][pin]
        reasons = []
        for field in ("direction", "use"):
            if here[field] != there[field]:
                reasons.append(f"{field} {here[field]}, the reference's {there[field]}")
        if here["ports"] != there["ports"]:
            only_here = [port for port in here["ports"] if port not in there["ports"]]
            only_there = [port for port in there["ports"] if port not in here["ports"]]
            if len(here["ports"]) != len(there["ports"]):
                reasons.append(f"{len(here['ports'])} ports, the reference's {len(there['ports'])}")
            if only_here or only_there:
                reasons.append(f"{shapes_text(only_here) or 'no other shape'}, the reference's "
                               f"{shapes_text(only_there) or 'no other shape'}")
        if reasons:
            fail(f"pin {pin}: {', and '.join(reasons)}")
            differing.append(pin)

    if problems:
        if len(problems) > PROBLEM_PRINT_LIMIT:
            log(f"... and {len(problems) - PROBLEM_PRINT_LIMIT} more")
        log(f"FAIL {len(problems)} differences from {arguments.reference}, {len(differing)} of them pins")
        return 1
    log(f"PASS {len(block['pins'])} pins, with their layers, shapes and positions, and the size "
        f"{block['size'][0]} by {block['size'][1]} equal those of {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
