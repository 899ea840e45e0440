#!/usr/bin/env python3
# ==============================================================================
# stage_key.py : content hash of one flow stage's inputs
# ==============================================================================
# The key file is rewritten only when the hash changes, so its date tells make
# whether the content of a stage's inputs changed, whatever their own dates.
# Comments in the settings file leave the key alone.

import argparse
import hashlib
import os
import pathlib
import re
import sys

TITLE = re.compile(r"^# ={10,}\s*$")


def config_sections(path, wanted):
    lines = pathlib.Path(path).read_text().splitlines()
    sections = {}
    name = None
    index = 0
    while index < len(lines):
        if TITLE.match(lines[index]) and index + 2 < len(lines) and TITLE.match(lines[index + 2]):
            name = lines[index + 1].lstrip("# ").strip()
            index += 3
            continue
        text = lines[index].strip()
        if name is not None and text and not text.startswith("#"):
            sections.setdefault(name, []).append(text)
        index += 1
    preamble = next(iter(sections), None)
    missing = [section for section in wanted if section not in sections]
    if missing:
        sys.exit(f"stage_key: {path} has no section {', '.join(missing)}")
    return "\n".join("\n".join(sections[section]) for section in [preamble] + wanted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("--config")
    parser.add_argument("--sections", nargs="*", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--text", default="")
    args = parser.parse_args()

    # Names and text are hashed relative to the checkout, so that a checkout
    # at another path keeps its keys.
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    digest = hashlib.sha256()
    digest.update(args.text.replace(root + "/", "").encode())
    if args.config:
        digest.update(config_sections(args.config, args.sections).encode())
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage_key: missing input {name}")
        digest.update(os.path.relpath(os.path.abspath(name), root).encode())
        digest.update(path.read_bytes())

    key = pathlib.Path(args.key)
    value = digest.hexdigest() + "\n"
    if not key.is_file() or key.read_text() != value:
        key.parent.mkdir(parents=True, exist_ok=True)
        key.write_text(value)


if __name__ == "__main__":
    main()
