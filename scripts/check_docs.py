#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_docs.py   documents rendered without a markup warning
# ------------------------------------------------------------------
"""Render reStructuredText documents and fail on any warning or error."""

import argparse
import re
import sys

MESSAGE = re.compile(r"^(?P<source>.*?):(?:(?P<line>\d+):)? \((?P<kind>[A-Z]+)/(?P<level>\d)\) (?P<text>.*)$")


class Messages:
    """Stream that docutils writes its system messages to, one write a message."""

    def __init__(self):
        self.written = []

    def write(self, data):
        if data.strip():
            self.written.append(data)

    def flush(self):
        pass


def render(path, text, publish):
    messages = Messages()
    settings = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": messages,
        "_disable_config": True,
        "input_encoding": "utf-8",
        "output_encoding": "utf-8",
        "embed_stylesheet": False,
    }
    publish(source=text, source_path=path, writer_name="html5", settings_overrides=settings)

    faults = []
    for message in messages.written:
        first = message.splitlines()[0]
        found = MESSAGE.match(first)
        if not found:
            faults.append(f"{path}: unparsed message: {first}")
            continue
        line = found["line"] or "?"
        faults.append(f"{path}:{line}: {found['kind']} {found['text']}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("documents", nargs="*")
    arguments = parser.parse_args()

    if not arguments.documents:
        print("check_docs: FAIL, not run: no document given")
        return 2
    try:
        from docutils.core import publish_string
    except ImportError as problem:
        print(f"check_docs: FAIL, not run: docutils cannot be imported ({problem})")
        return 2

    unread = []
    faults = []
    for path in arguments.documents:
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as problem:
            unread.append(f"{path}: {problem}")
            continue
        try:
            faults.extend(render(path, text, publish_string))
        except Exception as problem:
            unread.append(f"{path}: rendering stopped: {type(problem).__name__}: {problem}")

    for fault in faults:
        print(f"FAULT {fault}")
    for problem in unread:
        print(f"NOT RUN {problem}")
    checked = len(arguments.documents) - len(unread)
    if unread:
        print(f"check_docs: FAIL, not run: {len(unread)} of {len(arguments.documents)} documents unread, "
              f"{len(faults)} faults in the other {checked}")
        return 2
    verdict = "FAIL" if faults else "PASS"
    print(f"check_docs: {verdict}, {checked} of {len(arguments.documents)} documents rendered, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
