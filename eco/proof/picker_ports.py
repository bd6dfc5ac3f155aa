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
               "  output logic [3:0]                                last_read_reg_o,\n"
               "  output logic [3:0]                                last_read_now_o\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutate", action="store_true",
                        help="load last_read_bank from choice_line on every load, for the proof's fault target")
    args = parser.parse_args()
    text = Path(args.source).read_text()
    for needed in ("module read_picker\n", PORTS_BEFORE, "endmodule"):
        if needed not in text:
            sys.exit(f"picker_ports: {args.source} has no {needed.strip()!r}")
    # The reference form has only the selected bank, last_read_bank; the
    # revised form selects it as last_read_now and holds it in the register
    # last_read_bank.
    if "last_read_now" in text:
        register, selected = "last_read_bank", "last_read_now"
    else:
        register, selected = "last_read_bank", "last_read_bank"
    text = text.replace("module read_picker\n", f"module {args.module}\n").replace(PORTS_BEFORE, PORTS_AFTER)
    text = text.replace("endmodule", "  assign last_bank_valid_o = last_bank_valid;\n"
                        f"  assign last_read_reg_o   = {register};\n"
                        f"  assign last_read_now_o   = {selected};\n"
                        "endmodule")
    if args.mutate:
        load = "last_read_bank <= (candidate != '0) ? choice_line[3:0] : last_read_now;"
        if load not in text:
            sys.exit("picker_ports: no last_read_bank load to mutate")
        text = text.replace(load, "last_read_bank <= choice_line[3:0];")
    Path(args.out).write_text(text)


main()
