#!/usr/bin/env python3
"""Verdict of the four-state reset runs, one log a run."""
import re
import sys
from pathlib import Path

ITEM = re.compile(r"^(PASS|FAIL) (.*)$")


def main(logs):
    passed = 0
    failed = 0
    for log in logs:
        run = Path(log).stem
        finished = False
        text = Path(log).read_text(errors="replace") if Path(log).exists() else ""
        for line in text.splitlines():
            item = ITEM.match(line)
            if item:
                print(f"{run}: {line}")
                if item.group(1) == "PASS":
                    passed += 1
                else:
                    failed += 1
            elif line.startswith("reset-x run:"):
                finished = True
            elif line.startswith("simulator exit status"):
                print(f"{run}: FAIL {line}")
                failed += 1

        # A run that stopped early is a failure, whatever it printed before
        if not finished:
            print(f"{run}: FAIL the run did not finish, see {log}")
            failed += 1
    print(f"reset-x: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
