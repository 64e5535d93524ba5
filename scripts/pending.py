"""Rows of the project's open-items file."""


def pending_row(path, key):
    # A row is a key, then its figure and cause; lines starting with '#' are comments
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and fields[0] == key:
                return fields[1].strip() if len(fields) > 1 else ""
    return None
