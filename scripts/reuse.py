# ----------------------------------------------------------------------------
# reuse.py  Intermediate files kept while their inputs stand
# ----------------------------------------------------------------------------
"""An intermediate file (a Yosys JSON, a slack listing) is reused when it is
newer than every input and was made from the same inputs and settings,
which are listed beside it in FILE.inputs."""

import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def _name(path):
    # Relative to the project, so that a copy of the project and its build
    # folder finds its files up to date too.
    full = os.path.abspath(path)
    inside = os.path.relpath(full, ROOT)
    return full if inside.startswith("..") else inside


def _listing(inputs, settings):
    return "\n".join([_name(path) for path in inputs] + [settings]) + "\n"


def fresh(output, inputs, settings=""):
    stamp = output + ".inputs"
    if not (os.path.exists(output) and os.path.exists(stamp)):
        return False
    with open(stamp) as handle:
        if handle.read() != _listing(inputs, settings):
            return False
    made = os.path.getmtime(output)
    return all(os.path.exists(path) and os.path.getmtime(path) <= made for path in inputs)


def record(output, inputs, settings=""):
    with open(output + ".inputs", "w") as handle:
        handle.write(_listing(inputs, settings))
