# ============================================================================
# eco_route_run.py : the revision's route, run again past pins without access
# ============================================================================

"""Runs eco_route_whole.py in OpenROAD and logs its output. A detailed route
that reports pins without an access point (DRT-1231) is run again from the
placed database with the nets of those pins released too, up to --attempts
times in all, whether the router stopped on them or went on and left nets
without wires (ECO 2 on run R6). Any other failure ends the run with its
status."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ACCESS = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", required=True, help="the OpenROAD command, with its thread count")
    parser.add_argument("--log", required=True)
    parser.add_argument("--access-pins", required=True)
    parser.add_argument("--attempts", type=int, default=4)
    parser.add_argument("route", nargs=argparse.REMAINDER, help="arguments of eco_route_whole.py")
    args = parser.parse_args()
    if args.route[:1] == ["--"]:
        args.route = args.route[1:]
    log = Path(args.log)
    log.write_text("")
    pins = Path(args.access_pins)
    pins.write_text("")
    for attempt in range(1, args.attempts + 1):
        command = args.openroad.split() + ["eco/eco_route_whole.py", "--access-pins", str(pins)] + args.route
        with log.open("a") as out:
            out.write(f"eco_route_run: attempt {attempt}: {' '.join(command)}\n")
            out.flush()
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            found = set()
            for line in process.stdout:
                out.write(line)
                out.flush()
                sys.stdout.write(line)
                match = ACCESS.search(line)
                if match:
                    found.add(match.group(1))
            status = process.wait()
        if status == 0:
            return
        if not found:
            sys.exit(f"eco_route_run: the route failed with status {status}")
        known = set(pins.read_text().split())
        if found <= known:
            sys.exit(f"eco_route_run: the route stopped again on released pins: {' '.join(sorted(found))}")
        pins.write_text("".join(f"{pin}\n" for pin in sorted(known | found)))
        print(f"eco_route_run: {len(found - known)} pins without access point, their nets released for "
              f"attempt {attempt + 1}: {' '.join(sorted(found - known))}", flush=True)
    sys.exit(f"eco_route_run: still stopping on pins without access point after {args.attempts} attempts")


main()
