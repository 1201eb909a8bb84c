#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_lef_pins.py    Outline and pin shapes of two abstract LEFs
# ----------------------------------------------------------------------

import argparse
import sys


def fail(message):
    print(f"LEF COMPARE FAILED: {message}")
    sys.exit(1)


def read_macro(path, name):
    try:
        with open(path) as handle:
            tokens = handle.read().replace(";", " ; ").split()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    # Macro body
    try:
        start = next(i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == name)
    except StopIteration:
        fail(f"{path}: no MACRO {name}")
    end = next((i for i in range(start + 2, len(tokens) - 1)
                if tokens[i] == "END" and tokens[i + 1] == name), None)
    if end is None:
        fail(f"{path}: MACRO {name} has no END")
    body = tokens[start + 2:end]

    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    i = 0
    while i < len(body):
        token = body[i]
        if token == "SIZE" and pin is None:
            size = (body[i + 1], body[i + 3])
            i += 4
        elif token == "PIN":
            pin = body[i + 1]
            pins[pin] = []
            i += 2
        elif pin is not None and token == "END" and i + 1 < len(body) and body[i + 1] == pin:
            pin = None
            i += 2
        elif pin is not None and token == "PORT":
            in_port = True
            i += 1
        elif pin is not None and in_port and token == "END":
            in_port = False
            i += 1
        elif pin is not None and in_port and token == "LAYER":
            layer = body[i + 1]
            i += 2
        elif pin is not None and in_port and token == "RECT":
            pins[pin].append((layer, tuple(body[i + 1:i + 5])))
            i += 5
        elif pin is not None and in_port and token not in (";",):
            fail(f"{path}: pin {pin}: unparsed port statement {token}")
        else:
            i += 1

    if size is None:
        fail(f"{path}: MACRO {name} has no SIZE")
    if not pins:
        fail(f"{path}: MACRO {name} has no PIN")
    for pin_name, shapes in pins.items():
        if not shapes and pin_name not in ("VDD", "VSS"):
            fail(f"{path}: pin {pin_name} has no port shape")
    return size, {pin_name: sorted(shapes) for pin_name, shapes in pins.items()}


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pin shapes of two abstract LEFs")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="frac_slice")
    arguments = parser.parse_args()

    size_a, pins_a = read_macro(arguments.reference, arguments.macro)
    size_b, pins_b = read_macro(arguments.candidate, arguments.macro)

    differences = []
    if size_a != size_b:
        differences.append(f"outline {size_a[0]} x {size_a[1]} against {size_b[0]} x {size_b[1]}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            differences.append(f"pin {name} missing from the candidate")
        elif name not in pins_a:
            differences.append(f"pin {name} not in the reference")
        elif pins_a[name] != pins_b[name]:
            differences.append(f"pin {name}: shapes differ")

    shapes = sum(len(shapes) for shapes in pins_a.values())
    print(f"Outline {size_a[0]} x {size_a[1]} um; {len(pins_a)} pins with {shapes} port shapes in the reference")
    for line in differences[:20]:
        print(f"differ {line}")
    if differences:
        fail(f"{len(differences)} differences")
    print("LEF COMPARE PASSED: outline and every pin shape equal")


if __name__ == "__main__":
    main()
