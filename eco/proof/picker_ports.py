# ============================================================================
# picker_ports.py : a patched read_picker under a module name of its own,
# with its internal last-read state as outputs, for eco/proof/picker_miter.sv
# ============================================================================

import argparse
import sys
from pathlib import Path

PORTS_BEFORE = "  output logic [3:0]                                last_bank\n"
PORTS_AFTER = ("  output logic [3:0]                                last_bank,\n"
               "  output logic                                      last_bank_valid_o,\n"
               "  output logic [1:0]                                last_read_group_o,\n"
               "  output logic [1:0]                                last_read_bank_o\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutate", action="store_true",
                        help="load last_read_group on every load, for the proof's fault target")
    args = parser.parse_args()
    text = Path(args.source).read_text()
    for needed in ("module read_picker\n", PORTS_BEFORE, "endmodule"):
        if needed not in text:
            sys.exit(f"picker_ports: {args.source} has no {needed.strip()!r}")
    group = "last_read_group" if "last_read_group" in text else "'0"
    text = text.replace("module read_picker\n", f"module {args.module}\n").replace(PORTS_BEFORE, PORTS_AFTER)
    text = text.replace("endmodule", "  assign last_bank_valid_o = last_bank_valid;\n"
                        f"  assign last_read_group_o = {group};\n"
                        "  assign last_read_bank_o  = last_read_bank[1:0];\n"
                        "endmodule")
    if args.mutate:
        enable = "end else if (load && (candidate != '0)) begin"
        if enable not in text:
            sys.exit("picker_ports: no last_read_group enable to mutate")
        text = text.replace(enable, "end else if (load) begin")
    Path(args.out).write_text(text)


main()
