#!/usr/bin/env python3
"""A tool log passes when it holds its closing line and no warning or error."""

import argparse
import re
import sys

TROUBLE = re.compile(r"^\s*(\[\s*)?(warning|error|fatal)\b|^\s*\S+:\s*(warning|error)\b", re.IGNORECASE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--expect", required=True, help="pattern of the line that closes a run")
    parser.add_argument("--name", required=True, help="check name for the verdict line")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {args.name}: {error}")
        return 1
    trouble = [line for line in lines if TROUBLE.search(line)]
    for line in trouble[:20]:
        print(f"  {line}")
    if len(trouble) > 20:
        print(f"  and {len(trouble) - 20} more")
    closed = any(re.search(args.expect, line) for line in lines)
    if trouble or not closed:
        reason = f"{len(trouble)} warnings or errors" if trouble else "the run did not finish"
        print(f"FAIL {args.name}: {reason}, see {args.log}")
        return 1
    print(f"{args.name}: log clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
