#!/usr/bin/env python3
# ============================================================================
# libraries.py  The layout's Liberty files for each corner
# ============================================================================

import glob
import gzip
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
LIBRARY = re.compile(rb"library\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
CELL = re.compile(rb"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")

# The kit names each release of a library by a date, such as _211120
RELEASE = re.compile(r"_\d{6}$")


def fail(messages):
    for message in messages:
        print(f"ERROR {message}")
    sys.exit(2)


def variable(corner):
    return f"OWN_LIBS_{corner.upper()}"


def groups(pattern, text):
    """Names of the groups that start a line, such as cell (NAME)."""
    names = []
    for match in pattern.finditer(text):
        start = text.rfind(b"\n", 0, match.start()) + 1
        if not text[start:match.start()].strip():
            names.append(match.group(1).decode())
    return names


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rb") as stream:
            return stream.read()
    except OSError as error:
        fail([f"cannot read {path}: {error}"])


# ----------------------------------------------------------------------------
# Checks of one corner
# ----------------------------------------------------------------------------

def problems(corner, entries):
    found = []
    files = []
    # A pattern that finds one file today finds two once the kit adds a
    # release, so every entry must name its file.
    for entry in entries:
        if glob.has_magic(entry):
            matches = sorted(glob.glob(entry))
            found.append(f"{corner}: {entry} is a pattern, which matches {len(matches)} libraries: "
                         f"{' '.join(matches) or 'none'}")
        elif not os.path.isfile(entry):
            found.append(f"{corner}: missing {entry}")
        else:
            files.append(entry)

    # A link to another listed file, such as the kit's old name for a new
    # release, is the same library read twice.
    real = {}
    libraries = {}
    owners = {}
    for path in files:
        target = os.path.realpath(path)
        if target in real:
            found.append(f"{corner}: {path} and {real[target]} are one file, {target}")
            continue
        real[target] = path
        text = read(path)
        names = groups(LIBRARY, text)
        if len(names) != 1:
            found.append(f"{corner}: {path} holds {len(names)} library groups, not one")
            continue
        name = names[0]
        family = RELEASE.sub("", name)
        if family in libraries:
            found.append(f"{corner}: {path} ({name}) and {libraries[family][0]} ({libraries[family][1]}) "
                         f"are releases of one library")
        libraries.setdefault(family, (path, name))
        cells = groups(CELL, text)
        if not cells:
            found.append(f"{corner}: {path} defines no cell")
        shared = {}
        for cell in cells:
            if cell in owners:
                shared.setdefault(owners[cell], []).append(cell)
            else:
                owners[cell] = path
        for other, names in shared.items():
            found.append(f"{corner}: {path} and {other} both define {len(names)} cells, such as {names[0]}")
    return found, len(files), len(owners)


def corner_sets(corners=CORNERS):
    """{corner: [Liberty file]} from the environment, each checked."""
    unset = [variable(corner) for corner in corners if not os.environ.get(variable(corner), "").split()]
    if unset:
        fail([f"{name} is not set (make own and make signoff set it from the Makefile's corner_libs)"
              for name in unset])
    sets = {corner: os.environ[variable(corner)].split() for corner in corners}
    found = []
    for corner, entries in sets.items():
        errors, count, cells = problems(corner, entries)
        found += errors
        if not errors:
            print(f"INFO {corner} corner: {count} libraries, {cells} cells")
    if found:
        fail(found)
    return sets


if __name__ == "__main__":
    chosen = sys.argv[1:] or list(CORNERS)
    unknown = [corner for corner in chosen if corner not in CORNERS]
    if unknown:
        fail([f"no corner {' '.join(unknown)}; the corners are {' '.join(CORNERS)}"])
    corner_sets(chosen)
