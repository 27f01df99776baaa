#!/usr/bin/env python3
# ============================================================================
# reset_x.py
# Four-state reset simulation of the top's control outputs
# ============================================================================
"""usage: reset_x.py [--source FILE ...] [--out DIR] [--timeout SECONDS]

Without --source the project's RTL and SRAM models are simulated. The bench
is checks/reset_x_tb.sv, and the simulator runs through tools/simulate.sh.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "checks/reset_x_tb.sv"
RESULT = re.compile(r"^RESET_X (PASS|FAIL)(.*)$")


def project_sources():
    files = []
    for folder in ("rtl/common", "rtl/slice", "rtl/top"):
        found = sorted(glob.glob(os.path.join(folder, "*.sv")))
        files += [path for path in found if path.endswith("_pkg.sv")]
        files += [path for path in found if not path.endswith("_pkg.sv")]
    files += sorted(glob.glob("sim/*.sv"))
    return files


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--source", action="append")
    parser.add_argument("--out", default="build/checks/reset_x")
    parser.add_argument("--timeout", type=float, default=600.0)
    arguments = parser.parse_args()
    given = [os.path.abspath(path) for path in arguments.source or []]
    out = os.path.abspath(arguments.out)
    os.chdir(ROOT)

    sources = given or project_sources()
    missing = [path for path in sources + [BENCH] if not os.path.isfile(path)]
    if missing or not sources:
        print(f"reset_x hje_top: FAIL, missing source {missing[0] if missing else '(none given)'}")
        return 1

    os.makedirs(out, exist_ok=True)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        handle.write("\n".join(sources + [BENCH]) + "\n")
    log = os.path.join(out, "simulation.log")

    try:
        run = subprocess.run(["tools/simulate.sh", file_list, "reset_x_tb", log],
                             timeout=arguments.timeout, check=False)
    except subprocess.TimeoutExpired:
        print(f"reset_x hje_top: FAIL, the simulation ran past {arguments.timeout:.0f} s (log {log})")
        return 1
    except OSError as error:
        print(f"reset_x hje_top: FAIL, the simulator could not start ({error})")
        return 1

    results = []
    if os.path.isfile(log):
        with open(log, encoding="utf-8", errors="replace") as handle:
            text = handle.read().splitlines()
        results = [RESULT.match(line) for line in text]
        results = [match for match in results if match]
        details = [line for line in text if line.startswith("RESET_X ") and not RESULT.match(line)]
        for line in details[:5]:
            print(line)
    if not results:
        print(f"reset_x hje_top: FAIL, the bench printed no result (status {run.returncode}, log {log})")
        return 1
    verdict, detail = results[-1].groups()
    if verdict == "PASS" and run.returncode == 0:
        print(f"reset_x hje_top: PASS{detail}")
        return 0
    if verdict == "PASS":
        print(f"reset_x hje_top: FAIL, the outputs were known but the simulation ended with status "
              f"{run.returncode}, such as a failed assertion (log {log})")
        return 1
    print(f"reset_x hje_top: FAIL{detail} (log {log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
