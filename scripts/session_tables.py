# ==============================================================================
# session_tables.py
# Tables written by the hierarchy timing sessions
# ==============================================================================

import csv
import pathlib
import sys


def cannot_run(text):
    print(f"FAIL  cannot run: {text}")
    sys.exit(2)


def read_table(path):
    path = pathlib.Path(path)
    if not path.is_file():
        cannot_run(f"{path} is missing")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))
