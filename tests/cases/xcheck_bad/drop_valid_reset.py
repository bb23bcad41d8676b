#!/usr/bin/env python3
# ===========================================================================
# drop_valid_reset.py -- bad RTL: the result valid register loses its reset
# ===========================================================================

import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import xcheck  # noqa: E402


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drop_valid_reset.py RTL_FOLDER")
    target = Path(sys.argv[1]) / xcheck.BAD_FILE
    text, count = xcheck.BAD_LINE.subn("", target.read_text())
    if count != 1:
        sys.exit(f"drop_valid_reset: the reset line was found {count} times in {target}, expected once")
    target.write_text(text)
    print(f"drop_valid_reset: result valid reset removed from {target}")


if __name__ == "__main__":
    main()
