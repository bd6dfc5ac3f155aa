#!/usr/bin/env python3
# ============================================================================
# merge_reach.py : design read counts against the requirement's merge reach
# ============================================================================

import argparse
import collections
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gather_model as model  # noqa: E402


# ----------------------------------------------------------------------------
# Index patterns, each a base address and an index list
# ----------------------------------------------------------------------------
def transpose():
    return 0x0007_0000, model.transpose()


def reuse():
    return 0x0000_0000, list(range(8)) + list(range(16, 24)) + list(range(8)) + list(range(16, 24))


def odd_offset():
    return 0x0000_1004, list(range(1024))


def two_streams_128():
    return 0x0002_0000, model.two_streams(64)


def two_streams_512():
    return 0x0002_0000, model.two_streams(256)


def dense():
    return 0x0010_0000, list(range(1024))


def scattered():
    rng = random.Random(7)
    return 0x0000_0000, [16 * line + rng.randrange(16) for line in rng.sample(range(1 << 22), 600)]


PATTERNS = {
    "transpose":       transpose,
    "reuse":           reuse,
    "odd_offset":      odd_offset,
    "two_streams_128": two_streams_128,
    "two_streams_512": two_streams_512,
    "dense":           dense,
    "scattered":       scattered,
}

# Reads, required reads, deferred hits and most in a bank as the specification's
# table of sizes gives them at a depth of 24. The model must agree with it.
SPECIFIED = {
    "transpose":       (16, 16, 48, 6),
    "reuse":           (2,  2,  16, 2),
    "odd_offset":      (65, 65, 63, 8),
    "two_streams_128": (8,  8,  64, 8),
    "two_streams_512": (56, 32, 64, 8),
}


# ----------------------------------------------------------------------------
# Requirement: an index shares the read of its line while that line is among
# the depth most recently requested lines, up to 16 hits a read, no returns
# ----------------------------------------------------------------------------
def required_reads(base, indices, depth):
    recent = collections.OrderedDict()
    hits = {}
    reads = 0
    for index in indices:
        line = model.split_address(model.element_address(base, index))[0]
        if line in recent and hits[line] < model.MAX_HITS:
            hits[line] += 1
        else:
            reads += 1
            hits[line] = 1
        recent[line] = True
        recent.move_to_end(line)
        if len(recent) > depth:
            recent.popitem(last=False)
    return reads


def main():
    parser = argparse.ArgumentParser(description="read counts of the design against the requirement")
    parser.add_argument("--patterns", default=",".join(PATTERNS),
                        help="comma-separated names from: " + ", ".join(PATTERNS))
    parser.add_argument("--depth", type=int, default=model.TABLE_DEPTH)
    parser.add_argument("--no-deferral", action="store_true",
                        help="fault test: take the design without rule 3, which must miss")
    arguments = parser.parse_args()

    names = [name for name in arguments.patterns.split(",") if name]
    unknown = [name for name in names if name not in PATTERNS]
    if unknown or not names:
        parser.error("unknown or no pattern: " + ", ".join(unknown))

    print(f"TABLE_DEPTH {arguments.depth}" + (", deferral off" if arguments.no_deferral else ""))
    print(f"{'pattern':16s} {'indices':>7s} {'lines':>6s} {'design':>7s} {'required':>8s} {'deferred':>8s} "
          f"{'bank':>5s}  verdict")
    missed = []
    differs = []
    for name in names:
        base, indices = PATTERNS[name]()
        design = model.read_count(base, indices, arguments.depth, deferral=not arguments.no_deferral)
        required = required_reads(base, indices, arguments.depth)
        verdict = "meets" if design.reads <= required else f"misses by {design.reads - required}"
        if design.bank_full:
            verdict += f", {design.bank_full} deferrals refused for a full bank with no return"
        if not design.exact:
            verdict += ", design count timing-dependent"
        print(f"{name:16s} {len(indices):7d} {design.lines:6d} {design.reads:7d} {required:8d} "
              f"{design.deferred:8d} {design.most_in_bank:5d}  {verdict}")
        if design.reads > required:
            missed.append(name)

        # A disagreement with the specification's table fails whichever side is wrong.
        figures = (design.reads, required, design.deferred, design.most_in_bank)
        compared = name in SPECIFIED and arguments.depth == model.TABLE_DEPTH and not arguments.no_deferral
        if compared and figures != SPECIFIED[name]:
            differs.append(f"{name} gives {figures}, the specification {SPECIFIED[name]}")

    for text in differs:
        print("MODEL DIFFERS: " + text)
    if missed:
        print("MERGE REACH MISSED: " + ", ".join(missed))
    if missed or differs:
        return 1
    print("MERGE REACH MET")
    return 0


if __name__ == "__main__":
    sys.exit(main())
