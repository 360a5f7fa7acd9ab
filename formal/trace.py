#!/usr/bin/env python3
# ============================================================================
# trace.py : counterexample summary from a miter trace
# ============================================================================

import argparse
import re


def read_vcd(path):
    """{name: width}, [{name: value} per step] for the miter's own scope."""
    codes = {}
    widths = {}
    depth = 0
    steps = []
    current = {}
    step = None
    stepped = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and words[4] == "smt_step":
                step = words[3]
            elif words[0] == "$var" and depth == 1:
                codes[words[3]] = words[4]
                widths[words[4]] = int(words[2])
            elif words[0].startswith("#"):
                if stepped:
                    steps.append(dict(current))
                stepped = False
            elif words[0][0] == "b" and len(words) == 2 and words[1] == step:
                stepped = True
            elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
                current[codes[words[1]]] = int(words[0][1:].replace("x", "0").replace("z", "0"), 2)
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                current[codes[words[0][1:]]] = 1 if words[0][0] == "1" else 0
    if stepped:
        steps.append(dict(current))
    return widths, steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--show", default="")
    parser.add_argument("--pairs")
    args = parser.parse_args()

    widths, steps = read_vcd(args.vcd)
    outputs = sorted(name[5:] for name in widths if name.startswith("gold_")
                     and "gate_" + name[5:] in widths and not name[5:].startswith("probe_"))
    first = None
    differing = []
    single = not any(name.startswith("gate_") for name in widths)
    if single:
        first = len(steps) - 1
        print(f"{len(steps)} cycles of one design, see the log for the failed assertion and its step")
    for number, values in enumerate(steps if not single else []):
        differing = [name for name in outputs
                     if values.get("gold_" + name) != values.get("gate_" + name)]
        if differing and number >= args.reset_cycles:
            first = number
            break
    # A miter whose mutant reads the original's registers compares next values
    registers = []
    if first is None and args.pairs:
        names = dict(line.split(None, 1) for line in open(args.pairs).read().splitlines())
        for number, values in enumerate(steps):
            registers = [names[key].lstrip("\\") for key in names if values.get(f"next_equal_{key}", 1) == 0]
            if registers:
                first = number
                break
    if first is None:
        print("no output differs in the trace")
        return

    if not single and args.reset_cycles:
        print(f"{len(steps)} cycles, reset low for cycles 0 to {args.reset_cycles - 1}")
    elif not single:
        print(f"{len(steps)} cycles from the simulated start state")
    for name in registers:
        print(f"cycle {first}: next value of {name} differs")
    for name in differing:
        gold = steps[first]["gold_" + name]
        gate = steps[first]["gate_" + name]
        print(f"cycle {first}: {name} differs, original 0x{gold:x}, mutant 0x{gate:x}, "
              f"bits 0x{gold ^ gate:x}")

    shown = [word for word in args.show.split(",") if word]
    if shown:
        print("inputs that changed, by cycle:")
        last = {}
        for number, values in enumerate(steps[:first + 1]):
            changes = []
            for word in shown:
                match = re.match(r"(\w+)(?:\[(\d+):(\d+)\])?$", word)
                name, high, low = match.group(1), match.group(2), match.group(3)
                value = values.get(name, values.get("gold_" + name, 0))
                if high is not None:
                    value = (value >> int(low)) & ((1 << (int(high) - int(low) + 1)) - 1)
                if last.get(word) != value:
                    changes.append(f"{word}={value:#x}")
                    last[word] = value
            if changes:
                print(f"  {number:3d}  " + "  ".join(changes))


if __name__ == "__main__":
    main()
