#!/usr/bin/env python3
"""Known control outputs after reset."""

import re
import sys


def main():
    if len(sys.argv) < 2:
        print("usage: reset_outputs.py LOG...")
        return 2
    failures = []
    cycles = []
    for path in sys.argv[1:]:
        try:
            with open(path) as source:
                log = source.read()
        except OSError as error:
            failures.append(str(error))
            continue
        verdicts = re.findall(r"^RESET CHECK (PASS|FAIL): (.*)$", log, re.M)
        checked = re.search(r"^Checked (\d+) clk cycles and (\d+) pclk cycles.*$", log, re.M)
        print(f"{path}: {checked.group(0) if checked else 'no output checked'}")
        if len(verdicts) != 1 or not checked:
            failures.append(f"{path} has no verdict")
            print("\n".join(log.splitlines()[-10:]))
        elif verdicts[0][0] != "PASS":
            failures.append(f"{path}: {verdicts[0][1]}")
        else:
            print(f"{path}: {verdicts[0][1]}")
            cycles.append(f"{checked.group(1)} clk and {checked.group(2)} pclk cycles")
    if failures:
        print(f"FAIL  reset outputs: {'; '.join(failures)}")
        return 1
    print(f"PASS  reset outputs: q_ready, win_ready, res_valid, apb_pready and apb_pslverr known after both "
          f"resets in {len(cycles)} simulations ({'; '.join(cycles)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
