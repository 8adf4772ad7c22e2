#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_bist_backgrounds.py
# Adjacent word and bit pairs of the BIST backgrounds
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "testunit", "backgrounds")
BAD_CASE = os.path.join(ROOT, "tests", "cases", "bist_four_pass.dump")

# words and bits of every macro shape
SHAPES = {
    "256x128": (256, 128),
    "128x64": (128, 64),
    "256x32": (256, 32),
    "64x28": (64, 28),
}

TILED_STEPS = range(1, 9)

# March C- elements: address order and operations, with 0 and 1 the solid
# backgrounds
MARCH = {
    9: ("up", [("W", 0)]),
    10: ("up", [("R", 0), ("W", 1)]),
    11: ("up", [("R", 1), ("W", 0)]),
    12: ("down", [("R", 0), ("W", 1)]),
    13: ("down", [("R", 1), ("W", 0)]),
    14: ("up", [("R", 0)]),
}

# The four-pass map leaves these pairs of a staging bank short.
BAD_CASE_SHORT = {"256x128": (14304, 8064)}

SOURCES = [
    "tb/models/sqs_sram_fault_pkg.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeregfile_128x64.sv",
    "tb/models/fakeram7_256x32.sv",
    "tb/models/fakeram7_64x28.sv",
    "rtl/sqs_sram_stage.sv",
    "rtl/sqs_sram_ctx.sv",
    "rtl/sqs_sram_map.sv",
    "rtl/sqs_sram_ka.sv",
    "rtl/sqs_sync.sv",
    "rtl/sqs_bist.sv",
    "tests/bist_dump_tb.sv",
]


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def run(command):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        raise SystemExit("FAIL: cannot run %s: %s" % (command[0], error))
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("FAIL: %s exited with %d" % (command[0], result.returncode))
    return result.stdout


def simulate(simulator):
    os.makedirs(BUILD, exist_ok=True)
    if simulator == "icarus":
        image = os.path.join(BUILD, "bist_dump.vvp")
        run(["nice", "iverilog", "-g2012", "-s", "bist_dump_tb", "-o", image] + SOURCES)
        return run(["nice", "vvp", "-n", image])
    model = os.path.join(BUILD, "verilator")
    run(["nice", "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
         "--top-module", "bist_dump_tb", "-Mdir", model] + SOURCES)
    return run([os.path.join(model, "Vbist_dump_tb")])


# -----------------------------------------------------------------------------
# Dump
# -----------------------------------------------------------------------------

def parse(text):
    accesses = {shape: [] for shape in SHAPES}
    end = None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "END":
            end = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
            continue
        if fields[0] not in ("W", "R"):
            continue
        if len(fields) != 5 or fields[1] not in SHAPES:
            raise SystemExit("FAIL: line %d not understood: %s" % (number, line))
        kind, shape, step, addr, word = fields
        accesses[shape].append((kind, int(step), int(addr), int(word, 16)))
    return accesses, end


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_tiled(shape, accesses, errors):
    words = SHAPES[shape][0]
    backgrounds = {}
    order = None
    for step in sorted({step for _, step, _, _ in accesses if step in TILED_STEPS}):
        ops = [(kind, addr, word) for kind, s, addr, word in accesses if s == step]
        writes = [addr for kind, addr, _ in ops if kind == "W"]
        reads = [addr for kind, addr, _ in ops if kind == "R"]
        if sorted(writes) != list(range(words)) or sorted(reads) != list(range(words)):
            errors.append("%s step %d does not write and read every word once" % (shape, step))
            continue
        if [kind for kind, _, _ in ops] != ["W"] * words + ["R"] * words:
            errors.append("%s step %d does not write every word before reading" % (shape, step))
        if reads != writes:
            errors.append("%s step %d reads in another order than it writes" % (shape, step))
        if order is None:
            order = writes
        elif writes != order:
            errors.append("%s step %d uses another address order" % (shape, step))
        written = {addr: word for kind, addr, word in ops if kind == "W"}
        for kind, addr, word in ops:
            if kind == "R" and word != written[addr]:
                errors.append("%s step %d expects %x at word %d, wrote %x"
                              % (shape, step, word, addr, written[addr]))
                break
        backgrounds[step] = written
    return backgrounds


def check_march(shape, accesses, errors):
    words, bits = SHAPES[shape]
    ones = (1 << bits) - 1
    for step, (direction, elements) in MARCH.items():
        ops = [(kind, addr, word) for kind, s, addr, word in accesses if s == step]
        addresses = range(words) if direction == "up" else range(words - 1, -1, -1)
        expected = [(kind, addr, ones if value else 0)
                    for addr in addresses for kind, value in elements]
        if ops != expected:
            errors.append("%s step %d is not the March C- element %s %s"
                          % (shape, step, direction, elements))


def short_pairs(shape, backgrounds):
    words, bits = SHAPES[shape]
    steps = sorted(backgrounds)
    word_short = 0
    for addr in range(words - 1):
        for bit in range(bits):
            seen = {((backgrounds[step][addr] >> bit) & 1,
                     (backgrounds[step][addr + 1] >> bit) & 1) for step in steps}
            if len(seen) < 4:
                word_short += 1
    bit_short = 0
    for addr in range(words):
        for bit in range(bits - 1):
            seen = {((backgrounds[step][addr] >> bit) & 1,
                     (backgrounds[step][addr] >> (bit + 1)) & 1) for step in steps}
            if len(seen) < 4:
                bit_short += 1
    return word_short, bit_short


def check(text, name, march):
    accesses, end = parse(text)
    errors = []
    short = {}
    if march:
        if end is None or end.get("done") != 1 or end.get("fail") != 0:
            errors.append("the simulated run did not finish clean: %s" % end)
        else:
            print("%s: clean run done in %d cycles" % (name, end["cycles"]))
    for shape, (words, bits) in SHAPES.items():
        backgrounds = check_tiled(shape, accesses[shape], errors)
        if not backgrounds:
            errors.append("%s has no tiled pass" % shape)
            continue
        word_short, bit_short = short_pairs(shape, backgrounds)
        short[shape] = (word_short, bit_short)
        print("%s: %-7s %d tiled passes, %5d of %5d word pairs and %5d of %5d bit pairs short"
              % (name, shape, len(backgrounds), word_short, (words - 1) * bits,
                 bit_short, words * (bits - 1)))
        if word_short or bit_short:
            errors.append("%s leaves %d word pairs and %d bit pairs short"
                          % (shape, word_short, bit_short))
        if march:
            if sorted(backgrounds) != list(TILED_STEPS):
                errors.append("%s has tiled steps %s, not 1 to 8" % (shape, sorted(backgrounds)))
            check_march(shape, accesses[shape], errors)
    for error in errors:
        print("%s: %s" % (name, error))
    return errors, short


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check that the BIST backgrounds give every adjacent pair all four values.")
    parser.add_argument("--dump", help="check this dump instead of simulating the RTL")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    args = parser.parse_args()

    if args.dump:
        with open(args.dump) as handle:
            errors, _ = check(handle.read(), os.path.basename(args.dump), march=False)
        print("FAIL" if errors else "PASS")
        return 1 if errors else 0

    errors, _ = check(simulate(args.simulator), "rtl", march=True)

    # The checker must reject the four-pass map with the known counts.
    with open(BAD_CASE) as handle:
        bad_errors, bad_short = check(handle.read(), "four-pass map", march=False)
    for shape, counts in BAD_CASE_SHORT.items():
        if bad_short.get(shape) != counts:
            errors.append("four-pass map gave %s short pairs on %s, expected %s"
                          % (bad_short.get(shape), shape, counts))
    if not bad_errors:
        errors.append("four-pass map was not rejected")

    for error in errors:
        print("error: %s" % error)
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
