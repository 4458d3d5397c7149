"""Rows of the project's open-item list that name one of its own checks (a key without a colon)."""

import fnmatch
from pathlib import Path


def open_item(path, key):
    """The reason given for KEY in the list (a row's key may hold *), or None where no row names it."""
    if not path:
        return None
    for line in Path(path).read_text().splitlines():
        parts = line.split(None, 1)
        if parts and ":" not in parts[0] and fnmatch.fnmatchcase(key, parts[0]):
            return parts[1].strip() if len(parts) > 1 else ""
    return None
