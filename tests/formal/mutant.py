#!/usr/bin/env python3
# =============================================================================
# mutant.py : one mutant of an RTL module, under a new name
# =============================================================================

import argparse
import pathlib
import re
import sys


class MutantError(Exception):
    pass


def renamed(text, module):
    pattern = rf"^module\s+{module}\b"
    text, count = re.subn(pattern, f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        raise MutantError(f"module {module} found {count} times")
    return text


# The reset test of the branch that holds the statement reads 1'b1 for rst_n
def lost_reset(text, statement):
    place = text.find(statement)
    if place < 0 or text.find(statement, place + 1) >= 0:
        raise MutantError(f"statement '{statement}' is not found exactly once")
    test = text.rfind("if (!rst_n)", 0, place)
    if test < 0:
        raise MutantError(f"no reset test ahead of '{statement}'")
    return text[:test] + "if (!1'b1)" + text[test + len("if (!rst_n)"):]


# Every read of the signal sees 1; its register keeps its writes under
# another name, so the reads alone change.
def stuck_at_one(text, signal):
    text, writes = re.subn(rf"\b{signal}(\s*)<=", rf"{signal}_stored\1<=", text)
    if writes == 0:
        raise MutantError(f"no register writes of {signal}")
    declaration = rf"^(\s*)logic(\s+){signal};"
    replacement = rf"\1logic\2{signal}_stored;\n\1logic\2{signal};\n\n\1assign {signal} = 1'b1;"
    text, count = re.subn(declaration, replacement, text, flags=re.M)
    if count != 1:
        raise MutantError(f"declaration of {signal} found {count} times")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write one mutant of an RTL module as MODULE_mutant.")
    parser.add_argument("kind", choices=["lost-reset", "stuck-at-one"])
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("module")
    parser.add_argument("place", help="the statement of the reset branch, or the signal")
    parser.add_argument("target", type=pathlib.Path)
    options = parser.parse_args()

    try:
        original = options.source.read_text()
        text = renamed(original, options.module)
        if options.kind == "lost-reset":
            text = lost_reset(text, options.place)
        else:
            text = stuck_at_one(text, options.place)
    except (OSError, MutantError) as error:
        print(f"mutant: {options.source}: {error}", file=sys.stderr)
        return 1

    options.target.parent.mkdir(parents=True, exist_ok=True)
    options.target.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
