"""Rows of the pending list."""

import os


def pending_rows(path):
    """Return each listed key with its reason."""
    rows = {}
    if not os.path.exists(path):
        return rows
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            words = line.split(None, 1)
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows
