#!/usr/bin/env python3
# ==============================================================================
# equiv_job.py
# Equivalence job file from its template
# ==============================================================================

import argparse
import re
import sys


# Words become a comma list: NAME=VALUE as a map entry, digits bare, others quoted.
def render(words):
    items = []
    for word in words.split():
        if "=" in word:
            name, value = word.split("=", 1)
            items.append(f"{name}: {value}")
        elif word.isdigit():
            items.append(word)
        else:
            items.append("'" + word.replace("'", "''") + "'")
    return ", ".join(items)


def main():
    parser = argparse.ArgumentParser(description="Fill the @NAME@ fields of a job file template.")
    parser.add_argument("--template", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("fields", nargs="+", metavar="NAME=WORDS")
    args = parser.parse_args()

    values = {}
    for field in args.fields:
        name, _, words = field.partition("=")
        values[name] = render(words)

    with open(args.template) as source:
        text = source.read()
    missing = sorted(set(re.findall(r"@(\w+)@", text)) - set(values))
    if missing:
        sys.exit(f"equiv_job: no value given for {' '.join(missing)}")
    text = re.sub(r"@(\w+)@", lambda match: values[match.group(1)], text)

    with open(args.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
