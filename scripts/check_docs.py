#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_docs.py : render the documents, fail on any warning
# ----------------------------------------------------------------------------

import io
import re
import sys

try:
    import docutils
    import docutils.core
    import docutils.utils
except ImportError as error:
    print(f"FAIL docutils cannot be imported: {error}")
    sys.exit(2)


# The include and image directives of a document resolve from its own folder,
# since docutils takes them relative to source_path. With --expect-fail the
# check passes only when every document given draws a message.
def render(path):
    """Return the messages of level WARNING or above that rendering `path`
    to HTML gives, as text; a crash of the renderer is one of them."""
    try:
        with open(path, encoding="utf-8") as handle:
            source = handle.read()
    except OSError as error:
        return [f"{path}: SEVERE: cannot be read: {error}"]

    stream = io.StringIO()
    settings = {
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": 5,            # never stop at the first message
        "warning_stream": stream,
        "input_encoding": "utf-8",
        "output_encoding": "unicode",
        "file_insertion_enabled": True,
        "raw_enabled": True,
        "embed_stylesheet": False,
        "stylesheet_path": "",
        "_disable_config": True,
    }
    messages = []
    try:
        docutils.core.publish_string(
            source, source_path=path, writer_name="html",
            settings_overrides=settings)
    except Exception as error:  # a crash of the renderer is a failure
        messages.append(f"{path}: SEVERE: renderer stopped: "
                        f"{type(error).__name__}: {error}")
    # Every line that the reporter wrote is kept: a message that spans
    # several lines is joined to the one that opened it.
    for line in stream.getvalue().splitlines():
        if not line.strip():
            continue
        if messages and not re.match(r"^\S.*\((WARNING|ERROR|SEVERE)/\d\)", line):
            messages[-1] += " " + line.strip()
        else:
            messages.append(line.rstrip())
    return messages


def main(argv):
    expect_fail = False
    if argv and argv[0] == "--expect-fail":
        expect_fail = True
        argv = argv[1:]
    if not argv:
        print("FAIL no document given")
        return 2
    clean, faulty = [], []
    for path in argv:
        messages = render(path)
        if messages:
            faulty.append(path)
            for message in messages:
                print(message[:400])
        else:
            clean.append(path)
    print(f"docutils {docutils.__version__}: {len(clean)} of {len(argv)} "
          f"documents render without a warning")
    if expect_fail:
        if clean:
            for path in clean:
                print(f"FAIL {path} was expected to draw a warning and did not")
            return 1
        print("PASS every document of the negative test draws a warning")
        return 0
    if faulty:
        print(f"FAIL {len(faulty)} documents draw warnings or errors")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
