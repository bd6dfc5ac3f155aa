# ============================================================================
# picker_ports.py : a patched read_picker under a module name of its own,
# with its first-read flag as an output, for eco/proof/picker_miter.sv
# ============================================================================

import argparse
import sys
from pathlib import Path

PORTS_BEFORE = "  output logic [3:0]                                last_bank\n"
PORTS_AFTER = ("  output logic [3:0]                                last_bank,\n"
               "  output logic                                      last_bank_valid_o\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutate", action="store_true",
                        help="apply the bank rule before the first read, for the proof's fault target")
    args = parser.parse_args()
    text = Path(args.source).read_text()
    for needed in ("module read_picker\n", PORTS_BEFORE, "endmodule"):
        if needed not in text:
            sys.exit(f"picker_ports: {args.source} has no {needed.strip()!r}")
    text = text.replace("module read_picker\n", f"module {args.module}\n").replace(PORTS_BEFORE, PORTS_AFTER)
    text = text.replace("endmodule", "  assign last_bank_valid_o = last_bank_valid;\n"
                        "endmodule")
    if args.mutate:
        term = "& (~bank_other | other_bank[e] | ~last_read_known);"
        if term not in text:
            sys.exit("picker_ports: no bank rule term to mutate")
        text = text.replace(term, "& (~bank_other | other_bank[e]);")
    Path(args.out).write_text(text)


main()
