#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Only the project's own files are inlined. The sign-off helper that
# defines at_mean_arrival stays a source line, since it comes installed
# with the signoff command.
PROJECT_SOURCE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")


def flatten(path, seen):
    if path in seen:
        raise ValueError(f"{path} sources itself")
    lines = [f"# {path}"]
    for line in Path(path).read_text().splitlines():
        match = PROJECT_SOURCE.match(line)
        if match:
            lines += flatten(match.group(1), seen | {path})
            lines.append(f"# back in {path}")
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("mode")
    parser.add_argument("output")
    args = parser.parse_args()

    source = f"constraints/{args.level}_{args.mode}.sdc"
    lines = flatten(source, frozenset())
    if "create_clock" not in "\n".join(lines):
        raise ValueError(f"{source} creates no clock")
    header = [f"# {args.level}, mode {args.mode}: {source} with the project's sourced files inlined",
              "# (written by flow/handoff/sdc.py), read from any folder"]
    Path(args.output).write_text("\n".join(header + lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"handoff sdc: {error}", file=sys.stderr)
        sys.exit(1)
