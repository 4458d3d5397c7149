"""Rows of the project's open-item list that name one of its own checks (a key without a colon)."""

from pathlib import Path


def open_item(path, key):
    """The reason given for KEY in the list, or None where the list has no such row."""
    if not path:
        return None
    for line in Path(path).read_text().splitlines():
        parts = line.split(None, 1)
        if parts and parts[0] == key:
            return parts[1].strip() if len(parts) > 1 else ""
    return None
