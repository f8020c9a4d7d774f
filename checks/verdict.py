#!/usr/bin/env python3
"""Judge a check bench's log: it passes only on a clean exit and a last verdict line PASS NAME."""
import sys

REPORTED = ("FIGURE ", "UNKNOWN ", "PASS ", "FAIL ", "first unknown")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: verdict.py NAME LOG EXIT_CODE")
    name, log, code = sys.argv[1], sys.argv[2], sys.argv[3]
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL {name}: no log ({error.strerror}: {log})")
        sys.exit(1)

    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    for line in lines:
        if line.startswith(REPORTED) and line not in verdicts:
            print(line)
    if verdicts and verdicts[-1].startswith(f"FAIL {name}:"):
        print(verdicts[-1])
    elif code != "0":
        tail = " | ".join(line.strip() for line in lines[-4:])
        print(f"FAIL {name}: the simulation exited with {code} ({tail})")
    elif verdicts != [f"PASS {name}"]:
        tail = " | ".join(line.strip() for line in lines[-4:])
        print(f"FAIL {name}: no verdict in {log} ({tail})")
    else:
        print(f"PASS {name}")
        return
    sys.exit(1)


if __name__ == "__main__":
    main()
