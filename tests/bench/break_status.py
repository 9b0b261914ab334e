#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# The status register keeps a flag event that meets a clear. The copy lets the
# clear win, so the event of that cycle is lost.
KEEP = "status_flags <= (status_clear ? 7'd0 : status_flags) | flag_events;"
LOSE = "status_flags <= status_clear ? 7'd0 : (status_flags | flag_events);"


def main():
    parser = argparse.ArgumentParser(description="Copy of beam_engine in which a status clear wins over a flag event")
    parser.add_argument("source", help="rtl/beam_engine.sv")
    parser.add_argument("copy", help="path of the broken copy")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    count = text.count(KEEP)
    if count != 1:
        sys.exit(f"break_status: {count} status register updates in {args.source}, expected 1")
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(text.replace(KEEP, LOSE))
    print(f"break_status: {args.copy} lets a clear win")


if __name__ == "__main__":
    main()
